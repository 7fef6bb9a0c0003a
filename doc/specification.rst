odivelas-RTMR specification
===========================

odivelas-RTMR is the link-layer core of an x8 PCIe 6.0/CXL retimer. Every lane carries two
independent streams. The ``dn`` direction takes words from the upstream PHY on the north edge and
sends them to the downstream PHY on the south edge, and the ``up`` direction runs the other way.
Each lane-direction retimes its stream through an elastic buffer, parses ordered sets, rewrites
selected TS1/TS2 fields and hands the words to the transmit clock. A central controller keeps
the rewrites of all sixteen lane-directions identical and records them in trace SRAMs that a
management processor reads over AHB-Lite.

The ports, registers and field layouts are in :doc:`interface`. This page says what the block
does with them. The block is built in ASAP7 and signed off at SS (0.63 V, 100 C) with 5% OCV for
setup, and at SS and FF for hold.

Levels and units
----------------

The lane partition ``rtmr_lane`` is hardened once and placed eight times as ``u_lane_0`` to
``u_lane_7``. Lanes 0 to 3 sit west of the central column in R0, and lanes 4 to 7 sit east of it
mirrored (MY). The top ``rtmr_top`` holds the column's own logic and the sixteen trace SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - unit
     - clock
     - job
   * - ``rtmr_rx_port``
     - receive
     - registers the received word at the pin
   * - ``rtmr_elastic_buffer``
     - receive to core
     - ``EB_DEPTH`` word slots with Gray pointers, start at an EIEOS after an arm, common
       read, SKP add and drop
   * - ``rtmr_os_parser``
     - core
     - finds ordered sets in 128b/130b blocks and flits, checks framing, emits field records
   * - ``rtmr_os_modifier``
     - core
     - holds the stream 9 cycles, then overrides fields and recomputes their checks
   * - ``rtmr_tx_fifo``
     - core to transmit
     - 16 words with Gray pointers, read by the common transmit strobe, drives the transmit
       register
   * - ``rtmr_eq_tracker``
     - core
     - follows the equalization phase and switches the lane between forwarding and execution
   * - ``rtmr_pacing``
     - core and transmit
     - one per direction: mask, arm, release, common read enable, SKP command and transmit
       strobe
   * - ``rtmr_negotiation``
     - core
     - registers the sixteen records, compares them and broadcasts the decision
   * - ``rtmr_trace``
     - core
     - writes records with timestamps into the trace SRAMs and serves trace reads
   * - ``rtmr_ahb_slave``
     - fabric and core
     - AHB-Lite registers, configuration transfer to the core, status and trace reads

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper:
``rtmr_sram_128x64`` around ``fakeram7_128x64``, ``rtmr_clock_gate`` around ``ICGx1``,
``rtmr_clock_mux``, ``rtmr_sync_bit`` (two flops) and ``rtmr_reset_sync``.

Normal operation
----------------

Receive and buffer write
~~~~~~~~~~~~~~~~~~~~~~~~

The receive port registers data, sync header, block start and valid on every edge of the
recovered clock. The buffer's write side stores every word-clock slot, valid or not, as one slot
of 70 bits: the word, the sync header, block start, valid, a start mark and the arm epoch. So a
slot always stands for one receive clock period, and center fill (8 of 16 slots) is 8 ns at
either rate.

The write side is idle after reset. An arm from the core side (a toggle through a two-flop
synchronizer) makes it wait, writing nothing, for the first valid word that begins an EIEOS and
finds the buffer empty as the write side sees it, and writes that word with the start mark set
and the arm epoch of that arm. It then writes every slot
until the next arm or reset. Writing nothing while it waits lets the core side drain the old
slots at the full core rate, and requiring an empty buffer keeps the start slot from landing
behind old slots that the core has not yet discarded. An EIEOS that arrives during the drain is
passed over, and a lane that passes over one EIEOS while the others take it misses the start
window below, which arms the direction again. The write pointer never jumps: it moves by
one slot at a time in Gray code, so the core side can follow it through a two-flop synchronizer.

The write side also watches for overflow. If a write would reach the slot that the core side
(seen through its synchronized read pointer) has not read, it stops writing and raises the
buffer's fault until the next arm.

Start and release
~~~~~~~~~~~~~~~~~

All eight lanes of one side share one far transmitter, so they run at one frequency with
arbitrary phase and up to 4 ns of arrival skew. ``rtmr_pacing`` makes every decision that moves
the lanes of a direction, once, in the column, and delivers it over equal register stages, so
that no lane moves on its own synchronizer.

A lane is ready when its receive side is out of reset with valid words arriving (a valid word in one
of the last four receive cycles), its receive clock is running, its buffer's core side is out of
reset, and its buffer shows no fault. When valid words stop, a masked lane stays ready until it has
read every slot that its buffer held when it saw them stop. The earliest lane of a skewed direction
holds its last words longest, and it would otherwise leave the mask before sending the words that
came before electrical idle. A stopped recovered clock freezes every receive-side flop, valid
included, so the core side watches the clock itself: the receive side toggles a flop on every edge,
and the core side, through a two-flop synchronizer, takes the clock as stopped when that copy has
not changed for 8 core cycles. A direction is armed:

- automatically, when it is enabled (``CTRL.DN_EN`` or ``UP_EN``), not running, and its set of
  ready lanes is not empty and has not changed for 64 core cycles;
- by software, with ``CTRL.DN_ARM`` or ``UP_ARM``, whenever it is enabled and a lane is ready;
- again by itself, when the lanes of an arm don't start together (below).

At an arm, the mask becomes the set of lanes that are ready or show a fault, and each of them
gets the arm pulse. The arm clears a lane's fault, so a lane that overflowed outside the mask can
rejoin, and it leaves again if the fault comes back. Started flags count from 5 cycles after an
arm, and a lane leaves the mask for a fault or lost readiness only from 16 cycles after it, when
the lanes' flags no longer show the previous arm. A rate change arms the direction again, and
clearing its enable sends it to idle. A direction whose mask empties, because every lane has left
it, also returns to idle and is armed again automatically as above. A
lane's core side then reads and discards every slot until it finds the start mark of the current
epoch, stops there and reports ``ebs_started``. Because each lane starts at its first EIEOS after
the arm, the buffers hold streams aligned on content, and the block removes the arrival skew
instead of adding to it.

An arm can land between the arrivals of one EIEOS at different lanes. The early lanes then start
on that EIEOS and the late ones on the next, which comes many ordered sets later. To catch this,
pacing requires every masked lane to report its start within 12 core cycles (10.7 ns) of the
first. That window covers the 4 ns of arrival skew and the synchronizer's uncertainty, and is
far shorter than the gap between two EIEOSs (at least 64 words). If a lane misses the window,
pacing counts a late start and arms the direction again, which flushes every buffer.

Release waits until the lowest fill among the masked lanes, as seen in the column, reaches
the release threshold. The core sees a buffer's fill about 3 slots low, since the write pointer
reaches it through two synchronizer flops and one register, and the write side sees it about
2.5 slots high for the same reason. Every fill threshold of pacing is therefore set on the seen
fill, so that the real fill of the latest lane sits at center fill. The threshold and its
derivation are in :ref:`release-threshold`. Release also waits until every word entered before
the arm has been strobed out of the tx FIFOs, as the core sees the strobe count, so that no lane
starts behind a word of the previous run. The flush of the buffers before the start word normally
takes longer than that. The first read goes out in the cycle of the release.

Common read and pacing
~~~~~~~~~~~~~~~~~~~~~~

After release, pacing sends one read enable to every masked lane of the direction in the same
cycle. Each read moves the read stage of every masked lane one slot on. A lane reads a slot only
when its own fill is at least one; a read enable that finds the buffer empty is an underflow,
which raises the fault, so the lane leaves the mask and never sends a slot twice.

Pacing issues a read enable while the words in flight, between the read stage and the transmit
register, stay below the set point of the current rate. It counts a word entering the pipeline in
every cycle in which any counted lane raises ``ebs_word``. The masked lanes are aligned, so they
raise it together. A lane whose buffer has run dry brings out no word until it leaves the mask, and
counting the other lanes' words keeps those words from staying in their tx FIFOs. A lane is counted
from one read loop after the arm that takes it into the mask until one read loop after the next arm,
because reads already sent still bring words out of it after it leaves the mask, and those words
must leave its tx FIFO before the next run starts. The read enables of the last 7 cycles, whose
words have not yet been counted, are added to the words in flight, or the loop would swing by about
8 words. At 32 GT/s the count is kept in half-words, a read slot counting as half a word, so that
the set point can be set finely. It counts words leaving the tx FIFOs in the transmit domain of the
column, and brings that count to the core through a Gray counter and a two-flop synchronizer. The
set points are constants of ``rtmr_pacing``, one per rate.

The transmit side of pacing moves every tx FIFO of the direction with one strobe,
``ebc_DIR_tx_read``, delivered over equal register stages. It starts strobing when the words
written into the FIFOs (the entering count delayed by the fixed pipeline latency, seen in the
transmit domain through a Gray counter) exceed the words read by the start threshold (2 words at
64 GT/s, 1 at 32 GT/s), and stops only when a strobe is due and no word is left, so that a word
still in the synchronizers doesn't cost a gap. Fewer words than the threshold, the last of a run,
are strobed out once the written count seen has stood still for 3 transmit cycles, so every
counted word leaves the tx FIFOs at either rate and a release that waits for them comes. At
64 GT/s it strobes on every transmit cycle and at 32 GT/s on every other one (a free-running
phase), which rebuilds the 32 GT/s valid pattern at the PHY.

SKP add and drop
~~~~~~~~~~~~~~~~

The receive clocks of one side and the transmit clock differ by up to 5,600 ppm, so a buffer
gains or loses one slot in about 178 words. The far transmitter sends a SKP ordered set after
every 37 blocks at 32 GT/s and after every 4 flits (128 words) at 64 GT/s, and the drift between
two SKP ordered sets stays under one slot.

Pacing watches the lowest seen fill among the masked lanes that are ready and show no fault, and
holds the SKP command at drop while that fill is at least the seen center plus 1, at add while it
is at most the seen center minus 1, and at none otherwise. The seen center is ``EB_DEPTH/2 - 3``,
6 slots for 18. One slot each way is enough, since the drift between SKP ordered sets is under
one slot.

Each buffer holds the fill it reports while its write pointer stands still, which happens for a
core cycle now and then and whenever the recovered clock has stopped. A stopped lane therefore
shows its last fill until the clock watch takes it out of the mask, and no add is taken from a
fill that falls only because writes have stopped. Such an add would reach every lane and overflow
the earliest lane of a skewed direction.

In every masked lane, the read stage applies the command to the first ``AA`` word of the next SKP
ordered set. A drop reads that word's slot and passes nothing on. An add passes the word on twice
while reading its slot once. Block start goes with the first word that is passed on. A SKP ordered
set without ``AA`` words is left as it is, and the command waits for the next one. Because the lanes
are aligned and the command reaches them in one cycle, every lane adds or drops at the same SKP
ordered set.

Parser and records
~~~~~~~~~~~~~~~~~~

The parser follows block starts. At 32 GT/s every block is two words, and at 64 GT/s a data
block is a 32-word flit and an ordered set is two words. SKP ordered sets end with their end
word at either rate. A missing or early block start is a framing error, reported on
``sts_DIR_frame_error``, and the parser then follows the block start bit it sees.

After the last word of a TS1, TS2, modified TS1 or TS2, SKP or EIEOS, the parser's record
register holds the field record for one cycle, with the direction's sequence tag, and both are 0
in other cycles. The tag is the count of valid words, modulo 64, from the start word of the arm
(the EIEOS that carries the start mark, tag 0) to the ordered set's first word. A word that a SKP
add passes on twice counts twice, and a dropped word not at all. At 64 GT/s, for example, an
ordered set that follows a flit directly has a tag 32 above that of the flit's first word. The
tag restarts at the start word, not at the arm itself, because words from before the arm still
pass through the pipeline.

The masked lanes read the same words in the same cycles, so they give one ordered set one tag,
in one cycle, whatever the words hold. A lane that misses a record (a corrupted ordered set) or
sees a missing or early block start still agrees on every later tag, and only the ordered sets
that the error breaks go without a decision. A count of records or of block starts would stay
shifted for good after one such error. The start word never counts as a framing error, since the
parser can't know the block position before it.

Negotiation and decision
~~~~~~~~~~~~~~~~~~~~~~~~

The agreement loop, in core cycles from the record register, is fixed:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - where
     - what
   * - 0
     - lane
     - record register drives ``rec_*``, after the ordered set's last word
   * - 1
     - column edge
     - record input register, after up to 300 um of wire
   * - 2
     - column
     - comparison of all records, registered
   * - 3
     - column
     - decision register, one copy per side
   * - 4
     - lane
     - decision input register
   * - 5
     - lane
     - decision stored in the modifier's table under its tag

For each direction, the comparison takes the records of the masked lanes in one cycle. When all
of them are valid and carry one tag, the decision is valid with that tag and:

- usage is the AND of the masked lanes' usage fields and ``ALT_MASK``;
- details are those of the lowest-numbered masked lane;
- vendor is ``VENDOR`` bits 7:0 when the override is enabled, else that of the lowest-numbered
  masked lane.

Every field of the decision bus is 0 in a cycle without a decision.

When some masked lanes give a record and others don't, or their tags differ, no decision is made
and the direction's tag mismatch count goes up. Records of unmasked lanes are not compared.

Modifier
~~~~~~~~

The modifier delays every word by a fixed 9 core cycles after the parser, and then applies the
rewrite in one more cycle. Decisions are kept in a table of eight entries, indexed by the low
three bits of the tag and checked against the whole tag, so a decision waits for its own ordered
set even when later ordered sets have already been decided. Every ordered set that gives a record,
whatever its kind, spends the entry of its tag with its last word, so a later ordered set whose
tag has wrapped to the same value never finds it. A decision waits at most 4 cycles in the table
for that word, and two ordered sets on one entry are at least 8 words apart.

The start word clears the table. A decision still stored then was made before the arm, and the
new run gives its tag again, for example to a lane that left the mask, kept storing the
direction's decisions while outside it and rejoins at the arm. The start word reaches the modifier
only after the last word from before the arm has left the apply stage, because the buffers start
and release only well after the arm, and an assertion in ``rtmr_os_modifier`` checks this.

A modified TS1 or TS2 takes its usage, details and vendor fields from the decision with its own
tag, and symbol 15 is recomputed. If no decision with its tag is present, the ordered set is
forwarded unchanged and ``sts_DIR_decision_miss`` pulses.

In execution, every TS1 and modified TS1 of both directions of the lane takes use preset 1, the
preset and the three coefficients from ``EQ``, and the parity bit is recomputed. The lane's mode
follows the phase in the cycle in which the first word of each ordered set reaches the apply
stage, and holds for both its words. By then the phase has taken the record of every TS1 that
ends within 8 core cycles of that first word at the parser, which is at most 8 words at 64 GT/s
and 4 at 32 GT/s, fewer while pacing holds reads back. The TS1 that moves the phase to 2, the
second in a row with EC 2, is therefore already rewritten. With TS1s back to back, the records of
up to three later TS1s at 64 GT/s, or one at 32 GT/s, can move the phase first, so the first TS1
with EC 2 can be rewritten too. The ``EQ`` value is sampled and held with the mode, so a TS1 that passes
while ``EQ`` is written carries the old value or the new one, never a mix. Other fields and other
ordered sets are carried unchanged, and words stay in order.

Equalization tracker
~~~~~~~~~~~~~~~~~~~~

The tracker reads the lane's own records in both directions and follows the equalization phase
only once a direction has confirmed it. Each direction keeps the EC field of its last TS1 or
modified TS1 record and whether it has had one. A TS1 or modified TS1 confirms when it carries the
same EC as the previous one of its direction, and the phase then takes that EC. When both
directions confirm in the same cycle, ``dn`` is taken. A single TS1 with another EC leaves the
phase as it is, so a lane that receives one with a corrupted EC field keeps the mode of its
neighbours. Records of other kinds neither change the phase nor break a direction's run, and
neither do the other direction's records. The lane is in execution while the phase is 2 or 3,
and forwards in phases 0 and 1. ``sts_eq_phase`` gives the confirmed phase.

The core reset clears both directions' last record and sets the phase to 0, so the first TS1
after a core reset never moves the phase, whatever EC the direction had before.

As an example, take a lane in phase 1 whose ``dn`` direction has been sending EC 1, while ``up``
sends no TS1. Its TS1s are spaced wider than the window given under Modifier, so the mode of each
is the one that the phase gives after its own record.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``dn`` TS1 EC
     - last ``dn`` EC before it
     - phase after it
     - the TS1 at the transmit pins
   * - 2
     - 1
     - 1
     - forwarded, a single other EC
   * - 1
     - 2
     - 1
     - forwarded, its EC differs from the last one
   * - 2
     - 1
     - 1
     - forwarded, the first with EC 2
   * - 2
     - 2
     - 2
     - rewritten, the second in a row moves the phase
   * - 0
     - 2
     - 2
     - rewritten, a single other EC

Releases 1.0 to 1.3 follow the last TS1 or modified TS1 of either direction. Every such record
sets the phase to its EC at once, so a single corrupted EC moves the phase of its lane alone.
Release 1.4 follows the confirmed phase as described above. The execution rule, the choice of
``dn`` in a tie, ``sts_eq_phase`` and ``EQ_STATUS`` are unchanged.

Transmit FIFO
~~~~~~~~~~~~~

The modifier writes every valid word into the tx FIFO of 16 words. Each side sees the other's
pointer about 2.5 words late at 64 GT/s, so the FIFO must hold about 3 words ahead of every
strobe and leave room for the 2.5 words that the core side doesn't yet see read. With 8 words
that leaves a window of 3 to 5.5 resident words, narrower than the jitter of the pacing loop,
and the first simulation of the whole design overflowed it. 16 words widen it to 3 to 13. On each strobe the transmit
side moves the oldest word into the transmit register, which drives the PHY pins. Without a
strobe, or with an empty FIFO, the transmit register holds valid 0 with all other outputs 0. A
write into a full FIFO, and a strobe into an empty FIFO that has been written since the last arm,
raise ``sts_DIR_tx_fault`` until the next arm. A lane that joins at an arm has an empty FIFO
while the old members drain theirs, and the strobes it sees then are not faults. Neither happens in a masked lane in normal operation. The FIFO's own Gray pointers serve
only these checks.

Trace
~~~~~

Each lane-direction has a 128-entry trace SRAM (``2N`` for lane N ``dn``, ``2N+1`` for ``up``).
Writing ``TRACE_CTRL.ARM`` clears every write pointer and the wrapped flags, clears the freeze
and starts capture. While armed and not frozen, each record that reaches the column is written
with its timestamp at the SRAM's write pointer, which then moves on and wraps after 127. The SKP
filter leaves out SKP records, and the repeat filter leaves out a record equal in all 48 bits to
the last one written to that SRAM. A record that either filter leaves out is not written but
still acts as an event trigger.

A trigger freezes every SRAM at once. Software triggers with ``TRACE_CTRL.TRIGGER``. With the
event trigger enabled, a record of any lane-direction whose kind equals the trigger kind and, for
kinds 0 to 3, whose EC equals the trigger EC is a trigger, and with the mismatch trigger enabled,
so is a tag mismatch (below). A trigger acts only while the trace is capturing. The record that
triggers is still written. Capture stops from the next cycle, and the trace stays frozen until
the next arm. Records that reach the column in the cycle of the arm are not captured, and the
arm also clears the repeat filter's last record.

Mismatch trigger
^^^^^^^^^^^^^^^^

A link whose lanes disagree is debugged from the trace of the ordered set that failed to
compare, so the tag mismatch is the third trigger, enabled by ``TRACE_CTRL.MISMATCH_TRIGGER``.

A tag mismatch is the event that ``EVENTS`` counts. It is found in the cycle in which the
compared records reach the column (cycle 1 of the agreement loop), when the trace also takes
them, and is reported in the next cycle (cycle 2). With the enable set, a mismatch of either
direction reported while the trace is capturing acts as a trigger in the cycle in which it is
reported:

- the records that reached the column in the cycle before, which the comparison found
  mismatched, are written;
- the records that reach the column in the reporting cycle are still written, as with the other
  triggers, so a lane whose record of the failing ordered set comes one core cycle after the
  others' is in the trace too;
- capture stops in every SRAM from the cycle after the reporting cycle, and the trace stays
  frozen until the next arm.

So the trace of every masked lane of that direction ends with its record of the failing
ordered set, when the lane gave one within those two cycles and no filter left it out. A lane
one cycle late gives two mismatches, one in each cycle, and ``EVENTS`` counts both. A record
that comes two or more cycles late is not captured.

A mismatch triggers only when the trace was capturing in the cycle in which the compared records
reached the column, whether or not a filter left them out. One reported in the cycle of an arm
does nothing, since the arm wins as with every trigger. One reported in the
cycle after an arm does nothing either, because its records reached the column in the cycle of
the arm and were not written. While the trace is not capturing (before the first arm after a
core reset, or frozen), a mismatch changes nothing in the trace. ``EVENTS`` counts every
mismatch whatever the trace does.

A lane one read late stays one word short in its tx FIFO. A strobe then finds that FIFO empty,
at the latest when an arm drains the FIFOs, which raises the lane's transmit fault (see Transmit
FIFO), so the lane leaves the mask and rejoins in step at the following arm.

``TRACE_STATUS.MISMATCH`` is set together with a freeze that a mismatch caused, also when the
software or event trigger acts in the same cycle. It stays set while the trace is frozen and is
cleared by the next arm and by the core reset. The enable is a config bit like the other trace
settings: the core takes it at the next configuration transfer, and it reads 0 in the core from
a core reset until the configuration is sent again.

Release history: release 1.0 has no mismatch trigger (``TRACE_CTRL`` bit 10 and
``TRACE_STATUS.MISMATCH`` read 0 there). Release 1.1 added it as an ECO on the routed top of
release 1.0, and release 1.2 has it in its RTL, with the same function.

A trace read fetches the entry that ``TRACE_ADDR`` selects when ``TRACE_DATA_LO`` is read. The
core side waits for a cycle in which that SRAM is not written, reads the whole 64-bit entry and
holds it, so ``TRACE_DATA_HI`` then returns the upper half of the same entry. Reads of a trace
that is still capturing are allowed and return the entry as it is at the read.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric domain holds every config register. A write to one starts a transfer: the fabric
flips a request toggle, and the core, seeing the synchronized toggle differ from its own
acknowledge, loads the whole held configuration and sets its acknowledge to match. The fabric
sees the transfer end when the synchronized acknowledge, one ``hclk`` register later, equals its
request. The arm and trigger
bits are carried as commands inside the held value, cleared when the transfer ends, and acted on
once at the load. A write to a config register during a transfer waits.

Reads of core registers go through a request and acknowledge handshake with held data, so the
data phase of such a read takes a few ``hclk`` cycles. The fabric sees the core's reset through
a two-flop synchronizer (``RESET_STATUS`` bit 0). While it sees the core in reset it puts its
request toggles back to 0, since the core's acknowledges are reset too. The core's reset
clears an acknowledge up to 800 ps before the raw reset reaches that synchronizer, so the fabric
takes each acknowledge one register after its own synchronizer: it then sees the reset no later,
and an access that waits for the core answers ERROR.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - clock
     - period
     - uncertainty setup / hold
     - contents
   * - ``core_clk``
     - 0.8888 ns
     - 26.7 / 8 ps
     - buffer read sides, parsers, modifiers, pacing, negotiation, trace, SRAMs
   * - ``tx_clk``
     - 1.000 ns
     - 30 / 8 ps
     - tx FIFO read sides, transmit registers, pacing's transmit side
   * - ``us_rx_clk_N``, ``ds_rx_clk_N``
     - 0.997 ns
     - 30 / 8 ps
     - receive ports, buffer write sides
   * - ``hclk``
     - 4.000 ns
     - 120 / 8 ps
     - AHB slave and config registers
   * - ``test_clk``
     - 10.00 ns
     - 300 / 8 ps
     - every flop, in shift mode only

All clocks are asynchronous to each other, core and transmit included, because the phase of
the 9:8 divider is unknown after reset. Every crossing is local to one level and is bounded by
800 ps.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - crossing
     - scheme
   * - buffer pointers, receive to core and back
     - Gray code, two-flop ``rtmr_sync_bit``
   * - tx FIFO pointers, core to transmit and back
     - Gray code, two-flop ``rtmr_sync_bit``
   * - pacing word counts, core to transmit and back
     - Gray code, two-flop ``rtmr_sync_bit``
   * - buffer arm, core to receive
     - toggle, two-flop ``rtmr_sync_bit``
   * - receive ready and buffer overflow, receive to core
     - level, two-flop ``rtmr_sync_bit``
   * - receive clock activity, receive to core
     - a flop toggled on every receive edge, two-flop ``rtmr_sync_bit``
   * - buffer and FIFO words
     - held data, qualified by the synchronized pointer
   * - configuration, fabric to core
     - held value with a toggle handshake, in the column
   * - status and trace reads, core to fabric
     - request and acknowledge toggles, held data, in the column
   * - core reset status, core to fabric
     - level, two-flop ``rtmr_sync_bit``
   * - resets
     - ``rtmr_reset_sync`` per domain; partner resets through ``rtmr_sync_bit``

Resets
~~~~~~

Each clock domain has its own reset input. ``rtmr_reset_sync`` asserts its output at once and
releases it after two edges of its own clock. Its two flops are the only flops with an
asynchronous reset, and they are left out of the scan chains. Every other flop takes its
domain's synchronized reset as a synchronous reset on its next clock edge.

Both sides of a crossing reset when either domain's reset asserts. A side sees its partner's
reset input through a plain two-flop ``rtmr_sync_bit``, never through an asynchronous reset, so
the partner's reset reaches running logic on a clock edge of its own domain, like any other
synchronized signal. Valid stays low on both sides until both are out of reset. ``hresetn`` is
deasserted synchronously to ``hclk`` by the AHB-Lite system, so the AHB slave takes it directly
as a synchronous reset, timed as an input, and captures the first transfer after it.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``us_rx_rst_n_N``
     - Lane N's ``dn`` receive port and both sides of its ``dn`` buffer reset. Lane N is no longer
       ready, leaves the ``dn`` mask and rejoins at the next arm. The other lanes keep
       forwarding, and lane N's ``up`` direction is not affected.
   * - ``ds_rx_rst_n_N``
     - The same for lane N's ``up`` direction.
   * - ``core_rst_n``
     - Every core register resets: records, decisions, pacing, masks, the trace state and the
       core's copy of the configuration. Both sides of every buffer, tx FIFO and pacing count
       reset, so every transmit port sends valid 0. AHB accesses to config, trace and core
       registers answer ERROR. When the reset ends, the fabric sends the configuration again,
       and each enabled direction arms itself once its lanes are ready.
   * - ``tx_rst_n``
     - Both sides of every tx FIFO and pacing's transmit counts reset, and so do the core-side
       pipelines of both directions in every lane. Both directions return to idle and arm again
       once ``tx_rst_n`` has ended. The buffers are flushed by that arm.
   * - ``hresetn``
     - The AHB slave and every fabric register reset. The core's configuration follows: after
       any transfer in flight has ended, the fabric sends one transfer of the reset values, so
       the core always ends with the defaults whatever the toggle state was before. Traffic
       continues, and a direction whose enable or rate changes re-arms as after a write.

No port accepts a transfer while the logic behind it is in reset: receive words are dropped,
transmit ports send valid 0, and AHB accesses answer as above.

Modes
~~~~~

Modes are ``func`` (both line rates) and ``shift``. In ``shift``, ``test_mode`` and ``scan_en``
are 1, ``rtmr_clock_mux`` at the root of every domain, in the lanes and in the top, selects
``test_clk``, every clock gate is open, and the reset synchronizers are bypassed. Scan uses
``SDFHx1`` flops, swapped in after the floorplan and stitched by location, at most 300 flops a
chain and one clock domain a chain. Each lane has 32 chains and the column 12, on scan ports
256 to 267: ten ``core_clk`` chains, one ``tx_clk`` (transmit) chain and one ``hclk`` (fabric)
chain, each of at most 300 flops. The column's chains hold 2,987 core flops (ten chains take at
most 3,000), 78 transmit flops and 152 fabric flops, counted in the RTL. To keep the core flops
within ten chains, the trace keeps no register for the timestamp of its SRAM writes: a write
always comes one core cycle after its record reached the column, so its data takes the core
cycle count less one, and the timestamp written is still the core cycle count of the record's
arrival (see Trace entry in :doc:`interface`).

Spare cells take no part in either mode. Since release 1.3 both levels hold islands of spare
gates, buffers and flops for later fixes in metal alone (see Spare cells in :doc:`floorplan`).
Their inputs are tied low and their outputs open, a spare flop has no scan pins and is on no
chain, and no clock reaches a spare until a change connects it. A spare flop that a change puts
to use takes its clock from a leaf of its own domain's tree, behind the clock mux, so it sees
``test_clk`` in ``shift`` like its neighbours, but it stays off the chains and is neither loaded
nor observed by scan.

Budgets
-------

Forwarding latency
~~~~~~~~~~~~~~~~~~

The limit of 30 ns is for the latency from receive pin to transmit pin of the latest lane with
its buffer at center fill, taken as the mean over a run in steady state. Single words vary about
that mean with the SKP steps, by one slot at 64 GT/s and two at 32 GT/s. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - 64 GT/s (ns)
     - 32 GT/s (ns)
   * - receive register and buffer write
     - 2.0
     - 2.0
   * - buffer at center fill, 8 of 16 slots
     - 8.0
     - 8.0
   * - buffer read, SKP alignment, parser (3 cycles)
     - 2.7
     - 2.7
   * - ordered-set hold and modifier (10 cycles)
     - 8.9
     - 8.9
   * - tx FIFO write, common start, residence
     - 6.0
     - 6.0
   * - transmit register
     - 1.0
     - 1.0
   * - total (limit 30)
     - 28.6
     - 28.6

Each buffer slot above 16 adds 0.5 ns at center fill, so latency caps ``EB_DEPTH`` at 18.

.. _release-threshold:

Release threshold
~~~~~~~~~~~~~~~~~

The release threshold is a seen fill of 1 slot, the seen center (6) less 5. Between a buffer
reaching it and its first read, the fill passes the pointer synchronizer and its register (3
core cycles), the lane's ``ebs`` register, the column's input register and pacing's release
register, and the read enable goes back through the column's ``ebc`` register and the lane's
input register, about 7 core cycles in which about 6 slots arrive. Until the first strobe the
pipeline and the tx FIFOs hold more words than the set point keeps there in steady state, and
the buffers keep the difference. In the runs of the testbench the latest lane settles at 9 to 10
real slots at 64 GT/s and 8 to 9 at 32 GT/s.

Buffer depth
~~~~~~~~~~~~

The buffer absorbs up to 4 ns of arrival skew between lanes, the SRIS drift between SKP
ordered sets (under one slot), one slot of SKP hysteresis and the synchronizers' lag. In the write
side's view the earliest lane holds the center (9), the skew (4), the hysteresis (1) and the lag
(3), 17 of 18 slots, which is the most that any run of the testbench showed. An elaboration check
in ``rtmr_pacing`` stops a build whose depth leaves no room for that sum.
