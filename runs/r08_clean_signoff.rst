R08: clean make signoff of commit 3e6c4d1
=========================================

Commit ``3e6c4d1``, cloned afresh with ``build/`` pointing at an empty folder, then
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both levels from the committed files
to GDS and views, ran the whole sign-off of each level, wrote the figures of both into
``runs/signoff.csv``, and ran every own script. It took 57 minutes.

::

    == summary
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed
    signoff: every step passed

A first attempt on the same commit passed ``--record --release`` together, which the sign-off
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``), so its two sign-off runs did not start; it was stopped and the run above started
from a new clone. The release runs must follow the record in runs of their own. On the build of
this run, ``signoff run signoff/rtmr_lane.toml --release`` then gave:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS rtmr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run has not been made.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - lane
     - top
     - limit
   * - setup slack, every mode and corner
     - +26.4 ps
     - +19.1 ps
     - 0
   * - hold slack, every mode and corner
     - +2.7 ps
     - +4.7 ps
     - 0
   * - static IR drop
     - 0.45%
     - 1.26% VDD, 1.07% VSS
     - 1% and 2%
   * - mutants caught, all and control
     - 27/30 and 19/20
     - 27/30 and 19/20
     - 26/30 and 14/20
   * - line and branch coverage
     - 100% and 99.3%
     - 99.3% and 98.6%
     - 90%
   * - synthesized cells
     - 15,759
     - 11,211
     - estimates 24,000 and 16,000
   * - die area
     - 6,697.7 um2
     - 92,352 um2
     - 6,698 and 92,352 um2

The project's own scripts on the same build, from ``make checks``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - limit
   * - flat setup (SS, func) and hold (worst of SS and FF, both modes)
     - +23.0 and +5.9 ps
     - 0
   * - skew within a lane, within the column (core, tx)
     - 50.8; 57.1 and 4.0 ps
     - 80 ps
   * - core and tx skew across partitions, every sink
     - 71.0 and 30.2 ps
     - 100 ps
   * - insertion: receive clocks from the lane pin; core and tx from the notch
     - 159.9; 377.0 and 327.4 ps
     - 350 and 600 ps
   * - Gray-coded pointers: longest bit, widest spread
     - 204.1 / 41.4 ps
     - 800 / 200 ps
   * - SLVT share, lane and top
     - 3.73% and 13.60%
     - 25%
   * - lane utilization, channels
     - 58.24%, 10.01 to 10.12 um
     - 58%, 12 um

The top's setup figure is the functional bound of the scan outputs from the lanes, 5.8 ps under
R05's +24.9 ps since the grid of R06 (every register-to-register path has 79 ps or more). The
drops and the top's SRAM paths rest on the abstract SRAM model and are estimates.
