R01: first synthesis of the lane and the choice of EB_DEPTH
============================================================

The lane was synthesized at full size with the buffer at the plan's 16 slots, at the slow
corner with all three threshold flavours. It came out far smaller than the plan's estimate of
24,000 cells, because the logic between the registers is thin: most of the lane is slot, FIFO and
hold-pipeline storage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``EB_DEPTH`` 8
     - ``EB_DEPTH`` 16
     - ``EB_DEPTH`` 24
   * - cells, generic mapping (Yosys ``synth -flatten``)
     - 11,386
     - 14,798
     - 18,907
   * - cells, slow-corner synthesis
     - not run
     - 13,432
     - not run
   * - registers, slow-corner synthesis
     - not run
     - 6,755
     - not run

At 16 slots the slow-corner netlist holds 13,397 cells without buffers and ties, 2,630 um2 of
cell area and 6,755 registers: 4,107 on the core clock, 1,236 on each receive clock and 176 on
the transmit clock. SLVT cells were 1.4% of the total.

Every slot adds about 240 cells to a lane (two directions of 70 storage flops, the read
multiplexer and a clock gate). Even 24 slots stay near 19,000 cells, so no allowed depth reaches
24,000, and the nearest is the largest. Latency caps the depth at 18, because each slot above 16
moves center fill by half a slot. ``EB_DEPTH`` is therefore 18, with center fill at 9 slots and a
latency budget of 29.6 ns. No logic was added to reach the planned size. The lane is sized from
its own placed scan netlist at 58%, so the die comes out smaller than the plan's 660 um.

Not run: slow-corner synthesis at 8 and 24 slots, since the generic counts already settle the
choice.
