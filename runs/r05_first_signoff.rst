R05: the first whole sign-off of both levels, and RTL freeze
=============================================================

Commit ``09f7f34`` and later (the RTL of ``09f7f34``, the layouts of ``ed01c3b``, whose netlists the
sign-off's ``rtl`` check proves equal to that RTL). ``signoff run`` ran whole on the lane, then on
the top, in both modes at SS, TT and FF. The project's own scripts ran on the routed databases
with ``make checks``.

Two RTL changes came from these runs:

- Gate-level simulation from random and all-ones start states stopped at once, before any reset
  had acted, on a check of the RTL itself:

  ::

      fail synth/test=workload: fails from seed3, ones: %Error: rtmr_pacing.sv:451: Assertion
      failed in rtmr_tb.dut.u_up_pacing.count_range_check

  Every check in the RTL now also waits for the raw reset pin. Gate simulation then passed all
  20 items at both levels.
- The netlist workload for power stopped on a zero-delay loop: the sign-off built the bench at
  1 ps precision, which rounds the receive half-periods. The bench's 1 fs timescale is now in the
  design descriptions, and power and IR drop ran.

Sign-off, top (``signoff run signoff/rtmr_top.toml --record``):

::

    PASS  equiv        6 of 6      PASS  slack        45 of 45
    PASS  rtl          6 of 6      PASS  clocks       10 of 10
    PASS  bench        32 of 32    PASS  power        21 of 21
    PASS  gatesim      20 of 20    PASS  routing      6 of 6
    PASS  coverage     3 of 3      PASS  drc          3 of 3
    PASS  crossings    9 of 9      PASS  lvs          7 of 7
    FAIL  ir           0 of 2
            fail drop/VDD: 3.7303 % (at most 2), 26.1 mV at u_sram_0.u_macro (242.504, 135.984)
            fail drop/VSS: 2.9964 % (at most 2), 21 mV at u_sram_2.u_macro (242.504, 90.24)
    FAIL  mutants      1 of 2
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  levels       0 of 1      (the lane was not yet signed off; passes since, see below)
    SIGNOFF FAIL rtmr_top (not signed off): 26 passed; failed: mutants, ir, levels

The drop is worst at the top row of the west SRAM group, 3.2 to 3.7% over all nine SRAMs of
the worst list, but the column's own cells read about 3% as well (a clock leaf buffer at 2.96%),
so the shortfall is in the column's path from the M8/M9 mesh to its rails, not only in the
SRAMs' M5 macro grid. Review row R10 stays open. The lane's own drop is 0.45% against its 1%.
The top's drops take each SRAM at 4 mW on top of its abstract model's own figure, so they are
estimates that rest on the abstract SRAM model.

.. image:: r05_top_vdd_drop.png
   :width: 640
   :alt: VDD drop map of the top

The map shows the worst drop over each square micrometre of the top's own rails, from
``ir/VDD.voltage.csv`` of this run (the lanes' inner rails are judged in the lane's own run and
are not drawn). The column's rails between and west of the SRAM groups are the lowest.

Sign-off, lane (``signoff run signoff/rtmr_lane.toml``): the first whole run passed every check
but ``mutants`` (24 of 30 caught, 26 needed). The bench then stopped recovered clocks at both
phases of the clock monitor's divided copy and brought SKP adds on back-to-back SKP ordered sets,
which caught the monitor's and the skid queue's survivors, and the next whole run, on commit
``6f0ca74``'s bench, passed:

::

    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed      (0.45%, at most 1%)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults

Setup +26.4 ps and hold +2.7 ps over all modes and corners, 9.7 mW at the workload, no router or
deck violations. With the lane signed off, the top's ``levels`` check passes as well. The same
bench catches 26 of 30 drawn mutants at the top and 18 of 20 in its control logic
(``--only bench,mutants``), so the top's mutant bar is met too. The top's survivors that remain
(pacing's idle-on-empty-mask condition, a tx FIFO's underflow register reset value, the reset
synchronizer's test bypass and a buffer's underflow flag) were judged unobservable at the ports
within the specification, each for a stated reason in the bench's notes; none was removed.

Own scripts (``make checks``), all passing:

::

    PASS  setup slack 31.2 ps in func mode at SS        (flat, every level's netlist and SPEF)
    PASS  hold slack 4.5 ps in func mode at FF          (flat)
    PASS  hold slack 4.5 ps in shift mode at FF         (flat)
    PASS  skew of each clock within a lane 50.8 ps at worst (core_clk in u_lane_4), at most 80
    PASS  insertion of the receive clocks from the lane pin 159.7 ps at worst, at most 350
    PASS  insertion of core_clk from its source pin 374.5 ps at worst, at most 600
    PASS  skew of core_clk across the lanes 70.9 ps, at most 100
    PASS  skew of tx_clk across the lanes 31.0 ps, at most 100
    PASS  utilization 58.24% (3782.7 um2 of cells in 6494.7 um2), target 58% +/- 1.5
    PASS  channel 10.01 to 10.12 um between lanes and beside the column, at most 12
    PASS  u_dn_pacing.read_gray (tx_clk to core_clk, 6 bits): longest 186.9 ps, spread 71.4 ps
    PASS  u_up_buffer.write_gray (ds_rx_clk to core_clk, 7 bits): longest 158.7 ps, spread 41.4 ps
    PASS  rtmr_lane: 744 of 19924 cells SLVT (3.73%); rtmr_top: 4267 of 34758 (12.28%)
    PASS  32 of 32 chains shift through rtmr_lane; 268 of 268 through rtmr_top
    RESET OUTPUTS KNOWN: 50 control outputs, 400000 samples over 400 ns after reset

The Gray-bus report lists all twelve buses (eight in a lane, four in the column); the longest
bit is 186.9 ps and the widest spread 71.4 ps, against 800 and 200 ps.

Coverage: 98.9% of lines and 97.7% of branches.

The die: 608.256 x 151.830 um (92,352 um2), the notch 40 x 30 um at the centre of the south edge,
lanes of 47.25 x 141.75 um, 0 to 3 west of the 140 um column and 4 to 7 east of it mirrored.

RTL freeze: from this run on, the RTL changes only for a reason from a report, a review or a
failing test, named in the commit that makes it.
