E01: release 1.1, the mismatch trigger as an ECO on the released top
=====================================================================

Release 1.1 adds the tag mismatch as a trigger of the trace (the specification's "Mismatch
trigger (release 1.1)"). The change is an ECO on the routed ``rtmr_top`` of release 1.0: the
patched RTL is synthesized as the released top is, the logic that the released layout lacks is
copied into its database, and only the touched paths are repaired. The lane is not touched. This
record covers how the stages of ``eco/eco.mk`` came to be what they are, and the figures of the
ECO against release 1.0. The released layout has no spare cells, so this is an all-layer ECO.

The change
----------

``eco/trace_mismatch/rtl.patch`` adds four flops: the enable's fabric register and its core copy
in ``rtmr_ahb_slave``, and in ``rtmr_trace`` the status of a freeze by a mismatch and a flop that
marks the cycle after an arm. The next state of three released registers changes:
``u_trace.frozen``, ``u_core_status.register_word[2]`` (``TRACE_STATUS``) and
``u_ahb_slave.hrdata[10]`` (the read of ``TRACE_CTRL``). The patched top synthesizes to 11,173
cells against 11,211 for the released one.

Finding the change in the netlists
----------------------------------

Synthesis maps the whole top anew for a small change. The patched netlist differs from the
released one in cell mix everywhere (``AO32x1``: 196 LVT and 1,791 RVT against 610 and 1,261),
so a structural comparison of the two, with registers paired by name, called 1,517 registers
changed and would have copied about 4,000 cells.

``eco/eco_netlist.py`` instead takes a register as changed when its input cone reaches an added
register, or when random simulation of both netlists (3 x 8,192 patterns, with ones at 1/2, 7/8
and 1/8 of the time) tells its input apart. Only the three registers above changed, all because
they reach an added register, and no macro input or output port simulates differently. The new
cones are copied from the patched netlist down to nets that the layout carries: register
outputs, ports, macro pins, and released nets that simulate alike (both values in at least 1% of
the patterns) and that the layout still drives from their own cell. The plan is 55 cells, four
flops and three moved inputs, and the sweep after the moves frees 49 released cells (the three
old cones with their buffers and hold cells).

The plan is a proposal only. The sign-off's ``equiv`` and ``rtl`` checks and the flow's own
equivalence check (``make eco-equivalence``) prove the finished netlist.

Placement, scan and repair
--------------------------

1. Each new cell was first put at the mean place of the released cells it connects to, with
   every released cell locked, and legalized. Inputs taken at the root of a buffer tree, such as
   ``hwdata[10]`` behind its port buffer at the east edge, pulled cells away, and the column is
   full around the trace: 19 cells moved over 12 rows, up to 58.7 um. After routing, the repair
   had to add 181 buffers, and ``u_trace.frozen`` read +25 ps in the flow's extraction. Each new
   input now takes the copy of its signal, along the released buffer tree, whose driver is
   nearest; the edit moved 61, 19 and 8 inputs in three rounds, the largest displacement fell to
   7.5 um, and the repair to 30 cells.
2. A repair before detailed routing, on estimates from the global routes, saw the released paths
   of the trace about 60 ps worse than extracted and buffered the changed nets for them (156 buffers;
   with ``repair_design`` also 328 buffers on released nets, which its dont-touch marks did not
   stop). With the released nets on the released parasitics it still added 103. The repair now
   runs after detailed routing, on extracted parasitics, with every released cell and every
   unchanged, clock or scan-enable net kept as it is, aiming at +40 ps, the released top's worst
   setup slack in the flow's own extraction (+39.1 ps).
3. ``remove_fillers`` and a new fill renamed 1,943 fill cells down the rows. The repair stage now
   puts the released fill back wherever no new cell stands (586,972 cells, 356 left out), and the
   finish stage fills the rest. The sign-off's frozen check does not count fill.
4. The ten core chains of the column hold 300 flops each. The three core flops go after the last
   flop of the transmit chain (scan port 260, now 81 flops), and the fabric flop after the last
   flop of the ``hclk`` chain (port 263, 152 flops). Each new flop takes the clock leaf and scan
   enable of the nearest released flop with the same clock source, 0.3 to 2.3 um away. The
   floorplan and scan check names chain 260 as mixed, and fails on it when it is not named.

Every stage is deterministic: a fresh clone with the released databases rebuilt the ECO in
2 min 53 s to the same DEF and SPEF, byte for byte, and passed ``make eco-checks`` and
``make eco-equivalence``.

Figures
-------

Release 1.0 is run R09; the ECO's figures are those of its first sign-off run (all checks but the
function checks, antenna and drc) and of ``make eco-checks`` on the same build. The clean run
R10 gave every figure below again.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0 (R09)
     - release 1.1 ECO
   * - cells added, removed, moved, resized (frozen check)
     - n/a
     - 89, 49, 0, 0
   * - nets rerouted (frozen check)
     - n/a
     - 421
   * - setup slack, every mode and corner
     - +54.7 ps
     - +53.6 ps (-1.1)
   * - hold slack, every mode and corner
     - +8.1 ps
     - +8.1 ps
   * - flat setup (SS, func) and hold
     - +27.8 and +8.0 ps
     - +27.8 and +8.0 ps
   * - skew in the column: core, tx, hclk
     - 58.9, 7.2, 2.0 ps
     - 58.9, 7.2, 2.3 ps
   * - core and tx skew across partitions
     - 86.3 and 29.0 ps
     - 86.3 and 29.0 ps
   * - static IR drop of the top
     - 1.34%
     - 1.34%
   * - power at TT on the ``workload`` run
     - 207.7 mW
     - 207.8 mW
   * - SLVT share of the top
     - 15.87% (6,068 of 38,234)
     - 15.87% (6,075 of 38,274)
   * - Gray-coded pointers: longest bit, widest spread
     - 253.5 / 63.4 ps
     - 253.5 / 63.4 ps

In the sign-off's timing the closest setup path is still the released one,
``column_record_fields[587]`` to ``u_trace.wrapped[9]``, 1.1 ps slower than in R09, since nets
that it shares with the new cones carry more load. In the flow's own extraction
``u_trace.frozen`` comes first (+35.1 ps, against +38.1 ps for ``u_trace.wrapped[9]``): its new
cone takes the event trigger's comparison from the released logic (``_21082_``) and adds five
levels after it, which end 10 ps later than the released cone did (D at 1117.4 ps against
1107.7 ps). Hold and the flat figures did not move. The drop and power rest on the abstract SRAM model and
are estimates.

The frozen check against the released routed top::

    PASS  ports       0 changes
    PASS  pins        0 changes
    PASS  pin_order   0 changes
    PASS  outline     0 changes
    PASS  placement   0 changes
    PASS  clock_tree  0 changes

The four added flops and the 49 removed cells stand under ``except`` in
``signoff/rtmr_top_eco.toml``, with their reason. The first run also listed ``FILLER*`` there,
on the guess that fill counted; it matched no change and failed the check, and was taken out.

The first run left out the function checks on the patched RTL (bench, coverage, mutants,
gatesim), ``antenna`` and ``drc``; the whole sign-off of run R10 ran them.
