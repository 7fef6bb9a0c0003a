Interface
=========

This page gives every port and register of ``rtmr_top`` and ``rtmr_lane``, the word and
ordered-set formats seen at the PHY ports, the field record, the decision and the trace entry.
The behaviour behind them is in the specification. Bit 0 is the least significant bit
everywhere, and a port name with ``_N`` stands for eight ports, ``_0`` to ``_7``, one per lane.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz, from the notch
   * - ``tx_clk``
     - in
     - 1
     - transmit word clock, 1.0 GHz, from the notch
   * - ``us_rx_clk_N``
     - in
     - 1
     - recovered clock of lane N's upstream PHY receiver, 1.0 GHz +/-2,800 ppm
   * - ``ds_rx_clk_N``
     - in
     - 1
     - recovered clock of lane N's downstream PHY receiver
   * - ``hclk``
     - in
     - 1
     - AHB-Lite fabric clock, 250 MHz
   * - ``test_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous
   * - ``tx_rst_n``
     - in
     - 1
     - transmit domain reset, active low, asynchronous
   * - ``us_rx_rst_n_N``
     - in
     - 1
     - reset of lane N's upstream receive domain, active low, asynchronous
   * - ``ds_rx_rst_n_N``
     - in
     - 1
     - reset of lane N's downstream receive domain, active low, asynchronous
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, deasserted synchronously to ``hclk``
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``test_clk`` at the root of every clock domain and bypasses the reset
       synchronizers; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 268
     - scan chain inputs; bits ``32*N`` to ``32*N+31`` serve lane N, bits 256 to 267 the column
   * - ``scan_out``
     - out
     - 268
     - scan chain outputs, numbered as ``scan_in``

Reset pulses must last at least four cycles of the slowest clock that the reset reaches through
a crossing (four ``hclk`` cycles for ``core_rst_n``, four receive or core cycles otherwise).

PHY receive, one set per lane and side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``us_`` ports are on the north edge above lane N, ``ds_`` ports on the south edge below it. Every
input is sampled on the rising edge of its own recovered clock.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - width
     - function
   * - ``us_rx_data_N``, ``ds_rx_data_N``
     - in
     - 64
     - received word, symbol ``k`` in bits ``8k+7`` to ``8k``
   * - ``us_rx_sync_header_N``, ``ds_rx_sync_header_N``
     - in
     - 2
     - block type, read on a word with block start: ``01`` ordered set, ``10`` data
   * - ``us_rx_block_start_N``, ``ds_rx_block_start_N``
     - in
     - 1
     - first word of a block
   * - ``us_rx_valid_N``, ``ds_rx_valid_N``
     - in
     - 1
     - the word is valid; every cycle at 64 GT/s, alternate cycles at 32 GT/s

PHY transmit, one set per lane and side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output changes on the rising edge of ``tx_clk``. ``ds_tx_*`` carries the ``dn`` direction
(received on ``us_rx_*``), and ``us_tx_*`` carries the ``up`` direction (received on ``ds_rx_*``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - width
     - function
   * - ``us_tx_data_N``, ``ds_tx_data_N``
     - out
     - 64
     - transmitted word
   * - ``us_tx_sync_header_N``, ``ds_tx_sync_header_N``
     - out
     - 2
     - block type of a word with block start
   * - ``us_tx_block_start_N``, ``ds_tx_block_start_N``
     - out
     - 1
     - first word of a block
   * - ``us_tx_valid_N``, ``ds_tx_valid_N``
     - out
     - 1
     - the word is valid; data, sync header and block start are 0 while it is low

AHB-Lite
~~~~~~~~

A standard AHB-Lite slave on ``hclk``, on the east edge. Only single transfers of 32 bits are
served. ``hburst`` and ``hprot`` are accepted and ignored, a transfer with ``hsize`` other than
``010`` answers ERROR, and ``hready`` is the bus's ready, as AHB-Lite defines it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 32
     - byte address; bits 11 to 2 select the register, other bits are ignored
   * - ``htrans``
     - in
     - 2
     - ``10`` NONSEQ and ``11`` SEQ start a transfer, ``00`` and ``01`` don't
   * - ``hwrite``
     - in
     - 1
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - must be ``010``
   * - ``hburst``
     - in
     - 3
     - ignored
   * - ``hprot``
     - in
     - 4
     - ignored
   * - ``hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - the previous transfer's data phase ends in this cycle
   * - ``hrdata``
     - out
     - 32
     - read data, valid when ``hreadyout`` is 1 in a read's data phase; 0 otherwise
   * - ``hreadyout``
     - out
     - 1
     - 0 extends the data phase
   * - ``hresp``
     - out
     - 1
     - 1 for ERROR, given as the usual two-cycle response

Lane partition ports
--------------------

``rtmr_lane`` has the PHY ports of one lane without the ``_N`` suffix, the clocks ``core_clk``,
``tx_clk``, ``test_clk``, ``us_rx_clk`` and ``ds_rx_clk``, the resets ``core_rst_n``,
``tx_rst_n``, ``us_rx_rst_n`` and ``ds_rx_rst_n``, ``test_mode``, ``scan_en``,
``scan_in[31:0]`` and ``scan_out[31:0]``, and the top interface below. Every top-interface port
is registered inside the lane. All are on ``core_clk`` except ``ebc_dn_tx_read`` and
``ebc_up_tx_read``, which are on ``tx_clk``. In each name ``DIR`` stands for ``dn`` and ``up``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - port
     - dir
     - width
     - function
   * - ``rec_DIR_record``
     - out
     - 48
     - field record of the ordered set that the parser finished in this cycle; bit 47 is valid
   * - ``rec_DIR_tag``
     - out
     - 6
     - sequence tag of that ordered set
   * - ``dec_DIR``
     - in
     - 23
     - the direction's decision, layout below
   * - ``ebc_DIR_arm``
     - in
     - 1
     - one-cycle pulse: flush the buffer and start at the next EIEOS
   * - ``ebc_DIR_member``
     - in
     - 1
     - the lane is in the direction's mask
   * - ``ebc_DIR_read``
     - in
     - 1
     - common read enable: read one buffer slot
   * - ``ebc_DIR_skp``
     - in
     - 2
     - common SKP command, held until a new one: ``00`` none, ``01`` add, ``10`` drop
   * - ``ebc_DIR_tx_read``
     - in
     - 1
     - common transmit strobe on ``tx_clk``: move one word from the tx FIFO to the transmit
       register
   * - ``ebs_DIR_fill``
     - out
     - 5
     - buffer fill in slots, as the core side sees it, held while the write pointer stands still
   * - ``ebs_DIR_ready``
     - out
     - 1
     - receive side out of reset with valid words arriving, or, after they stop, until the core
       side has read every word written before, and the buffer's core side out of reset
   * - ``ebs_DIR_started``
     - out
     - 1
     - after an arm, the buffer holds its first EIEOS at the read position
   * - ``ebs_DIR_fault``
     - out
     - 1
     - buffer overflow or underflow since the last arm
   * - ``ebs_DIR_word``
     - out
     - 1
     - the read stage passed one valid word into the pipeline in this cycle
   * - ``cfg_rate``
     - in
     - 1
     - line rate: 0 for 32 GT/s (128b/130b), 1 for 64 GT/s (flit mode)
   * - ``cfg_eq``
     - in
     - 22
     - equalization values used in execution, as the EQ register
   * - ``sts_eq_phase``
     - out
     - 2
     - equalization phase that the tracker last confirmed (since release 1.4; the last one seen
       before)
   * - ``sts_eq_execute``
     - out
     - 1
     - the lane is in execution
   * - ``sts_DIR_frame_error``
     - out
     - 1
     - one-cycle pulse: a block start was missing or came early
   * - ``sts_DIR_decision_miss``
     - out
     - 1
     - one-cycle pulse: a modified TS1/TS2 left without a decision of its tag
   * - ``sts_DIR_tx_fault``
     - out
     - 1
     - the tx FIFO overflowed or was read empty since the last arm

Words and ordered sets
----------------------

A word holds eight symbols. An ordered set starts on a word with block start and sync header
``01`` and is recognized by its symbol 0.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - ordered set
     - symbol 0
     - length and contents
   * - TS1
     - ``1E``
     - 16 symbols, two words, layout below
   * - TS2
     - ``2D``
     - 16 symbols, two words
   * - modified TS1 / TS2
     - ``1E`` / ``2D``
     - a TS1 or TS2 whose symbol 5 bits 7:6 are ``11``
   * - SKP
     - ``AA`` or ``E1``
     - zero to three words of eight ``AA`` symbols, then one end word whose symbol 0 is
       ``E1`` and whose other seven symbols are carried unchanged; two words as sent
   * - EIEOS
     - ``00``
     - 16 symbols alternating ``00`` and ``FF``, two words
   * - any other
     - other
     - forwarded unchanged, no record

Data blocks have sync header ``10``. At 32 GT/s every block, data or ordered set, is two words
long except SKP. At 64 GT/s a data block is a 256-byte flit of 32 words, and ordered sets come
between flits. A word with block start where the current block has words left, or a word
without block start where a new block is due, is a framing error. The word is still forwarded,
and the parser takes it as a block start or a continuation as its block start bit says. Inside a
SKP ordered set, framing is checked on the words as the SKP add or drop left them, and whether a
block start before its end word counts as a framing error is not specified.

TS1 and TS2 symbols
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - symbol
     - field
     - bits
   * - 0
     - identifier
     - ``1E`` TS1, ``2D`` TS2
   * - 1 to 3
     - link, lane, N_FTS
     - forwarded unchanged
   * - 4
     - data rate
     - 1:0 rate code (0 8 GT/s, 1 16 GT/s, 2 32 GT/s, 3 64 GT/s), 6:2 carried unchanged, 7 speed
       change
   * - 5
     - training control
     - 7:6 ``11`` marks a modified TS1/TS2, other bits unchanged
   * - 6
     - equalization control
     - 1:0 EC (phase), 2 carried unchanged, 6:3 transmitter preset, 7 use preset
   * - 7
     - pre-cursor
     - 5:0 coefficient, 7:6 carried unchanged
   * - 8
     - cursor
     - 5:0 coefficient, 7:6 carried unchanged
   * - 9
     - post-cursor, parity
     - 5:0 coefficient, 6 carried unchanged, 7 parity: even parity over symbols 6, 7 and 8 and
       bits 6:0 of symbol 9
   * - 10
     - alternate protocol
     - modified TS only: 2:0 usage, 7:3 details
   * - 11
     - reserved
     - carried unchanged
   * - 12
     - vendor field
     - modified TS only: 8 bits
   * - 13, 14
     - reserved
     - carried unchanged
   * - 15
     - check
     - modified TS only: the XOR of symbols 10 to 14

In a plain TS1 or TS2, symbols 10 to 15 are identifier symbols and are carried unchanged.

Field record
~~~~~~~~~~~~

One record is made for each TS1, TS2, modified TS1, modified TS2, SKP and EIEOS, in the cycle
after the parser has seen its last word. For SKP and EIEOS, bits 43 to 0 are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - bits
     - field
     - source
   * - 47
     - valid
     - 1 for a record
   * - 46:44
     - kind
     - 0 TS1, 1 TS2, 2 modified TS1, 3 modified TS2, 4 SKP, 5 EIEOS
   * - 43
     - speed change
     - symbol 4 bit 7
   * - 42:41
     - rate code
     - symbol 4 bits 1:0
   * - 40:39
     - EC
     - symbol 6 bits 1:0
   * - 38
     - use preset
     - symbol 6 bit 7
   * - 37:34
     - preset
     - symbol 6 bits 6:3
   * - 33:28
     - pre-cursor
     - symbol 7 bits 5:0
   * - 27:22
     - cursor
     - symbol 8 bits 5:0
   * - 21:16
     - post-cursor
     - symbol 9 bits 5:0
   * - 15:13
     - alternate protocol usage
     - symbol 10 bits 2:0 (modified TS), else 0
   * - 12:8
     - alternate protocol details
     - symbol 10 bits 7:3 (modified TS), else 0
   * - 7:0
     - vendor field
     - symbol 12 (modified TS), else 0

The sequence tag is the count of valid words, modulo 64, from the start word of the last arm
to the ordered set's first word, so the lanes of a direction give one ordered set the same tag.

Decision
~~~~~~~~

``dec_dn`` and ``dec_up`` together form the 46-bit decision bus. Each half is:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - bits
     - field
     - meaning
   * - 22
     - valid
     - a decision for one ordered set, present for one cycle
   * - 21:16
     - tag
     - the ordered set's sequence tag
   * - 15:13
     - usage
     - alternate protocol usage to transmit
   * - 12:8
     - details
     - alternate protocol details to transmit
   * - 7:0
     - vendor
     - vendor field to transmit

Trace entry
~~~~~~~~~~~

An entry is 64 bits: the 48-bit record in bits 63:16 and the 16-bit timestamp in bits 15:0.
The timestamp is the core cycle count, modulo 65,536, when the record reached the column. The
count is 0 in the first core cycle after the core reset and goes up by one in every core cycle.

Registers
---------

Addresses are byte offsets, decoded from ``haddr[11:2]``. "Fabric" registers live in the
``hclk`` domain and are always accessible. "Config" registers are fabric registers that are
copied to the core, "trace" registers serve trace reads, and "core" registers are read from
the core domain. While the core is in reset, every access to a config, trace or core register
answers ERROR and changes nothing. Whether the core is in reset is judged on the
synchronized status that ``RESET_STATUS`` shows, so a write accepted in the cycles before that
status changes completes OKAY and reaches the core when the configuration is sent again after
the reset. An address not listed answers ERROR. Fields not listed read 0 and ignore writes, and a
write to a read-only register answers OKAY and changes nothing. Fabric and config registers
answer with no wait state, except a config write during a transfer. Core and trace reads wait
for the core's answer, a few ``hclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 63

   * - offset
     - name
     - kind
     - fields
   * - ``0x000``
     - ``ID``
     - fabric, RO
     - 31:0 ``0x52544D52``
   * - ``0x004``
     - ``RESET_STATUS``
     - fabric, RO
     - 0 core in reset, 1 a configuration transfer is in flight, waiting to be sent again after a
       reset, or starting in this cycle
   * - ``0x008``
     - ``CTRL``
     - config
     - 0 ``DN_EN``, 1 ``UP_EN`` (reset 1 each), 2 ``RATE`` (reset 0, 1 for 64 GT/s),
       8 ``DN_ARM``, 9 ``UP_ARM`` (write 1 to arm the direction, read 0)
   * - ``0x00C``
     - ``ALT_MASK``
     - config
     - 2:0 usage mask (reset ``111``)
   * - ``0x010``
     - ``VENDOR``
     - config
     - 7:0 vendor value (reset 0), 8 override enable (reset 0)
   * - ``0x014``
     - ``EQ``
     - config
     - 3:0 preset, 9:4 pre-cursor, 15:10 cursor, 21:16 post-cursor (reset 0)
   * - ``0x018``
     - ``TRACE_CTRL``
     - config
     - 0 ``ARM`` (write 1: clear pointers and freeze, start capture; read 0), 1 ``TRIGGER``
       (write 1: freeze now; read 0), 2 SKP filter, 3 repeat filter, 4 event trigger enable,
       6:5 trigger EC, 9:7 trigger kind, 10 ``MISMATCH_TRIGGER``, mismatch trigger enable
       (reset 0)
   * - ``0x020``
     - ``LANE_STATUS``
     - core, RO
     - 7:0 ``dn`` mask, 15:8 ``up`` mask, 16 ``dn`` running, 17 ``up`` running, 18 ``dn``
       waiting for start, 19 ``up`` waiting for start; waiting for start is 1 from the arm until
       every masked lane has started, running is 1 from the release while the direction reads,
       and both are 0 while idle and in the cycles between the last start and the release
   * - ``0x024``
     - ``EQ_STATUS``
     - core, RO
     - three bits per lane, lane N in bits ``3N+2`` to ``3N``: confirmed EC phase in the low two
       (see Equalization tracker in :doc:`specification`), execute in the top one
   * - ``0x028``
     - ``EVENTS``
     - core, RO
     - 7:0 ``dn`` tag mismatches, 15:8 ``up`` tag mismatches, 23:16 re-arms for a late
       start, 31:24 every framing error and decision miss pulse of every lane-direction and
       every rise of a tx fault, several in one cycle adding up; each saturates at 255 and
       clears on core reset
   * - ``0x030``
     - ``TRACE_STATUS``
     - core, RO
     - 0 armed, 1 frozen, 2 ``MISMATCH``, frozen by a tag mismatch
   * - ``0x040``
     - ``TRACE_ADDR``
     - trace
     - 6:0 entry, 11:8 SRAM (``2N`` lane N ``dn``, ``2N+1`` lane N ``up``)
   * - ``0x044``
     - ``TRACE_DATA_LO``
     - trace, RO
     - 31:0 of the entry that ``TRACE_ADDR`` selects; the read fetches the whole entry
   * - ``0x048``
     - ``TRACE_DATA_HI``
     - trace, RO
     - 63:32 of the entry that the last ``TRACE_DATA_LO`` read fetched, held in the fabric
       domain (no wait state), 0 after ``hresetn``
   * - ``0x080`` + 4S
     - ``TRACE_PTR`` S
     - core, RO
     - SRAM S (0 to 15): 6:0 next write entry, 7 wrapped since arm

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - trace write and AHB read on one SRAM in one cycle
     - the write goes first; the read waits for the next cycle without a write to that SRAM
       and returns the entry as it is then
   * - ``TRACE_CTRL.ARM`` and a trigger in one core cycle
     - the arm wins; the trace is armed and not frozen
   * - ``TRIGGER`` and an event trigger in one cycle
     - one freeze
   * - a tag mismatch and ``TRACE_CTRL.ARM`` in one core cycle, or a mismatch in the cycle after
       the arm
     - the arm wins; the trace is armed and not frozen, and ``TRACE_STATUS.MISMATCH`` is 0
   * - a tag mismatch and ``TRIGGER`` or an event trigger in one cycle
     - one freeze, with ``TRACE_STATUS.MISMATCH`` set
   * - tag mismatches of both directions in one cycle
     - one freeze; ``EVENTS`` counts one in each direction
   * - two arms of a direction before it starts
     - the later arm restarts the wait; the mask is the ready set at the later arm
   * - lane leaves the mask while its record is in the column
     - the record is still compared in that cycle
   * - AHB write to a config register while a transfer is in flight
     - the write waits (``hreadyout`` low) until the transfer ends, then starts a new one
   * - core reset during an AHB access to a config, trace or core register
     - ERROR; a write is dropped
