R11: where release 1.1's added cells came from
==============================================

Release 1.1's routed top carried 9,961 delay cells (the HB family) and 16,951 buffers beside
11,173 synthesized cells, and its lane 2,617 delay cells beside 15,759. Before the flow was
changed for release 1.2, we sorted every cell that layout had added after synthesis, on R10's
final lane and R10's ECO top (release 1.1's layouts), by family, master and flavour, and each
delay cell by the path it sits on and by the hold check that calls for it.

Method
------

``make classify-cells`` runs ``flow/classify_view.tcl`` once for each of sign-off's hold views
(functional and shift mode at SS and FF), each a session of its own on the final database and
its extracted parasitics, with the constraints read again once the parasitics stand, so that the
port budgets count from the routed tree as sign-off's do. ``flow/classify_cells.py`` then walks
from each delay cell forward through buffers to its loads and back to the first cell that is no
buffer. A delay cell is called for when the hold slack at one of its loads, less the delay of the
delay cells between that load and the first other cell, is under the 5 ps target in some view;
the view where that slack is lowest is the check that calls for it. The estimate of cells needed
counts, at each load, the delay cells nearest to it that make up what its slack lacks. The figures
are in ``runs/r11/rtmr_top.added_cells.txt`` and ``runs/r11/rtmr_lane.added_cells.txt``, written
by the same script; the stage at which each delay cell first appears was read from R10's
checkpoints.

Cells that layout added
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - family
     - top, RVT
     - top, LVT
     - top, SLVT
     - lane (RVT, LVT, SLVT)
   * - delay cells
     - 8,508
     - 443
     - 1,010
     - 2,473, 113, 31
   * - buffers
     - 11,865
     - 1,412
     - 3,390
     - 577, 18, 51
   * - clock buffers
     - 0
     - 0
     - 284
     - 0, 0, 714

Synthesis had left 12 buffers in the top and 33 in the lane, and no delay cell.

.. list-table:: Delay cells by the step that inserted them (called for / not called for)
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - top
     - lane
   * - hold repair
     - 1,023 / 3,912
     - 1,180 / 885
   * - port buffers
     - 1,080 / 52
     - 202 / 309
   * - setup repair
     - 53 / 2,150
     - 1 / 33
   * - slew and load repair
     - 21 / 1,428
     - 1 / 4
   * - wire length repair
     - 5 / 218
     - 0 / 0
   * - other (reset delay cells, ECO)
     - 3 / 16
     - 1 / 1

.. list-table:: Delay cells by the stage where they first appear (called for / not called for)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - top
     - lane
   * - global placement (kept by its timing-driven repair)
     - 23 / 633
     - 0 / 22
   * - placed repair (ports, slew, setup)
     - 1,094 / 617
     - 182 / 231
   * - clock trees, with hold at the slow corner on estimates
     - 14 / 330
     - 7 / 76
   * - shift, hold on placement estimates
     - 842 / 487
     - 766 / 115
   * - global routes, functional hold at both corners
     - 56 / 3,157
     - 355 / 373
   * - global routes, shift hold
     - 156 / 2,094
     - 75 / 412
   * - detailed routing stage, shift hold again
     - 0 / 450
     - 0 / 3

.. list-table:: Delay cells by path and by the check that calls for them
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - check
     - top
     - lane
   * - PHY receive input into a lane
     - shift, FF
     - 1,777 (1,018 not called for)
     - n/a
   * - input port (lane: PHY receive)
     - shift, SS and FF
     - 0 (94 not called for)
     - 320 (79 not)
   * - SRAM pin
     - functional, FF
     - 172 (1,400 not)
     - n/a
   * - scan chain neighbour
     - functional and shift, FF
     - 58 (276 not)
     - 901 (731 not)
   * - register to register through logic
     - shift and functional, FF
     - 1 (275 not)
     - 112 (99 not)
   * - SRAM or lane output, lane pins, other logic
     - none
     - 0 (2,545 not)
     - 0 (18 not)
   * - output ports, scan outputs
     - none
     - 0 (1,432 not)
     - 0 (285 not)
   * - delay cells that the checks need, estimated
     -
     - 2,002 of 9,961
     - 1,346 of 2,617

Causes
------

Delay cells as buffers. Synthesis bars the platform's smallest cells, but layout did not, so
every repair that wanted a buffer took HB1xp67, the smallest one: the port buffers (1,118 SLVT
delay cells on the top's inputs at the placed repair), setup repair's rebuffering, and slew, load
and wire-length repair. About 5,000 of the top's delay cells and 540 of the lane's
came so, and slowed the setup paths they sat on.

Padding of ends that meet hold. The layout tool's hold repair also pads ends whose slack already
meets its margin, for coupling and variation: at the top's shift stage on the global routes one
end failed and 2,234 delay cells went in, and at the top's routing stage 533 ends that met took
451. Hold was also repaired four times on estimates (at the trees on the slow corner alone, in
shift on placement estimates, on the global routes, and in shift once more before detailed
routing), each with margin, so cells that an early estimate asked for stayed after the routes no
longer needed them: 7,776 of the top's 9,961 are not called for by any check.

The test clock in shift. Port budgets in shift count from the mean arrival at the column's
registers, and the PHY receive inputs go straight into the lanes, whose registers the test clock
reached 35 ps (SS) and 24 ps (FF) after that mean, midway between early and late. Every one of the
1,088 receive inputs then needs delay in shift at FF. The balance of the test clock compared the
column's late arrivals, taken with the fast corner loaded, against the lanes' pins plus their
midway insertion, so it stopped short. The recovered clocks' insertion in functional mode is not a
cause: the receive paths keep +218 ps of hold there.

SRAM pins. The abstract SRAM asks 50 ps of hold, and its clock pin hung on the nearest leaf came
up to 43 ps after the registers that drive its inputs. That is a clock-tree cause, and what is
called for (172 cells here, 640 to 860 once the padding was gone) is real.

Scan neighbours. In the lane, chain neighbours on different leaves see up to 74 ps of test-clock
spread in shift and the same trees' skew in functional mode, where the scan input keeps its hold
check. About 900 lane cells are called for there.

Buffers against crosstalk. Of the top's 16,951 buffers, 8,794 went in at global routing on 7,902
nets that cross or enter a lane, from the layout tool's repair against switching neighbours; no
limit of the specification bounds crosstalk.

The fixes, one for each cause, went into the flow for release 1.2 (runs R12 and R13): delay cells
barred from every repair but hold's and a regular-Vt BUFx2 at the ports; no padding, hold repaired
on the global routes at both corners and once more on the extracted routes at every corner; the
test clock balanced at one corner from midway arrivals; tighter trees and SRAMs on early leaves;
no crosstalk buffering. Leakage was not looked at: 2.06 mW of the top's 2.19 mW is the SRAM
abstract's estimate.
