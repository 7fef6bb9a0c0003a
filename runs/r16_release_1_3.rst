R15 and R16: spare cells at both levels, and the clean make signoff of release 1.3
=================================================================================

Release 1.3 is a respin of release 1.2 that puts spare cells into both levels before tape-out,
so that a later fix can be made in metal alone. The RTL, bench and model are those of release
1.2 (``git diff aba31a5 -- rtl tb model`` is empty at the release commit). This record gives the
development runs that shaped the spares and the flow around them (D21 to D35), a first clean run
(R15) that failed one check at the top, and the clean run that built and signed off the result
(R16), with the figures of release 1.2 against 1.3.

Development runs
----------------

Each run rebuilt the lane (about 4 minutes on 8 threads) and, where it says so, the top (about 5
minutes), in a build folder of its own. Figures are the flow's own at its final stage (SS,
extracted routes) unless sign-off is named. "Other cells" are a level's cells without the spares
and without taps and fill, the sign-off's ``cell_area_um2`` less the spares' own area.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - run
     - change
     - result
     - verdict
   * - D21
     - first spares: six lane islands of 108 cells (eight ``SDFHx1``, NAND, NOR, AOI, OAI, INV,
       XOR, 30 buffers), eight top islands, placed before legalization
     - whole lane sign-off: every check passed but goals and record; power 10.72 mW (R14 9.99):
       the test clock's tree build had resized the lane's trees (155 BUFx16f where R14 had 39),
       clock power 4.10 mW against 3.36
     - K2, K3, K4
   * - D22
     - D21 with the trees behind the muxes dont_touch during the test clock's tree build
     - lane power 9.41 mW (sign-off's power, slack and electrical checks alone), setup +40.9 ps
     - taken (K4)
   * - D23
     - the mix of release 1.1's change (``DFFHQNx1`` flops), six lane islands of 116 cells,
       thirteen top islands of 121 cells in eight rows
     - lane setup +25.6 ps, utilization 59.29%; top setup +59.7 ps
     - taken
   * - D24
     - D23's lane in the project's build
     - whole lane sign-off: every check passed but record (before ``--record``); setup +47.0,
       hold +6.5 ps, 9.33 mW, 4,071.26 um2, IR drop 0.30%
     - the lane of R15
   * - D25
     - D23 with the lane's port buffers fixed where the repair stage places them
     - buffers within 2.5 um of their pins (R14: up to 56 um); setup +18.7 ps
     - rejected: setup (K6)
   * - D26
     - 22 top islands: ten at cluster means, eight at the farthest core registers, twelve rows
     - the farthest core register 67.4 um from a core island (104 um with ten islands); other
       cells 2,553.8 um2 (R14 2,536.3), 1,992 delay cells
     - area over the goal
   * - D27
     - D26 with the top's trees free to be resized by the test clock's tree build
     - other cells 2,571.3 um2, 1,619 delay cells
     - rejected (K4 at the top too)
   * - D28
     - six core clusters and eight farthest-register islands (14), 3 transmit, 1 fabric
     - setup +67.8 ps; other cells 2,563.0 um2, 1,822 delay cells; a rerun gave the same DEF
     - area over the goal
   * - D29
     - D28 without the top's spares, as a control
     - other cells 2,533.3 um2, 1,453 delay cells, setup +121.3 ps; 512 delay cells on lane
       inputs against 963 in D28
     - the spares' cost is in hold at the lanes' inputs
   * - D30
     - spares after a first global placement, then an incremental one around them
     - lane: 1,602 delay cells (D24: 760), setup +32.4 ps; top: other cells 2,565.2 um2, setup
       +32.5 ps
     - rejected
   * - D31
     - D28 with the column's functional tap padded until its mean reaches the lanes' registers
     - 987 delay cells on lane inputs
     - rejected: not the cause
   * - D32
     - D28 with the islands 6 um clear of the core's edges
     - 1,203 delay cells on ``us_rx_data`` and ``ds_rx_data``
     - rejected: not the cause; the receive inputs' hold is set in shift
   * - D33
     - D28 with the test clock's column pads reaching their target within 2 ps
     - the column already stood at its target (412.6 against 413.1 ps); no change
     - the target itself is the lanes' registers
   * - D34
     - D33 with the column's test target 8 ps after the lanes' registers
     - 1,016 delay cells, none on a receive input; other cells 2,521.2 um2; setup +71.4, hold
       +49.2 ps
     - taken (K7); built again by R15
   * - D35
     - D34 with every leaf buffer of the column's trees smaller than BUFx12f resized to it (153)
     - other cells 2,524.4 um2, 1,038 delay cells, setup +68.3, hold +63.0 ps, clock cells
       59.8 um2 (D34: 42.2); with the test clock's tree free to resize the trees instead, other
       cells 2,545.8 um2 and clock cells 64.5 um2
     - taken (K8); built again by R16

The lane's delay cells fell from R14's 1,640 to 760 with the trees kept as built (D24): the
resized trees had reached the registers earlier and more unevenly. At the top, the receive inputs
are timed in shift against the mean arrival at the top's own registers, and each of their 1,024
bits is close enough to its hold margin that a column 5 to 13 ps early put about one delay cell on
half of them (D28 to D33). R14's column stood at 422.3 ps in shift, against 412.6 in D28 (its
target was not logged), and took 506 delay cells on lane inputs.

First clean run (R15)
---------------------

R15 was ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of ``19857d1`` with an empty
``build/``. It built D24's lane and D34's top again, byte for byte, and gave::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rtmr_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's clocks check failed on clock slew at TT, in both modes::

    fail slew/func/TT: 65.503 ps (at most 60), u_trace.last_record[444]$_DFFE_PP_/CLK; 212 of 3221 pins over
    fail slew/shift/TT: 65.503 ps (at most 60), u_trace.last_record[444]$_DFFE_PP_/CLK; 212 of 3221 pins over

With the column's trees kept as built (K4), a leaf of BUFx6f drove 25 of the trace's registers;
in R14 the test clock's tree build had resized the same leaf to BUFx12f. The top's goals passed,
and the run was stopped during the own scripts, which it had begun on a layout that was then
replaced. Commit ``aa4bc1f`` gives every leaf buffer of the column's trees at least a BUFx12f
(D35, review row K8).

Clean run (R16)
---------------

R16 was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a fresh clone of ``aa4bc1f`` at
``/work/r16``, with ``build/`` a link to an empty folder. A first start of it was stopped by hand
after eight minutes, during the lane's sign-off, and the clone and build were made again; the run
below is the second start, from the beginning. It built R15's lane again byte for byte, and D35's
top. Its verdicts:

::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed
    signoff: every step passed

The own scripts, from ``build/signoff/logs/checks.log``::

    setup slack 45.0 ps in func mode at SS; hold slack 9.3 ps in func mode at FF, 8.1 ps in shift mode at FF
    skew of each clock within a lane 35.0 ps at worst (core_clk in u_lane_0), at most 80
    skew of core_clk within the column 44.8 ps over 2989 registers and 16 SRAM clock pins, at most 80
    insertion of the receive clocks from the lane pin 182.0 ps at worst (us_rx_clk_2 in u_lane_2), at most 350
    insertion of core_clk from its source pin 403.3 ps at worst (core_clk in u_lane_1), at most 600
    skew of core_clk across the partitions 56.7 ps over 44709 sinks, at most 100
    utilization 59.29% (3850.8 um2 of cells in 6494.7 um2), target 58% +/- 1.5
    channel 10.01 to 10.12 um between the partitions
    rtmr_lane: 669 of 18961 cells SLVT (3.53%, 3.66% without the 696 spare cells), at most 4.59%
    rtmr_top: 639 of 21136 cells SLVT (3.02%, 3.37% without the 2178 spare cells), at most 15.87%
    rtmr_lane: 760 delay cells, at most 1744, with 594 spare cells counted apart
    rtmr_top: 1038 delay cells, at most 4000, with 1818 spare cells counted apart
    32 of 32 chains of 182 to 277 flops shift through rtmr_lane
    268 of 268 chains of 78 to 299 flops shift through rtmr_top
    RESET OUTPUTS KNOWN: 50 control outputs, 400000 samples over 400 ns after reset
    spares: all passed (both levels)

The spares check gave, at both levels, every island complete by class and within 10 um of a
register of its domain (6 islands and 696 cells in the lane, 18 and 2,178 at the top), every one
of 1,410 and 4,932 inputs on a tie net of its own island, every output open, every cell fixed
on a row, no spare pin reached by a clock in either mode and no spare on a chain.

Release runs and hand-off
-------------------------

After the record commit ``61dd30f``, the release runs ran in the project's checkout on R16's
build (``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``), one after the
other:

::

    SIGNOFF PASS rtmr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's took 15 minutes and the top's 40. ``make handoff`` on the same build took 8 minutes, beside the lane's
release run: it wrote the 28 files of both levels and ``manifest.sha256``, and every comparison
of its timing model check lies within 5 ps, the largest 3.8 ps (the top with the lane's model
against flat timing in shift at SS, setup to the outputs; 4.0 ps in R14). Its model report
repeats R16's slacks: lane +47.0 / +6.5 ps, top +74.3 / +6.9 ps.

CI (``env -u HOME .ci/run``, the README's test command) passed on a fresh clone of ``19857d1`` in
13 minutes, beside R15 (that commit and ``aa4bc1f`` differ only in the top's tree stage and its
settings, which CI does not run), and on a fresh clone of the documents' commit ``f84580f`` in 13
minutes, beside the top's release run. Both ran the spares check on the placed lane with its two
bad inputs and the trace proof with its own.


Release 1.2 against release 1.3
-------------------------------

Release 1.2 is R14, release 1.3 is R16. Sign-off's figures are ``report.json`` of each level's
run; the own scripts' are those of ``make checks`` on the same build. "Other cells" are the cell
area less the spares' own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (R14)
     - release 1.3 (R16)
   * - spare islands, lane / top
     - none
     - 6 of 116 cells / 18 of 121 cells
   * - spare cells and their area, lane / top
     - none
     - 696 cells, 65.00 um2 / 2,178 cells, 211.53 um2
   * - spares' leakage at the power corner (TT), lane / top
     - none
     - 0.066 uW / 0.215 uW (0.74 uW with the eight lanes')
   * - cell area, lane / top (goal: 1.2's and the spares')
     - 4,131.20 / 2,536.31 um2
     - 4,071.26 (other cells 4,006.26) / 2,735.92 (other cells 2,524.39) um2; goals 4,196.20 /
       2,747.84
   * - power at TT on the workload, lane / top
     - 9.99 / 203.32 mW
     - 9.33 / 198.12 mW (the top's on the abstract SRAM model); goals 9.9901 / 203.3207
   * - clock power, lane / top
     - 3.54 / 3.73 mW
     - 2.88 / 3.83 mW
   * - delay cells, lane / top (limits 1,744 / 4,000)
     - 1,640 / 1,540
     - 760 / 1,038, spares counted apart
   * - setup, func at SS, lane / top / flat
     - +34.7 / +87.6 / +34.9 ps
     - +47.0 / +74.3 / +45.0 ps
   * - setup, func at TT and FF, lane / top
     - +104.6, +139.0 / +292.8, +375.0 ps
     - +112.9, +146.4 / +294.2, +390.0 ps
   * - hold, func at SS, TT, FF, lane
     - +37.4, +20.8, +8.3 ps
     - +29.0, +14.7, +6.5 ps
   * - hold, shift at SS, TT, FF, lane
     - +21.7, +14.5, +7.4 ps
     - +23.6, +15.1, +6.6 ps
   * - hold, func at SS, TT, FF, top
     - +55.8, +32.9, +7.9 ps
     - +62.4, +29.0, +6.9 ps
   * - hold, shift at SS, TT, FF, top
     - +27.5, +16.9, +6.6 ps
     - +26.5, +18.7, +6.9 ps
   * - hold, flat, worst (FF)
     - +9.1 ps
     - +8.1 ps (shift), +9.3 ps (func)
   * - clock skew in a lane, worst domain
     - 39.5 ps
     - 35.0 ps
   * - column skew, ``core_clk`` / ``tx_clk`` / ``hclk``
     - 47.4 / 4.0 / 2.7 ps
     - 44.8 / 3.3 / 2.2 ps
   * - core and transmit skew across partitions
     - 67.4 / 37.6 ps
     - 56.7 / 25.3 ps
   * - insertion of the receive clocks from the lane pin (limit 350)
     - 197.7 ps
     - 182.0 ps
   * - insertion of core and transmit from the notch pin (limit 600)
     - 401.7 / 336.3 ps
     - 403.3 / 330.9 ps
   * - clock slew at the registers (sign-off, limit 60 ps at TT), lane / top
     - 52.0 / 45.4 ps
     - 43.3 / 54.2 ps
   * - Gray buses, longest bit / widest spread, lane / top
     - 160.9 / 35.7 ps / 156.1 / 40.6 ps
     - 182.5 / 35.9 ps / 161.2 / 48.8 ps
   * - SLVT share, lane / top (limits 4.59% / 15.87%)
     - 3.90% / 4.06%
     - 3.53% (3.66% without spares) / 3.02% (3.37%)
   * - static IR drop, lane / top (VDD)
     - 0.44% / 1.29%
     - 0.30% / 1.21%
   * - lane utilization of the placed scan netlist (58% +/- 1.5)
     - 58.29%
     - 59.29%, with the spares
   * - chains, lane / top
     - 32 of 182 to 277 flops / 12 of 78 to 299, one domain each
     - 32 of 182 to 277 / 12 of 78 to 299, one domain each, no spare on a chain
   * - mutants, lane / top
     - 27/30 and 19/20 / 27/30 and 20/20
     - 27/30 and 19/20 / 27/30 and 20/20
   * - layout pictures
     - 
     - ``doc/images/rtmr_lane.png`` and ``rtmr_top.png`` (R16)

The lane's power and delay cells fell with its trees kept as built (K4): its clock power went
from 3.54 to 2.88 mW, and its hold at FF came closer to the target (+6.5 ps against +7.4). The
top's power fell with the lanes' (eight times 0.66 mW). Its setup is 13.3 ps lower than in R14,
which was not traced path by path, and its other cells are 11.9 um2 fewer. Both levels' cell area
and power stay under release 1.2's plus the spares' own, by 124.9 and 11.9 um2 and by 0.66 and
5.20 mW.

.. image:: ../doc/images/rtmr_lane.png
   :width: 160
   :alt: the lane of R16 with its domains, port bands and six spare islands

.. image:: ../doc/images/rtmr_top.png
   :width: 640
   :alt: the top of R16 with its lanes, SRAM groups and eighteen spare islands

What was not checked or stays open
----------------------------------

- No check bounds crosstalk.
- The lane's output port buffers move away from their pins in the repair after the tree (K6);
  no check bounds that distance after placement, and fixing them cost the lane's setup target.
  In R16's routed lane 30 of 303 output buffers stand more than 20 um from their pins (at most
  48.1 um), and 3 of 253 input buffers (at most 21.2 um).
- The spares were not used: no metal-only change was made on release 1.3, so the reach figures
  and the tie and open-output structure rest on the spares check, not on a routed change. The
  next job's frozen check (``keep = ["base_layers"]``) has not run.
- A change in a lane's receive domain finds eight flops in one island; a change of the core
  domain in the lane's middle third has its nearest core island up to 57 um away.
- Two of the top's core islands stand 24 and 43 um from the register they were put at, for want of
  room beside the SRAM groups.
- The settings' comment in ``flow/rtmr_lane.tcl`` says that six islands are as many as the lane's
  utilization bound leaves room for; a seventh would take the placed lane to about 59.46%, 0.04
  points under the bound (review row K5). The comment was left as released, since it is an input
  of every lane stage.
- ``make classify-cells`` counts 594 and 1,818 spare cells, not 696 and 2,178: its timing graph
  leaves out the tie cells.
- The trace proof covers ``rtmr_trace`` alone; the bench still does not tell a timestamp one or
  two cycles off.
- The top's power and drop rest on the abstract SRAM model. About 740 of the top's delay cells
  serve the SRAMs' 50 ps of hold from that model.

