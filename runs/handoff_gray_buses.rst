Hand-off: Gray-bus report
=========================

Every Gray-coded pointer that crosses between clocks, on the routed lane and top of run R08
(commit ``3e6c4d1``), as ``make checks`` gave them there and ``make handoff`` writes them. The report comes from ``checks/gray_buses.tcl`` through ``make check-gray-buses``,
with the extracted parasitics of each level, and ``build/handoff/gray_buses.txt`` holds each bit's
delay with its synchronizer. A bit's delay runs from its register's clock edge to the first
synchronizer flop, without clock latency, as the crossing bound counts it.

The limits are the specification's: each bit at most 800 ps, and all bits of a bus within 200 ps of
each other. All twelve buses pass. The longest bit is 204.1 ps and the widest spread 41.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 30 24 8 13 13

   * - level
     - bus
     - crossing
     - bits
     - longest (ps)
     - spread (ps)
   * - lane
     - ``u_dn_buffer.write_gray``
     - ``us_rx_clk`` to ``core_clk``
     - 7
     - 127.4
     - 9.0
   * - lane
     - ``u_dn_buffer.read_gray``
     - ``core_clk`` to ``us_rx_clk``
     - 7
     - 144.8
     - 12.9
   * - lane
     - ``u_up_buffer.write_gray``
     - ``ds_rx_clk`` to ``core_clk``
     - 7
     - 158.7
     - 41.4
   * - lane
     - ``u_up_buffer.read_gray``
     - ``core_clk`` to ``ds_rx_clk``
     - 7
     - 150.4
     - 13.4
   * - lane
     - ``u_dn_tx_fifo.write_gray``
     - ``core_clk`` to ``tx_clk``
     - 5
     - 155.8
     - 28.7
   * - lane
     - ``u_dn_tx_fifo.read_gray``
     - ``tx_clk`` to ``core_clk``
     - 5
     - 155.8
     - 32.1
   * - lane
     - ``u_up_tx_fifo.write_gray``
     - ``core_clk`` to ``tx_clk``
     - 5
     - 154.0
     - 26.8
   * - lane
     - ``u_up_tx_fifo.read_gray``
     - ``tx_clk`` to ``core_clk``
     - 5
     - 151.2
     - 26.7
   * - top
     - ``u_dn_pacing.written_gray``
     - ``core_clk`` to ``tx_clk``
     - 6
     - 152.6
     - 31.2
   * - top
     - ``u_dn_pacing.read_gray``
     - ``tx_clk`` to ``core_clk``
     - 6
     - 177.9
     - 11.1
   * - top
     - ``u_up_pacing.written_gray``
     - ``core_clk`` to ``tx_clk``
     - 6
     - 128.2
     - 13.0
   * - top
     - ``u_up_pacing.read_gray``
     - ``tx_clk`` to ``core_clk``
     - 6
     - 204.1
     - 34.1

The lane's buses are the same in all eight copies, since every copy is the one routed lane. The
figures are at the slow corner, where the delays are longest.
