R04: the first simulation of the whole design
==============================================

RTL of commit ``3dfc08b`` against the testbench of ``c23e565``, then the RTL of ``199f244``. The
first run of the whole design stopped in every 64 GT/s run on the tx FIFO's overflow assertion:

::

    [220000000] %Error: rtmr_tx_fifo.sv:154: Assertion failed in
        rtmr_tb.dut.u_lane_0.u_dn_tx_fifo.overflow_check

Each side of the 8-word FIFO sees the other's pointer about 2.5 words late, so the FIFO can only
hold 3 to 5.5 words without a false empty or full, less than the pacing loop swings. With a
16-word FIFO the runs went on, but latency came out at 32 to 41 ns: the core sees a buffer's fill
3 slots low through its synchronizer, and release and SKP control aimed at center fill kept the
latest lane 3 slots above it. A re-arm overflowed too, because the write side kept writing
while it waited for the EIEOS. One missed record on one lane broke every later decision, because
the tag counted records.

The fixes are rows D1 to D4 of the design review: a 16-word tx FIFO, a write side that writes
nothing while it waits, tags that count block starts, and pacing thresholds set on the seen fill.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - before (``3dfc08b``)
     - after (``199f244``)
   * - ``workload``
     - stopped at 220 ns
     - pass, 27.69 ns, 100%, skew 0
   * - ``rate32``
     - fail, 6 lanes out, 35.81 ns
     - pass, 28.62 ns
   * - ``txslow``, ``resets``, ``fabric``, ``lanes``, ``armskew``, ``trace``, ``equalize``
     - fail or stopped
     - pass
   * - ``tags``
     - not yet written
     - pass once the bench counted tags in block starts
