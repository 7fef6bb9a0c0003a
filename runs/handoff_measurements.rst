Hand-off: latency and lane-to-lane skew
========================================

The figures come from the testbench's ``workload`` and ``rate32`` runs on the RTL (``make bench``),
and ``flow/handoff_measurements.tcl`` gathers them, with the conditions that each run sets up,
into ``build/handoff/measurements.txt`` when ``make handoff`` runs. The conditions are read from
the bench and the RTL themselves, so the record follows any change to them.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 20

   * - run
     - figure
     - value
     - limit
   * - ``workload``
     - transmit word rate
     - 100.00%
     - at least 100%
   * - ``workload``
     - latency, 64 GT/s
     - 27.69 ns
     - at most 30 ns
   * - ``workload``
     - lane-to-lane skew added
     - 0.000 ns
     - at most 1 ns
   * - ``rate32``
     - latency, 32 GT/s
     - 28.62 ns
     - at most 30 ns

Conditions
----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 16 14

   * - run
     - line rate
     - upstream receive
     - downstream receive
     - transmit
     - core
   * - ``workload``
     - 64 GT/s
     - 0.9972 ns (+2,800 ppm)
     - 1.0028 ns (-2,800 ppm)
     - 1.0 ns (0 ppm)
     - 0.8888 ns
   * - ``rate32``
     - 32 GT/s
     - 0.9972 ns (+2,800 ppm)
     - 1.0028 ns (-2,800 ppm)
     - 1.0 ns (0 ppm)
     - 0.8888 ns

Each lane's stream arrives with its own skew, up to 4 ns. The ``dn`` paths of lanes 0 to 7 arrive
0.00, 1.35, 2.70, 4.00, 0.62, 3.31, 1.98 and 2.45 ns late, and the ``up`` paths 3.10, 0.00, 1.72,
2.64, 4.00, 0.47, 3.58 and 1.21 ns late. A direction is released when every masked lane's buffer
shows 1 of its 18 slots, which is about 4 real slots because the core sees the fill 3 slots low.
The latest lane then settles at center fill, 9 slots.

Latency is measured from receive pin to transmit pin on the latest lane of each direction (lane 3
``dn`` and lane 4 ``up``), as the mean over the words of the measuring window. The lines of the
logs:

::

    workload: latency lane 3 dn (latest lane): mean 27.69 ns, min 26.89 ns, max 28.64 ns over 1754 words
    workload: latency lane 4 up (latest lane): mean 27.22 ns, min 26.29 ns, max 28.13 ns over 1743 words
    workload: lane skew dn 0.000 ns, up 0.000 ns
    rate32: latency lane 4 up (latest lane): mean 28.62 ns, min 26.63 ns, max 30.47 ns over 632 words

Single words at 32 GT/s reach 30.47 ns, since the buffer's fill moves by a slot around center
between SKP steps. The limit holds for the mean at center fill.

These are figures of the RTL. The sign-off's gate-level runs repeat the bench on the netlists and
check its results there, but record no latency of their own.
