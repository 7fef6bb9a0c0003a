R06: the top's static IR drop
=============================

The top failed its static drop limit in R05 (VDD 3.73%, VSS 3.00%, against 2%). This record
finds where the drop was spent, changes the grid at those places, and judges each change with
the sign-off's ``power`` and ``ir`` groups alone (``signoff run signoff/rtmr_top.toml --only
power,ir --out ...``) on the routed top. Review row R10 is closed by it.

Where the drop was spent
------------------------

The R05 grid was first rebuilt from commit ``9da9b46`` and judged again (``ir0``):

::

    fail drop/VDD: 3.8281 % (at most 2), 26.8 mV at u_sram_3.u_macro (242.504, 67.968)
    fail drop/VSS: 3.4554 % (at most 2), 24.2 mV at u_lane_4 (406.992, 75.908)
    figures: power_mw=202.19

The sign-off writes the current of every branch of the grid (``ir/VDD.current.csv``), but not
its direction. Each branch's resistance follows from the sign-off's sheet and cut resistances,
the strap widths of the grid script and the cut counts read from the routed database. With
those weights, the drop at each node is the shortest weighted path from a bump source, since the
supply only flows away from the sources; the calculation was a one-off and is not kept in the
repository. It gave 24.0 mV at the worst SRAM pin and agreed with the sign-off's voltages at the
cells' pins within 1.2 mV (median), so the split below is close but not exact.

.. list-table:: Drop by segment, in mV, run ``ir0``
   :header-rows: 1
   :widths: 28 18 18 18

   * - segment
     - to u_sram_3 (VDD)
     - to u_lane_4 (VSS)
     - to a column cell (VSS)
   * - M9 strap from the bump
     - 0.0
     - 0.0
     - 0.2
   * - M8 strap, M8 to M9 vias
     - 2.0
     - 1.8
     - 0.2
   * - M7 strap, M7 to M8 vias
     - 4.8
     - 0.0
     - 0.9
   * - M6 strap, M6 to M7 vias
     - 8.3
     - 0.1
     - 0.2
   * - M5 strap, M5 to M6 vias
     - 6.5
     - 19.8
     - 1.6
   * - M4 to M1 (SRAM pins, rails)
     - 2.3
     - n/a
     - 1.2
   * - total
     - 24.0
     - 21.8
     - 4.4

The cut counts in the routed database were not the weak point: 7 cuts for each M5 to M6 via,
49 for M6 to M7, 147 for M7 to M8 (pdngen had given that connection the same 0.078 um cut pitch
as its neighbours, though none was written), 196 for M8 to M9, and 6 at each level of the stacks
into the lanes. The drop was in the straps:

- Over the SRAM groups, M6 had to carry each SRAM's current sideways from the M7 straps, 10.8 um
  apart, to the SRAM's M5 grid, and M5 (0.12 um wide) ran 10.8 um between M6 straps. The SRAMs
  draw about three times the current density of the logic.
- M7 ran 40 um between M8 straps outside the SRAM groups.
- A lane's pin straps on M5 were joined from M8 only every 40 um. The sign-off draws a lane's
  current at the middle of each of its pin straps, so that current ran up to 20 um along a
  0.12 um strap.

Changes and results
-------------------

Both changes were made from that reading, in one run each.

.. list-table::
   :header-rows: 1
   :widths: 8 52 13 13 14

   * - run
     - grid
     - VDD
     - VSS
     - worst
   * - ``ir0``
     - R05: M8/M9 at 40 um a rail (20 um over the SRAM groups), M6/M7 at 10.8 um, SRAM M5 grid
       0.12 um at 2.976 um, bumps at 40 um (20 um over the groups)
     - 3.83%
     - 3.46%
     - u_sram_3, u_lane_4
   * - ``ir1``
     - M8/M9 at 10 um a rail, column M6/M7 at 5.4 um, SRAM M5 grid 0.312 um at 1.488 um, bumps
       at 20 um over the whole column
     - 2.05%
     - 1.35%
     - u_lane_7 (580.08, 75.922)
   * - ``ir2``
     - as ``ir1``, with M8 at 5 um a rail and 1.4 um wide (1.6 um straps 2.5 um apart would
       break the 1 um spacing of wide M8)
     - 1.26%
     - 1.07%
     - u_lane_7, u_lane_4

In ``ir1`` the SRAM path fell to 5.8 mV, and the worst place moved to the lanes, with 8.6 mV of
its 12.5 mV along a lane's M5 strap between M8 rows 10 um apart. M8 at 5 um a rail halved that
distance in ``ir2``:

::

    pass drop/VDD: 1.2577 % (at most 2), 8.8 mV at u_lane_7 (580.08, 75.922)
    pass drop/VSS: 1.0723 % (at most 2), 7.51 mV at u_lane_4 (406.992, 75.908)
    figures: power_mw=201.64

The worst SRAM pin now reads 4.5 mV (M8 1.2, M7 to M5 1.2, the SRAM's own M4 pins 1.8) and the
worst lane 6.5 mV (M8 3.2, the lane's M5 strap 3.1). The drops take each SRAM at 4 mW on top of
its abstract model's own figure, so they are estimates that rest on the abstract SRAM model.

.. image:: r06_top_vdd_drop_before.png
   :width: 640
   :alt: VDD drop map of the top in run ir0

.. image:: r06_top_vdd_drop_after.png
   :width: 640
   :alt: VDD drop map of the top in run ir2

Both maps show the worst VDD drop over each square micrometre from the run's
``ir/VDD.voltage.csv``, from 0 (blue) to 14 mV (red), the top's 2%. The lanes and SRAMs show as
the one point at which the sign-off reads each of them.

Routing and timing
------------------

The grid takes more of M6 and M7 in the column and leaves M8 and M9 to power. Global routing
ended with 2 gcell edges over their adjusted capacity before and 13 after, all at the top edge of
the column (x 338 to 344 um, y 147 to 150 um) and all with free tracks; detailed routing ended
with no violation in every run. The flow's own final setup estimate went from +28.5 ps to +19.6
ps.

The first timing run on the new grid (``signoff run ... --only parasitics,slack,clocks,electrical``)
failed removal in shift mode at the core reset synchronizer:

::

    fail removal/shift/FF: -0.02325 ns (at least 0), core_rst_n to
         u_core_reset_sync.stage_2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

The shift stage had put two hold cells on ``core_rst_n`` ahead of the fork to the lanes' reset
pins, and the setup repair of the routing stage, which times only the functional mode, sized
them down to fast buffers. A wider margin on the reset inputs in the shift stage only moved the
conflict: its hold cells then broke the functional bound to the lanes' reset pins (-294 ps in
the flow's own report) once they were kept from resizing. The synchronizers' reset pins now get
two delay cells of their own (HB4xp67) in the shift stage, kept from later resizing, which the
functional paths to them (more than 450 ps of slack) can afford. The hold cells that the shift
stage adds behind the reset inputs are kept from resizing as well, since one of them had then
left 4.5 ps of shift hold open at the pacing's view of the core reset.

The top's closest setup paths are now the functional bound of the scan outputs from the lanes
(800 ps), at +19.1 ps, against +24.9 ps in R05; every register-to-register path has 79 ps or
more. The routing stage's setup repair at the top now aims at 45 ps, which its global routes
reached but detailed routing took back to +21 ps on those long nets. With that, the sign-off's
timing groups gave:

::

    PASS  slack        45 of 45 items passed
    figures: period_ns=0.8888 setup_slack_ns=0.021226 hold_slack_ns=0.004609

So hold gained 3.4 ps on R05 and setup gave back 3.7 ps, on the scan outputs' functional bound
alone. The final figures of both levels are those of the whole sign-off in R07.
