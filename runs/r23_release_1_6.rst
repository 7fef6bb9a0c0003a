R23: release 1.6
================

Release 1.5 hung a direction when a rate change to 64 GT/s met the last words of a 32 GT/s run: one
counted word stayed below the transmit side's start threshold, was never strobed, and held the
release back for good. Release 1.6 mends ``rtmr_pacing`` (the transmit side strobes out fewer
words than the threshold once the written count that it sees has stood still for 3 transmit
cycles), adds the ``ratechange`` run and three cases at the end of ``rate32``, and lays out and
signs off both levels again. R23 is the release run.

The check
---------

The new cases were run in Verilator on release 1.5's RTL (``1cad400``) with this release's bench,
and on this release's RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - release 1.5's RTL
     - release 1.6's RTL
   * - ``ratechange`` with the write first (idle 182, 265, 270, 214, 242.5 and 189.5 ns later,
       seed 1)
     - the error count rises in cases 1 to 4; case 1 never starts again and ``LANE_STATUS``
       reads 000CFFFFh
     - all pass
   * - ``ratechange`` with the idle first (write 0, 5, 10, 15, 25, 50, 100 and 150 ns into it)
     - the error count rises at 0 and 5 ns
     - all pass
   * - ``rate32``'s last three cases (idle 182 and 265 ns after the write, write 5 ns into the
       idle)
     - the error count rises in each (50, 108 and 124 errors in all)
     - all pass

The bench prints only a run's first errors, so the messages of the later cases on release 1.5's
RTL were not read; their counts are what the bench printed at each case's end. ``make bench`` on
this release's RTL passed every run, the AHB reset sweep and the lane testbench in both
simulators.

On the way to the bench's final form, two of its first versions failed on the mended RTL for
reasons of the bench, not of the design. The scoreboard's cadence check took the words of the old
run, which the transmit side strobes at the new rate once it has taken it, for pauses at 32 GT/s;
while a rate change meets words of the old run it now accepts either rate's cadence and instead
requires every lane to send each word in one cycle. And an idle that cut a TS after its first word
left the scoreboard nothing to compare its second word with; the idle now begins at a block
boundary, as the far transmitter's would. The sign-off takes at most twelve runs a design, so
``ratechange`` runs in ``make bench`` alone and ``rate32`` carries three of its cases into the
sign-off; the top's bench check then noted 45 s for its runs against the 40 s that it advises,
with other runs loading the machine.

The release run
---------------

R23 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of ``db5b773`` with an
empty ``build/``, 82 minutes:

::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed
    signoff: every step passed

The lane's RTL and flow are R22's, and its recorded figures in ``runs/signoff.csv`` are R22's to
the last digit. Figures against R22:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R22 (release 1.5)
     - R23 (release 1.6)
   * - lane setup / hold
     - +37.0 / +6.8 ps
     - +37.0 / +6.8 ps
   * - top setup / hold
     - +67.0 / +6.8 ps
     - +72.3 / +5.9 ps
   * - flat setup (SS, func) / hold (worst, FF shift)
     - +45.0 / +7.2 ps
     - +57.8 / +9.6 ps
   * - top cells (synthesized), cell area, power
     - 11,277, 2,680.77 um2, 200.03 mW
     - 11,437, 2,685.39 um2, 199.67 mW
   * - delay cells, lane and top
     - 1,456, 1,150
     - 1,456, 1,101
   * - skew: core in the column, core across partitions, tx across
     - 38.4, 61.7, 28.5 ps
     - 48.6, 64.6, 29.1 ps
   * - insertion: core, tx
     - 422.9, 363.1 ps
     - 425.6, 362.9 ps
   * - top SLVT, IR drop
     - 4.32%, 1.24%
     - 4.28%, 1.24%
   * - mutants, lane and top
     - 27/30 and 19/20, 27/30 and 20/20
     - the same, with the same survivors
   * - coverage, lines and branches, top
     - 99.5%, 98.9%
     - 99.5%, 98.9%
   * - farthest spare island from a register, lane and top
     - 1.7, 3.3 um
     - 1.7, 3.2 um

The top's hold, +5.9 ps, is the thinnest margin over a goal in the run (+5 ps).

The hand-off
------------

``make handoff THREADS=8`` on R23's build wrote the views of both levels, the Gray-bus report
and the measurements, and stopped at its timing model check:

::

    FAIL  shift slow out of the lanes, setup: model 9143.5 ps, reference 9148.8 ps, difference -5.3, at most 5
    model check: 1 failed

It is the comparison that failed on R22's build (-5.4 ps). 71 of the 72 comparisons pass; the
largest of them are 5.0 ps (shift, SS, into the lanes, hold), 4.7 ps (shift, SS, to the outputs,
setup) and 4.3 ps (shift, SS, from the inputs, hold), each with the model on the safe side. No
``manifest.sha256`` was written.

The failing path runs from ``u_lane_6/u_up_buffer.fault`` through the lane's output
``ebs_up_fault`` to the column's ``column_fault[14]`` in shift. The two reports (``paths.txt`` of
the sessions ``flat-shift-slow`` and ``lanes-shift-slow``) agree up to the lane's ``test_clk`` pin
and after the lane, but for the first buffer after it (73.3 ps flat, 72.5 ps with the model). The
lane's model brings the path to ``ebs_up_fault`` at 597.5 ps; flat timing brings it to the
lane's output buffer at 591.4 ps.

``runs/r23/lane_arc.tcl`` times the routed lane alone with the views' constraints, which derate
it by 1.05, on the arc from ``test_clk`` to ``ebs_up_fault``. It ran on the lane built from this
release's files in the working checkout, whose figures equal R23's:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - clock transition, load
     - lane alone, derated
     - the view's arc (the larger of its two)
     - the view's arc times 1.05
   * - 0 ps, 0.18 fF
     - 388.5 ps
     - 372.3 ps
     - 390.9 ps
   * - 0 ps, 5.76 fF
     - 400.9 ps
     - 384.1 ps
     - 403.3 ps
   * - 40 ps, 0.18 fF
     - 398.1 ps
     - 381.4 ps
     - 400.5 ps
   * - 40 ps, 5.76 fF
     - 410.4 ps
     - 393.2 ps
     - 412.9 ps

So the view, derated at the top, stands about 2.4 ps above the lane's own timing, and the lane in
the top's context reads about 3 ps faster than alone. Neither part was traced further, and the
bound of the check was left as it is.

Release 1.4's ECO rows
----------------------

The ``tool:`` rows of ``signoff/pending`` for ``rtmr_top_eco`` were tried again with signoff
1.6d, in a fresh clone of ``f937899`` (``make lane-gds lane-views top-gds``, then ``make
ts1-layout``, then ``signoff run signoff/rtmr_top_eco.toml --only frozen``). The frozen check
still stops:

::

    OPEN  frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself

so both rows stay. The goals on cells added, removed, moved and resized were not run again, since
they take their figures from that check.

Not done
--------

- No second clean run and no ``signoff run --release``.
- The ``ratechange`` run was run on release 1.5's RTL with seed 1 only. On this release's RTL it
  passed with seeds 1 to 8 (``+seed=N``, the bench that ``make bench`` builds in the working
  checkout).
