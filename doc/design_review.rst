.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

==============================
Oristano-BCM design review
==============================

1. Scope
========

The plan was reviewed twice against the requirements before the RTL, by
working concrete cases through it. Each finding below gives its failing
case, the fix that the specification now carries, and the test or run that
covers it. The bench runs are named by their ``+test`` argument.

2. First review
===============

The following table lists the findings of the first review.

==== ======== ================================== =============================== ==============================
Id   Severity Failing case                       Fix                             Covered by
==== ======== ================================== =============================== ==============================
R1   high     A grant advanced the opposite      Grants are checks against the   bench ``split``; release
              direction's next sequence. A       departed next sequence. Only    model
              48-beat server segment held by     the departure sent when the
              back-pressure on lane 2 was        last beat is accepted at the
              granted, and its acknowledgment    east edge advances it
              on lane 0 left first               (specification 4.5, 5.2).
R2   high     Only the head asked the table. At  Up to four checks in flight     bench ``line_rate``; bank
              64-byte line rate about 46% of     per direction, answered in      model
              the acknowledgments were dropped.  order (specification 4.5).
R3   high     out_tready went into a flop, so a  out_tready drives the output    bench ``stalls``; top timing
              beat shown when tready fell was    register's load enable in the   of outL_tready at SS and FF
              replaced or sent twice.            same cycle; the skid buffer's
                                                 upstream ready is registered.
R4   medium   A same-lane start rule held every  The rule is removed.            bench ``bulk``
              acknowledgment of an upload
              behind the download, and the
              server buffer overflowed.
R5   medium   The latency rows added to 24 of a  Budget of 31 cycles with 9 in   bench ``latency``
              stated 28 and left out header      reserve, checked with
              extraction.                        minimum-size frames
                                                 (specification 4.8).
R6   high     A lane software reset restarted    Only rst touches the dividers;  bench ``resets`` and its
              its dividers off the common        srst resets the rest of the     divider alignment assertion
              phase, so tap capture ran at an    lane (specification 3.3).
              untimed phase.
R7   medium   A segment dropped for lack of      A dropped segment queues a gap  bench ``table``   
              room left its dependents to the    slot whose departure is sent
              timeout, and the hold spread.      at the head (specification
                                                 4.4, 4.6).
R8   high     The tap clock was made inside the  clk_div4 leaves on clk_div4_o   top timing on the tap pins;
              lane, so every tap arc was tied to and returns on clk_div4_i,      flat timing script
              clk_root and the top saw about     which clocks tap capture.
              -1.3 ns on the tap pins.
R9   high     Matching the lane tree to the      clk_root sinks near 600 ps,     insertion, skew and crossing
              divider put clk_root sinks near    divided sinks about 50 ps       skew scripts at SS and FF
              700 ps, over the 600 ps limit.     later at SS.
R10  medium   NUM_BANKS set from the synthesis   Cells counted at synthesis and  cell counts in the runs
              count left out about 37,000 port   first placement; SRAM clocks    record
              and hold buffers.                  lead their input registers.
==== ======== ================================== =============================== ==============================

3. Second review
================

The following table lists the findings of the second review. Each held for
the plan as it was written.

==== ======== ================================== =============================== ==============================
Id   Severity Failing case                       Fix                             Covered by
==== ======== ================================== =============================== ==============================
S1   high     A client SYN held by back-pressure An opposite direction that was  bench ``split`` (SYN-ACK on
              on lane 0; the SYN-ACK on lane 1   never seen, or has not          another lane); release
              was granted because the table had  departed since its SYN, is      model
              no client state, and left first.   answered hold (specification
                                                 5.2).
S2   high     The top gave the MACs and the      The top forwards clk_div4 on    bench drives the taps and the
              register master neither clk_div4   clk_div4_w and clk_div4_n, and  register port from the
              nor its phase, so a MAC on another the interface states the        forwarded clocks; top timing
              phase missed setup by 2.5 ns.      transfers against them          of the forwarded clocks
                                                 (interface 2.5).
S3   high     srst in mid-segment cut the output A lane drains before it resets: bench ``resets`` (srst in
              and left responses in the          no new segment, the running     mid-segment with checks in
              crossbar that were then matched to one finished, every request     flight); release model
              the wrong checks.                  answered (specification 3.4).
S4   high     A register read of a lane in srst  The top completes accesses to a bench ``resets`` (read during
              was never acknowledged and locked  lane in srst itself: reads 0,   srst)
              the register port.                 writes ignored (specification
                                                 3.4).
S5   high     A reused 5-tuple kept the old next A check with SYN clears the     bench ``split`` (reused
              sequence, so acknowledgments of    departed bits of both           5-tuple); release model
              the new connection were granted    directions, a SYN-ACK needs
              early.                             equality with the departed SYN,
                                                 and a departure after the clear
                                                 loads its value (specification
                                                 5.2).
S6   medium   A short later frame overtook a     A head does not start while the bench ``frames`` (long frame
              long earlier one still arriving.   other direction has an earlier  then short frame)
                                                 slot that is incomplete or not
                                                 yet answered (specification
                                                 4.6).
==== ======== ================================== =============================== ==============================

4. Review of the first full pass
================================

The following table lists the findings of the review of the first pass of
both levels to GDS and sign-off.

==== ======== ================================== =============================== ==============================
Id   Severity Failing case                       Fix                             Covered by
==== ======== ================================== =============================== ==============================
P1   high     The top's chains ran through the   Each chain runs through chain k sign-off equiv and rtl of the
              top's flops first and then into    of lanes 0 to 3 first and then  top; scan-shift-top and
              lane 0, so stitching rewired lane  the top's flops, so only the    scan-selftest-top (record R21)
              0's scan_in pins and the top's     top's SI pins and the scan_out
              equivalence checks stayed open.    ports change.
P2   high     A server that speaks first had     A SYN-ACK answered grant keeps  bench ``server_first`` and
              its data held to the timeout, 283  the client's departed flag      ``split``; release model
              cycles against the 40-cycle bound. (specification 5.2).            ``release_server_first``
P3   medium   About 12,700 of the lane's cells   Hold buffers classified by      record R22; cell-report-lane
              were hold buffers, so its routed   cause, and the lane sized from
              utilization was 55 to 56% against  its final content.
              the 53% that sized it.
P4   medium   The top carried about 18,900 hold  Classified by cause with the    record R22
              buffers, with no record of their   lane's.
              cause.
P5   high     The top's only whole run judged a  A whole run on the main line's  records R23, R27
              layout that was no longer the      layout, and whole runs of both
              main line's.                       levels from one commit.
P6   medium   The hand-off had the lane's        The top's LEF and Liberty are   ``make handoff``; record R19
              abstract but none of the top.      written a corner a session and
                                                 compared with flat timing.
P7   low      CI took up to 1781 s, against an   The required steps stay (bench, CI run time of each stop
              aim of about 20 minutes.           mutants, coverage, the lane
                                                 flow to global placement with
                                                 its floorplan check, its
                                                 equivalence, the early
                                                 sign-off of both levels); the
                                                 last run took 1167 s.
==== ======== ================================== =============================== ==============================

5. Later findings
=================

The following table lists the findings made while the design was built and
checked, all on the table rule of the specification, section 5.2. L3 to L6
came from the review of the changed rule for L1, which worked each case
through the rule and the release model with probe scenarios.

==== ======== ================================== =============================== ==============================
Id   Severity Failing case                       Fix                             Covered by
==== ======== ================================== =============================== ==============================
L1   medium   A server that speaks first (SMTP,  A SYN-ACK answered grant leaves bench ``server_first`` (27
              SSH). The SYN-ACK's check clears   the client's departed bit set   cycles against 40) and the
              the client's departed bit, and the (specification 5.2), and no     server-first case of bench
              client's pure acknowledgment sends request is added.               ``split``; release model runs
              no departure, so every server                                      ``release_server_first`` and
              segment before the client's first                                  ``release_server_first_clear_both``
              payload waits for its timeout and
              holds the server queue's head.
L2   low      The opening SYN is never checked   None yet. Only a limit on an    found by reasoning; no bench
              (a gap, a lost frame, or a slot    entry's age would close it.     case
              discarded by a lane reset) and the Listed as open.
              SYN-ACK's check is late, so a
              later acknowledgment is granted on
              the reused 5-tuple's old entry.
L3   medium   A SYN retransmitted after the      None yet. Detecting a           found by reasoning and a probe
              SYN-ACK has left clears both       retransmission needs the SYN's  of the release model; no
              flags, so the client's next data   end sequence in the request and bench case
              and the server's reply both leave  a third compare in the loop.
              by their timeouts.                 Listed as open.
L4   low      A retransmitted SYN-ACK checked    None. Telling it from a reused  found by reasoning and a probe
              after the client's data departed   5-tuple's SYN-ACK needs the     of the release model; no
              is held and clears both flags, so  entry's age. Listed as open.    bench case
              the segments after it time out.
L5   low      In a simultaneous open the second  None. A plain SYN must clear    found by reasoning and a probe
              SYN clears the first SYN's flag,   the other direction for the     of the release model; no
              so the first SYN-ACK waits one     reused 5-tuple. Listed as open. bench case
              recheck beyond the latency bound.
L6   low      The added flag term built from the The term is the grant itself,   release model and bench runs of
              raw equality compare would set the which masks the flag with the   the bank RTL; no case of a
              flag on a foreign entry whose      entry being current             foreign entry with a matching
              stale next sequence matched.       (specification 5.3).            stale sequence
==== ======== ================================== =============================== ==============================

6. Defects of release 1.0
=========================

The following table lists the defects found at the chip's ports in release
1.0 and the findings of the review of their repairs, which worked each case
through the changed RTL and ran the bench and a probe. D6 and D7 came from
that review, and D8 to D11 from the layouts and runs of the repaired
design.

==== ======== ================================== =============================== ==============================
Id   Severity Failing case                       Fix                             Covered by
==== ======== ================================== =============================== ==============================
D1   high     60-byte TCP data without ACK at    A segment with neither ACK nor  bench ``line_rate`` (data
              line rate on all eight taps lost   SYN sends no check, so such     case, with one bank request a
              3,074 of 7,200 frames: a check and data costs one request          frame); release model
              a departure each, 2.96 requests    (specification 4.5, 5.5).       ``release_no_ack`` and
              per cycle against 2.                                               ``release_no_ack_skip_all``
D2   medium   A 40-byte server frame behind a    A direction starts its next     bench ``release``
              2,048-byte one started ahead of an segment only at the running     (``short_behind_long``)
              earlier client frame reserved 50   one's last beat (specification
              cycles before it could leave.      4.6).
D3   medium   A head released by its timeout in  No recheck once the timeout has bench ``release``
              the cycle its recheck was sent     expired, and an assertion that  (``timeout_at_recheck``)
              left the answer to the slot's next no head starts with a check of
              occupant, which left 34 cycles     its own outstanding
              after it came in.                  (specification 4.6).
D4   medium   With the divider's count at 2 when A two-edge release that holds   bench ``resets`` (forwarded
              rst was released, clk_div4_w and   a count of 1 and then forces 0  clocks through 16 resets of
              clk_div4_n gave a 1.25 ns low      (specification 3.1, interface   every length and phase);
              phase and a 3.75 ns period.        2.5).                           ``divider-lane``,
                                                                                 ``divider-top``
D5   medium   The clk_root registers were built  Delay at the top's clock root   flat timing (``make
              465 to 553 ps after the pin, and   builds the sinks of both levels top-flat``) and its self-test
              the port budgets counted from      to a mean of 600 ps, and the    ``flat-insertion-selftest``;
              their mean of about 510 ps instead own checks test 600 ps as a     records R28, R29
              of the engines' 600 ps.            target (integration notes 3.3).
D6   high     60-byte TCP data with ACK at line  Each bank takes departures into ``line_rate`` runs A and B;
              rate on all eight taps lost 3,167  an eight-entry buffer through a ``make capacity-probe`` and
              of 7,200 frames, and 294 of 4,800  port of its own, merged into    signoff/pending for random
              at one frame every 9 cycles: a     the next read-modify-write of   connections
              check and a departure each, 2.96   their entry, and the crossbar's
              requests per cycle against the     queues hold ten requests
              banks' 2 read-modify-writes.       (specification 5.3 to 5.5).
D7   low      The bench's bank-counter model     Requests are counted as the     bench ``line_rate``, ``table``
              counted a check for every stored   RTL sends them.
              TCP frame, so a stored segment
              without ACK or SYN would have
              failed it falsely.
D8   high     With the 600 ps root delay, flat   The top's ECO leaves the four   top sign-off ``slack``, ``make
              timing missed setup by 0.3 ps on   out*_tready paths out of its    top-flat``; records R28, R29,
              out0_tready into lane 0 at SS      single-corner hold rounds and   R31, R32, R33
              (R28). The top's fast ECO rounds   gives them their hold delay in
              pad that input with four hold      a last round with SS and FF
              buffers after its only setup       loaded, bounded by setup at SS
              round, so its margin swings        (integration notes 3.3).
              with each top netlist: sign-off
              +20.5 ps in R29, -14.0 ps in
              R31.
D9   medium   The repaired lane's tap tree came  BUFx16f joins the lane's clock  ``make cell-report-lane``;
              out one level deeper (199 to 205   buffer list, which keeps the    records R29, R30
              ps against 170 to 180 ps), and     tap tree shallow: 183 to 193
              the tap inputs took 6,816 hold     ps, 5,277 hold cells, 52.6%
              cells against 5,536, so the lane   (R30).
              used 53.2% of its core against
              53% (R29).
D10  low      In R29 and R31 the top's clk_div4  The top's ECO sets a divider    ``make top-flat``; records R29,
              registers started at 587.9 and     chain ahead of the divider's    R30, R31, R32, R33
              579.1 ps, and in R29 two lanes'    tap after trimming the top
              clk_div2 registers ended at 704.1  chain, 20 ps inside the range.
              ps, outside the 600 to 700 ps      The lane's shorter tap tree
              range of flat timing.              meets the clk_div2 range (R30).
D11  low      The lane's divider register        The bench presents junk with    lane mutants, 30 of 30 on the
              inverted at its clk_div4 mux       tvalid high until the middle of current bench
              moved the tap capture half a       each clk_div4_w period
              period early and survived the      (netlist checks, section 6.1).
              lane's mutants (R29), because
              the bench held each tap beat for
              the whole period.
==== ======== ================================== =============================== ==============================

7. Table capacity
=================

The following table lists the findings of the review of the table's
departure buffer, which worked cases through the changed RTL with a bench
of the crossbar and banks of its own, and of the layouts and the bank model
that followed. T1 to T6 came from that review, T7 to T9 from the layouts,
T10 from runs on random connections, and T11 to T15 from the review of the
descriptor queue of 32 slots, which worked cases through the changed RTL,
its synthesis and floorplan, and the bench.

==== ======== ================================== =============================== ==============================
Id   Severity Failing case                       Fix                             Covered by
==== ======== ================================== =============================== ==============================
T1   high     With each tap in turn over 16      None in the bank: the buffer's  ``make capacity-probe``
              connections (four of each lane in  size sets it. Specification 5.5 (``table_reach``);
              each bank), 64-byte data with ACK  gives the measured bound        signoff/pending
              at line rate lost 557 of 7,200     (twelve a bank) and the rates
              frames: the buffer's eight entries kept beyond it; listed as open.
              write departures back alone.
T2   high     No bench case filled a departure   Departure buffer cases in the   bench ``table``; coverage
              buffer, so a read-modify-write of  table run, and a bank model     100%; sign-off ``mutants``;
              a departure and the full-buffer    with the buffer and both ports. ``make model``
              routing were never reached, and
              four buffer mutants survived (a
              join into an entry being taken
              out, a foreign signature's check
              keeping the entry, a buffered SYN
              ignored, a restart not counted).
T3   medium   Synthesis shared one subtractor    The buffered value's compares   top sign-off ``slack``, R35
              between the loop's two compares of with the request are registered
              the read next sequence, which put  with the lookup (specification
              them in series (-8.8 ps before     5.3).
              layout).
T4   medium   The interface table had a check    Interface section 5 gives the   bench ``table`` buffer cases
              and a departure of one entry in    order as free, set by the       judge outcomes only
              one cycle always taken check       slot's phase and the round
              first; in a read cycle the         robin, with the full-buffer
              departure goes first, and with a   case.
              full buffer the round robin
              decides.
T5   low      The counter write row said the     Interface section 5 gives the   bank model
              counter reads 1; a bank adds up to counts, and the bank reports    (``bank_one_count_per_cycle``)
              two requests and three             them.
              replacements in one cycle.
T6   low      BANK_REPL counts a buffered        Interface section 4 says so.    by reasoning; no test
              departure's replacement only when
              its entry leaves the buffer.
T7   high     The first layouts missed setup by  Head bank and kind are          top sign-off ``slack``, trials
              134.9 and 140.6 ps at SS from a    registers per stream; a         R34 and R35
              stream's head through the bank     departure is registered in the
              arbitration to a far bank's input  crossbar and the bank answers
              register.                          it a cycle sooner; a stream
                                                 waits a cycle behind its own
                                                 departure (specification 5.4).
T8   medium   The top's detailed routing ended   A 10 um gap between the SRAM    trials R34; R35
              with 959 violations in the strip,  rows (specification 7.2).
              whose SRAM rows stood four rows
              apart.
T9   low      The top ECO measured a divider     A one-stage chain takes the top ``make top-flat``, R36
              chain of one stage with the wire   chain's stage delay.
              to it, 56 ps against about 28 ps,
              and the top's clk_div4 registers
              came out at 589.0 to 603.0 ps.
T10  high     Connections drawn at random lost   None within the limits. A       ``make capacity-probe``
              frames at line rate: with ACK      segment's check and departure   (line_rate random phases);
              2,455 of 7,200 on 32 connections   can share one read-modify-write signoff/pending; record R37
              a tap and 741 on eight, 172 of     only if the bank holds the
              4,800 at 8.1 cycles, and pure      entry read by the check for
              acknowledgments 3 of 7,200. The    about 21 cycles. A buffer of
              buffer rarely saves a departure,   whole entries needs more than
              and random draws bunch streams on  24 slots a bank and 89,212
              one bank.                          cells at the top with 16,
                                                 against 54,000 (R37).
                                                 Specification 5.5 gives the
                                                 capacity; listed as open.
T11  high     Pure acknowledgments on 32 random  Descriptor queues of 32 slots   bench ``line_rate`` (five
              connections a tap lost frames at   (specification 4.4). The        draws, 14 of 36,000 lost on
              32 of 64 seeds (154 in all): at    probe's 64 seeds lose none, and 16 slots); ``make
              74% of the banks' rate a crowded   a monitor saw at most 21 slots  capacity-probe``; record R39
              bank delays a stream's in-order    taken (R39).
              answers, and 16 slots filled.
T12  high     At 53% routed utilization the      None within the goal: the lane  signoff/pending; record R39
              32-slot lane needs a die of        keeps the requirements' 53%,
              399.978 x 96.120 um (38,446 um2)   and the die goal, derived from
              against the goal of 31,200.        the 16-slot content, is listed
                                                 as open.
T13  low      With minimum-size frames behind a  Specification 4.6 gives the     record R39
              held head whose dependency was     queue's bound beside the
              lost, 22 of 60 frames were lost at buffer's.
              the reset TIMEOUT of 256, 6 at
              170 and none at 64: 32 slots fill
              in about 173 cycles, before the
              buffer's 512.
T14  low      The table run's recheck case made  32 rounds; a probe saw every    bench ``table``
              a held head of only 16 of the 32   slot of every queue held.
              client slots.
T15  low      The release run's recheck case put 31 frames between A and B. A    bench ``release``
              B 16 slots after A, not into A's   copy that sends a recheck as
              slot, and passed a release engine  the timeout ends now fails.
              that rechecks as the timeout ends.
==== ======== ================================== =============================== ==============================
