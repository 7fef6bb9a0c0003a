Verification
============

The testbench ``rtmr_tb`` drives the whole of ``rtmr_top`` and checks every output against the
reference model in ``model/rtmr_model_pkg.sv``, which was written from the specification before
the RTL. Each lane-direction gets its own stream from a far transmitter model, upstream lanes at
+2,800 ppm (0.9972 ns) and downstream lanes at -2,800 ppm (1.0028 ns), every lane at its own
phase and arrival skew up to 4 ns. Data words carry sequence numbers, so every transmitted word
is matched to the word received. The checker compares each transmit port word by word with the
model's stream, allowing only the SKP adjustment of one ``AA`` word per SKP ordered set, and
requires every lane of a direction to make the same adjustment at the same ordered set. Every
AHB response is compared with the model's register file, including OKAY or ERROR and the wait
states. The lane partition is tested where it stands, as ``dut.u_lane_0`` to ``u_lane_7``.

The bench uses a 1 ns / 1 fs timescale so that the receive periods are exact. A watchdog stops
every run, and a run passes only when its last line is ``BENCH PASS``. Assertions in the RTL
(tx FIFO overflow, tx fault of a masked lane, record alignment in the column, fixed pipeline
latency, buffer bounds) stop any run in which they fail.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does and checks
     - review rows
   * - ``workload``
     - 64 GT/s on all sixteen lane-directions with the ppm and skews above; prints
       ``tx_word_rate_pct``, ``latency_ns`` (on the latest lane, whose buffer is at center fill)
       and ``lane_skew_ns``
     - R1, R3, S4
   * - ``rate32``
     - 32 GT/s, every other word valid, ordered sets whose fields change with read bubbles
       inside them; prints ``latency_32g_ns``
     - R2, R3
   * - ``txslow``
     - the transmit clock at -2,800 ppm, so the upstream side sees the full 5,600 ppm; SKP drops
       must outnumber adds; three back-to-back modified TS1s with different fields, six times;
       sixteen framing errors
     - R3, S1
   * - ``resets``
     - each domain's reset alone in mid-traffic (one upstream receive, one downstream receive,
       transmit, core), accesses during the core reset and in its first cycle after, a read cut
       by a core reset, clearing and setting an enable
     - R4, R6, S3
   * - ``fabric``
     - reset values, ERROR cases, address and field masking, back-to-back and held transfers,
       writes to read-only registers, ``hresetn`` after an odd and after an even number of
       configuration writes with an access in its first cycle
     - R6, S6
   * - ``lanes``
     - two lanes locking 12 ns late, the pacing lane losing lock, three recovered clocks
       stopping with valid high, a whole direction losing lock and arming itself again, then one
       recovered clock per side stopped after an even and one after an odd number of edges (both
       phases of the clock monitor's divided copy), kept stopped through an arm, and every lane
       rejoining at the next arm
     - R5, S5
   * - ``armskew``
     - arms timed to land while one EIEOS is arriving across the skew range, and two arms back to
       back with the second just ahead of an EIEOS; every lane must start on one EIEOS, a late
       start must re-arm, and every lane must end up forwarding
     - S2
   * - ``trace``
     - arm, software trigger, one whole SRAM read and the newest entry of every other, filters,
       an event trigger, arm and trigger in one write
     - R8
   * - ``equalize``
     - equalization into and out of execution in both directions, disagreeing records across
       lanes and the vendor override, each checked word by word on every lane
     - R2
   * - ``tags``
     - a corrupted ordered set on one lane: only that ordered set goes without a decision; the
       transmit clock at +2,800 ppm with back-to-back SKP ordered sets, so that adds come on
       consecutive ones; decisions left in every table entry before a transmit reset must not be
       taken by the ordered sets after it
     - D3
   * - ``relock``
     - every lane of one direction loses its recovered clock, the up lanes from lane 0 upwards
       5 ns apart and the dn lanes in a mixed order, at both phases of the monitor's divided copy;
       the direction must stay idle, arm itself when the clocks come back, and start every lane
       with the start EIEOS on one slot in one cycle, with no skew for 300 ns after
     - D5, D6

The eleven runs take about 21 s together. Results on the RTL and bench of the commit that fixed
row D5, from ``make bench``: all eleven runs pass, with
``tx_word_rate_pct`` 100.00, ``latency_ns`` 27.69, ``lane_skew_ns`` 0.000 and
``latency_32g_ns`` 28.62.

Sign-off's function checks
--------------------------

``signoff`` builds the same bench in Verilator and runs it on the RTL (``bench``), on the
synthesized and final netlists from random and all-ones start states (``gatesim``), for line and
branch coverage, and against drawn mutants. Their state is in ``signoff/pending`` and in the
latest run record in ``runs/``.
