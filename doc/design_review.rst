Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it.
Each row below is a fault that was shown with a failing case, the fix now in the design, and the
test or run that covers it. Rows R1 to R10 come from the first review of the plan and rows S1 to
S6 from a second one. A row whose cover is marked open has no passing test or run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 9:8 a transmit pointer change lands within about 56 ps of a core edge every 8 ns. With
       up to 100 ps of clock skew between partitions, two lanes catch it a cycle apart, so their
       records of one ordered set reach the comparison a cycle apart, SKP steps fall on
       different ordered sets and two tx FIFOs start a transmit cycle apart (1.1 ns of skew).
     - high
     - ``rtmr_pacing`` makes one read enable, one SKP command and one transmit strobe per
       direction, delivered over equal register stages. Records carry a sequence tag and a
       mismatch is counted.
     - the ``workload`` run (``lane_skew_ns``) and two assertions in ``rtmr_negotiation``, in
       every run: masked lanes that present records in one cycle carry one tag, and no tag
       comes again in the next cycle, so a lane one cycle late fails (release 1.0; release 1.1
       drops the second for E3 and keeps the event check of every run)
   * - R2
     - A TS1's first word leaves the hold before the ordered set's decision arrives, so it goes
       out with the previous decision while its second word is rewritten for the new one.
     - high
     - The record follows the last word, the modifier holds the stream a fixed 9 cycles, and
       the rewritten fields and their checks are all in the second word or follow the lane's
       mode sampled at the first.
     - the ``equalize`` and ``rate32`` runs, checked word by word on every lane
   * - R3
     - With valid words only in the buffer, center fill at 32 GT/s is 16 ns and latency 34.7 ns.
       One pacing set point either overflows the tx FIFO at 32 GT/s or underflows it at
       64 GT/s.
     - high
     - The buffer stores every slot with its valid bit, and the set point depends on the rate.
     - ``FIGURE latency_32g_ns`` and the tx FIFO assertions at both rates
   * - R4
     - A reset of one domain alone makes a Gray pointer jump under a live reader, so the far
       side sees 27 words in a 16-slot buffer or 9 words in an 8-word FIFO.
     - high
     - Both sides of every crossing reset when either domain's reset asserts, and valid stays
       low until both are released. The lane-direction leaves the mask.
     - the ``resets`` run, one domain at a time in mid-traffic, every port checked
   * - R5
     - After a rate change the receivers lock at different times; a lane valid 9 ns late leaves
       the early lane at 17 words. A lane that loses lock stalls the common read or drives the
       SKP command to add.
     - high
     - A lane mask per direction, an arm, a start at each lane's first EIEOS after it, and a
       lane that loses lock, valid or a reset leaves the mask until the next arm.
     - the ``lanes`` run
   * - R6
     - Through a two-flop synchronizer the AHB slave stays in reset two cycles after
       ``hresetn`` rises and drops a write that it answers OKAY. A trace read during a core
       reset waits forever.
     - high
     - ``hresetn`` is taken directly as a synchronous reset. Config, trace and core accesses
       answer ERROR while the core is in reset, and the configuration is resent after it.
     - the ``resets`` and ``fabric`` runs, with accesses in the first cycle after each reset
   * - R7
     - No ASAP7 scan flop has a reset pin, so every flop with an asynchronous reset would stay
       out of the chains.
     - high
     - Only the reset synchronizers have an asynchronous reset. Every other flop resets
       synchronously.
     - the floorplan and scan check, and the scan shift simulation through all 300 chains (R05)
   * - R8
     - Back-to-back TS1s wrap an SRAM every 256 ns while one AHB beat takes 16 to 20 ns, so an
       SRAM is rewritten about 20 times during its own read (estimate: abstract SRAM model).
     - medium
     - Arm and freeze by a trigger, a readable write pointer, SKP and repeat filters, and each
       entry read once and held for both beats.
     - the ``trace`` run
   * - R9
     - At 48 x 145 um, swapping 4,450 to 6,000 flops to ``SDFHx1`` takes a lane from 58% to 63
       or 64%.
     - medium
     - Utilization is measured on the placed scan netlist, and the lane is sized from it.
     - the floorplan check and the utilization script on the placed scan netlist, 58.24% (R05)
   * - R10
     - Eight SRAMs at 4 mW on about 3,900 um2 make 8.2 W/mm2. With 40 um bumps the drop over a
       group reads 4 to 9%, against the top's 2% (estimates: abstract SRAM model).
     - medium
     - Bumps at 20 um over the whole column with pad-shaped sources, an M8/M9 mesh at 5 and
       10 um a rail, M6/M7 straps at 5.4 um over the column, and a 0.312 um M5 grid at 1.488 um
       across the SRAMs' M4 supply stripes.
     - the top's static IR drop with the bump sources and its drop maps, run R06: 1.26% VDD and
       1.07% VSS against 2% (estimates: abstract SRAM model); R05 read 3.73%; the clean run
       R09 reads 1.34% and 1.14%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Back-to-back modified TS1s A, B and C at 64 GT/s: B's decision replaces A's before A's
       words reach the apply stage, so A leaves with B's or C's fields.
     - high
     - Each decision carries its ordered set's tag. The modifier keeps eight decisions by tag,
       and each ordered set takes the one with its own tag.
     - the ``txslow`` run, three different ordered sets back to back, six times
   * - S2
     - An arm that reaches the lanes while one EIEOS is arriving at them starts the early lanes
       on it and the late ones on the next, many ordered sets later, so the early buffers
       overflow.
     - high
     - Every masked lane must report its start within 12 core cycles of the first. Otherwise
       the direction is armed again, which flushes every buffer.
     - the ``armskew`` run
   * - S3
     - A partner domain's reset, asserted asynchronously through a reset synchronizer, reaches
       the D logic of running flops in their setup window and can corrupt the mask for the
       other lanes.
     - high
     - A side of a crossing sees its partner's reset through a plain two-flop synchronizer, on
       its own clock edge.
     - the crossing check of the sign-off, and the ``resets`` run with the other lanes' traffic
       checked
   * - S4
     - Release at center fill ignores the loop from the fill to the first read (about 5 to 6
       ns), so the early lanes overflow and latency reaches about 33 ns.
     - high
     - The release threshold sits below center fill by the slots that arrive during the loop.
     - ``FIGURE latency_ns`` with 4 ns of arrival skew
   * - S5
     - A recovered clock that stops with valid high freezes the lane's receive side, so the lane
       stays in the mask and the core reads old slots as valid words.
     - high
     - A read that finds the buffer empty is an underflow, and the lane leaves the mask. The
       core side also watches the receive clock through a divided copy and takes the lane as
       not ready when it stops.
     - the ``lanes`` run, with three stopped clocks
   * - S6
     - After ``hresetn`` alone, the core keeps or reloads its configuration depending on how
       many writes came before.
     - medium
     - After ``hresetn`` the fabric always sends one transfer of the reset values, so the core
       ends with the defaults.
     - the ``fabric`` run, after an even and an odd number of writes

Findings of the design's own runs
---------------------------------

The first simulations of the whole design showed faults that neither review had found. They
changed the architecture, so they are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At 64 GT/s each side of the tx FIFO sees the other's pointer about 2.5 words late, so an
       8-word FIFO runs without a false full or empty only while it holds 3 to 5.5 words, less
       than the pacing loop's swing. Every 64 GT/s run overflowed lane 0's FIFO.
     - high
     - The tx FIFO holds 16 words.
     - the ``workload`` and ``txslow`` runs, with the FIFO assertions
   * - D2
     - The buffer's write side kept writing slots while it waited for the EIEOS after an arm, so
       the core side drained them at only 0.125 slots per ns and the start slot landed behind the
       old fill. After a re-arm the buffer overflowed.
     - high
     - The write side writes nothing while it waits.
     - the ``armskew`` run
   * - D3
     - A tag that counts records drifts for good once one lane misses a record, so every later
       comparison of the direction mismatches and no ordered set is rewritten until a re-arm.
     - high
     - The tag counts words from the start word, which every aligned lane reads alike (block
       starts until release 1.5, see M3).
     - the ``tags`` run, with a record missing on one lane
   * - D4
     - The core sees a buffer's fill about 3 slots low through its pointer synchronizer, so SKP
       control and release aimed at center fill held the latest lane 3 slots above it and put
       latency at 32 to 41 ns.
     - high
     - Release and SKP control aim at the fill as seen, center fill less the synchronizer's lag.
     - ``FIGURE latency_ns`` and ``FIGURE latency_32g_ns``
   * - D5
     - When a whole direction lost lock, the lowest masked lane could run dry first while the
       others still brought words out. Pacing counted words on the lowest masked lane alone, so
       the others' last words were never strobed, stayed in their tx FIFOs, and went out ahead of
       the EIEOS at the next start, leaving those lanes one word behind.

       Reopened in release 1.5: with arrival skew over 4 ns, when every recovered clock of a
       direction stops, together or one after another within 8 ns, and starts again after 0.3 to
       1 us with EIEOS and TS1, about one relock in twelve still starts a lane on a word from
       before the stop and leaves it a word behind for the rest of the run. A lane that leaves the
       mask stops being counted at once, while reads already sent still bring words out of it, and
       when the remaining lanes have run dry those words are never strobed.
     - high
     - Pacing counts a word whenever any counted lane brings one out, so every tx FIFO drains.
       A lane that leaves the mask stays counted until a read loop after the next arm, and
       release waits until every word of the previous run has been strobed out.
     - the ``relock`` run's fixed relocks, which failed on the earlier RTL with stale words on up
       lanes 4 to 7 and the dn lanes 2 ns apart, and its random relocks (``random_relock``), 24
       with random stop orders and skews, which fail on release 1.4's RTL with seeds 1 to 7
   * - D6
     - Found with D5: while no lane was ready, the settle count of the automatic arm kept running
       over the empty set, so the direction armed on the first lane whose clock came back and
       left the others out until the next arm.
     - medium
     - The settle count is held at zero while no lane is ready or faulted, so an automatic arm
       needs a non-empty set unchanged for 64 cycles, as specified.
     - the ``relock`` run, which failed on the earlier RTL with up lanes 0, 1, 2 and 4 left out

Release 1.1
-----------

Release 1.1 adds the tag mismatch as a trigger of the trace, as an ECO on the released top.
These cases each changed its plan. E1 to E3 were found while the specification and the patch
were written, E4 while the ECO's layout stages were.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The mismatch of an ordered set is reported one core cycle after its records reached the
       column, and a lane one cycle late brings its record in exactly that cycle. A trigger
       that stopped capture in the reporting cycle would lose the late lane's record, which is
       the one that shows the fault.
     - high
     - The mismatch acts in its reporting cycle like the other triggers: the records of that
       cycle are still written, and capture stops from the next.
     - the ``mismatch`` run, with one lane a cycle late
   * - E2
     - A mismatch reported in the cycle after an arm compares records that reached the column
       in the arm's cycle, which the trace does not write. Freezing on it would leave a trace
       without the failing ordered set.
     - medium
     - The trace keeps the arm for one cycle, and a mismatch reported then does nothing.
     - the ``mismatch`` run's arms stepped across a report, each of which must end frozen with
       the failing records or armed with none of them (which arm lands in exactly that cycle
       can't be told from the ports)
   * - E3
     - The release 1.0 assertion in ``rtmr_negotiation`` that no tag comes back in the next cycle
       makes a lane one cycle late an error of the run, so no bench could reach E1.
     - medium
     - The patch drops that assertion. Every run still compares ``EVENTS`` with the model's
       mismatch count, which catches a lane out of step in normal traffic.
     - the ``mismatch`` run and every other run's event check
   * - E4
     - The ten core chains of the column hold 300 flops each, so the ECO's three core flops fit
       no core chain without going over 300, and no scan port may be added.
     - medium
     - They join the transmit chain (81 flops) after its last flop. The chain changes domain
       once, which shift mode times on ``test_clk``, and the floorplan check names it.
     - the scan shift check and the floorplan check on the ECO layout; shift hold in the
       sign-off of the ECO configuration; release 1.2 replaces the fix (H1)

Release 1.2
-----------

G1 to G3 come from the review of release 1.1, and H1 to H14 were found while release 1.1's
function was laid out again (runs R11 to R14). Each H row changes the design or its flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The bench's build ran its compiler on eight cores whatever ``THREADS`` said, and took 25
       to 48 minutes, nearly all of it in one function of 286,000 lines at ``-Os``.
     - low
     - The build follows ``THREADS`` and compiles the bench's three longest processes without
       optimization: 2 min 21 s on four cores, with the same output.
     - ``make bench``, and every CI run since
   * - G2
     - The floorplan document gave the plan's figures of R03 for the top, not the built ones.
     - low
     - The top's table gives the outline, lane origins, column and SRAM groups as built, with
       their run.
     - R13
   * - G3
     - The hand-off's model report did not repeat the level's sign-off slacks, and its latency
       figures came from release 1.0's bench.
     - medium
     - The hand-off reads each level's sign-off report, which must be a passing whole run on
       the same layout and RTL, and takes latency from the bench of ``rtl/``.
     - ``make handoff`` after R13, and its runs on missing and foreign reports
   * - H1
     - Release 1.1's function has 3,003 core flops in the column. Ten chains of 300 take 3,000,
       and with the transmit and fabric chains the twelve chain ports are spent, so one chain
       must change domain (E4).
     - medium
     - The trace drops the register that held the timestamp for the next cycle's write, whose
       value is the count less one (a write always follows its record by one cycle); 2,987 core
       flops fill ten chains.
     - all twelve bench runs, the floorplan and scan check and the scan shift check; the bench
       does not catch a timestamp one or two cycles off (listed in the verification plan)
   * - H2
     - Repairs of slew, load, ports and setup took the HB delay cells as the smallest buffer:
       5,000 of the top's 9,961 delay cells were buffers, and ports got SLVT delay cells.
     - medium
     - Delay cells are barred from every repair but hold's, and ports get a regular-Vt BUFx2.
     - ``check-delay-cells`` and the classification of R13
   * - H3
     - Hold repair padded ends that already met its margin (2,234 delay cells behind one failing
       end) and ran four times on estimates: 7,776 of the top's delay cells were called for by
       no check.
     - medium
     - No padding; hold is repaired on the global routes at SS and FF, then once more on the
       extracted routes at SS, TT and FF with every standing cell locked.
     - sign-off's slack check and the flat timing check in R13
   * - H4
     - In shift the lanes' registers took the test clock 35 ps (SS) after the column's mean,
       from which the inputs' budget counts, so every PHY receive input needed delay. The
       balance had compared late arrivals mixed with the fast corner.
     - medium
     - The test clock is balanced at the slow corner alone, from arrivals midway between early
       and late; about 19 ps remain from the placement's estimate of the column's clock wires.
     - the classification of R12 and R13 (receive-input delay cells)
   * - H5
     - SRAM inputs need 50 ps of hold in the abstract, and an SRAM on its nearest leaf was
       clocked up to 43 ps after the registers that drive it.
     - low
     - Each SRAM hangs on the earliest leaf within 40 um, and the column's tree aims at 30 ps of
       skew. About 700 delay cells stay on SRAM inputs, a real requirement of the model.
     - sign-off's slack check at FF in R13; the three tries in R12
   * - H6
     - The router's repair against switching neighbours put 8,794 buffers on nets over and into
       the lanes, though no limit bounds crosstalk.
     - low
     - That repair is off. Slew, capacitance and timing stay repaired as before.
     - sign-off's electrical and slack checks in R13; crosstalk itself is not analysed (no tool
       or limit here judges it)
   * - H7
     - Sign-off times hold at TT too, where three receive inputs missed by 1.0 ps once the
       padding was gone, and no repair or own check read TT.
     - medium
     - The last hold repair runs at TT as well, and the flat timing check reads TT.
     - sign-off's slack check and ``check-flat-timing`` in R13
   * - H8
     - Flat timing counts the inputs' budget in shift from the mean of every register, the
       lanes' included, and read the lanes' reset inputs at +4.4 ps against the 5 ps target.
     - low
     - The lane's last hold repair aims 10 ps in shift and 8 ps in functional mode.
     - ``check-flat-timing`` in R13
   * - H9
     - A Gray bit reaches its synchronizer's first stage through an inverter (the scan flops have
       only QN), which the stitch took for logic, so lane chain 23 ended on
       ``u_dn_buffer.g_read_pointer_sync[0].u_sync.stage_1`` and sign-off's crossing check failed.
     - high
     - The stitch and the floorplan and scan check trace a first stage through inverters too.
     - sign-off's crossing check in R13; the floorplan and scan check fails on the placement of
       the failed run (``chain 23 ends on the first stage``)
   * - H10
     - The scan input keeps its hold check in the library whatever scan_en holds, so functional
       hold at FF put 727 delay cells on the lane's scan neighbours, and their count doubled when
       one flop moved in one chain.
     - medium
     - The functional constraints drop the hold check on scan inputs, which a flop takes only
       while scan_en is 1; shift mode times every chain, and the lane's timing views keep that
       check for the top.
     - the equivalence proofs with scan_en at 0, and sign-off's exceptions and slack checks in
       R13
   * - H11
     - The lane's middle third is a fenced region, which the placer closes to cells outside its
       group, and the port buffers joined none: the buffers of the pins on that stretch of the
       edge were pushed to the region's ends, a tenth of all port buffers 20 to 34 um from their
       pins, and the router took some port wires 60 um round. The lane's timing model counts a
       port's wire as one load at its pin, so the hand-off's model check read setup into the
       lanes 5.5 ps lower than flat timing (R13).
     - medium
     - Each port buffer joins the fenced region of its pin, and a band 1.08 um deep along each
       edge with pins stays free of cells through placement and opens for the port buffers.
     - the floorplan and scan check (no cell in the bands at placement) and the hand-off's model
       check in R14; a development run with the band alone left the buffers where they were
   * - H12
     - The lane's outputs drive the top's wires to the column behind a BUFx2, up to 80 ps a
       stage, and the lane's timing model, which takes the top's wire for one lumped load, read
       paths out of the lanes up to 5.7 ps slower than flat timing.
     - low
     - The outputs get a BUFx4, which repair keeps.
     - the hand-off's model check in R14
   * - H13
     - The lane's SLVT share rose over release 1.1's (5.36% against 4.59%, R13): the clock
       trees copied each clock mux, and each copy's registers got a tree of their own, 685 leaf
       buffers in all, every one SLVT; and setup repair left data cells in SLVT where later
       changes gave their paths room again.
     - low
     - The lane's trees take no copies of the clock muxes, and after the last hold repair each
       SLVT data cell takes its LVT twin where setup at the slow corner keeps 30 ps. The share
       is held to release 1.1's by the SLVT check.
     - the SLVT check (release 1.2's limits) and sign-off's slack, clocks and goals in R14
   * - H14
     - After the shift repair, the last hold stage read the functional constraints into the shift
       mode, so its last repair of slew and load timed both modes at once (a probe that read the
       constraints in that order on R13's routed lane timed its setup at -4,222 ps).
     - low
     - The functional constraints are read as a mode of their own there.
     - development runs of R14 (the lane came out identical, the top's slack at its final stage
       rose from +53.6 to +68.5 ps)

Release 1.3
-----------

J1 to J3 come from the review of release 1.2. K1 to K8 are faults of the spare cells' design and
of the flow around them that the work on release 1.3 found (development runs D21 to D35 and the
clean runs R15 and R16, record R16).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Release 1.2 replaced the trace's write-timestamp register by the count less one. The bench
       cannot tell a timestamp one or two cycles off, and no proof compared the trace of release
       1.1 with that of 1.2.
     - medium
     - A proof of sequential equivalence from reset, release 1.1's ``rtmr_trace`` (from a
       committed patch with its checksum) against ``rtl/rtmr_trace.sv``, by k-induction: every
       output in every cycle, the SRAM write data with its write enable and the SRAM address with
       its chip enable. The equivalence checker refused the question as posed (two RTLs, no
       condition on an output; ``tools/README.rst``).
     - ``make check-trace-proof`` in CI; on the trace without the subtraction the proof fails
       with a counterexample on ``sram_wd`` (``check-trace-proof-fault`` and ``check-cases``). The
       bench's own weakness stays listed in :doc:`verification`.
   * - J2
     - The lane's layout picture showed the routing alone, without its regions, port bands or
       labels.
     - low
     - ``make lane-image`` draws the registers by clock domain, a frame over each domain in each
       third that holds a third of its registers, the port bands and the spare islands, labelled,
       with a scale; the top's picture fills and labels its islands.
     - the pictures of R16 in ``doc/images``
   * - J3
     - The comment on the lane's trees gave about 530 leaf buffers where R14 built 601, and other
       figures in the flow's comments named no run.
     - low
     - Every figure in a comment of the flow and the constraints names its run, or is gone where
       no record holds it. The comment on the lane's trees also says that R14's core tree met the
       plan's 250 ps on the extracted routes only, at 194 to 257 ps on the tree stage's estimate.
     - a reading of R14's build against every figure in those comments
   * - K1
     - Islands at their cluster's mean: at the top a core cluster's mean fell on a lane, and no
       room was found within 20 um. The top's rows, cut by the lanes and SRAMs into pieces, were
       read as one row each, so an island could be laid across a cut.
     - medium
     - Each island goes to the register nearest its cluster's mean that no macro covers, and
       the row pieces of one height form one row whose gaps are blocked.
     - the spares check (every island within 10 um of a register of its domain, on a row)
   * - K2
     - The first spare flops were ``SDFHx1`` with SI and SE tied (D21). The floorplan and scan
       check failed on them, since only the reset synchronizers may be left off the chains, and
       the scan pins cost 20% more width and two tie loads a flop.
     - low
     - Spare flops are ``DFFHQNx1``, which has no scan pins, and the floorplan check counts them
       apart while failing any spare on a chain.
     - the floorplan and scan check and the spares check, in CI on the placed lane
   * - K3
     - The cell classes counted the spares' ``HB1xp67`` and buffers as delay and repair cells (36
       in the lane and 48 at the top in D21), and the SLVT share counted the spares unmarked.
     - low
     - Spares are a family of their own in ``make classify-cells`` and in the delay-cell check,
       and the SLVT check gives the share with and without them.
     - the delay-cell and SLVT checks in R16
   * - K4
     - Building the test clock's tree resized the trees behind the clock muxes to that build's
       own slew aim (BUFx12f, BUFx16f and BUFx24). With the spares in place, the same lane
       netlist placed a little differently came out with 155 BUFx16f where R14 had 39, its clock
       power rose from 3.4 to 4.1 mW and its sign-off power from 9.99 to 10.72 mW (D21).
     - medium
     - The trees behind the muxes are dont_touch while the test clock's tree is built, at both
       levels (``test_keeps_trees``).
     - sign-off's power and goals in D22 (9.41 mW), D24 (9.33 mW), R15 and R16
   * - K5
     - A seventh island in the lane, to give the core domain one in each third, takes the placed
       utilization to about 59.46%, 0.04 points under the bound of its check (an estimate of
       11.5 um2 an island had put it over the bound when the count was chosen).
     - low
     - The lane holds six islands, two of them for the core domain. The core registers in the
       middle third are the farthest from a core island (see Spare cells in :doc:`floorplan`).
     - the utilization check in R15 and R16
   * - K6
     - The lane's output port buffers stood up to 56 um from their pins in R14's routed lane
       (37 of 303 beyond 20 um), moved by the repair after the tree, where R14's record said
       that they stand next to their pins (H11). The floorplan check reads the placed lane only.
     - low
     - None. Fixing the port buffers where the repair stage places them kept them within 2.5 um
       of their pins but took the lane's setup at the flow's final stage from +25.6 to +18.7 ps,
       under the target of 20 (D25), since the moved buffer drives the long wire that the
       register would otherwise drive. The hand-off's model check bounds the effect on the
       lane's timing model.
     - open: no check bounds a port buffer's distance after placement; the model check in R16
   * - K7
     - With spares at the top, 450 to 700 more delay cells went onto the receive inputs
       (``us_rx_data``, ``ds_rx_data``) for hold in shift. The top's port budgets in shift count
       from the mean over its own registers, and the test clock's pads stopped up to half a pad
       short of the lanes' registers, so the column stood 5 to 13 ps early (D28, D29, D33).
     - medium
     - The column's test clock target is the lanes' registers plus 8 ps, reached within 2 ps.
     - D34 (1,016 delay cells at the top, none on a receive input) and sign-off's slack and
       goals in R15 and R16
   * - K8
     - With the column's trees kept as built (K4), a leaf of BUFx6f drove 25 of the trace's
       registers, and R15's top failed sign-off's clock slew limit at TT: 65.5 ps against 60, on
       212 of 3,221 register clock pins.
     - high
     - Every leaf buffer of the column's trees smaller than BUFx12f takes it right after the tree
       is built. Letting the test clock's tree resize the trees again instead cost 21 um2 more
       cells and took the top over its area goal (D35).
     - sign-off's clocks check in R16

Release 1.4
-----------

K9 to K12 come from the review of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - K9
     - ``make classify-cells`` counted 594 spares in the lane and 1,818 at the top, where the
       layouts hold 696 and 2,178. The connectivity that its views write took cells of type CORE
       and BLOCK only, and the islands' tie cells are of type CORE_TIELOW.
     - low
     - The connectivity takes tie cells too, and the classification fails where its count of
       spares differs from the cells of the islands that the flow lists in ``spares.txt``.
     - the classification of release 1.3's layouts (696 and 2,178 spares, the delay cells and
       the other families unchanged); on the lane's connectivity with its tie cells taken out
       it fails at 594 of 696 (``check-case-classify-spares`` in ``make check-cases``)
   * - K10
     - The comment on the layouts that ``flow/handoff.mk`` hands over still named release 1.2.
     - low
     - It names release 1.4: the top of release 1.3 and the lane after the metal-only change,
       which ``make ts1-handoff`` names in its place, while ``make handoff`` hands over the flow's
       own layouts of release 1.3.
     - a reading of ``flow/handoff.mk``, where no other comment names a release
   * - K11
     - In the top's picture every island was named on its east side, so ``hclk 0`` lay over
       ``core 3`` and ``tx 1`` over ``core 5``. Neither picture told a used spare from a free
       one.
     - low
     - Each island's name takes the first side or corner of the island where its box, estimated
       from the font size, meets no other name or island, and the script stops on any overlap
       left. The lane's picture draws the spares of a change's list yellow in a yellow frame and
       counts them in the island's name and the legend. The top's picture counts its spares and
       states that all are free, from the nets of their inputs.
     - the top's picture of release 1.3 (35 names, none over another); the overlap test on
       release 1.3's placement of the names, which fails on both pairs and on ``core 0`` with
       ``tx 0``; the lane's picture with the change of ``tests/cases/spare_used.tcl``
   * - K12
     - ``make check-cases`` as a whole had not run on release 1.3's build.
     - low
     - It ran on release 1.4's build: ``make check-cases LANE_FINAL=build/eco/ts1_filter/lane/final
       TOP_FINAL=build/eco/ts1_filter/top/final LANE_USED_SPARES=eco/ts1_filter/spares_used.tsv``,
       4 min 11 s.
     - all 21 cases: each own check failed on its bad input with its expected line, from the flat
       timing's slow core clock to the spares' count in the classification, and the three clean
       cases of the used-spares list passed

The rows from L1 on are faults that the work on release 1.4's metal-only change found in it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan script stopped on the lane with ``no direction for ICGx1_ASAP7_75t_R/GCLK``: its
       Liberty reader took a group's name only between quotes, so a clock gate's statetable
       (``statetable ("CLK ENA SE", "IQ")``) shifted every later pin of that cell.
     - medium
     - A group's argument is read up to its closing parenthesis, quoted or not.
     - the plan of release 1.4 on the lane (6 registers, 26 cells, 2 moved inputs), and release
       1.1's on the top, which has no clock gate
   * - L2
     - The router moved four nets that the change never touched, the core clock's root net
       ``clknet_0__08164_`` among them, to make way for the new wires: their M5 wires and V4 vias
       changed. Marking those nets dont_touch or their wiring fixed did not stop it.
     - high
     - The changed nets are routed in a copy of the edited design in which every net with wire
       on M5 or above is a special net with its shapes as special wires, and the routed nets are
       spliced back into the edited design (``eco/hold_wires.py``).
     - the lane ECO's ``frozen`` check in run R17 (layers V4 to M9 unchanged); a route without
       the copy fails it on those four nets
   * - L3
     - In that copy the router gave M5 wire to three released nets that it moved (``net1``
       among them), since the layout's routing layers reach M5.
     - high
     - The copy routes on M2 to M4 alone, clock leaves on M3 and M4.
     - the same ``frozen`` check
   * - L4
     - ``phase[1]``'s D net has M5 wire, and so have three inputs of its driver ``_16591_``
       (AO32), so the register's input could move to the new logic neither at the register nor
       at the driver's output without new M5.
     - medium
     - The driver stays, with its two free inputs on the new next state. Its held inputs are the
       core reset's complement on A1 and B1, and the next state is 0 in reset, so the gate passes
       it through; a setting in ``eco/ts1_filter/settings.mk`` names the inputs.
     - the lane ECO's ``equiv`` and ``rtl`` checks, which prove the ECO netlist equal to the
       patched synthesis and RTL, and ``ts1filter`` in its gate-level simulation
   * - L5
     - The edit cleared the dont_touch mark of the 33 tie nets whose loads it moved and left it
       cleared.
     - low
     - The edit and the load stage mark every tie net and used spare again.
     - ``make check-spares`` on the ECO lane with its list (tie nets of the free spares)
   * - L6
     - The spliced wiring read into the edited database with ``read_def -incremental`` left 109
       opens on the nets that it should have wired.
     - medium
     - The spliced DEF is read whole into a new database, and the spares' marks are set again.
     - the rule check of the finish stage (``detailed_route -check_only``, no violation) and
       ``check_wiring``
   * - L7
     - The first mapping, for area, gave twelve levels between islands, with weak released
       inverters (``INVxp33``) driving to islands 30 um away: setup missed by 277 ps and more.
     - high
     - The mapping is timed at a 300 ps stage; the spares are chosen by the length of their nets
       and long nets get spare buffers; released nets with weak drivers, M5 wire or a port's
       buffer among their loads are read through their inverters or their drivers' logic.
     - the lane ECO's timing in run R17, where the ECO's own paths keep over +70 ps
   * - L8
     - The new logic reads the up records' valid and kind bits and ``phase[0]`` from registers
       that also drive the lane's ports, through spare buffers 24 to 35 um away. The extra load
       takes the paths to ``rec_up_record[47]`` from +47 ps or more (release 1.3's worst port path) to +9.3 ps.
     - medium
     - Open: no spare stands closer. The goal of +20 ps stays listed as missed in
       ``signoff/pending``.
     - the lane ECO's ``slack`` and ``goals`` checks in run R17
   * - L9
     - The sign-off's frozen check failed ``clock_tree`` on the six spare flops that joined the
       core clock's leaves.
     - low
     - The six stand under ``except`` in ``signoff/rtmr_lane_eco.toml``, with the leaves named;
       the tree's cells and other sinks stay frozen.
     - the lane ECO's ``frozen`` check in run R17
   * - L10
     - The top's ECO configuration can't pass ``frozen``: the check stops with ``frozen.start
       is the final layout itself`` when the layout is unchanged, which the top's is.
     - low
     - A ``tool:`` row in ``signoff/pending``; ``make ts1-checks`` compares the top ECO's DEF,
       netlist and chain list with release 1.3's byte for byte.
     - ``make ts1-checks`` in run R17; with a line added to the top ECO's copy of the DEF it
       fails with ``FAIL final.def differs from release 1.3's``

Release 1.5
-----------

M1 to M7 are faults that release 1.4's RTL showed at its ports and registers with input that the
documents allow. Each row's check fails on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An ``EQ`` write between the two words of a TS1 in execution sends symbols 6 and 7 of the
       old value and symbols 8 and 9 of the new one, with the parity over the mix.
     - medium
     - The modifier holds the coefficients that it takes at the first word for the second.
     - the ``ts1filter`` run's ``EQ`` writes into back-to-back TS1s
   * - M2
     - Decisions for SKP and EIEOS ordered sets were never spent, and a lane outside the mask
       kept storing its direction's decisions over an arm, so a later undecided modified TS with
       the same tag was rewritten with a stale decision and counted no miss.
     - high
     - Every ordered set that gives a record spends its entry with its last word, and the start
       word clears the table.
     - the ``tags`` run: a SKP and an EIEOS decided 64 blocks ahead, and a lane that rejoins at
       ``UP_ARM``
   * - M3
     - One early block start on one lane shifted that lane's tags for good, so every later
       ordered set of the direction mismatched until software armed it again.
     - high
     - The tag counts words from the start word, which every masked lane reads together, so a
       framing error costs only the ordered sets around it.
     - the ``tags`` run at 64 GT/s and the ``mismatch`` run at 32 GT/s
   * - M4
     - A recovered clock that stops near a SKP's arrival lowers that lane's fill before the clock
       watch takes it out of the mask, and the SKP add decided on it overflows the earliest lane
       of a skewed direction.
     - high
     - A lane's fill is taken only while its write pointer moves, and a lane that lost readiness
       or shows a fault is left out of the fill checks.
     - the ``relock`` run's stops near a SKP at 32 and 64 GT/s
   * - M5
     - With arrival skew, the early lanes left the mask at electrical idle with the last words
       before it still in their buffers.
     - high
     - A lane that sees valid words stop stays ready until it has read up to the write pointer
       seen at that moment.
     - the ``lanes`` and ``rate32`` runs' entries into electrical idle
   * - M6
     - The reopened case of D5.
     - high
     - As D5.
     - as D5
   * - M7
     - A core reset during a core or trace read, or a config write waiting for its transfer, could
       end OKAY with stale data when the reset's change of an acknowledge reached the fabric one
       ``hclk`` edge before the raw reset did.
     - high
     - Each acknowledge passes one more ``hclk`` register after its synchronizer, so the reset
       status is never seen later than it.
     - ``make bench-ahb-reset``, with the raw reset up to 800 ps late

M8 to M12 are what the layouts and checks of release 1.5 found (runs R19 to R22).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M8
     - The repaired lane's placed scan netlist took 59.86% of the outline locked at release 1.0,
       over 58% +/- 1.5.
     - medium
     - Synthesis takes ``OAI22xp33``, which repair had already put into the routed lane 757
       times; the placed lane takes 59.29%.
     - ``make check-floorplan`` and ``check-utilization`` in runs R20 to R22, and CI's floorplan
       check
   * - M9
     - A top spare island found no room near its target register and stood 26.9 um from every
       core register.
     - medium
     - An island's place must lie within 5 um of a register of its domain.
     - ``make check-spares`` in runs R20 to R22 (farthest 3.3 um at the top)
   * - M10
     - The lane synthesized with ``OAI22xp33`` took 1,833 delay cells against release 1.2's
       1,744, 1,206 of them not called for on the routed lane.
     - medium
     - Shift hold on the global routes mends misses alone; the last repair on extracted routes
       takes the margin.
     - ``make check-delay-cells`` in runs R21 and R22 (1,456)
   * - M11
     - The top's hold goal missed by 0.4 ps on a PHY receive input into lane 0 in shift at FF,
       which sign-off read 4.4 ps under the flow's last repair.
     - low
     - The top's last shift hold repair aims 11 ps.
     - the top's ``goals`` check in run R22 (+6.8 ps)
   * - M12
     - The parser's tag and the buffer's start mark could be broken in every lane alike with no
       change at the top's ports, so the top's bench missed both.
     - medium
     - A lane testbench checks the lane's own ports: tags against the specification's word
       count, the start after two quick arms, SKP steps and receive resets.
     - ``make bench-lane``, and the lane's mutant check (27 of 30) in run R22

M13 and M14 are what release 1.6 mends.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M13
     - A rate change to 64 GT/s that met the last words of a 32 GT/s run left one counted word
       below the transmit side's start threshold of 2. It was never strobed, and the release,
       which waits until every counted word has left the tx FIFOs, never came: the direction
       armed, started, overflowed and armed again without forwarding.
     - high
     - The transmit side also strobes out fewer words than the threshold once the written count
       that it sees has stood still for 3 transmit cycles, at either rate.
     - the ``ratechange`` run and the last three cases of ``rate32`` (Check of release 1.6 in
       :doc:`verification`)
   * - M14
     - The constraints did not say that the AHB acknowledge registers of M7 order the reset
       status ahead of an acknowledge only while the crossing bound stays far below one ``hclk``
       period, so the bound could be widened past it.
     - low
     - The Exceptions table of the constraints' page and the comments beside the ``hclk``
       crossings and the reset inputs state it.
     - ``make bench-ahb-reset``, with the raw reset up to the bound (800 ps) late; the
       constraints now give the reason beside the bound
