R18 and R19: release 1.5, seven repairs laid out again
======================================================

Release 1.5 takes release 1.4's TS1 filter into ``rtl/``, ``tb/`` and ``model/`` (commit
``41161cd``), repairs seven faults that 1.4 showed at its ports and registers, and lays out and
signs off both levels again. Each repair has a check that fails on ``41161cd``'s RTL and passes on
1.5's: rows M1 to M7 in :doc:`../doc/design_review` and the checks in
:doc:`../doc/verification`. R18 is the development layouts of the session, R19 the clean run.

The repairs
-----------

The causes and repairs are those of rows M1 to M7. Three change the specification: the tag counts
words from the start word (Parser and records), a lane stays ready after valid words stop until it
has read up to the write pointer seen then, and release waits until the previous run's words have
been strobed out (Start and release, Common read and pacing, SKP add and drop). The repairs add 78
registers to the lane (8,247 in all) and none to the column's core domain; the AHB slave gains two
fabric registers.

Mutants
-------

CI's first run of the repaired RTL caught 23 of 30 of the lane's mutants and 25 of 30 of the top's,
against the bar of 85%. Checks were added for the new logic: the up decision tables' entries spent
by their own ordered sets (``tags``), electrical idle with lane 4 as the earliest up lane
(``rate32``), ``RESET_STATUS`` read while nothing is written (``fabric``), lane 0's recovered clock
stopped near SKP ordered sets in both directions at several moments (``equalize``), and the tag of
the start EIEOS at the lanes' ports (every run). The top's job then caught 27 of 30.

Development layouts (R18)
-------------------------

R18 laid out both levels twice in a clone of its own before the clean run: first with release
1.4's tracker taken into ``rtl/`` (commit ``41161cd``), then with the seven repairs merged. Their
sign-off ran in part (``slack``, ``electrical``, ``clocks``; the whole lane and top once on the
first).

The first top failed ``clocks`` at TT in both modes:

::

    fail slew/func/TT: 70.164 ps (at most 60), u_trace.last_record[26]$_DFFE_PP_/CLK; 26 of 3221 pins over

The leaf net ``clknet_leaf_13__05326_`` carried ``u_sram_0`` and ``u_sram_1`` (25 fF of clock pin
each) beside 26 registers, 74 fF on one BUFx12f. The tree script hangs each SRAM on the earliest
leaf within reach, and two SRAMs picked the same one. A leaf now takes one SRAM at most
(``flow/rtmr_top.clock_tree.tcl``): ``u_sram_1`` moved to ``clknet_leaf_31``, and ``clocks``
passed with setup +111.1 ps and hold +6.3 ps.

The first lane passed every check but its hold goal (``record`` apart, which compares with the
figures of release 1.3):

::

    fail hold_slack_ns: 0.004602 (at least 0.005)

The path is ``dec_dn[13]`` to ``dn_decision[13]`` in ``shift`` at FF. The last hold repair of the
flow read it at +10.2 ps, at the margin of 10 it aims for, and sign-off 5.6 ps lower: its reference
register for the input budget arrives 2.4 ps earlier and the capturing register 2.4 ps later.
Two trials aimed the inputs' shift hold higher (25 ps, then 13 ps). Both passed hold, but the
delay cells that the repair put on inputs, in a session that times ``shift`` alone, cost the
functional setup of the same inputs: 25 ps gave ``dec_up[20]`` -1.4 ps, and 13 ps on the repaired
RTL gave ``ebc_dn_read`` +16.0 ps against the goal of +20, behind an ``HB1xp67`` input buffer with
117 ps of slew. The setting was taken out again. With the repaired RTL and the released setting,
the lane gave setup +28.8 ps and hold +6.1 ps, and the top +85.7 ps and +7.3 ps with ``clocks``
passing.

The outline
-----------

Sized from the repaired RTL's scan netlist at 58%, as the floorplan script had sized every lane
before, the lane's die came out 47.52 x 142.29 um (6,761.6 um2) in the first clean run, over the
specification's 6,698 um2, which the lane's goals hold:

::

    fail die_area_um2: 6761.6 (at most 6698)

The outline has been locked since release 1.0, and the top's floorplan rests on it. The lane's
floorplan now takes the locked core (46.17 x 140.67 um, a 47.25 x 141.75 um die), and the
utilization follows the RTL: 59.9% of the placed scan netlist against 58% +/- 1.5, which the
floorplan check and the own utilization check fail (two rows in ``signoff/pending``). Setup and
hold on the locked outline came out better than on the larger one (+46.8 / +8.1 ps against
+28.8 / +6.1 ps in sign-off's slack check).

The clean run (R19)
-------------------

``make signoff SIGNOFF_ARGS=--record THREADS=12`` from a fresh clone of ``1f536e1`` with an empty
``build/`` built both levels to GDS and views and ran their sign-off and the own scripts. The
layout stages of this clone had run once before from ``3f25fdc``; commits between that and
``1f536e1`` changed the bench, one assertion's guard (which synthesis drops, so the lane's netlist
came out the same and no layout stage ran again) and documents. Verdicts:

::

    SIGNOFF FAIL rtmr_lane (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rtmr_top (not signed off): 25 passed; failed: power, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    checks: failed: check-utilization check-spares

The lane's mutant row in ``signoff/pending`` had the wrong key (``rtmr_lane:mutants`` for
``rtmr_lane:mutants:all``). The lane's sign-off was started again on the same build with the key
corrected, while the top's was still running. It emptied ``build/signoff/rtmr_lane`` first, and
the top's ``power`` and ``ir`` then stopped with ``macro.report: there is no file
build/signoff/rtmr_lane/report.json``, and ``levels`` with them. The top's power and IR drop are
therefore unmeasured in R19. Its goals failed on cell area and on the missing power figure:

::

    fail cell_area_um2: 2760.8 (at most 2747.8)
    error power_mw: this run measured no figure power_mw

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R16 (release 1.3)
     - R19 (release 1.5)
   * - lane setup / hold
     - +47.0 / +6.5 ps
     - +46.8 / +8.1 ps
   * - top setup / hold
     - +74.3 / +6.9 ps
     - +92.7 / +5.2 ps
   * - flat setup / hold (SS / FF shift)
     - +45.0 / +8.1 ps
     - +88.4 / +9.1 ps
   * - lane cells, registers
     - 15,759
     - 16,152, 8,247
   * - lane cell area, power
     - 4,071.26 um2, 9.33 mW
     - 4,127.06 um2, 9.48 mW
   * - top cell area
     - 2,735.92 um2
     - 2,760.78 um2
   * - lane die, utilization
     - 6,697.7 um2, 59.29%
     - 6,697.7 um2, 59.86%
   * - lane and top mutants
     - 27/30, 27/30
     - 25/30, 27/30
   * - skew in a lane, across partitions (core)
     - 35.0, 56.7 ps
     - 22.3, 45.8 ps
   * - core insertion from the notch
     - 403.3 ps
     - 394.4 ps
   * - lane IR drop
     - 0.30%
     - 0.31%

``check-spares`` failed at the top on one island:

::

    FAIL  present by class and region: 18 islands of 18 planned, 2178 cells, each within 10 um of a register of its domain (farthest 26.9 um, spare_core_clk_6) (1 fault: spare_core_clk_6 is 26.9 um from the nearest register of u_core_clock_mux.u_select)

Run again on R19's build with the pending row's key corrected, the lane's sign-off gave:

::

    SIGNOFF OPEN rtmr_lane (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's ``power``, ``ir``, ``levels`` and ``goals`` were then run alone on R19's build with
their own ``--out``: ``power`` passed (198.87 mW, each lane counted at its own 9.48 mW), ``ir``
passed (1.23% on the worse supply), ``levels`` was open on the lane's open row, and ``goals``
could not judge the figures that a partial run does not measure. It is no verdict of the top.

Not done in R19: a whole top sign-off with its power, IR drop and levels checks, a second clean run after the pending
rows were added, the hand-off (``make handoff``) and its timing model check, and CI on the final
commit.

Weaknesses noticed and left
---------------------------

- The elastic buffer knows a SKP ordered set's first word by its block start bit. A missing or
  early block start there makes one lane skip or take an add or drop that the others don't, which
  shifts that lane's stream, and its tags with it, by a word until its transmit fault takes it out
  of the mask. No run covers it.
- The 32 GT/s latency means of 250 ns windows wander from 27.5 to 30.1 ns in a scratch run of the
  bench, so the recorded 28.44 ns depends on the bench's measuring window. Single words reach
  30.47 ns (``41161cd``). The specification's limit is the steady-state mean.
- The latency of single words was not seen to run higher in the first microseconds after a start.
- The spare-island cases in ``tests/cases`` name spare positions of this layout, so they move with
  the next layout of the lane.
