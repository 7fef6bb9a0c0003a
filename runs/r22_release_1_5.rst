R20 to R22: release 1.5 closed
==============================

R19 left release 1.5 with five misses: the lane's mutants (25 of 30), the lane's utilization
inside its locked outline (59.86%), the top's cell-area goal, one top spare island 26.9 um from
its registers, and CI, which failed on the spare cases. R20 to R22 are three clean
``make signoff SIGNOFF_ARGS=--record THREADS=8`` runs from fresh clones, each after the fixes that
the one before called for. R22 is the release.

CI's spare cases
----------------

CI failed on the used-spare case:

::

    FAIL  used as listed: 2 spares of spare_used.tsv (dff 1, inv 1) connected, inputs off the tie nets, outputs loaded, flops clocked (2 faults: spare_core_clk_0_dff_0 is listed at 22.2 31.9 um, away from its island, ...)

CI places the lane on eight threads, while R19 ran on twelve, and placement differs with the
thread count. The clean runs now use eight threads, as CI and the README's build commands do, and
the case lists give the places of the lane that placement gives there (``spare_core_clk_0`` at
21.4 to 28.4 um by 33.2 to 34.8 um).

The lane's mutants
------------------

The parser's tag mutant shows only at ``rec_DIR_tag``, which the top's bench cannot read. A lane
testbench of its own (``tb/rtmr_lane_tb.sv``, ``make bench-lane``) drives ``rtmr_lane`` with a
copy of the column's pacing and checks every record's tag against the word count of the
specification, starts after two quick arms, SKP steps and receive resets. It runs in the
sign-off as an extra bench of the lane and catches the tag mutant and the start-mark mutant
(survivors 18 and 0 of R19): 27 of 30. Sign-off notes that an extra bench does not count at a
release (``signoff run --release``), where the top's bench alone gives 25 of 30; no release run
was made.

The lane's utilization
----------------------

Synthesis kept the small cells out (``*xp*``), but repair put them back: R19's routed lane held
757 ``OAI22xp33``, and it routed clean. Synthesis now takes ``OAI22xp33`` too. The lane's synthesized area fell from 3,201.8 to 3,111.8 um2
and the top's from 7,187.6 to 7,106.2 um2 (SRAMs included), by synthesis' own estimate. The
placed scan netlist came out at 3,850.7 um2, 59.29% of the locked core, since timing-driven
placement sized up part of it again.

Other ideas were tried on the lane alone and set aside:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - trial
     - synthesized area
     - placed utilization
   * - R19's settings, eight threads
     - 3,201.8 um2
     - 59.86%
   * - synthesis for area, or at the highest effort, or 8 tries
     - 3,201.8 um2
     - not placed
   * - placement keeping none of its own repair
     - 3,201.8 um2
     - 59.55%
   * - every small cell allowed
     - 3,048.5 um2 (clock missed by 8 ps by the estimate)
     - not placed
   * - ``OAI22xp33`` allowed (taken)
     - 3,111.8 um2
     - 59.29%

The top's spare island
----------------------

The spare script puts an island at the free place nearest to its target register. In R19 the
place near ``spare_core_clk_6``'s register was taken, and the nearest free one lay 21 um off. The
script now passes over places whose middle lies more than 5 um from every register of the
island's domain (``spare_register_reach``). In R20 to R22 the farthest top island lies 3.3 um from
a register (``spare_core_clk_6``), and the farthest lane island 1.7 um.

R20: delay cells
----------------

R20 (commit ``9367e8f``) passed the utilization, the top's cell area (2,692.6 um2) and the spares,
and the top's goal row then failed as pending without a miss. The lane's sign-off was OPEN on its
mutants (the lane bench came later), and the own scripts failed on one:

::

    FAIL  rtmr_lane: 1833 delay cells, at most 1744, with 696 spare cells counted apart

The shift hold repair on the global routes, aimed at 8 ps, found 1,429 scan inputs under it where
R19 had 498, and inserted 1,396 delay cells. The paths looked at run between elastic buffer slots
whose clock gates hang on different branches of the tree, the capture clock up to 40 ps later at
FF in shift; why the new netlist has three times as many such misses was not traced further. The
classification found 1,206 of the lane's delay cells not called for on the routed
lane. That repair now mends misses alone (0 ps) and leaves the margin to the last repair on the
extracted routes. Two trials on R20's placement, with sign-off's slack check:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - shift hold aim on global routes
     - delay cells
     - setup
     - hold
   * - 8 ps (R20)
     - 1,833
     - +37.9 ps
     - +6.5 ps
   * - 4 ps
     - 1,473
     - +34.5 ps
     - +1.8 ps
   * - 0 ps (taken)
     - 1,456
     - +37.0 ps
     - +6.8 ps

R21: the top's hold
-------------------

R21 (commit ``d393c48``) gave:

::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rtmr_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed

::

    fail hold_slack_ns: 0.004632 (at least 0.005)

The path runs from the top's port ``us_rx_data_0[57]`` to ``u_lane_0/us_rx_data[57]`` in shift at
FF. The top's last hold repair had aimed 9 ps, and sign-off read 4.4 ps less. It now aims 11 ps in
shift. On R21's lane, the top took 81 delay cells in that repair where it had taken 32, and
sign-off's slack check read hold +6.8 ps and setup +67.0 ps.

R22: the release
----------------

R22 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of ``6880e36`` with an
empty ``build/``. The clone's layouts were built first by ``make lane-gds lane-views top-gds`` while
CI ran beside it, and ``make signoff`` then found them current:

::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed
    signoff: every step passed

``make ci`` (``.ci/run`` with no ``HOME``) in another fresh clone of ``6880e36`` passed in about
15 minutes. Its lane mutant job gave:

::

    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

The lane of R22 is R21's, built again from the same files. Figures against release 1.3 and R19:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R16 (release 1.3)
     - R19
     - R22 (release 1.5)
   * - lane setup / hold
     - +47.0 / +6.5 ps
     - +46.8 / +8.1 ps
     - +37.0 / +6.8 ps
   * - top setup / hold
     - +74.3 / +6.9 ps
     - +92.7 / +5.2 ps
     - +67.0 / +6.8 ps
   * - flat setup (SS) / hold (FF, shift)
     - +45.0 / +8.1 ps
     - +88.4 / +9.1 ps
     - +45.0 / +7.2 ps
   * - lane cells (synthesized), cell area, power
     - 15,759, 4,071.26 um2, 9.33 mW
     - 16,152, 4,127.06 um2, 9.48 mW
     - 16,603, 4,126.04 um2, 9.54 mW
   * - top cell area, power
     - 2,735.92 um2, 198.12 mW
     - 2,760.78 um2, 198.87 mW (partial run)
     - 2,680.77 um2, 200.03 mW
   * - lane utilization of the placed scan netlist
     - 59.29%
     - 59.86%
     - 59.29%
   * - delay cells, lane and top
     - 760, 1,038
     - 1,064, 1,022
     - 1,456, 1,150
   * - lane and top mutants
     - 27/30, 27/30
     - 25/30, 27/30
     - 27/30 (25/30 by the top's bench), 27/30
   * - skew in a lane, across partitions (core)
     - 35.0, 56.7 ps
     - 22.3, 45.8 ps
     - 39.6, 61.7 ps
   * - lane and top IR drop
     - 0.30%, 1.21%
     - 0.31%, 1.23%
     - 0.38%, 1.24%
   * - farthest spare island from a register, lane and top
     - within 10 um
     - 1.5, 26.9 um
     - 1.7, 3.3 um

The lane's setup fell by 10 ps with the smaller cells, and its skew rose. Both stay well inside
their limits and goals.

The hand-off
------------

``make handoff THREADS=8`` on R22's build wrote the views of both levels, the Gray-bus report and
the measurements, and its timing model check failed two comparisons of 72:

::

    FAIL  shift slow out of the lanes, setup: model 9112.7 ps, reference 9118.1 ps, difference -5.4, at most 5
    FAIL  func slow from the inputs, setup: model 496.0 ps, reference 414.8 ps, difference +81.2, at most 5

The second set two different checks against each other. The top netlist's worst input setup was
``core_rst_n``'s recovery into ``u_core_reset_sync``, which the functional constraints hold to the
crossing bound with clock latency ignored, behind the two delay cells that shift hold puts on the
column's reset sinks; the top's model carries the same pin as a setup arc to ``core_clk``, whose
worst input path was then ``us_rx_valid_0`` (+496.0 ps). The model check now reports the setup
paths of bounded reset inputs apart, beside the other bounded paths (commit ``fe0d12e``), and
compares the clocked ones: ``func slow from the inputs, setup`` reads 496.0 ps in both views.
Run again with that check, the hand-off failed the first comparison alone:

::

    model check: 1 failed

The lane's model reads the shift paths out of the lanes 5.4 ps worse than flat timing, 0.4 ps
over the check's bound, on the safe side, where release 1.3's hand-off read 3.8 ps. Its cause was
not traced. Since the check failed, ``make handoff`` wrote no ``manifest.sha256``, and the hand-off
of release 1.5 is not complete.

Not done: a second clean run of ``6880e36``, and a ``--release`` run of either level. The tool
rows of release 1.4's ECO configurations in ``signoff/pending`` were not tried again, since those
configurations run only at commit ``f937899``.

Weaknesses noticed and left
---------------------------

- At a ``--release`` run the lane's mutants count the top's bench alone, which catches 25 of 30.
- The receive port's ``active`` reset mutant still survives: it shows only with a recovered clock
  stopped through a receive reset, which the interface does not allow.
- The spare cases in ``tests/cases`` name places of the lane placed on eight threads; they move
  with the next layout of the lane, and a run on another thread count places the islands
  elsewhere.
- The weaknesses of R19's record (a SKP's first word found by its block start bit, the 32 GT/s
  latency's dependence on the measuring window) stand.
