Integration notes
=================

odivelas-RTMR reaches the chip as one hard block, ``rtmr_top``, with the eight lane partitions
and the sixteen trace SRAMs merged into its GDS. It sits between the upstream PHYs on its north
edge and the downstream PHYs on its south edge, takes the core and transmit clocks from the PLL
in a notch at the centre of its south edge, and talks to the management processor over AHB-Lite
on its east edge. This page gives what the chip needs to place, connect, power and time the
block. The behaviour behind the ports is in :doc:`specification` and every port and register is
in :doc:`interface`.

The block as handed over is release 1.6 (see `Views`_): release 1.3's outline, pins, grid,
constraints and spare cells, with the RTL repaired and both levels laid out again. Figures marked
R23 come from run R23, a clean ``make signoff`` of release 1.6 from a fresh checkout. Figures marked
R16 are those of release 1.3 (commit ``aa4bc1f``) and R14 those of release 1.2 (commit
``aba31a5``); they describe what release 1.6 did not change, such as the outline, the pins, the
grid and the constraints, while the trees, the delay cells and the slacks moved with each new
layout (the records of R16, R22 and R23 give theirs).
Figures of releases 1.0 and 1.1 appear only where the page compares releases, and are marked as
such. What remains open is listed at the end of this page.

Outline
-------

The block is a strip four times as wide as it is high, with a notch cut out of the middle of its
south edge for the PLL. The notch lies outside the block's outline, and the block's clock, reset
and test pins sit on its upper edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item (R14)
     - value
   * - die, bounding box
     - 608.256 x 151.830 um, 92,352 um2
   * - die without the notch
     - 91,150 um2
   * - notch
     - 39.744 x 30.24 um, from x = 284.256 to 324.000 um on the south edge
   * - lanes 0 to 3 (R0)
     - 47.25 x 141.75 um each, at y = 5.04 um, from x = 5.04 um in steps of 57.264 um
   * - lanes 4 to 7 (mirrored, MY)
     - the same, from x = 384.102 um in steps of 57.264 um
   * - central column
     - x = 234.082 to 374.102 um, above and beside the notch

Lane N's PHY pins lie within the lane's own x range on the north and south edges, so each PHY
lane is placed across the die edge from its lane:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - lane
     - x range (um)
   * - 0
     - 5.040 to 52.290
   * - 1
     - 62.304 to 109.554
   * - 2
     - 119.568 to 166.818
   * - 3
     - 176.832 to 224.082
   * - 4
     - 384.102 to 431.352
   * - 5
     - 441.366 to 488.616
   * - 6
     - 498.630 to 545.880
   * - 7
     - 555.894 to 603.144

Pins
----

Every pin of the block is on one of four edges. The west edge has none. Exact pin positions are
those of the top's final DEF of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - edge
     - layer
     - ports
     - budget
   * - north, above lane N
     - M5
     - ``us_rx_clk_N``, ``us_rx_rst_n_N``, ``us_rx_data_N[63:0]``, ``us_rx_sync_header_N[1:0]``,
       ``us_rx_block_start_N``, ``us_rx_valid_N``
     - data changes 400 ps after ``us_rx_clk_N`` at the pin (minimum and maximum)
   * - north, above lane N
     - M5
     - ``us_tx_data_N[63:0]``, ``us_tx_sync_header_N[1:0]``, ``us_tx_block_start_N``,
       ``us_tx_valid_N``
     - output delay 450 ps on ``tx_clk``, minimum 0
   * - north, above lane N
     - M5
     - ``scan_in[32N+31:32N]``
     - shift only
   * - north, above the column
     - M5
     - ``scan_in[267:256]``, ``scan_out[267:256]``
     - shift only
   * - south, below lane N
     - M5
     - ``ds_rx_*`` and ``ds_tx_*``, as on the north edge
     - as on the north edge, with ``ds_rx_clk_N``
   * - south, below lane N
     - M5
     - ``scan_out[32N+31:32N]``
     - shift only
   * - east, y = 37.96 to 113.87 um
     - M4
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - input and output delay 2.2 ns on ``hclk``, minimum 0
   * - notch, upper edge
     - M5
     - ``core_clk``, ``tx_clk``, ``core_rst_n``, ``tx_rst_n``, ``test_clk``, ``test_mode``,
       ``scan_en``, in this order from west to east, about 5 um apart
     - clocks, asynchronous resets and static test controls

Each lane has 170 pins on each PHY edge (138 PHY pins and 32 scan pins) within its 47.25 um. The
north edge carries 1,384 pins, the south edge 1,360, the east edge 115 and the notch 7.

R14's top keeps every PHY pin, every lane scan pin, the column's scan inputs and the notch pins
where release 1.0 had them. Two groups moved along their edges, within the ranges above:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - moved
     - largest move against release 1.0
   * - AHB-Lite, east edge
     - 74 of 115
     - 11.04 um (``hrdata[27]``)
   * - column's ``scan_out[267:256]``, north edge
     - 12 of 12
     - 1.344 um (``scan_out[265]``)

A chip floorplan that took its pin positions from release 1.0 must take these again from release
1.2's DEF.

The notch pins are 0.024 x 0.288 um shapes on M5. They start 0.144 um above the notch's edge, an
end-of-line space, because the router takes the notch for an obstruction. A chip wire reaches
them on M5 from the notch.

Both the transmit and the AHB budgets count from the mean clock arrival at the block's own
registers, not from the clock pin. The neighbour's copy of ``tx_clk`` or ``hclk`` must therefore
be aligned with that arrival (see the insertion delays below), or the difference taken from its
share. The receive budget counts from the recovered clock at the die pin, so the block's own
insertion is part of the block's share.

Every input is timed as driven by ``BUFx4_ASAP7_75t_R``, so a driver at the chip level, the PLL
included, should be at least that strong. Outputs are timed into 4 fF, except the AHB outputs
(``hrdata``, ``hreadyout``, ``hresp``) at 10 fF.

Clocks
------

All clocks are asynchronous to each other. The block holds every crossing inside itself, each
through a two-flop synchronizer with Gray-coded or held data, so the chip needs no phase
relation between any two clocks. The setup uncertainty of the block's constraints is 3% of each
period and the hold uncertainty 8 ps, which must cover the jitter of every clock source.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 14 34

   * - clock
     - source
     - pin
     - period
     - notes
   * - ``core_clk``
     - PLL post-divider, 1.125 GHz
     - notch
     - 0.8888 ns
     - 12.5% above the word rate, so that the buffers have read headroom over the fastest
       recovered clock
   * - ``tx_clk``
     - PLL post-divider, 1.0 GHz
     - notch
     - 1.000 ns
     - transmit word clock of every PHY transmit port
   * - ``us_rx_clk_N``, ``ds_rx_clk_N``
     - PHY recovered clock
     - north, south
     - 0.997 ns
     - 1.0 GHz +/-2,800 ppm, timed at its fastest
   * - ``hclk``
     - fabric
     - east
     - 4.000 ns
     - 250 MHz
   * - ``test_clk``
     - tester
     - notch
     - 10.00 ns
     - 100 MHz, scan shift only

PLL clocks
~~~~~~~~~~

The PLL drives ``core_clk`` and ``tx_clk`` into the notch pins. From there both run up the column
to a balanced trunk along the die's mid-height, which reaches every lane's clock pin with the
same arrival. The 9:8 divider phase between the two clocks is unknown after reset. The block
times them as asynchronous and passes every word between them through Gray-coded FIFO pointers
and counts, so any phase works, even one that differs from one reset to the next.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure (R14)
     - ``core_clk``
     - ``tx_clk``
     - limit
   * - insertion from the notch pin to the registers, worst
     - 401.7 ps
     - 336.3 ps
     - 600 ps
   * - skew across the partitions, every sink (lanes, column, SRAMs)
     - 67.4 ps
     - 37.6 ps
     - 100 ps
   * - skew within the column
     - 47.4 ps
     - 4.0 ps
     - 80 ps

Recovered clocks
~~~~~~~~~~~~~~~~

Each lane has two recovered clocks. ``us_rx_clk_N`` enters on the north edge above lane N and
reaches the lane's own ``us_rx_clk`` pin on its north edge, across the 5 um edge channel. It
clocks the ``dn`` receive port and the write side of the ``dn`` buffer. ``ds_rx_clk_N`` does the
same from the south edge for the ``up`` direction. Each has its own tree inside its lane. A
recovered clock may stop at any time. The lane then leaves its direction's mask and the other
lanes keep forwarding.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (R14)
     - value
     - limit
   * - insertion from the lane pin, worst of all recovered clocks
     - 197.7 ps
     - 350 ps
   * - skew of any clock within a lane, worst
     - 39.5 ps
     - 80 ps

Resets
------

Each clock domain has its own active-low reset input. A reset asserts at once and is released
inside the block after two edges of its own clock, except ``hresetn``, which the AHB-Lite system
deasserts synchronously to ``hclk`` and which the block takes directly. Every flop other than the
reset synchronizers resets on a clock edge, so the clocks must run while a reset is held. A reset
pulse must last at least four cycles of the slowest clock it reaches through a crossing, which is
four ``hclk`` cycles (16 ns) for ``core_rst_n`` and four receive or core cycles for the others.

At power-on the chip holds every reset with the clocks running and then releases them. No order
of release is needed, because a reset of each domain alone is a specified case and every
crossing stays idle until both of its sides are out of reset. The testbench releases the
receive, transmit and core resets together, and ``hresetn`` on an ``hclk`` edge about 20 ns later.
After reset both directions are enabled at 32 GT/s, and each arms itself once its lanes are
ready. Software sets ``CTRL.RATE`` for 64 GT/s.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - reset
     - pin
     - what a reset of this domain alone does
   * - ``us_rx_rst_n_N``
     - north
     - lane N's ``dn`` receive port and both sides of its buffer reset, and the lane leaves the
       ``dn`` mask until the next arm. Every other lane-direction keeps forwarding.
   * - ``ds_rx_rst_n_N``
     - south
     - the same for lane N's ``up`` direction
   * - ``core_rst_n``
     - notch
     - every core register resets, and every transmit port sends valid 0. AHB accesses to
       config, trace and core registers answer ERROR. When it ends, the fabric resends the
       configuration and each enabled direction arms again.
   * - ``tx_rst_n``
     - notch
     - every tx FIFO and the core-side pipelines reset, both directions go idle and arm again
       once it ends
   * - ``hresetn``
     - east
     - the AHB slave and the fabric registers reset, and the core receives the reset values.
       Traffic continues.

The full effect of each reset is in the specification's section on resets.

Scan
----

The block has full scan in one timed test mode, shift. Scan flops (``SDFHx1``) are stitched by
location, one clock domain a chain. Each flop feeds the next one from its inverting output, so a
chain of odd length delivers its input inverted. The two flops of each reset synchronizer are
the only flops left out. No capture mode is constrained.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 268: 32 in each lane (``scan_in[32N+31:32N]`` for lane N) and 12 in the column
       (``scan_in[267:256]``)
   * - length
     - at most 300 flops (78 to 299 in R14), listed for each chain in ``scan_chains.txt`` of
       each level's layout build
   * - shift clock
     - ``test_clk``, 100 MHz, at the notch
   * - ``test_mode``
     - 1 in shift; selects ``test_clk`` at the root of every clock domain and bypasses
       the reset synchronizers. 0 and static in functional operation.
   * - ``scan_en``
     - 1 while shifting; also opens every clock gate. 0 and static in functional operation.
   * - other clocks
     - ``core_clk``, ``tx_clk``, ``hclk`` and the recovered clocks held at 0 during shift, and
       ``test_clk`` held at 0 in functional operation, because the lanes' clock pins see them
       directly
   * - tester budget
     - input and output delay 4 ns (40% of the test period) on every port
   * - shift through every chain (R14)
     - 268 of 268 chains through the top, 32 of 32 through the lane

Power
-----

The block's supply pins are its VDD and VSS straps on M9. An M8/M9 mesh covers the whole die and
is fed from bumps directly above its M9 straps. Below it, the column and channels have M5 to M7
straps, the lanes join the mesh through their own M5 straps, and an M5 grid crosses the SRAMs'
M4 supply stripes. The bump sites used for the static drop are listed under ``power.sources`` in
``signoff/rtmr_top.toml``, written from the floorplan by ``make bump-sources``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - supply pins
     - VDD and VSS, M9 straps only
   * - M9 straps
     - 1.6 um wide, one pair every 10 um, the VSS strap 5 um from its VDD strap
   * - M8 straps
     - 1.4 um wide, one pair every 5 um
   * - M6/M7 straps in the column and channels
     - 0.544 um wide, one pair every 5.4 um
   * - bump pitch per rail
     - 40 um in both directions, 20 um over the column
   * - static IR drop, block limit
     - 3% per rail
   * - static IR drop, top's share
     - 2%
   * - static IR drop, lane's share
     - 1%
   * - SRAM power for the drop
     - 4 mW each, on top of its model's own figure (estimate: abstract SRAM model)

The shares add, since a lane's drop stands on top of the top's. The drops are measured from
ideal sources at the bump sites, so the package and the chip's own bump network are not in them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - static IR drop (R14)
     - measured
     - limit
     - state
   * - lane, inside its own rails
     - 0.44% VDD, 0.42% VSS
     - 1%
     - met
   * - top, VDD
     - 1.29% (estimate: abstract SRAM model)
     - 2%
     - met
   * - top, VSS
     - 1.10% (estimate: abstract SRAM model)
     - 2%
     - met

The top's drop rests on the SRAM power above, so it is an estimate that rests on the abstract
SRAM model. Run R06 gives the drop by segment.

Routing layers
--------------

The block uses every layer from M1 to M9 over its whole outline, so chip-level signals must go
around it. Only the bumps connect above M9.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - power
   * - top
     - M2 to M7 (clocks M4 to M7), crossing the lanes on M6 and M7
     - M1 and M2 rails, M5 to M7 straps in the column and channels, the M8/M9 mesh over the die
   * - lane
     - M2 to M5
     - M1 and M2 rails, M5 straps

Constraints
-----------

The chip takes the top's two files, ``constraints/rtmr_top.func.sdc`` for functional operation
(both line rates) and ``constraints/rtmr_top.shift.sdc`` for scan shift, in ps and fF. They time
the lanes through the lane's abstract and timing views, which ``make lane-views`` writes from the
routed lane with ``constraints/rtmr_lane.*.sdc``. The transmit and AHB budgets find the mean
register arrival through the sign-off command's clock-arrival procedures, which both files
source. A chip-level timer without them must set that reference itself.

Case analysis sets the mode. In ``func``, ``test_mode``, ``scan_en`` and ``test_clk`` are 0. In
``shift``, ``test_mode`` and ``scan_en`` are 1 and every functional clock pin is 0. Every path gets
a 5% derate each way, and the SRAMs, which have a typical view only, get 10%.

Each exception below covers only the clock pairs that have crossings at that level. No clock
groups or multicycle paths are used. The only false path inside one clock is the hold check on
the scan flops' ``SI`` inputs in the last row, which release 1.2 adds.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - level
     - exception (functional mode)
     - reason
   * - top, lane
     - ``core_clk`` to and from ``tx_clk``: ``set_max_delay -ignore_clock_latency`` 800 ps and
       ``set_false_path -hold``
     - the 9:8 phase is unknown after reset, and the tx FIFO pointers and pacing counts cross in
       Gray code through two-flop synchronizers, with the words held
   * - top
     - ``core_clk`` to and from ``hclk``: the same bound
     - configuration crosses as held values with a toggle handshake, and trace and status reads
       as a request and acknowledge with held data
   * - lane
     - recovered clocks to and from ``core_clk``: the same bound
     - buffer pointers cross in Gray code through two-flop synchronizers, slots are read only
       behind the synchronized write pointer, and arms cross as toggles
   * - top, lane
     - from ``core_rst_n``, ``tx_rst_n`` and the recovered-clock resets: ``set_max_delay
       -ignore_clock_latency`` 800 ps and ``set_false_path -hold``
     - the resets assert asynchronously and are released through a reset synchronizer in each
       domain they reach
   * - top, lane
     - from ``scan_in`` and to ``scan_out``: ``set_max_delay`` 800 ps and ``set_false_path
       -hold``; the lane bounds its ``scan_out`` at 500 ps
     - the scan ports are idle in functional operation, where ``scan_en`` holds every scan flop
       on its D input; the top's bound on a lane's scan output counts from the top's clock pin,
       so the lane keeps 800 ps less the top's trunk (up to 190 ps) and its buffers to the port
       (up to 95 ps)
   * - top, lane
     - to the ``SI`` pin of every scan flop: ``set_false_path -hold``
     - a scan flop takes ``SI`` only while ``scan_en`` is 1, so the chains' paths from flop to flop
       are timed in shift mode alone. The equivalence checks hold ``scan_en`` at 0 and find every
       register's next state equal to the RTL's, which shows that no ``SI`` reaches one.

The lane's views are written from one set of constraints for both modes, with ``test_mode`` free.
``constraints/rtmr_lane.views.sdc`` therefore disables the test bypass of the lane's reset
synchronizers, a path that exists only in test mode. The timing views of both levels leave out
the scan exceptions, the one on ``SI`` included, so a model keeps the hold arcs that shift mode
checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - worst slack (R14)
     - lane
     - top
     - flat
   * - setup, SS with 5% OCV
     - +34.7 ps
     - +87.6 ps
     - +34.9 ps
   * - hold, SS, TT and FF
     - +7.4 ps
     - +6.6 ps
     - +9.1 ps

The lane and top figures are the sign-off's, over both modes at SS, TT and FF. The flat figures
are the project's own timing across both levels in the same modes and corners, with the worst
setup at SS in functional mode and the worst hold at FF. The top's slacks include the paths to and
from the SRAMs, so they too are estimates that rest on the abstract SRAM model. In R14 the
closest setup path of the top ends at an SRAM's write data (``u_trace.timestamp[1]`` to
``u_sram_1``), and that of flat timing lies inside a lane (``u_up_modifier.hold_words[8][2]`` to
``u_up_modifier.first_parity`` of lane 1, +34.9 ps; the lane's own sign-off reads +34.7 ps on
another path).

Trace SRAMs
-----------

The sixteen trace SRAMs are ``fakeram7_128x64`` macros of the kit, 16.72 x 21.60 um each, in two
groups of eight in the upper part of the column. They run on ``core_clk`` and their clock pins
hang on the column's register tree. The kit gives them an abstract with a typical timing view
only, and the project simulates them with its own behavioural model
(``model/fakeram7_128x64.sv``). Every figure in this table is therefore an estimate that rests on
the abstract SRAM model, and so is every figure that depends on them.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure (estimate: abstract SRAM model)
     - value
     - source
   * - timing view
     - typical only, 0.7 V, 25 C
     - the kit's abstract
   * - clock to read data
     - 218 ps
     - the kit's abstract
   * - setup and hold, every input
     - 50 ps and 50 ps
     - the kit's abstract
   * - minimum clock period
     - 157 ps
     - the kit's abstract
   * - timing at SS and FF
     - the typical view with a 10% derate each way
     - the top's constraints
   * - leakage
     - 128.9 uW each
     - the kit's abstract
   * - power taken for the static drop
     - its model's own figure plus 4 mW, each
     - the specification's, in the top's sign-off limits
   * - power density over one group
     - about 8 W/mm2 (eight SRAMs at 4 mW on about 3,900 um2)
     - the design review, row R10

Spare cells
-----------

Since release 1.3 both levels carry spare cells for fixes made in metal alone, after the base
layers are frozen. They stand in islands of one mix (see Spare cells in :doc:`floorplan` for the
mix and how it was sized), each named ``spare_CLOCK_N`` after the clock domain whose registers it
serves: ``us_rx_clk``, ``ds_rx_clk``, ``core_clk`` and ``tx_clk`` in each lane, ``core_clk``,
``tx_clk`` and ``hclk`` in the column. A cell is ``spare_CLOCK_N_CLASS_K`` (``spare_core_clk_1_ao221_4``,
for example), its tie cells are ``spare_CLOCK_N_tielo_K`` and their nets ``spare_CLOCK_N_tie_K``.
``spares.txt`` in each level's layout build lists the islands with their places.

.. list-table:: Spare islands of R23 (um, from each level's origin; the lanes' in R0)
   :header-rows: 1
   :widths: 14 30 28 28

   * - level
     - island
     - lower left
     - upper right
   * - lane
     - ``spare_us_rx_clk_0``
     - 13.88, 114.21
     - 21.22, 115.83
   * - lane
     - ``spare_ds_rx_clk_0``
     - 14.09, 25.11
     - 21.44, 26.73
   * - lane
     - ``spare_core_clk_0``
     - 21.44, 33.21
     - 28.40, 34.83
   * - lane
     - ``spare_core_clk_1``
     - 18.14, 105.03
     - 25.49, 106.65
   * - lane
     - ``spare_tx_clk_0``
     - 26.03, 130.95
     - 33.37, 132.57
   * - lane
     - ``spare_tx_clk_1``
     - 29.16, 8.64
     - 36.50, 10.26
   * - top
     - ``spare_core_clk_0``
     - 377.62, 53.19
     - 381.94, 56.43
   * - top
     - ``spare_core_clk_1``
     - 170.21, 51.57
     - 174.53, 54.81
   * - top
     - ``spare_core_clk_2``
     - 225.23, 147.96
     - 229.55, 151.20
   * - top
     - ``spare_core_clk_3``
     - 302.89, 108.00
     - 307.26, 111.24
   * - top
     - ``spare_core_clk_4``
     - 262.98, 51.84
     - 267.30, 55.08
   * - top
     - ``spare_core_clk_5``
     - 327.73, 46.98
     - 332.05, 50.22
   * - top
     - ``spare_core_clk_6``
     - 433.51, 3.24
     - 438.75, 6.48
   * - top
     - ``spare_core_clk_7``
     - 433.51, 141.48
     - 437.83, 144.72
   * - top
     - ``spare_core_clk_8``
     - 351.11, 148.23
     - 358.88, 151.47
   * - top
     - ``spare_core_clk_9``
     - 170.32, 122.04
     - 174.64, 125.28
   * - top
     - ``spare_core_clk_10``
     - 240.19, 8.91
     - 244.51, 12.15
   * - top
     - ``spare_core_clk_11``
     - 276.21, 148.50
     - 280.53, 151.74
   * - top
     - ``spare_core_clk_12``
     - 226.21, 53.19
     - 230.69, 56.43
   * - top
     - ``spare_core_clk_13``
     - 434.65, 61.83
     - 438.97, 65.07
   * - top
     - ``spare_tx_clk_0``
     - 312.61, 142.02
     - 316.93, 145.26
   * - top
     - ``spare_tx_clk_1``
     - 298.73, 53.19
     - 303.21, 56.43
   * - top
     - ``spare_tx_clk_2``
     - 290.52, 101.25
     - 294.84, 104.49
   * - top
     - ``spare_hclk_0``
     - 310.55, 111.51
     - 314.87, 114.75

Every input of a spare is tied low to a tie cell of its island, every output is open, and the
cells are fixed in place. Gates, ties and tie nets are dont_touch, so that repair, the trees and
fill leave them alone. A change uses a spare as follows:

1. Start from the released routed database of the level and its extracted parasitics.
2. Disconnect the inputs that the change needs from the island's tie net and connect them to the
   logic nets. Inputs left on the tie stay tied; a tie net that loses all its loads stays as it is.
3. Connect the spare's output to its loads. Buffers and ``HB1xp67`` delay cells of the island
   serve for slew, load and hold.
4. For a flop, connect ``CLK`` to the output net of a leaf buffer of its own domain's tree, near
   the island (the island's name gives the domain), ``D`` to its logic and ``QN`` to its loads.
   A spare flop is a ``DFFHQNx1``, which has no scan pins, so it stays off the chains: in
   ``shift`` it takes ``test_clk`` through its leaf like its neighbours and captures its ``D``,
   but scan neither loads nor observes it. The chains and ``scan_chains.txt`` stay as released.
5. Route the changed nets alone, below the layers to be held. The router moves other nets to make
   way, whatever their marks, so route in a copy of the edited design in which every net with
   wire on a held layer is a special net, on the layers below alone, and splice the routed nets
   back (``eco/hold_wires.py``). No cell is added, moved or removed, fill included, so sign-off's
   frozen check with ``keep = ["base_layers"]`` passes against the released layout.

A change to the lane changes all eight lane instances, since they share one layout. Its own
check (``make check-spares``) holds the released spares to this: each island complete by class,
near registers of its domain, tied, open, fixed, and off the trees and chains. A change commits
the list of the spares that it uses, and the check, the scan shift check and the lane's picture
read it (``LANE_USED_SPARES``): a listed spare must be wired and its flops clocked, and every
other spare stays as released.

The released layouts use no spare.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``, with ``manifest.sha256``
over every file. Both levels are laid out from ``rtl/`` by the project's flow (``make signoff``
builds them), and no ECO layout goes over.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - level
     - release
     - written from
   * - ``rtmr_top``
     - 1.6
     - the routed top, ``build/flow/rtmr_top``, with the lane's views below
   * - ``rtmr_lane``
     - 1.6
     - the routed lane, ``build/flow/rtmr_lane``, and the views that the top was built with
       (``build/flow/rtmr_lane/views``)

Release 1.1 changed no port, and releases 1.2 to 1.6 have the same ports. R23's top has the
outline and the lane and SRAM placement of release 1.0, and only the pins listed under `Pins`_
moved.

The variable ``HANDOFF_TOP`` names the top's routed layout (``build/flow/rtmr_top`` by default).
Another layout needs its own sign-off report in ``handoff_signoff_rtmr_top``. The hand-off of an
earlier release is written from that release's commit.

Each timing view is written in a session of its own for its corner, from the routed database and
its extracted parasitics, and from constraints without driving cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file, per level (``rtmr_top``, ``rtmr_lane``)
     - content
   * - ``LEVEL.gds``
     - merged layout: the top holds the lane's layout and the kit's cells; the SRAMs stay
       abstracts, since the kit has no layout of them
   * - ``LEVEL.lef``
     - abstract: signal pins on their edges and layers, obstructions on every layer used, supply
       pins on the top layer of the grid (M9 at the top, M5 in the lane)
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
   * - ``LEVEL.v``
     - final netlist with the scan chains
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics per corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, and ``resolved/``
     - the constraints of both modes, as committed and with the clock-arrival procedures
       resolved to numbers
   * - ``gray_buses.txt``, ``measurements.txt``, ``model_check.txt``
     - the Gray-bus report, the latency and skew measurements with their conditions, and the
       timing model check with each level's sign-off slacks

The Gray-bus report is taken on the same two layouts as the views.

Each level's sign-off must have run on its layout first. ``make handoff`` reads the two reports
that ``make signoff`` leaves, ``build/signoff/rtmr_lane/report.json`` and
``build/signoff/rtmr_top/report.json``, before it times anything, and stops when a report is
missing, is not a whole run that passed (verdict PASS, or OPEN with every failure pending),
judged another layout (the sha256 of the level's ``final.gds`` and ``final.def`` is not among the
run's inputs) or other RTL than ``rtl/`` of the checkout for the files that the level's netlist is
synthesized from, or lacks the setup or hold slack of a mode and corner. ``model_check.txt`` ends
with those slacks, in both modes at SS, TT and FF for each level, and their worst.

The measurements come from the testbench's ``workload`` and ``rate32`` runs on ``rtl/`` of the
checkout: the logs of ``make bench``, ``build/bench/workload.log`` and ``build/bench/rate32.log``,
which ``make handoff`` runs itself where they are missing or older than the bench. They are
written only after the check above, so they come from the RTL that both levels' sign-off judged,
whose rtl check holds each final netlist to it. The sign-off's own bench check leaves its logs in
``build/signoff/LEVEL/bench/run.test=NAME.log``, which every sign-off run empties first; the
hand-off does not read them.

The model check times each view in a session of its own, per mode and corner, and compares the
paths that a model stands for with the netlist and parasitics behind it: the top with the lane's
models against flat timing of every level, and each level's model against its own netlist at its
ports.

The 1.6 hand-off, ``make handoff`` on the layouts of R23, wrote the views of both levels, the
Gray-bus report and the measurements. Its model check passed 71 of 72 comparisons and failed one by
0.3 ps, the same one as in the 1.5 hand-off (Open items), so ``manifest.sha256`` is missing. The
model report repeats R23's sign-off slacks: lane +37.0 / +6.8 ps, top +72.3 / +5.9 ps.

The 1.5 hand-off, ``make handoff`` on the layouts of R22, wrote the views of both levels, the
Gray-bus report and the measurements. Its model check passed 71 of 72 comparisons and failed one by
0.4 ps (Open items), so ``manifest.sha256`` is missing. The model report repeats R22's sign-off
slacks: lane +37.0 / +6.8 ps, top +67.0 / +6.8 ps.

The 1.3 hand-off, ``make handoff`` on the layouts of R16, took 8 minutes. It wrote the views of
both levels, the Gray-bus report, the measurements and the model report, whose comparisons all
lie within 5 ps, the largest 3.8 ps (the top with the lane's model against flat timing in shift
at SS, setup to the outputs), and then ``manifest.sha256``. The model report repeats R16's
sign-off slacks: lane +47.0 / +6.5 ps, top +74.3 / +6.9 ps.

The 1.2 hand-off, ``make handoff`` on the layouts of R14, took 8 minutes. It wrote the views of
both levels, the Gray-bus report, the measurements and the model report, whose 72 comparisons
all lie within 4.0 ps, and then ``manifest.sha256``. The largest differences, 4.0 ps, are the
top with the lane's model against flat timing in shift at SS, on hold into the lanes and on
setup out of them, where the model is pessimistic. A first build of release 1.2 (R13) failed two
comparisons by 0.5 ps: its lane's port buffers stood up to 34 um from their pins, which the
model takes as one load at the pin; they now stand next to them (:doc:`design_review`, H11).

The earlier releases are given for comparison. The 1.1 hand-off run (``make handoff THREADS=4``,
30 minutes with the bench's build and runs) wrote all 28 files, and the check passed. The ECO
layout that it read is byte for byte that of the clean run R10 (DEF, SPEF and GDS). Its
measurements came from the RTL of release 1.0. The release 1.0 figures come from the
``make handoff`` of a fresh clone of commit ``a7a7cbf``, the design of R09.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - model check
     - 1.2 hand-off (R14 layouts)
     - 1.1 hand-off run
     - release 1.0 hand-off
   * - comparisons within 5 ps
     - 72 of 72
     - 72 of 72
     - 72 of 72
   * - largest difference
     - 4.0 ps (top, shift, SS, into the lanes, hold, and out of them, setup)
     - 2.7 ps (top, shift, SS, to the outputs)
     - 2.7 ps
   * - top's sign-off slacks in the report
     - setup +87.6 ps, hold +6.6 ps (R14)
     - not checked, since the ECO layout had no sign-off report
     - setup +54.7 ps, hold +8.1 ps (R09)

Reset and crossing bounds into a lane are not compared: they leave out the clock latency that the
lane's model counts into its arcs, so the model reads them up to about 135 ps better than flat
timing does. At SS in functional mode the closest of these paths reads +394.6 ps in the model
against +260.2 ps in flat timing in the 1.2 hand-off (R14), and +236.5 against +107.1 ps in the
1.1 and 1.0 hand-offs.
Only the project's flat timing checks those paths, so use the netlists and SPEF, not the lane's
model, for them.

Open items
----------

Release 1.6 is signed off (R23). Its hand-off is not complete: ``make handoff`` on R23's layouts
wrote every view, the Gray-bus report and the measurements, but the timing model check failed one
of its 72 comparisons, as release 1.5's did, and no ``manifest.sha256`` was written. The lane's
model reads the shift paths out of the lanes at SS 5.3 ps worse than flat timing (9,143.5 against
9,148.8 ps), against a bound of 5 ps. The path runs from ``u_lane_6``'s ``ebs_up_fault`` to the
column's ``column_fault[14]``: with the top's derate, the lane's model brings it out of the lane
6.1 ps later than flat timing does, and the top's buffer after it then takes 0.8 ps less. Timed
alone with the views' constraints, which derate it by 1.05, the routed lane gives that arc 388.5
to 410.4 ps at the corners of the view's table (clock transition 0 and 40 ps, load 0.18 and
5.76 fF). The view holds 372.3 to 393.2 ps there, which the top's derate of 1.05 makes 390.9 to
412.9 ps, 2.4 ps more than the lane's own timing; the rest comes from the lane in the top's
context. Neither part was traced further. The error is on the safe side, and
every other comparison lies within 5.0 ps (the largest 5.0, 4.7 and 4.3 ps, all in shift at SS).
The top's reset inputs, which the functional constraints hold to the crossing bound, are reported
apart in that check, since its model carries them as setup arcs to ``core_clk``.
No check bounds crosstalk. In
R16's lane 30 of the 303 output buffers stand more than 20 um from their pins (at most 48.1 um),
which the lane's timing model takes as one load at the pin; the model check bounds the effect
(:doc:`design_review`, K6).
The weaknesses that remain are listed in :doc:`verification` (mutants that no sequence at the
ports and registers can tell apart) and in the run records.
