R13: clean make signoff of release 1.2, and its release runs
===========================================================

Release 1.2 lays release 1.1's function out again at both levels, with the flow changes of R12
that remove the delay cells and buffers whose causes R11 found. This run built it from a clean
checkout and signed off both levels.

The RTL
-------

``rtl/`` takes release 1.1's RTL patch: at the first commit of the respin it equals what ``make
eco-sources`` writes at ``70390ff`` (``diff -r`` of that copy against ``rtl/`` printed nothing and
exited 0). One change follows, with its reason from the floorplan and scan check: the column's
3,003 core flops would need eleven chains of at most 300 beside the transmit and fabric chains,
one more than its twelve chain ports, so the trace takes the write's timestamp as the count less
one instead of a register (2,987 core flops). All twelve bench runs pass on it, with release
1.1's coverage (99.5% of lines, 98.8% of branches) and mutants (27 of 30, 20 of 20, the same
three survivors).

The clean run
-------------

Commit ``c668025``, cloned afresh next to the locked files with ``build/`` pointing at an empty
folder, then ``make signoff SIGNOFF_ARGS=--record`` (layout on 8 threads, sign-off on every core).
It built both levels to GDS and views, ran the whole sign-off of both, wrote their figures into
``runs/signoff.csv`` and ran every own script. It took 63 minutes.

::

    == summary
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed
    signoff: every step passed

``lock`` passed at both levels, and the goals of release 1.2 (cell area, power, setup at least
+20 ps and hold at least +5 ps) passed with the locked limits: 5 of 5 items in the lane and 9 of 9
at the top. The own scripts' lines::

    PASS  rtmr_lane: 1534 delay cells, at most 1744
    PASS  rtmr_top: 1288 delay cells, at most 4000
    PASS  32 of 32 chains of 182 to 277 flops shift through rtmr_lane
    PASS  268 of 268 chains of 78 to 299 flops shift through rtmr_top
    PASS  rtmr_lane: 1036 of 19315 cells SLVT (5.36%), at most 25%
    PASS  rtmr_top: 734 of 19532 cells SLVT (3.76%), at most 25%

The release runs followed on R13's build, each a whole run in the project's checkout after the
record, the lane's while R13's own scripts ran and the top's after them:

::

    SIGNOFF PASS rtmr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flow's own checks, each on its bad input (``make check-cases`` on R13's build), all failed as
they must, the new delay-cell check among them::

    check-cases: delay_cells failed: FAIL  rtmr_lane: 1534 delay cells, at most 100

``make handoff`` on R13's build (10 minutes) wrote every view of both levels, the Gray-bus report,
the bench's measurements on ``rtl/`` (27.69 ns, 28.62 ns at 32 GT/s, 100.00% word rate, 0.000 ns
of skew) and a model report that repeats each level's sign-off slacks. Its timing model check
passed 22 of 24 comparisons and failed two by 0.5 ps over the 5 ps bound::

    FAIL  func slow into the lanes, setup: model 175.8 ps, reference 181.3 ps, difference -5.5, at most 5
    FAIL  func typical into the lanes, setup: model 410.9 ps, reference 416.4 ps, difference -5.5, at most 5

The model is pessimistic there: the path runs from ``cfg_eq[24]`` into lane 7's ``cfg_eq[2]``,
whose port buffer (a BUFx2 since release 1.2) drives a long wire to its register (81 ps at SS),
and the lane's timing arc at that pin is 5.5 ps more pessimistic than the flat path; why the arc
reads more was not found in this release. The hand-off
wrote no manifest and stands in ``signoff/pending``.

CI (``.ci/run`` on a fresh clone of ``0340199`` with no ``HOME``) passed in 14 minutes beside the
top's release run, with the top's bench, coverage and mutants on ``rtl/`` again; its three parts
now run side by side. A run before the pending list's keys were mended stopped at once: the
sign-off refuses a row under a configuration's name that names none of its checks.

Two earlier clean runs of the same flow did not finish. The first (commit ``4aeebaa``) failed the
lane's crossing check, because a chain ended on a synchronizer's first stage that the stitch did
not see behind an inverter (review row H9); the floorplan and scan check, fixed, fails on that
run's placement with "chain 23 ends on the first stage
u_dn_buffer.g_read_pointer_sync[0].u_sync.stage_1". The second (``5c87944``) went over release
1.1's cell area in the lane (4,178.6 um2) and was stopped (R12, D9 and D10).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of R10 (the lane, and the ECO top ``rtmr_top_eco``); release
1.2's those of R13. Slacks are sign-off's, at each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - lane, 1.1
     - lane, 1.2
     - top, 1.1
     - top, 1.2
   * - delay cells (target: lane 1,744, top 4,000)
     - 2,617
     - 1,534
     - 9,961
     - 1,288
   * - delay cells that the checks need, estimated
     - 1,346
     - 1,103
     - 2,002
     - 852
   * - buffers, other than the clock's
     - 646
     - 1,057
     - 16,667
     - 4,162
   * - clock buffers
     - 714
     - 651
     - 284
     - 294
   * - cell area (um2)
     - 4,167.45
     - 4,152.27
     - 4,217.02
     - 2,564.33
   * - power (mW)
     - 10.37
     - 9.97
     - 207.75
     - 203.44
   * - setup, func SS / TT / FF (ps)
     - +27.1 / +96.2 / +129.6
     - +30.8 / +99.3 / +135.1
     - +53.6 / +244.1 / +337.7
     - +51.1 / +291.1 / +388.3
   * - setup, shift SS (ps)
     - +4,727
     - +4,951
     - +4,234
     - +4,618
   * - hold, func SS / TT / FF (ps)
     - +33.4 / +18.9 / +6.6
     - +29.6 / +15.5 / +6.4
     - +22.7 / +13.5 / +8.1
     - +59.6 / +35.3 / +9.3
   * - hold, shift SS / TT / FF (ps)
     - +29.4 / +15.6 / +5.0
     - +26.5 / +16.6 / +6.4
     - +22.7 / +13.5 / +8.1
     - +32.0 / +20.2 / +6.8
   * - flat timing, setup / hold (ps)
     - n/a
     - n/a
     - +27.8 / +8.0
     - +39.4 / +9.1
   * - skew in a lane, worst domain (ps)
     - 39.2
     - 50.9
     - n/a
     - n/a
   * - skew in the column, core / transmit / fabric (ps)
     - n/a
     - n/a
     - 58.9 / 7.2 / 2.3
     - 44.9 / 16.8 / 1.8
   * - skew across partitions, core / transmit (ps)
     - n/a
     - n/a
     - 86.3 / 29.0
     - 76.3 / 36.9
   * - insertion: receive from the lane pin, core and transmit from the notch (ps)
     - n/a
     - n/a
     - 182.2, 392.1, 318.6
     - 153.9, 393.0, 336.5
   * - Gray buses, longest bit / widest spread (ps)
     - 162.9 / 51.9
     - 181.1 / 56.8
     - 253.5 / 63.4
     - 173.2 / 54.8
   * - SLVT share
     - 4.59%
     - 5.36%
     - 15.87%
     - 3.76%
   * - static IR drop, VDD / VSS
     - 0.50% / 0.42%
     - 0.36% / 0.32%
     - 1.34% / 1.14%
     - 1.29% / 1.10%
   * - scan chains
     - 32, 182 to 277 flops
     - 32, 182 to 277 flops
     - 12, 81 to 300, one mixed
     - 12, 78 to 299, one domain each

The top's area fell by 39% and its own cells' power by 4.3 mW: the delay cells that no check
called for and the buffers against crosstalk are gone. The lane's delay cells fell by 41%, and
its buffers rose by 411 as BUFx2 took the place of delay cells at ports and in repairs. The worst
skew in a lane's domain rose from 39.2 to 50.9 ps (``us_rx_clk`` of lane 6), within the 80 ps
limit. Every figure of the table is within the specification's limits.

The layouts: ``doc/images/rtmr_top.png`` (the top, with the lanes and SRAM groups) and
``doc/images/rtmr_lane.png`` (the lane), both from this run's final DEF.

What is missed or not checked
-----------------------------

- The lane's SLVT share is 5.36%, over release 1.1's 4.59%, a target of this release that no
  limit holds; it stands in ``signoff/pending`` with its causes. 655 fewer cells, most of them
  RVT delay cells, raise the share by themselves (release 1.1's 917 SLVT cells would be 4.75% of
  the lane now), and setup repair left about 200 logic cells in SLVT. A recovery of those cells
  to LVT where setup slack stays over 25 ps, after the last hold repair, read 4.24% in a
  development run (R12, D11); it was not part of this run and is not released.
- About 850 delay cells at the top and 1,100 in the lane are called for by hold checks, most of
  them on the SRAMs' inputs (the abstract's 50 ps of hold) and on scan neighbours in shift; the
  rest are held by the last repair's 8 to 10 ps margins (R12).
- No check bounds crosstalk, now that the router no longer buffers against it.
- The bench does not tell a timestamp one or two cycles off (verification plan).
- The hand-off's timing model check fails two of 24 comparisons by 0.5 ps (above), so the 1.2
  hand-off has no manifest.
