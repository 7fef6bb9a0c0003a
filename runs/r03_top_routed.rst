R03: the top from placement to GDS
===================================

Commit ``ed01c3b``. The eight routed lanes of R02 were placed from their views, lanes 4 to 7
mirrored, the core and transmit trunks built from the notch to every lane pin, the column's trees
built with the SRAM clocks on the register tree, and the top routed to M7 and streamed to GDS with
the lanes merged.

.. image:: ../doc/images/rtmr_top.png
   :width: 640
   :alt: routed top

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die
     - 608.256 x 151.830 um, notch 40 x 30 um, aspect 4.0
   * - top cells
     - about 26,000 of its own, cell area 3,964 um2
   * - global route overflow
     - 0
   * - router violations
     - 813, then 21, then 7, then 0 after the pin and grid fixes below
   * - setup / hold, all modes and corners
     - +24.9 ps / +1.2 ps
   * - trunk arrival at the lane pins (core, transmit)
     - 164 to 189 ps, 162 to 187 ps
   * - core and transmit skew across the lanes' registers
     - 97.5 ps (limit 100), 54.5 ps
   * - column core skew
     - 114 ps, over the 80 ps the tree builder was given; timing passes with it

The first routes failed the rule deck on the grid: the via stacks down to the lanes broke V6
spacing (13,461 markers) and M6 width (205), until they were given a 78 nm cut pitch and at most
six rows. Placing the pins after the grid removed 438 conflicts between pins and straps. Moving
the ``hclk`` mux to its port removed a 342 ps slew.

Shift-mode hold failed at -95 ps once repair had buffered the test clock tree and made the column
late. Keeping the test tree out of repair fixed it.

Not run here: the function group, power and IR drop (as in R02), and the project's flat timing,
whose first run on estimated parasitics put ``core_rst_n`` to the lanes' reset synchronizers 50 ps
over its 800 ps bound, since each level bounds its own share.
