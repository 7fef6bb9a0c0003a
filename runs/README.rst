Runs
====

One row per run that reached a stage worth keeping. Slacks are the worst over the modes and
corners that the stage timed: at placement, the slow corner with ideal clocks, 5% OCV and the
specification's uncertainties; after routing, the sign-off's own extraction and every corner.
The records beside this file give the report lines and the reasons.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 8 8 8 10 8 18

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - R01
     - lane
     - synthesis, 16 slots
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,630 um2 cells
   * - P01
     - lane
     - detailed placement, 16 slots, 8-word FIFO
     - +92
     - 0
     - +24
     - n/a
     - n/a
     - 5,384 um2 core
   * - P01
     - top
     - detailed placement
     - +6
     - 0
     - +26
     - n/a
     - n/a
     - 536.5 x 156.1 um die
   * - P02
     - lane
     - clock trees, 18 slots, 8-word FIFO
     - +25
     - 0
     - +8
     - n/a
     - n/a
     - 5,609 um2 core
   * - R02
     - lane
     - GDS, 16-word FIFO
     - +26
     - 0
     - +3
     - 0
     - 0
     - 47.25 x 141.75 um die
   * - R03
     - top
     - GDS
     - +25
     - 0
     - +1
     - 0
     - 0
     - 608.3 x 151.8 um die

   * - R05
     - lane
     - whole sign-off
     - +26
     - 0
     - +3
     - 0
     - 0
     - 47.25 x 141.75 um die
   * - R05
     - top
     - whole sign-off
     - +25
     - 0
     - +1
     - 0
     - 0
     - 608.3 x 151.8 um die
   * - R06
     - top
     - GDS, the new grid, timing groups only
     - +21
     - 0
     - +5
     - 0
     - 0
     - 608.3 x 151.8 um die
   * - R07
     - both
     - clean ``make signoff``, commit ``7bf655a``
     - lane +26, top +21
     - 0
     - lane +3, top +5
     - 0
     - 0
     - SIGNOFF PASS both; flat setup -19 ps
   * - R08
     - both
     - clean ``make signoff --record``, commit ``3e6c4d1``
     - lane +26, top +19
     - 0
     - lane +3, top +5
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes
   * - R09
     - both
     - clean ``make signoff --record``, commit ``a7a7cbf``
     - lane +27, top +55
     - 0
     - lane +5, top +8
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes
   * - R-release
     - both
     - ``signoff run --release`` on the build of R09, release 1.0 of ``a7a7cbf``
     - lane +27, top +55
     - 0
     - lane +5, top +8
     - 0
     - 0
     - SIGNOFF PASS both, record check 19 of 19 at each level
   * - E01
     - top
     - release 1.1 ECO on the routed top of R09, to GDS; sign-off without function checks
     - top +54 (1.0: +55)
     - 0
     - top +8
     - 0
     - 0
     - 89 cells added, 49 removed, none moved
   * - R10
     - all
     - clean ``make signoff --record``, commit ``70390ff``: both levels and the release 1.1 ECO
     - lane +27, top +55, ECO +54
     - 0
     - lane +5, top +8, ECO +8
     - 0
     - 0
     - SIGNOFF PASS at all three; every own script passes on both top layouts
   * - R11
     - both
     - classification of the cells that layout added to R10's lane and ECO top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 2,617 and top 9,961 delay cells; 7,776 of the top's called for by no check
   * - R12
     - both
     - eleven development runs to GDS (D1 to D11), judged by sign-off's timing checks
     - lane +39 to +46, top +43 to +117
     - 0
     - lane +5 to +8, top -6 to +8
     - 0
     - 0
     - delay cells lane 1,120 to 1,989, top 953 to 3,501
   * - R13
     - both
     - clean ``make signoff --record``, commit ``c668025``: release 1.2
     - lane +31, top +51
     - 0
     - lane +6, top +7
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes; lane 4,152 and top 2,564 um2 of cells
   * - R14
     - both
     - nine development runs of the lane (D12 to D20), to GDS, some with the top and the model check
     - lane +11 to +47 (flow), +35 (sign-off, D20)
     - 0
     - lane +7 (sign-off, D20)
     - 0
     - 0
     - lane SLVT 3.62 to 4.73%; worst model check -5.7 to -3.5 ps
   * - R14
     - both
     - clean ``make signoff --record``, commit ``aba31a5``: release 1.2
     - lane +35, top +88
     - 0
     - lane +7, top +7
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes; lane 4,131 and top 2,536 um2 of cells; model
       check within 4.0 ps
   * - R15
     - both
     - fifteen development runs (D21 to D35) with spare cells, some with sign-off's checks
     - lane +26 to +47 (flow), +47 (sign-off, D24); top +33 to +121 (flow)
     - 0
     - lane +6.5 (sign-off, D24)
     - 0
     - 0
     - lane power 9.33 to 10.72 mW; top other cells 2,521 to 2,571 um2
   * - R15
     - both
     - clean ``make signoff --record``, commit ``19857d1``
     - lane +47, top +76
     - 0
     - lane +6.5, top +6.8
     - 0
     - 0
     - SIGNOFF PASS lane; top FAIL on clock slew at TT (65.5 ps, limit 60); stopped in the own
       scripts
   * - R16
     - both
     - clean ``make signoff --record``, commit ``aa4bc1f``: release 1.3
     - lane +47, top +74
     - 0
     - lane +6.5, top +6.9
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes; lane 4,071 and top 2,736 um2 of cells, spares
       included

   * - E02
     - lane
     - metal-only ECO on release 1.3's routed lane: the TS1 filter on 65 spares, seven variants
     - sign-off's slack: +9.3
     - 0
     - +6.3
     - 0
     - 0
     - 0 cells added, removed, moved or resized; M5 and above unchanged
   * - R17
     - both, ECO
     - clean ``make signoff --record``, commit ``4282f45``: release 1.4
     - lane +47, top +74, lane ECO +9.3, top ECO +74
     - 0
     - lane +6.5, top +6.9, lane ECO +6.3, top ECO +6.9
     - 0
     - 0
     - SIGNOFF PASS lane and top (release 1.3); OPEN lane ECO (setup goal); FAIL top ECO (goals
       that the stopped frozen check could not measure), OPEN when run again with their
       ``tool:`` row; every own script passes; hand-off model check within 5 ps

   * - R18
     - both
     - development layouts of release 1.4's tracker in ``rtl/``, then of the seven repairs
     - lane +35 / +29, top +101 / +86
     - 0
     - lane +4.6 / +6.1, top +7.3
     - 0
     - 0
     - top clock slew at TT 70.2 ps (two SRAMs on a leaf), lane hold 4.6 ps (goal 5); lane die
       6,761.6 um2 once repaired, over the locked 6,698
   * - R19
     - both
     - clean ``make signoff --record``, release 1.5
     - lane +47, top +93
     - 0
     - lane +8.1, top +5.2
     - 0
     - 0
     - FAIL lane (mutants 25/30), FAIL top (cell-area goal; power, IR and levels unmeasured);
       own scripts fail on lane utilization 59.86% and one top spare island
   * - R20
     - both
     - clean ``make signoff --record``, ``9367e8f``: synthesis with ``OAI22xp33``, spare islands
       near registers
     - lane +38, top +65
     - 0
     - lane +6.5, top +6.4
     - 0
     - 0
     - OPEN lane (mutants, before the lane bench), FAIL top (a pending row with no miss); own
       scripts fail on the lane's 1,833 delay cells; utilization 59.29%, top area 2,692.6 um2
   * - R21
     - both
     - clean ``make signoff --record``, ``d393c48``: shift hold on global routes aims 0 ps, lane
       bench
     - lane +37, top +67
     - 0
     - lane +6.8, top +4.6
     - 0
     - 0
     - PASS lane; FAIL top on its hold goal (``us_rx_data`` into lane 0, shift at FF); every own
       script passes
   * - R22
     - both
     - clean ``make signoff --record``, ``6880e36``: release 1.5
     - lane +37, top +67
     - 0
     - lane +6.8, top +6.8
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes; lane 4,126 and top 2,681 um2 of cells
   * - R23
     - both
     - clean ``make signoff --record``, ``db5b773``: release 1.6
     - lane +37, top +72
     - 0
     - lane +6.8, top +5.9
     - 0
     - 0
     - SIGNOFF PASS both; every own script passes; lane 4,126 and top 2,685 um2 of cells

R04 is a simulation record and has no row. ``signoff.csv`` holds the figures of the last recorded
whole sign-off of each level, which the sign-off's record check compares with later runs.
