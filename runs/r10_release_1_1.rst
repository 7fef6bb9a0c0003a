R10: clean make signoff of release 1.1, and its release run
===========================================================

Release 1.1 adds the tag mismatch as a trigger of the trace, as an ECO on the routed top of
release 1.0 (record E01). This run rebuilt release 1.0 and the ECO from a clean checkout and
signed off all three configurations.

The clean run
-------------

Commit ``70390ff``, cloned afresh with ``build/`` pointing at an empty folder, then
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both levels of release 1.0 to GDS and
views, then the ECO (synthesis of the patched RTL, plan, edit, routing, repair, finish and GDS),
ran the whole sign-off of ``rtmr_lane``, ``rtmr_top`` and ``rtmr_top_eco``, wrote the figures of
all three into ``runs/signoff.csv``, and ran the own scripts on both top layouts and the ECO's
equivalence check. The lane's views were written once each. It took 115 minutes. Its last step,
the own scripts, ran beside the release run below and the CI command, which took 24 minutes there.

::

    == summary
    SIGNOFF PASS rtmr_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rtmr_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    checks: all passed
    checks: all passed
    eco equivalence: Verdict: EQUIVALENT (exit 0)
    signoff: every step passed

The clone stood outside the folder that holds the locked limits, so ``lock`` had nothing to
compare there. The same check passed in the release run below, which ran in the project's own
checkout, and in every CI run.

The released top's DEF is byte for byte that of R09, and the ECO's DEF, SPEF and GDS are byte for
byte those that the 1.1 hand-off was written from. The lane and the released top came out with
every figure of R09, and ``runs/signoff.csv`` kept
their rows as they were. The ECO's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0 top (R09, R10)
     - release 1.1 ECO (R10)
     - limit
   * - setup slack, every mode and corner
     - +54.7 ps
     - +53.6 ps
     - 0
   * - hold slack, every mode and corner
     - +8.1 ps
     - +8.1 ps
     - 0
   * - cells added, removed, moved, resized
     - n/a
     - 89, 49, 0, 0
     - goals 120, 60, 0, 0
   * - nets rerouted
     - n/a
     - 421
     - goal 450
   * - synthesized cells of the top's own logic
     - 11,211
     - 11,173
     - 32,000
   * - static IR drop, VDD and VSS
     - 1.34% and 1.14%
     - 1.34% and 1.14%
     - 2%
   * - power at TT on the ``workload`` run
     - 207.7 mW
     - 207.8 mW
     - n/a
   * - mutants caught, all and control
     - 27/30, 19/20
     - 27/30, 20/20
     - 26/30, 14/20
   * - line and branch coverage
     - 99.3%, 98.6%
     - 99.5%, 98.8%
     - 90%

The ECO's closest setup path is the released one, ``column_record_fields[587]`` to
``u_trace.wrapped[9]``, 1.1 ps slower than in 1.0. Its hold figure is the released one,
``u_trace.write_address[100]`` to ``u_trace.write_address[103]`` at FF. The new chain ends hold
in shift with 60 ps or more (``u_ahb_slave.trace_mismatch_trigger`` to ``scan_out[260]`` at FF).
The frozen check:

::

    PASS  ports        0 changes
    PASS  pins         0 changes
    PASS  pin_order    0 changes
    PASS  outline      0 changes
    PASS  placement    0 changes
    PASS  clock_tree   0 changes
    PASS  listed       0 frozen.except names that match no change

The own scripts on the ECO layout:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - release 1.0 top
     - release 1.1 ECO
     - limit
   * - flat setup (SS, func) and hold (worst of SS and FF, both modes)
     - +27.8 and +8.0 ps
     - +27.8 and +8.0 ps
     - 0
   * - skew in the column: core, tx, hclk
     - 58.9, 7.2, 2.0 ps
     - 58.9, 7.2, 2.3 ps
     - 80 ps
   * - core and tx skew across partitions, every sink
     - 86.3 and 29.0 ps
     - 86.3 and 29.0 ps
     - 100 ps
   * - insertion of core and tx from the notch
     - 392.1 and 318.6 ps
     - 392.1 and 318.6 ps
     - 600 ps
   * - Gray-coded pointers: longest bit, widest spread
     - 253.5 / 63.4 ps
     - 253.5 / 63.4 ps
     - 800 / 200 ps
   * - SLVT share of the top
     - 15.87%
     - 15.87%
     - 25%
   * - scan chains shifted
     - 268, 78 to 300 flops
     - 268, 81 to 300 flops
     - 300 flops
   * - control outputs known after reset (four states, RTL)
     - 50
     - 50
     - all

The equivalence check of the ECO layout's netlist with the patched RTL, the lanes and SRAMs
compared at their pins::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
    test_mode=0; ...; boxes, compared at their pins alone: 24; instances dropped: 0 in the golden,
    599581 in the candidate

The release run
---------------

After the record was committed (``a3e668f``), ``signoff run signoff/rtmr_top_eco.toml --release``
ran on the build of this run, in the project's checkout::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1563 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtmr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

It ran beside the last steps of the clean run and the CI command, in about half an hour.

The drops and the power rest on the abstract SRAM model and are estimates.
