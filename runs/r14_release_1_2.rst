R14: the lane's port buffers and SLVT share, and a clean make signoff of release 1.2
=====================================================================================

R13 signed off release 1.2 at both levels with two items of the release open: the lane's SLVT
share (5.36% against release 1.1's 4.59%) and the hand-off's timing model check (the lane's
model 5.5 ps pessimistic into the lanes, over its 5 ps bound). This record gives the development
runs that found and removed their causes, and the clean run that built and signed off the result.

Development runs
----------------

Each run rebuilt the lane from its floorplan (about 4 minutes on 8 threads) and, where it says
so, the top (about 8 minutes) and the twelve flat and hierarchical sessions of the hand-off's
model check (func and shift at SS, TT and FF). Figures are the flow's own at its final stage
(SS, extracted routes) unless sign-off is named; SLVT counts the cells with signal pins, as the
SLVT check does. The model check's figure is its worst difference across the lane boundary
(setup and hold, into and out of the lanes); a negative one is a pessimistic model.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - run
     - change
     - lane
     - verdict
   * - D12
     - a band 1.08 um deep along each edge with pins kept free through placement for the port
       buffers; SLVT data cells to LVT after the last hold repair, in the last hold stage
     - port buffers as far from their pins as in R13 (a tenth 20 um or more after placement);
       SLVT 871 of 18,598 (4.68%), 949 delay cells, setup +46.7 ps
     - the buffers went round the middle third, a fenced region closed to them (H11); the
       recovery read -4,205 ps there, with both modes timed at once (H14), and moved to the
       final stage
   * - D13
     - port buffers join the region of their pin; recovery in the final stage; the leaves aim at
       a 45 ps slew (SS)
     - port buffers within 1.8 um of their pins after placement, a tenth over 12 um at the end;
       1,903 delay cells, setup +10.9 ps (an input of ``ebc_dn_skp`` behind three delay cells)
     - rejected: setup
   * - D14
     - as D13, leaves at 60 ps
     - core tree 194 to 266 ps from its pin at the tree stage, over the plan's 250; SLVT 3.62%
     - rejected: insertion
   * - D15
     - as D13, the tree builder's own leaf slew
     - SLVT 870 of 18,407 (4.73%), 820 delay cells, setup +26.8 ps, 4,096.9 um2; 685 of the 870
       SLVT cells are leaf buffers of trees that start at copies of the clock muxes
     - top and model check (func at SS and TT, shift at SS): into the lanes within 1.3 ps, out
       of the lanes -3.5 ps (shift, SS)
   * - D16
     - as D15, LVT leaf buffers
     - core tree up to 278 ps at the tree stage, skew 79.5 ps
     - rejected: insertion
   * - D17
     - as D15, no copies of the clock muxes, the test clock's tree and pads in LVT
     - SLVT 674 of 18,173 (3.71%), 709 delay cells, setup +33.6 ps, 4,049.0 um2, core tree 148
       to 212 ps from its pin
     - model check -5.1 ps out of the lanes (shift, SS); the test tree went back to SLVT, on a
       suspicion that D19 did not bear out
   * - D18
     - as D17, the test clock's tree in SLVT again
     - SLVT 681 of 18,198 (3.74%), 686 delay cells, setup +39.4 ps, 4,048.8 um2
     - the top's final slack +53.6 ps
   * - D19
     - as D18, the functional constraints in a mode of their own in the last hold stage
     - identical to D18
     - the top's final slack +68.5 ps; model check -5.7 ps out of the lanes (shift, SS): the
       lane's BUFx2 output drives a long wire of the top, which the model takes as one load
       (H12)
   * - D20
     - as D19, outputs behind a BUFx4 that repair keeps
     - SLVT 750 of 19,209 (3.90%), 1,640 delay cells; sign-off (placement, electrical, slack,
       clocks, power, goals): setup +34.7 ps, hold +7.4 ps, 4,131.2 um2, 9.99 mW
     - model check within 4.0 ps: the flow of this release

The delay cells of shift vary with the trees: D18 and D20 differ only in the output buffers, and
the shift repair found 300 and 949 scan inputs short of hold. Both stay under release 1.2's limit
of 1,744.

The RTL
-------

``rtl/``, ``tb/`` and ``model/`` are those of R13: ``git diff c668025 aba31a5 -- rtl tb model``
prints nothing, so ``rtl/`` still equals release 1.1's patched RTL but for the timestamp register
that R13 records, and the bench and model equal the locked ones (``lock`` passed at both levels).
Every change of this run is in the flow and its checks.

The clean run
-------------

Commit ``aba31a5``, cloned afresh next to the locked files with ``build/`` pointing at an empty
folder, then ``make signoff SIGNOFF_ARGS=--record`` (layout on 8 threads, sign-off on every core
of a 15-core machine). It built both levels to GDS and views, ran the whole sign-off of both,
wrote their figures into ``runs/signoff.csv`` and ran every own script, in 66 minutes. Its lane
came out identical to D20's (``final.def`` compared byte for byte in an earlier run of the same
flow, commit ``9615b1c``, which a restart of the machine cut off during the top's sign-off).

::

    == summary
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed
    signoff: every step passed

``lock`` passed at both levels, and the goals of release 1.2 passed with the locked limits: 5 of
5 items in the lane and 9 of 9 at the top. The own scripts' lines for the items that R13 left
open or near their bounds::

    PASS  rtmr_lane: 750 of 19209 cells SLVT (3.90%), at most 4.59%
    PASS  rtmr_top: 778 of 19158 cells SLVT (4.06%), at most 15.87%
    PASS  rtmr_lane: 1640 delay cells, at most 1744 (build/flow/rtmr_lane/reports/added_cells.txt)
    PASS  rtmr_top: 1540 delay cells, at most 4000 (build/flow/rtmr_top/reports/added_cells.txt)
    PASS  skew of each clock within a lane 39.5 ps at worst (core_clk in u_lane_2), at most 80
    PASS  insertion of the receive clocks from the lane pin 197.7 ps at worst (ds_rx_clk_4 in u_lane_4), at most 350
    PASS  hold slack 9.1 ps in shift mode at FF
    PASS  32 of 32 chains of 182 to 277 flops shift through rtmr_lane
    PASS  268 of 268 chains of 78 to 299 flops shift through rtmr_top

The SLVT check holds each level to release 1.1's share since this run; it held both to the
specification's 25% before. The threshold recovery of the lane's final stage swapped 105 of 105
candidate SLVT data cells to LVT (``reports/vt_recovery.txt``).

``make handoff`` on R14's build (8 minutes) wrote every view of both levels, the Gray-bus report,
the bench's measurements on ``rtl/`` (27.69 ns, 28.62 ns at 32 GT/s, 100.00% word rate, 0.000 ns
of skew), the model report with each level's sign-off slacks, and the manifest: its timing model
check passed all 72 comparisons. Across the lane boundary, the worst are::

    shift slow     into the lanes, hold           155.6     151.6        -4.0
    shift slow     out of the lanes, setup       9090.6    9086.6        -4.0
    func slow      into the lanes, setup          198.8     197.9        -0.9

The path that failed in R13 (``cfg_eq[24]`` into lane 7, setup at SS) now reads 0.9 ps apart: the
port buffers stand next to their pins (H11).

CI (``.ci/run`` on a fresh clone of ``aba31a5`` with no ``HOME``) passed in 11 minutes beside the
clean run: the top's and the lane's bench, coverage and mutants on ``rtl/`` (lane 27 of 30 and 19
of 20, top 27 of 30 and 20 of 20 caught; each survivor is one that the verification document
lists), and the lane's flow
through detailed placement with its own checks. A CI run of ``9615b1c`` had failed: the floorplan
check ran on the globally placed lane, whose cells lie across the port bands until legalization
(141 cells). CI now checks the legalized lane, and the globally placed one is a bad input that
``make check-faults`` must see fail::

    check-faults: unlegalized_keep_out stopped: FAIL  no cell in 197 keep-outs (141: {_15512_ at blockage} ...

The flow's own checks, each on its bad input (``make check-cases``, ``make check-faults`` and
``make check-faults-top`` on R14's build), all failed as they must. The SLVT case first stopped
with an error of its own (ODB-0368: it tried to swap an output port buffer, which layout now keeps
untouched) and was mended to skip such cells::

    check-cases: slvt failed: FAIL  rtmr_lane: 9827 of 19209 cells SLVT (51.16%), at most 25%
    check-cases: delay_cells failed: FAIL  rtmr_lane: 1640 delay cells, at most 100 (build/flow/rtmr_lane/reports/added_cells.txt)
    check-faults: stray_source stopped: FAIL  1255 power sources on their straps (30 astray: ...

The release runs followed on R14's build, in the project's checkout after the record (``5803b7d``,
which also emptied the pending list), the lane's first (14 minutes) and the top's after it (33
minutes), each with its own output folder::

    SIGNOFF PASS rtmr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock``, ``goals`` and ``record`` passed in both (the record check compares 19 figures with those
that R14 wrote).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of R10 (the lane, and the ECO top ``rtmr_top_eco``); release
1.2's those of R14, with R13's beside them where R14 changed them. Slacks are sign-off's, at each
mode and corner; the added cells are those of ``make classify-cells`` on each final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 14 20

   * - figure
     - lane, 1.1
     - lane, 1.2 (R13)
     - top, 1.1
     - top, 1.2 (R13)
   * - delay cells (target: lane 1,744, top 4,000)
     - 2,617
     - 1,640 (1,534)
     - 9,961
     - 1,540 (1,288)
   * - delay cells that the checks need, estimated
     - 1,346
     - 735 (1,103)
     - 2,002
     - 1,025 (852)
   * - buffers, other than the clock's
     - 646
     - 982 (1,057)
     - 16,667
     - 4,107 (4,162)
   * - clock buffers
     - 714
     - 658 (651)
     - 284
     - 248 (294)
   * - cell area (um2)
     - 4,167.45
     - 4,131.20 (4,152.27)
     - 4,217.02
     - 2,536.31 (2,564.33)
   * - power (mW)
     - 10.37
     - 9.99 (9.97)
     - 207.75
     - 203.32 (203.44)
   * - setup, func SS / TT / FF (ps)
     - +27.1 / +96.2 / +129.6
     - +34.7 / +104.6 / +139.0
     - +53.6 / +244.1 / +337.7
     - +87.6 / +329.0 / +438.0
   * - setup, shift SS (ps)
     - +4,727
     - +4,902
     - +4,234
     - +4,671
   * - hold, func SS / TT / FF (ps)
     - +33.4 / +18.9 / +6.6
     - +37.4 / +20.8 / +8.3
     - +22.7 / +13.5 / +8.1
     - +55.8 / +32.9 / +7.9
   * - hold, shift SS / TT / FF (ps)
     - +29.4 / +15.6 / +5.0
     - +21.7 / +14.5 / +7.4
     - +22.7 / +13.5 / +8.1
     - +27.5 / +16.9 / +6.6
   * - flat timing, setup / hold (ps)
     - n/a
     - n/a
     - +27.8 / +8.0
     - +34.9 / +9.1 (+39.4 / +9.1)
   * - skew in a lane, worst domain (ps)
     - 39.2
     - 39.5 (50.9)
     - n/a
     - n/a
   * - skew in the column, core / transmit / fabric (ps)
     - n/a
     - n/a
     - 58.9 / 7.2 / 2.3
     - 47.4 / 4.0 / 2.7
   * - skew across partitions, core / transmit (ps)
     - n/a
     - n/a
     - 86.3 / 29.0
     - 67.4 / 37.6
   * - insertion: receive from the lane pin, core and transmit from the notch (ps)
     - n/a
     - n/a
     - 182.2, 392.1, 318.6
     - 197.7, 401.7, 336.3 (153.9, 393.0, 336.5)
   * - Gray buses, longest bit / widest spread (ps)
     - 162.9 / 51.9
     - 160.9 / 35.7 (181.1 / 56.8)
     - 253.5 / 63.4
     - 156.1 / 40.6 (173.2 / 54.8)
   * - SLVT share
     - 4.59%
     - 3.90% (5.36%)
     - 15.87%
     - 4.06% (3.76%)
   * - static IR drop, VDD / VSS
     - 0.50% / 0.42%
     - 0.44% / 0.42% (0.36% / 0.32%)
     - 1.34% / 1.14%
     - 1.29% / 1.10%
   * - scan chains
     - 32, 182 to 277 flops
     - 32, 182 to 277 flops
     - 12, 81 to 300, one mixed
     - 12, 78 to 299, one domain each

Delay cells by path, release 1.1 (R11) against release 1.2 (R14), with those that no check calls
for at a 5 ps margin in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - lane, 1.1
     - lane, 1.2
     - top, 1.1
     - top, 1.2
   * - PHY receive input into a lane
     - n/a
     - n/a
     - 2,795 (1,018)
     - 506 (267)
   * - input port (lane: PHY receive and configuration)
     - 399 (79)
     - 242 (43)
     - 94 (94)
     - 0
   * - SRAM pin
     - n/a
     - n/a
     - 1,572 (1,400)
     - 894 (134)
   * - scan chain neighbour, scan input port
     - 1,632 (731)
     - 1,303 (853)
     - 334 (276)
     - 33 (14)
   * - register to register through logic
     - 211 (99)
     - 84 (27)
     - 276 (275)
     - 3 (2)
   * - reset input
     - n/a
     - 9 (1)
     - n/a
     - 10 (5)
   * - SRAM or lane output, lane pins, other logic
     - 18 (18)
     - 2 (2)
     - 2,545 (2,545)
     - 94 (94)
   * - output ports, scan outputs
     - 285 (285)
     - 0
     - 1,432 (1,432)
     - 0

R11 counted reset inputs among its other classes. At both levels the delay cells now stand where
a hold check asks for them: the SRAMs' inputs at FF (the abstract's 50 ps of hold), the PHY
receive inputs into the lanes and the scan neighbours in shift at FF. Of the lane's 1,640, 926
are called for by no check at the final views: 850 stand between scan neighbours, put in by the
shift repair on the global routes. Without them those ends would hold by 5.0 to 18.1 ps at the
final views (median 7.2 ps): 552 lie under the 8 ps that the shift repair aims at, above the 5 ps
at which the classification calls a cell needed; the other 298 were asked for by the global
routes' estimates and not by the extracted routes, and which part of the estimate differs (wires
or clock arrivals) was not traced. They stay under release 1.2's limit; a pass that removes such
cells after extraction is not part of this release. The top's 174 and the lane's 109 delay cells
named as port buffers, and the top's 14 named as setup repair's, are cells whose master a later
hold repair changed; all but one of them are called for.

Against R13, the lane's trees take no copies of the clock muxes (H13): the worst skew in a lane
fell from 50.9 to 39.5 ps and its SLVT share from 5.36 to 3.90%, and the receive clocks reach
their registers later, 197.7 ps from the lane pin against 153.9 ps (release 1.1: 182.2 ps), within
the 350 ps limit. The top's delay cells rose from 1,288 to 1,540, most of them on the PHY receive
inputs into the lanes, whose registers the later receive clocks reach later; this is read from
the class counts, not proven path by path. Every figure of the table is within the
specification's limits and release 1.2's goals.

The layouts: ``doc/images/rtmr_top.png`` (the top, with the lanes and SRAM groups) and
``doc/images/rtmr_lane.png`` (the lane), both from this run's final DEF.

What is missed or not checked
-----------------------------

- No check bounds crosstalk, now that the router no longer buffers against it.
- The lane's delay cells between scan neighbours vary with the trees: the shift repair on the
  global routes found 300 scan inputs short of hold in D18 and 949 in D20, which differ only in
  the output buffers; 926 of the lane's 1,640 delay cells are called for by no check at the
  final views at a 5 ps margin, 298 of the scan ones even at the shift repair's 8 ps.
- About 760 of the top's delay cells serve the SRAMs' inputs, for the abstract's 50 ps of hold,
  and rest on that abstract.
- The bench does not tell a timestamp one or two cycles off (verification plan); the mutants of
  the timestamp's logic that survive are listed there.
- The receive clocks' insertion rose over release 1.1's (197.7 against 182.2 ps), within its
  limit; the specification asks no lower figure, and the release targets name none.
- The comment in ``flow/rtmr_lane.tcl`` and the message of commit ``0621879`` give about 530
  leaf buffers for the lane's trees without copies of the clock muxes; R14 has 601.
