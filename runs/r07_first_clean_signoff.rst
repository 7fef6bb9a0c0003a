R07: the first clean make signoff
=================================

Commit ``7bf655a``, cloned afresh with ``build/`` pointing at an empty folder, then
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both levels from the committed
files to GDS and views, ran the whole sign-off of each level and every own script, and took
65 minutes.

::

    == summary
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: failed: check-flat-timing
    signoff: failed: checks

Both levels passed their sign-off, the top for the first time, with its static drop at 1.26%
VDD and 1.07% VSS (run R06) and its mutants at 27 of 30 and 19 of 20. The project's flat timing
failed in functional mode at SS:

::

    FAIL  setup slack -19.0 ps in func mode at SS, -37.0 ps in all

    Startpoint: core_rst_n (input port)   Endpoint: u_lane_7/u_core_reset_in_us_rx.stage_1   -19.0
    Startpoint: core_rst_n (input port)   Endpoint: u_lane_0/u_core_reset_in_us_rx.stage_1   -18.0

The paths run from ``core_rst_n`` into each lane's synchronizer of the core reset in its
receive domain, against the 800 ps bound of a reset crossing. The top's flow and sign-off time
them through the lane's timing model, which counts the lane's clock latency into its arcs while
the bound leaves latency out, so both read them about 127 ps better than flat timing does (the
hand-off's model check lists this). The hold cells that R06 had kept from resizing on the shared
``core_rst_n`` net had slowed the lanes' branch by about 50 ps.

The fix (commit ``3e6c4d1``) leaves the shared net to the usual repair and gives the nine column
flops that the reset inputs reach their own two delay cells each, kept from resizing. On the
rebuilt layout, before the next clean run: flat setup +23.0 ps (SS, func), flat shift hold
+5.9 ps (FF), and the sign-off's timing groups 45 of 45 with setup +19.1 ps and hold +4.7 ps.

``make handoff`` also ran once from a fresh clone of this commit, with an empty ``build/``. It
rebuilt both levels and the bench and wrote all 28 views and reports in 49 minutes; its timing
model check passed, every difference within 3.3 ps of the flat or netlist figure.
