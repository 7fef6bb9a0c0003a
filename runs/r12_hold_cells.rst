R12: removing the added cells at their causes
=============================================

Eleven development runs, from release 1.2's RTL, took the causes of R11 one at a
time. Each run rebuilt the lane and the top from the stage that changed (a level takes 3 to 4
minutes to GDS on 8 threads), and was judged by sign-off's slack, electrical, clock and placement
checks (``--only``) and by ``make classify-cells``. Figures are delay cells at the end of each
run; slacks are sign-off's worst over every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 26

   * - run
     - change
     - lane delay cells
     - top delay cells
     - sign-off
   * - D1
     - delay cells barred from every repair but hold's, BUFx2 (RVT) at the ports, no padding of
       ends that meet hold, no buffering against crosstalk, hold repaired only on the global
       routes
     - 1,220
     - 1,146
     - lane passes (hold +0.5 ps); top misses hold by 0.2 ps at an SRAM pin and by 6.0 ps on
       369 PHY receive inputs in shift at FF
   * - D2
     - test clock balanced at the slow corner alone, from midway arrivals; a last hold repair on
       the extracted routes (7 ps)
     - 1,366
     - 1,244
     - passes; hold lane +4.6, top +4.9 ps
   * - D3
     - each SRAM on the earliest leaf within 40 um of its clock pin; last repair at 10 and 9 ps
     - 1,823
     - 953
     - passes; hold +7.6 and +8.1 ps, setup +45.5 and +85.9 ps
   * - D4
     - SRAMs on the earliest net of the tree within reach, a level or more above the leaves
     - 1,415
     - 3,501
     - not run: the loads slowed the column's tree, whose test-clock mean rose from 387 to 516
       ps, and the lanes' outputs took 1,456 delay cells in shift; taken back
   * - D5
     - trees aim at 25 ps of skew (lane) and 30 ps (column)
     - 1,120
     - 1,743
     - misses hold by 1.0 ps on 3 receive inputs in shift at TT, a corner that no repair saw
   * - D6
     - last repair at SS, TT and FF; no shift repair on the global routes before detailed
       routing; SRAMs on the earliest leaf of the registers that drive them
     - 1,123
     - 1,440
     - slew of two delay cells 354 ps against 320 at SS; SRAM pins took 856 cells, so the SRAMs
       went back to D3's leaves
   * - D7
     - slew repair after the last hold repair; top's last repair at 9 ps
     - 1,123
     - 1,347
     - passes; lane +42.5 / +6.9 ps, top +83.6 / +7.3 ps; flat hold +4.4 ps in shift at FF
   * - D8
     - the lane's last repair aims 10 ps in shift
     - 1,446
     - 1,485
     - passes; lane +39.4 / +6.9 ps, top +114.6 / +8.1 ps; flat +86.0 / +8.8 ps
   * - D9
     - a synchronizer's first stage is found through inverters, so that no chain ends on one
       (the first clean run had failed the crossing check on lane chain 23)
     - 1,989
     - n/a
     - lane passes its crossing, slack and electrical checks; its cell area (4,178.6 um2) goes
       over release 1.1's, and 727 delay cells sit on scan neighbours for functional hold
   * - D10
     - no hold check on scan inputs in functional mode, where scan_en is 0
     - 1,534
     - 1,288
     - both levels pass slack, electrical, crossings and placement; the lane passes exceptions,
       constrained and sdc; lane 4,152.3 um2, top 2,564.3 um2
   * - D11
     - after the last hold repair, each SLVT cell outside the clock trees takes its LVT twin
       while its worst setup slack stays over 25 ps (lane only, after R13)
     - 1,534
     - n/a
     - 217 of 220 cells swapped; SLVT share 4.24% against R13's 5.36%; the flow's own final
       setup +27.9 ps; sign-off not run, and not in R13's build (the final stage does it since
       R14)

What each change did
--------------------

Barring the delay cells outside hold repair and ending the padding took out most of both levels'
delay cells in D1. Hold repair on the global routes alone then left a few misses, because those
routes are estimates: the last repair on the extracted routes (D2) reads within 1 to 3 ps of
sign-off, and its margin was raised until sign-off read 5 ps or more at both levels (D3, D7).

The test clock. In R10 the lanes' registers in shift stood 35 ps (SS) and 24 ps (FF) after the
column's mean, from midway arrivals on the extracted routes. Balancing at one corner from midway
arrivals (D2) brought that to 19 and 13 ps, and the rest is the difference between the
placement's estimate of the column's test-clock wires and their extraction (the column came 22
ps earlier once routed, the lanes' pins about 13 ps). The receive inputs' delay cells called for
fell from 1,777 in R11 to 32 at D7 and 388 at D8, where the lanes' inputs came out of their own
last repair a little faster.

SRAM pins. Three tries: the earliest leaf within reach (D3) cut nothing that mattered, since the
SRAMs' leaves are as late as their neighbours; a net above the leaves (D4) slowed the whole tree;
the leaf of the driving registers (D6) put long wires on the clock pins. The SRAMs keep D3's
leaves, and about 700 delay cells stay on their inputs, called for by the abstract's 50 ps of hold
at FF with the SRAM clocked 30 to 45 ps after its registers. That is a real requirement of the
model that no exception removes.

Tighter trees (D5) took the lane's delay cells from 1,415 to 1,120, most of them on scan
neighbours, and the top's setup from +86 to +117 ps, with the same clock buffers (594 in the
lane).

The corners. Sign-off also times TT, where the receive inputs into the lanes missed hold in D5
although SS and FF passed: the last repair now runs at all three corners (D6), and the project's
flat timing check runs TT too.

Flat timing. The top's flat check counts the inputs' budget in shift from the mean of every
register, the lanes' included, and read the lanes' reset inputs 2.5 ps lower than the lane alone
(D7, +4.4 ps). The lane's last repair aims 10 ps in shift (D8), which costs 323 delay cells and
brings the flat figure to +9.2 ps.

Scan inputs in functional mode. Moving one flop off the end of one lane chain (D9) took the
lane's delay cells from 1,446 to 1,989, 727 of them on scan neighbours for functional hold at FF,
a check that the scan input keeps in the library whatever scan_en holds. A scan flop takes SI only
while scan_en is 1, which is shift mode alone, so the functional constraints now drop that hold
check (D10), with the equivalence proofs at scan_en 0 as the proof that no SI reaches a
register's next state. Shift mode still times every chain, and the lane's timing views keep the
scan inputs' hold for the top.

SLVT. R13 found the lane's SLVT share at 5.36%, over release 1.1's 4.59%: the delay cells that
left were RVT, and setup repair had left about 200 logic cells in SLVT. D11 swapped those back to
LVT where setup allowed and read 4.24%, too late for R13; R14 puts it in the flow's final stage.

What stays
----------

At D10 the lane's delay cells sit on scan neighbours in shift (851 called for, 411 more held
by the last repair's 10 ps in shift) and on its PHY receive inputs (179); the top's on the SRAM
pins (794) and the receive inputs into the lanes (39, with 170 held by the margin). The margins
of 8 to 10 ps cover the gap between the last repair's timing and sign-off's.
Restitching the chains after the trees, so that no chain steps from an early leaf to a late one,
would take most of the scan cells and was not tried in this release.
