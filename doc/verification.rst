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
       inside them; prints ``latency_32g_ns``; then electrical idle on ``up`` as in ``lanes``,
       and again once the ``up`` arrival skews are rotated so that lane 4 is the earliest; last,
       three rate changes to 64 GT/s as in ``ratechange``
     - R2, R3, M13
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
     - reset values, ``RESET_STATUS`` read six times more with no transfer in flight, ERROR
       cases, address and field masking, back-to-back and held transfers,
       writes to read-only registers, ``hresetn`` after an odd and after an even number of
       configuration writes with an access in its first cycle; the trace is armed across both
       pulses and must still be capturing after the transfer of reset values that follows each
     - R6, S6
   * - ``lanes``
     - two lanes locking 12 ns late, the pacing lane losing lock, three recovered clocks
       stopping with valid high, a whole direction losing lock and arming itself again, then two
       recovered clocks of ``dn`` and three of ``up`` stopped after even and odd numbers of edges
       (both phases of the clock monitor's divided copy), kept stopped through an arm, and every
       lane rejoining at the next arm. Each lane that leaves while its direction forwards must add
       a transmit fault to ``EVENTS``, and a ``LANE_STATUS`` read back to back with the arm must
       show the stopped lanes in the mask, taken in by the underflow fault of their buffers.
       Last, each direction receives an EIOS and then valid low on every lane with the clocks
       running. Every lane must send every word received before the idle, the EIOS's last word in
       the same transmit cycle on every lane, and the direction must arm itself again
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
       lanes and the vendor override, each checked word by word on every lane. Both sides are
       received at +2,800 ppm. Last, the recovered clock of lane 0 stops four times in each
       direction, from 1 ns before to 2 ns after a SKP ordered set reaches it, and no SKP may
       take an add in the 150 ns after, so the stopped buffer holds the fill it reports. Seven more
       ``up`` stops at later SKP ordered sets find the write pointer's Gray code with bit 4 at both
       values
     - R2
   * - ``tags``
     - a corrupted ordered set on one lane: only that ordered set goes without a decision; the
       transmit clock at +2,800 ppm with back-to-back SKP ordered sets, so that adds come on
       consecutive ones; decisions left in every table entry before a transmit reset must not be
       taken by the ordered sets after it; the unspent decision, arm and early block start checks
       below, the first also on every entry of the ``up`` tables
     - D3
   * - ``relock``
     - first at 32 GT/s, with ``dn`` received at +2,800 ppm and the core and transmit clocks
       2,800 ppm slow: six stops of one ``dn`` recovered clock close to a SKP ordered set's arrival
       (lane 1 from 2.7 to 1.8 ns after it, lane 3 0.3 and 0.6 ns before it), each followed by an
       arm, in which only the stopped lane may leave the mask. Then a change to 64 GT/s behind an
       EIOS and electrical idle, and three such stops of lane 1 from 0.2 to 0.6 ns after a SKP
       ordered set, 6.5 us into the run. Then, with the nominal clocks, every lane of one direction loses its recovered clock, the up lanes from lane 0
       upwards 5 ns apart and the dn lanes in a mixed order, at both phases of the monitor's
       divided copy; the direction must stay idle, arm itself when the clocks come back, and start
       every lane with the start EIEOS on one slot in one cycle, with no skew for 300 ns after.
       Last, both directions at once lose every clock 12 times each, in a random order within a
       random spread of up to 8 ns, for 300 ns in which the lanes take new random arrival skews
       spread over 4 ns, with the same start and no skew for 60 ns after. The seed is printed and
       set by ``+seed=N`` (1 by default)
     - D5, D6
   * - ``mismatch``
     - the mismatch trigger: ``TRACE_CTRL`` bit 10 read back and reset by ``hresetn``; a
       mismatch before the first arm, without the enable and while frozen changes nothing in the
       trace while ``EVENTS`` counts it; with the enable, a lane whose TS1 is corrupted freezes
       the trace with ``TRACE_STATUS.MISMATCH``, and every other masked lane of that direction
       ends on its record of the failing ordered set, or on a record right behind it in the
       reporting cycle; a lane given one extra slot brings its records one common read late, and
       its record must be in the trace when it came one core cycle late and absent when it came
       later; no SRAM holds an entry written after the reporting cycle and no pointer moves while
       frozen; ``TRIGGER`` alone freezes without ``MISMATCH``, and the next arm clears it; arms
       stepped across a mismatch's report must end either frozen with the failing records or
       armed with none of them; a core reset alone in mid-capture clears the trace state and the
       status, the enable returns with the configuration sent again, and accesses in the first
       cycle after the core reset and after ``hresetn`` answer as specified; then both directions
       change to 32 GT/s for the early block start check below
     - E1, E2, E3
   * - ``ratechange``
     - rate changes to 64 GT/s that meet the last words of a 32 GT/s run, each from both
       directions forwarding at 32 GT/s with TS1s, TS2s and modified TSs and no EIEOS. Six times
       ``CTRL`` = 007h is written while the far transmitters still send at 32 GT/s, and they hold
       valid low on every lane (electrical idle, clocks running) 100 to 400 ns later, drawn from
       the seed that ``+seed=N`` sets (1 by default); eight times the idle comes first, at a block
       boundary, and the write 0, 5, 10, 15, 25, 50, 100 and 150 ns into it. 300 ns after the idle
       begins the far transmitters send an EIEOS and TS1s at 64 GT/s, and every lane of each
       direction must start once on that EIEOS, on one slot in one cycle, with no skew for 100 ns
       after. Until that start the words of the old run may leave at either rate's cadence, but
       every lane must send each in one cycle. Each case ends with a change back to 32 GT/s. The
       ``rate32`` run ends with three such cases: the idle 182 and 265 ns after the write, and the
       write 5 ns into the idle
     - M13

The eleven runs of release 1.0 take about 21 s together. Results on the RTL of commit ``dc08e51`` with the bench
of ``d9e87ea``, from the sign-off's ``bench`` check in run R08: all eleven runs pass, with
``tx_word_rate_pct`` 100.00, ``latency_ns`` 27.69, ``lane_skew_ns`` 0.000 and
``latency_32g_ns`` 28.62.

Core reset against AHB accesses
-------------------------------

``make bench-ahb-reset``, which ``make bench`` runs after the top's runs, tests
``rtmr_ahb_slave`` alone with the core's reset synchronizer in the simulator's four states
(``tb/rtmr_ahb_slave_tb.sv``). It shows that a core reset during an access that waits on the core
answers ERROR (Where requests meet in :doc:`interface`) whatever the order in which the reset and
the core's acknowledge reach ``hclk``. The raw core reset is stepped by 25 ps over 7 ns around the
core's acknowledge of three accesses whose request toggle goes from 1 to 0, where the core's reset
of the acknowledge looks like the acknowledge itself. These are the second of two ``EVENTS``
reads, a ``TRACE_DATA_LO`` read behind two ``EVENTS`` reads and a ``VENDOR`` write waiting for the
transfer of an ``EQ`` write. The raw reset reaches the slave's own synchronizer 0, 200, 400, 600
or 800 ps after the core's (800 ps is the crossing bound of the constraints), and the sweep is
repeated at 80 ``hclk`` phases 50 ps apart. An access that the core had not acknowledged when the
reset reached it must answer ERROR, an OKAY read must carry its own data, and ``TRACE_DATA_HI``
must keep the upper half of the last ``TRACE_DATA_LO`` read that answered OKAY. Once
``RESET_STATUS`` reads 0 again, the same register must read correctly and the core must hold the
configuration of exactly the writes that answered OKAY. On release 1.4's RTL, at the ``hclk``
phase of 301.7 ps, 3, 11 and 19 of the 281 moments of each access fail at 400, 600 and 800 ps,
answering OKAY with the previous read's data or with the write taken. The run takes about 20 s.
It uses one clock ratio and no delay on the acknowledge's own crossing.

Checks of release 1.5
---------------------

Three checks cover faults that release 1.4's RTL shows with input that the documents allow. Each
fails on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - check
     - runs
     - what it proves
     - on release 1.4's RTL
   * - ``stop_near_skp``
     - ``relock``
     - A recovered clock that stops while a SKP ordered set reaches its lane takes only that lane
       out of the mask, so no SKP add commanded from its falling fill overflows the earliest lane.
     - three of the six stops at 32 GT/s end with lane 0 ``dn``, the earliest, out of the mask,
       two of them with lane 4 as well, and so does the second stop at 64 GT/s
   * - ``idle_entry``
     - ``lanes``, ``rate32``
     - Every word received before electrical idle leaves its own lane, aligned with the other
       lanes, however much arrival skew the lane's buffer holds.
     - at each of the three entries into idle, three to six lanes never send their last one to
       three words
   * - ``random_relock``
     - ``relock``
     - After a whole direction loses its clocks, every lane starts on the same EIEOS with no word
       from before the stop and stays aligned to the word, whatever the order of the stops and
       the arrival skews.
     - with seed 1, relock 2 ``dn`` starts lanes 1 and 2 on words from before the stop, 2 ns
       behind the others, and later relocks of both directions fail the same way. Seeds 2 to 7
       fail too

A stop can cut a SKP ordered set short on the stopped lane. The scoreboard accepts the ``AA``
words that such a lane still sends, while its direction tolerates its leaving, and fails any
other word after them. The stops near a SKP ordered set fail only at some moments, which depend
on everything the run did before them, so they were chosen around moments seen to fail on
release 1.4's RTL, and a change to the run ahead of them can move those moments. The ``relock``
run takes about 8 s instead of 1 s, and ``lanes`` and ``rate32`` about 0.3 s more each.

Check of release 1.6
--------------------

The ``ratechange`` run, and the three cases at the end of ``rate32``, cover the fault that release
1.5's RTL shows when a rate change to 64 GT/s meets the last words of a 32 GT/s run
(Common read and pacing in :doc:`specification`). On release 1.5's RTL (``1cad400``) with this
bench, no lane starts again in case 1 of ``ratechange``: neither direction forwards 1.5 us after
the 64 GT/s words come, and ``LANE_STATUS`` reads 000CFFFFh (both masks full, both directions
waiting). The error count also rises in cases 2 to 4 of the six with the write first and in the
first two of the eight with the idle first (the write 0 and 5 ns into it), and in each of the three
cases of ``rate32``. The bench prints only the first errors of a run, so the messages of those later
cases were not read. On this release's RTL every case passes. ``ratechange`` takes about 11 s, and
``rate32`` about 4 s (run on this machine in Verilator, one thread).

TS1 filter
----------

The ``ts1filter`` run holds the Equalization tracker section of :doc:`specification` to the
model's tracker. The scoreboard lets a TS1 be sampled in a phase only when some TS1 of the lane
confirmed that phase. The run sends only TS2s, EIEOSs and SKP ordered sets between the TS1s and
modified TS1s that it places, 140 ns apart, each behind a TS2. Each direction sends the two kinds
in turn, so every run of two holds one of each. ``EQ_STATUS`` is read after every one, once its
record has reached the tracker and before the next one's does, and compared for all eight lanes
with the model's tracker. Every one of these TS1s must also leave every lane's transmit pins
forwarded or rewritten as the phase after its own record says, besides the scoreboard's
word-by-word check. The steps are:

* A single TS1 with another EC in each phase and each direction, on one lane or on every lane,
  in ordinary traffic and between two SKP ordered sets.
* Two in a row with another EC on lane 5 alone, which move that lane to phase 3 and back.
* A ``dn`` record between two ``up`` TS1s with EC 2, which doesn't break up's run, so the first
  ``up`` TS1 of phase 2 is forwarded and the second rewritten on every lane.
* Both directions confirming, ``dn`` with EC 2 and ``up`` with EC 3, with up's TS1 moved by whole
  slots until the trace's timestamps of lane 0 show both records reaching the tracker in one
  cycle, where ``dn`` must be taken. Each attempt before that must end in the later record's EC.
* A core reset, after which the first ``dn`` TS1 carries the EC that ``dn`` confirmed before it
  and must leave the phase at 0. The second moves it to 2, and the two are forwarded and
  rewritten on every lane.

The sign-off allows twelve runs a design, so the top's design file runs ``ts1filter`` in place of
``equalize``, and the lane's runs both. Neither runs ``ratechange``, whose cases ``rate32`` samples.
``make bench`` runs every run.

Tags, decisions and EQ loads
----------------------------

These checks hold the RTL to the Parser and records and Modifier sections of
:doc:`specification` on inputs that release 1.4's RTL got wrong. Each fails on that RTL (commit
``41161cd``) and passes on the current one.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - check
     - run
     - what it proves
   * - EQ writes in a TS1 stream
     - ``ts1filter``
     - Up sends TS1s with EC 2 back to back in phase 2 while ``EQ`` is written 20 times at uneven
       spacing, every field changed (cursor and post-cursor 0 and 3Fh). Every TS1 and modified
       TS1 sent meanwhile must carry one of the two values in symbols 6 to 9, with use preset set
       and the parity bit right, so a load between the two words of a TS1 can't mix them. Release
       1.4 sends 96 mixed TS1s.
   * - unspent decisions
     - ``tags``
     - A SKP, and then an EIEOS, is decided, and 63 ordered sets without a record later (64
       blocks and 128 words) comes a modified TS1 with the same tag, corrupted on lane 4. The
       other seven dn lanes must forward it unchanged and ``EVENTS`` must count seven decision
       misses, so every recorded ordered set spends its entry. Release 1.4 rewrites it with the
       SKP's or EIEOS's decision. A SKP that pacing changes moves the tag, and the step is then
       repeated. Up then decides eight EIEOSs in a row, each followed 64 blocks later by a
       modified TS1 of its tag corrupted on lane 1, and after a one-word SKP eight more, so every
       entry of both tag parities must be spent on every other up lane.
   * - decisions across an arm
     - ``tags``
     - Lane 3 up leaves the mask by a receive reset of 20 ns while 16 TS1s are decided, and
       ``UP_ARM`` takes it back. None of the 62 modified TS1s after the start EIEOS is decided (a
       one-word SKP halfway gives them both tag parities), and every lane must forward them all
       unchanged, so no decision from before an arm is taken after it. On release 1.4 lane 3
       rewrites 7 of them.
   * - early block start
     - ``tags`` at 64 GT/s, ``mismatch`` at 32 GT/s
     - One early block start inside a data block of lane 2 dn, with the vendor override on. From
       100 ns after the error every dn lane must rewrite modified TSs again, and the dn mismatch
       count must stand still for 400 ns (600 ns at 32 GT/s), so a framing error doesn't shift a
       lane's tags. On release 1.4 the column's ``dn_tag_check`` assertion fires at the next
       ordered set. With that assertion left out, the mismatch count grows (72 to 97 at 64 GT/s)
       and no modified TS is rewritten.

The scoreboard takes an ordered set's tag as the count of words passed on since the start word.
The top's design file runs ``ts1filter`` and ``mismatch`` but not ``equalize``, and the lane's
runs ``ts1filter`` and ``tags`` but not ``mismatch``, so the 32 GT/s case of the early block
start counts for the top's mutants alone. The checks add 1.0 us of simulated time to
``ts1filter``, 2.2 us to ``tags`` and 1.5 us to ``mismatch``.

Lane testbench
--------------

``tb/rtmr_lane_tb.sv`` tests ``rtmr_lane`` alone, so that the ports which reach only the column
(``rec_DIR_tag``, ``ebs_DIR_*``, ``sts_DIR_*``) can be checked directly. Each direction receives
lane 0's stream of the top bench's far transmitter and is paced by its own ``rtmr_pacing``
behind the column's input and output registers, with this lane as the only lane of the mask.
``dn`` is received at 0.997 ns and ``up`` at 1.003 ns (the other way round at 32 GT/s), so pacing
drops ``AA`` words in one direction and adds them in the other. The sign-off takes it as an extra
bench of the lane's configuration, which counts for the bench, coverage and mutant checks but
not at a release. ``make bench-lane`` runs it in Verilator and in the four-state simulator.

The tag check follows the Parser and records section of :doc:`specification`. The words that the
read stage passes on (``ebs_DIR_word``) leave the transmit port in the same order, so the bench
counts them from the first word after ``ebs_DIR_started`` rises and finds every ordered set's
first and last word in the transmit stream. Each record must belong to the last word passed on
before it appeared, have that ordered set's kind, and carry the count of its first word modulo
64. A SKP that an add passes on twice counts twice, and a dropped word not at all, as the stream
shows them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it does and checks
   * - ``tags``
     - 64 GT/s (flits), 3 us of forwarding. Every record's tag and kind, a record for every
       ordered set, every SKP leaving with at most one ``AA`` word more or less than it came with
       (a SKP without one unchanged), drops in ``dn`` and adds in ``up``, and no framing error, tx
       fault or decision miss
   * - ``tags32``
     - the same at 32 GT/s, every other word valid
   * - ``rearm``
     - three pairs of arms 2, 3 and 4 core cycles apart in each direction while it forwards. The
       second arm comes before the first has found its EIEOS, while the buffer still holds slots
       of the second arm's epoch, and every run must start on an EIEOS with tag 0
   * - ``rxreset``
     - a 30 ns receive reset of each direction while valid words arrive, which stop as it ends.
       ``ebs_DIR_ready`` must stay low for 200 ns, until valid words come again, and the lane must
       then start again at the next arm

The runs take under 0.1 s each in Verilator. Two survivors of the lane's mutant check are caught
by it, each in a scratch copy of the RTL with the mutant in ``u_dn_*`` alone:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - what catches it
   * - ``rtmr_os_parser``: ``in_start`` stuck at 1 in the choice of ``word_tag``
     - every run. Each ordered set takes the tag of its last word, so the start EIEOS has tag 1,
       every later TS1, TS2 and EIEOS record is one above its count, and a SKP as many above as
       it leaves with ``AA`` words.
   * - ``rtmr_elastic_buffer``: the start mark left out of ``head_is_start``
     - ``rearm``. After the second arm of a pair the buffer starts on an old data slot of the
       same epoch, and the run starts on a data word.

With the lane testbench, ``signoff run signoff/rtmr_lane.toml --only
lock,design,bench,coverage,mutants`` gives ``all: 90 % (at least 85), 27 of 30 caught`` and
``control: 95 % (at least 70), 19 of 20 caught``, against 25 of 30 and 19 of 20 with the top's
bench alone, which is what a release counts. The survivors left are the receive port's ``active``
reset, bit 0 of the tx FIFO's synchronized read pointer and one tx FIFO entry's inverted gate
clock, and in control logic the reset of ``up_tx_read``, each in the table below.

Sign-off's function checks
--------------------------

``signoff`` builds the same bench in Verilator and runs it on the RTL (``bench``), on the
synthesized and final netlists from random and all-ones start states (``gatesim``), for line and
branch coverage, and against drawn mutants. Their state is in ``signoff/pending`` and in the
latest run record in ``runs/``.

Mutants
~~~~~~~

The mutant check changes one bit of one operator, condition, constant or register, or drops one
reset, and runs the bench's runs against each mutant from an all-ones start. A mutant survives when
every run still passes. The lane's mutants are drawn from ``rtmr_lane`` and its units and are
present in all eight lanes, while the top's are drawn over the whole design, so a top mutant
inside a lane sits in one lane only.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - caught before the changes below
     - caught after them
     - bar
   * - ``rtmr_lane``
     - 27 of 30 over all, 18 of 20 in control logic
     - 27 of 30 over all, 19 of 20 in control logic
     - 26 of 30, 14 of 20
   * - ``rtmr_top``
     - 26 of 30 over all, 18 of 20 in control logic
     - 27 of 30 over all, 19 of 20 in control logic
     - 26 of 30, 14 of 20

These figures come from ``signoff run signoff/NAME.toml --only lock,design,bench,mutants`` on the
RTL of commit ``9da9b46``, with the bench before and after the changes of this section.

Three survivors were told apart by checks added to the runs, each of behaviour that the
specification states.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - survivor
     - level
     - what catches it now
   * - ``rtmr_ahb_slave``: the trigger command set again after each transfer ends
     - top
     - ``fabric``. The trace is armed across both ``hresetn`` pulses. The transfer of reset
       values that follows a pulse carries no arm or trigger, so ``TRACE_STATUS`` must still
       read armed and not frozen. With the mutant that transfer freezes the trace.
   * - ``rtmr_tx_fifo``: the underflow toggle held in reset, so a strobe into an empty FIFO
       never raises the transmit fault
     - lane
     - ``lanes``. A lane that leaves the mask while its direction forwards keeps getting the
       common strobe and is read empty after words written since the arm. ``EVENTS`` must
       count a transmit fault for each of them: 4 over the lock loss of lane 0 ``dn`` and the
       three stopped ``up`` clocks, 5 over the five clocks stopped through an arm.
   * - ``rtmr_elastic_buffer``: the underflow flag never set
     - top
     - ``lanes``. A lane whose recovered clock stops is read empty before it leaves the mask,
       and that underflow is a buffer fault until the next arm. An arm takes every lane that
       is ready or shows a fault and keeps it for 16 core cycles, so a ``LANE_STATUS`` read
       back to back with the arm's write (it reaches the core about 5 ns after the arm) must
       show the stopped lanes in the mask.

The ``fabric`` run expects ``TRACE_CTRL`` to read back bit 10. The twelve runs take about 32 s
together in the sign-off's bench check of R10, and about 38 s in that on release 1.2's RTL. The
``mismatch`` run leaves these cases of the specification unreached, and they are not counted as
covered: a mismatch and ``TRIGGER`` in one core cycle, mismatches of both directions in one cycle
(the directions run on separate receive clocks), and the core copy of bit 10 after a core reset,
which no port shows, since capture needs an arm whose own transfer carries the bit. A late lane's
transmit fault is not simulated either: the lane's assertion that a masked lane never raises it
stops the run, so the bench takes the late lane out of the mask by a receive reset first. Besides
the drawn mutants, 19 mutants of the mismatch trigger's logic were planted in scratch copies
while the run was written, and it caught each of them; they are not part of any check.

The trace checks accept an entry's timestamp anywhere from 8 core cycles before its ordered set
was received at the pins to 8 after it was sent, and the ``mismatch`` run compares timestamps
only with each other, so an error of one or two cycles in every timestamp goes unseen. On
release 1.2's RTL, where the SRAM write data takes ``timestamp - 16'd1``, three mutants of that
expression were planted in a scratch copy: bit 0 of the constant inverted (the count itself),
bit 1 of the constant inverted (the count less three) and the subtraction made an addition.
Each passes all twelve runs. Bit 15 of the constant inverted, bit 0 of the count stuck at 0,
bit 0 or bit 15 of the result inverted and bit 3 of the result stuck at 0 each fail ``trace`` or
``mismatch``. The sign-off's draw holds none of these mutants, and the timestamp's exact value
is not counted as covered.

Since release 1.3 the change of that expression rests on a proof rather than on reasoning. ``make
check-trace-proof``, which CI runs, proves release 1.1's ``rtmr_trace`` (with its write-timestamp
register) and ``rtl/rtmr_trace.sv`` sequentially equal from reset by k-induction: every output in
every cycle, the SRAM write data in every cycle with its write enable and the SRAM address in
every cycle with its chip enable, the only cycles in which the SRAM reads them. The same proof on
the trace without the subtraction fails with a counterexample on ``sram_wd`` three cycles after
reset (``make check-trace-proof-fault``, and ``make check-cases``). The proof covers that one unit,
not the bench, so the bench's weakness above stands.

The top is drawn with the twelve runs: 27 of 30 over all (three set aside as idle SRAM pins or a
clock gate's test pin) and 20 of 20 in control logic, with line and branch coverage of 99.5% and
98.8%. These are release 1.1's figures (run R10, ``rtmr_top_eco``, on the patched RTL) and
release 1.2's (``signoff run signoff/rtmr_top.toml --only lock,design,bench,coverage,mutants`` on
the RTL of commit ``409a849``), which draw the same mutants with the same verdicts. One control
mutant falls in the mismatch trigger's logic, the reset value of ``arm_previous`` in
``rtmr_trace``, and the ``mismatch`` run catches it. None falls on the SRAM write data, where
release 1.2 takes the timestamp as the count less one. The three survivors are among those
below: the exit to idle of ``rtmr_pacing``, the reset value of ``underflow_delayed`` in
``rtmr_tx_fifo`` and the test bypass of ``rtmr_reset_sync``.

The other survivors change nothing that a sequence at the ports and registers can show, for
the reasons below. They are weaknesses of the bench, and none of them is counted as covered.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - survivor
     - level
     - why no run can tell it apart
   * - ``rtmr_rx_port``: ``active`` without its reset
     - lane
     - ``active`` is seen only through the core side's synchronizer, and ``ready`` also needs
       the clock monitor, which is reset with the core side and waits for the divided clock
       to change. The receive edge that first changes it after the reset also rewrites
       ``active`` from the reset valid history, and both cross in equal two-flop
       synchronizers. Only a recovered clock that stops before the reset and restarts after
       it gives ``ready`` about two core cycles early. Such a reset sees no receive cycle, which
       the Clocks, resets and test section of :doc:`interface` does not allow, and in the lane
       testbench it fails the buffer's ``fill_bound_check`` on the unchanged RTL. The lane
       testbench's ``rxreset`` run catches a receive port whose valid history ignores the reset
       too, but not ``active`` alone.
   * - ``rtmr_tx_fifo``: bit 0 of the synchronized read pointer stuck at 1
     - lane
     - The bit is used only in the full compare, which then fires at 15 words or misses 16.
       The core side sees at most 11 of 16 words in any run (the specification's window is 3
       to 13), and a write into a full FIFO is itself a failed assertion.
   * - ``rtmr_tx_fifo``: the clock of one entry's clock gate inverted
     - lane
     - Write data and enable change only on rising edges, so the entry takes the same word
       half a core cycle earlier, and the transmit side reads it at least two transmit edges
       after the write pointer moves. It differs only when ``scan_en`` opens the gate.
   * - ``rtmr_tx_fifo``: one entry's gate enable without ``write_now``
     - top
     - The entry is rewritten every cycle while the write pointer stands on it. Its old word
       has been read by then unless the FIFO holds 16 words, which no run reaches (above).
   * - ``rtmr_tx_fifo``: the reset value of ``underflow_delayed`` inverted
     - top
     - It can raise the fault only with ``written_since_arm`` set in the first cycle after the
       reset, which needs a write in the cycle before. The write comes from the modifier, which
       is held in the same reset.
   * - ``rtmr_lane``: the transmit strobe's input register ``up_tx_read`` without its reset
     - lane
     - Its reset acts only while the tx FIFO's transmit side is in the same reset, and the
       column's strobe register that feeds it resets on the same edge, so it holds 0 before
       the FIFO leaves reset.
   * - ``rtmr_pacing``: the exit to idle from filling when the mask empties
     - top
     - The mutant passes through running for one cycle on its way to idle. Its read enables and
       SKP command reach lanes whose member input is already low, so the only trace is one core
       cycle of the running bit in ``LANE_STATUS``. A register read crosses by handshake and
       can't be placed on one core cycle, and the state is reached only if every lane loses
       readiness in the two or three cycles between the last start and the release.
   * - ``rtmr_reset_sync``: the test bypass inverter's input stuck at 0
     - top
     - With ``test_mode`` high the output becomes the second stage OR the raw reset. The second
       stage is cleared asynchronously whenever the raw reset is low, so that equals the raw
       reset, as the bypass does. With ``test_mode`` low both give the second stage.

