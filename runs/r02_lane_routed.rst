R02: the lane from placement to GDS
====================================

Commit ``ed01c3b`` (RTL of ``199f244``). The lane with 16-word tx FIFOs and 18 buffer slots was
synthesized, placed with scan, given clock trees, routed on M1 to M5 and streamed to GDS, and the
sign-off ran on it without its function group
(``signoff run signoff/rtmr_lane.toml --only logic,timing,layout,decks``).

.. image:: ../doc/images/rtmr_lane.png
   :height: 400
   :alt: routed lane

Placement was met from the start, so no long path needed an RTL fix. The worst placed paths
run from the parsers' record registers and the buffers' status registers to the top-interface
ports, which keep only 30% of the period inside the lane:

::

    slack_ps  start_unit   end_unit               startpoint
    4.7       u_up_parser  port rec_up_record[18]  u_up_parser.record[18]
    12.3      u_dn_buffer  port ebs_dn_fault       u_dn_buffer.fault
    18.0      u_dn_buffer  port ebs_dn_started     u_dn_buffer.started

One path was mended in the RTL before that: the reset synchronizers' test bypass was written as
a plain select, which synthesis folded into the logic behind it, so case analysis on
``test_mode`` no longer cut the raw reset. ``core_rst_n`` to ``u_up_parser.tag_count`` was timed at
620 ps inside the lane and the lane's view showed a 686 ps setup on the reset pins. The bypass is
now built from kit cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first route
     - final
   * - die
     - 47.250 x 141.750 um
     - same
   * - cells (placed, buffers and ties 576)
     - 16,660
     - 15,724 in the sign-off's count
   * - utilization of the placed scan netlist
     - 58.24%
     - same
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - setup, all modes and corners
     - met
     - +26.4 ps
   * - hold, all modes and corners
     - -91 ps (shift, 438 endpoints)
     - +2.7 ps
   * - scan enable tree slew
     - 398 ps on 12 pins (limit 320)
     - met
   * - core tree insertion / skew
     - 170 to 234 ps / 64 ps (placement run)
     - within 250 / 80 ps

Shift-mode hold was the main fault of the first route: the input ports feed registers whose test
clock arrives late. It is now repaired in stages of its own, opened with the shift constraints,
after the trees and again on global routes (1,030 and 424 hold cells). The scan enable tree was
repaired for slew with its case analysis taken off for that step.

Not run here: the function group (bench, gate simulation, coverage, mutants), and power and IR
drop, which need the workload on the final netlist. That simulation stopped with a zero-delay
loop at the default picosecond timescale, which rounds the bench's receive half-periods; the
bench's timescale is now given to the sign-off.
