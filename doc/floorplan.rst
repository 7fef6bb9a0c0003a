Floorplan, clocks and power
===========================

The die is a strip about four times as wide as it is high. The eight lane partitions stand
upright across it, four on each side of a central column, so each lane meets its upstream PHY on
the north edge and its downstream PHY on the south edge. The column holds the top's own logic and
the sixteen trace SRAMs, and the PLL sits in a notch at the centre of the south edge, where the
core and transmit clocks enter. The lane's sizing below is that of run R02, and the top's table
that of R14, the build of release 1.2; the floorplan scripts compute the sizes from the
synthesized netlist, so they follow the RTL until the outline was locked.

Lane partition
--------------

The lane is sized from its placed scan netlist, as the plan defines utilization: every plain flop
counts at the area of ``SDFHx1``, the flop that replaces it after the floorplan, and the core is
that area over 58%. In R02 the scan netlist holds 3,253 um2 of cells, so the core is 5,609 um2.

The lane's height then follows from the 4:1 rule of the die. With lane core width ``w`` and height
``h``, the die is ``8 w`` plus the fixed widths (six 10 um channels between lanes, two 10 um
channels beside the column, the 140 um column, two 5 um edge channels and the lanes' 0.54 um core
margins), and ``h`` plus the edge channels and margins high. Setting the width to four times the
height and ``w h`` to the core area gives a quadratic in ``h``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (R02)
     - value
   * - scan cell area
     - 3,253.3 um2
   * - core area at 58%
     - 5,609.1 um2
   * - lane core
     - 42.228 x 132.840 um (492 rows)
   * - lane die
     - 43.308 x 133.920 um
   * - placed utilization
     - 58.03%

The plan's 53 x 145 um lane was sized for 24,000 cells. The lane holds about 14,700 (run R01 gives
the reason), so it is smaller, and the die with it.

Inside the lane the data flows vertically. The north third holds the ``dn`` receive port, the
``dn`` buffer's write side and the ``up`` transmit side, and the south third mirrors it for the
downstream PHY. The middle third holds the core-domain logic of both directions and the
equalization tracker, in a placement region of its own. Receive pins sit west of transmit pins
on each PHY edge. The top interface, the core, transmit and test clocks, the resets and the scan
ports sit in the middle of the east edge, which faces the column in R0. The lane routes on M1 to
M5 only. A band 1.08 um deep along each edge with pins stays free of cells through placement, 197
keep-outs cut around the end caps and taps, and opens for the port buffers, so that each buffer
stands next to its pin; the buffers of the east edge's pins join the middle third's region (since
R14).

Top
---

The top's floorplan as built in run R14 (the same outline since release 1.0's R09, and the same
placement of lanes and SRAMs as in R13):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - R14
   * - die
     - 608.256 x 151.830 um, aspect 4.01, 91,150 um2 without the notch
   * - notch
     - 39.744 x 30.24 um at the centre of the south edge (x = 284.256 to 324.000 um), kept free
       of cells and wires
   * - lanes
     - 47.25 x 141.75 um each, at y = 5.04 um; 0 to 3 in R0 from x = 5.04 um in steps of
       57.264 um, 4 to 7 in MY from x = 384.102 um; channels 10.01 um between lanes, 10.06 and
       10.12 um beside the column, 5.04 um at the die's edges
   * - central column
     - 139.84 um wide, from x = 234.144 to 373.984 um
   * - SRAM groups
     - two groups of eight 16.72 x 21.6 um SRAMs, two wide and four high, from y = 57.168 to
       146.784 um at the column's outer edges (west x = 234.144 to 273.328 um in MY, east x =
       334.800 to 373.984 um in R0), pins facing the column's centre, 6 um pin channel
   * - column logic
     - record registers, comparison, pacing and trace between the groups, the AHB slave on the
       east side, clock muxes and reset synchronizers above the notch
   * - layers
     - signals to M7 over the lanes; M8 and M9 carry power

Edges and lane origins are rounded to the 48 nm grid of the M4 and M5 tracks, so the lanes' pins,
mirrored or not, meet the top's tracks. The SRAM groups take 91 um of the column with their pin
channels. The strip between them receives the sixteen record buses, and the top's own cells fill
about a quarter of the column's free area.

Clocks
------

``core_clk`` and ``tx_clk`` enter at the notch and run up the column to a trunk along the die's
mid-height, scripted as an H-tree whose leaves are the lanes' clock pins, with buffers only in
the channels and the column. The trunk is padded so that every lane pin sees the same arrival,
and every lane adds the same internal tree. The insertion budget from the notch pin is 600 ps,
shared as at most 300 ps for the trunk and 250 ps for a lane's tree, and the skew across lanes
may be at most 100 ps. Each recovered clock has its own tree inside its lane, at most 350 ps from
the lane pin with at most 80 ps of skew. SRAM clock pins hang on the column's register tree, not
on a separate macro tree, so the SRAMs and the trace registers that feed them see one clock. Each
SRAM takes the earliest leaf within 40 um of its clock pin, since its inputs need 50 ps of hold.
Since R14 the lane's trees take no copies of the clock muxes: one tree stands behind each mux,
with 601 leaf buffers in R14 where copies took 685 (development run D15), as the tree builder
counts them.

The lane's trees of run R02, at SS with 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - insertion (ps)
     - skew (ps)
     - limit (ps)
   * - ``core_clk``
     - 170 to 234
     - 64
     - 250 / 80
   * - ``tx_clk``
     - 123 to 145
     - 22
     - 250 / 80
   * - ``us_rx_clk``
     - 149 to 183
     - 35
     - 350 / 80
   * - ``ds_rx_clk``
     - 147 to 179
     - 33
     - 350 / 80

Spare cells
-----------

Since release 1.3 both levels hold spare cells, so that a fix after tape-out can be made in
metal alone. They stand in islands of one fixed mix where the registers of each clock domain
gather. Every input is tied low to a tie cell of the island and every output is open, and a
change rewires the spares that it needs from the tie to its logic without moving a cell.
:doc:`integration` gives the steps.

The mix is sized from release 1.1's change, the only functional change that the block has had
(record E01). Its class breakdown was not recorded at the time. Running that ECO's plan
(commit ``70390ff``) again against release 1.0's placed top gives the recorded size, 55 gates,
4 flops and 3 moved inputs, and these classes:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - class
     - gates
   * - AO221, INV
     - 9 each
   * - AND3
     - 7
   * - AO32
     - 5
   * - AND5
     - 4
   * - AND4, AO21, OA331, OR5
     - 3 each
   * - AND2, NOR2
     - 2 each
   * - AO331, AO332, OA21, OR2, OR3
     - 1 each

The repair of that change added about 30 buffers. An island holds the change once in gates and
buffers and twice in flops, so two islands within reach of a change hold it twice over. The flops
are doubled in each island because a spare flop can serve only the domain whose clock leaves
stand near it. The column's islands take the change's own classes and add two each of NAND2,
AOI21, OAI21 and XNOR2, 63 gates in all. The lane's take the same 55 gates in the shares of the
lane's own synthesized netlist, whose most used classes are INV (36%), OA222 (14%), OAI22 (11%),
OA22, AND5, OA211, AO32, OA332, NOR2 (4% each) and OR2, AND3, AND2, XOR2, OR3 and AO21. Rounded,
that is 21 INV, 8 OA222, 7 OAI22, 3 each of OA22 and AND5, 2 each of OA211, AO32, OA332, NOR2 and
OR2 and one of each of the rest, 57 gates, with two NAND2 and two AOI21 added. Both mixes take
eight ``DFFHQNx1`` flops, the master that synthesis gives every register, which has no scan pins,
and 20 ``BUFx2``, 4 ``BUFx4`` and 6 ``HB1xp67`` delay cells for hold. A ``TIELOx1`` drives every
16 inputs. Every spare is regular Vt.

The lane holds six islands: one for each receive domain, two for the core domain and one for
the transmit registers along each PHY edge. They take 65.00 um2, which brings the placed
utilization to 59.29% against the bound of 58% +/- 1.5 (R16, and R22 and R23 with the RTL of releases 1.5
and 1.6, whose synthesis takes ``OAI22xp33``). A seventh island, one
per third for the core domain, would take it to about 59.46%, within 0.04 points of the bound,
so the core domain, whose registers fill the whole lane, has two. The top holds 18: three for the transmit registers, one for the fabric
registers and 14 for the core domain, whose registers reach from the column into the channels
between the lanes. Six of the core islands go to the means of six clusters, which fall in and
beside the column, and the other eight go one by one to the core register farthest from every
island so far, mostly in the channels.

``flow/spares.tcl`` places them after global placement, before legalization. It groups each
domain's registers into clusters, starting from the point
farthest from those already taken (one cluster an island, or as many as ``spare_clusters``
gives, the further islands going to the farthest registers), and aims each island at the
register nearest to its cluster's mean that no macro covers. The island goes to the free place
nearest to that register whose middle lies within 5 um of some register of the domain
(``spare_register_reach``), half the bound of the spares check, so that where rows near the
target are taken the island still lands beside registers of its domain. The island's cells go in six rows
(twelve at the top, to fit the channels) around taps, blockages and the gaps where macros cut
the rows, wholly inside or outside the
lane's middle region, and are fixed there. Legalization then moves the logic around them. A
second, incremental global placement around the fixed islands was tried and left out: it made
the lane's and the top's timing worse, not better (development run D30 of record R16).

The spares check (``make check-spares``) gives, for each domain, the largest distance (along the
axes) from one of its registers to the nearest spare of each class in that domain's islands, and
to the second island: of the domain, for flops, and of any domain, for gates and buffers, since
two islands hold the change twice over. In R16:

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 16 14 14

   * - domain
     - registers
     - islands
     - flop (um)
     - gates and buffers (um)
     - second island of the domain (um)
     - second island of any domain (um)
   * - lane ``us_rx_clk``
     - 1,383
     - 1
     - 33.0
     - 31.9 to 39.9
     - none
     - 36.7
   * - lane ``ds_rx_clk``
     - 1,383
     - 1
     - 29.3
     - 29.2 to 36.5
     - none
     - 36.9
   * - lane ``core_clk``
     - 5,213
     - 2
     - 56.7
     - 57.1 to 63.6
     - 130.8
     - 65.3
   * - lane ``tx_clk``
     - 184
     - 2
     - 40.0
     - 39.9 to 47.2
     - 150.9
     - 47.5
   * - top ``core_clk``
     - 2,989
     - 14
     - 59.8
     - 59.5 to 63.6
     - 94.4
     - 94.4
   * - top ``tx_clk``
     - 80
     - 3
     - 23.0
     - 22.8 to 25.8
     - 96.4
     - 35.7
   * - top ``hclk``
     - 152
     - 1
     - 46.9
     - 46.7 to 49.7
     - none
     - 36.6

A receive domain of the lane has one island, whose eight flops hold the change's four twice; a
change of its flops there takes spare gates from that island and the core island in its third.
The lane's two core islands stand in the north and south thirds, where most of its core
registers are, so those in the middle third are the farthest from one. At the top, an island whose
target register has no free rows near it, as below the SRAM groups, where the channels to the
lanes have rows only 2 um long, goes to the nearest free place beside other registers of its
domain.

The equalization tracker sits in the middle third, 35 um from the nearest core island, and the up
parser's record registers 26 um from ``spare_core_clk_0``. A metal-only change of the middle
third's logic that taps registers on port paths pays for those distances on the ports' setup.

Power
-----

Inside a lane the grid is M1 rails, M2 followers and M5 straps, and the lane's supply pins are its
M5 straps. The top adds M6 and M7 straps at 5.4 um per rail in the column and the channels, an M5
grid of 0.312 um straps at 1.488 um across the SRAMs' M4 supply stripes, and a mesh over the
whole die: M9 straps at 10 um per rail and M8 straps at 5 um per rail. The SRAMs draw about three
times the current density of the logic (eight SRAMs at 4 mW each make about 8 W/mm2 over a group,
an estimate on the abstract SRAM model), and the sign-off draws a lane's current at the middle of
each of its M5 pin straps, so the M8 straps join every lane strap every 5 um. Bumps stand on the
M9 straps at 40 um per rail in both directions, and at 20 um over the column, given to the
sign-off as sources shaped like the bump pads. The static drop limit of 3% is split into 1%
inside a lane and 2% for the top, since the drops of the two levels add. Run R06 gives the drop
by segment before and after this grid.

``make top-image`` draws the grid of the routed top alone: the M8/M9 mesh over the whole die, and
below it the M6/M7 straps of the column and the channels, which stop at the lanes.

.. image:: images/rtmr_top_mesh.png
   :width: 640
   :alt: M9 and M8 straps of VDD and VSS over the whole routed top

.. image:: images/rtmr_top_straps.png
   :width: 640
   :alt: M7 and M6 straps of VDD and VSS in the column and the channels of the routed top
