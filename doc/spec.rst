.. ===========================================================================
.. spec.rst : Oristano-BCM specification and implementation plan
.. ===========================================================================

=======================================
Oristano-BCM bidirectional TCP merger
=======================================

1. Design
=========

Oristano-BCM merges the client and server taps of four 100GbE links into four
causally ordered segment streams for the inspection engines. A segment that
acknowledges sequence A is held until the opposite direction's segment ending
at A has left the chip, or until its timeout expires. Segments are otherwise
released in skew-corrected timestamp order.

The design is built in ASAP7 at 800 MHz as four copies of one hardened lane
partition (``bcm_lane``) and a shared top (``bcm_top``) that holds the
connection table. The level names are also the sign-off configuration names
and the top module names.

The following table lists the levels with their measured size.

====== ========= ============ ============ ============ ====================
Level  Module    Instances    Synthesized  Placed       SRAMs
====== ========= ============ ============ ============ ====================
lane   bcm_lane  u_lane0..3   43,535       54,042       4 x fakeram_256x128
top    bcm_top   1            21,323       51,490       8 x fakeram7_256x256
====== ========= ============ ============ ============ ====================

The first plan estimated 28,000 cells per lane and 18,000 at the top, about
130,000 placed in all. The design as built placed about 268,000 cells at
its first placement (run R01), because the lane holds many flops: the 1,284
tap bits are captured once, the header window holds 768 bits per direction,
and each descriptor slot holds about 200 bits. Taps and endcaps add
34,000 cells and port buffers 14,500. Neither the bank count nor any change
that keeps the function brings the total near 130,000, so this size is the
plan. The table above gives the first synthesis and placement (run R01).
With the 64 slots of section 4.4 the lane synthesizes to 54,983 cells with
20,962 flops (record R39), within its limit of 56,000 cells. The
top's holds 48,764 cells in R35 and R36, above its planned 36,000 and within the
54,000 that sign-off accepts, because the departure buffers and the
crossbar's queues of the table (sections 5.3 to 5.5) add about 9,600 flops
to the 21,719 cells that it had without them (R33).

2. Units
========

2.1 Lane units
--------------

The lane units are listed below in data-flow order, west to east.

================ ========== ===================================================
Unit             Clock      Function
================ ========== ===================================================
bcm_tap_rx (x2)  clk_div4_i captures one tap bus
bcm_gearbox (x2) clk_div2   512-bit beats to 256-bit beats, empty halves dropped
bcm_hdr_extract  clk_div2   header parse, descriptor, symmetric 5-tuple hash
(x2)
bcm_seg_buf (x2) clk_root   one direction's segment buffer, two SRAMs
bcm_release      clk_root   descriptor queues, table requests, merge, holds
bcm_out_stage    clk_root   256-bit output with a two-beat skid buffer
bcm_lane_regs    clk_root   lane registers and counters
bcm_clk_div      clk_root   clk_div2 and clk_div4 dividers, scan bypass
================ ========== ===================================================

2.2 Top units
-------------

The top holds the root clock mux (``bcm_clk_mux``), its own ``bcm_clk_div``
(clk_div4 only), the register port ``bcm_reg_port`` (clk_div4, north edge), the
crossbar ``bcm_xbar`` and ``NUM_BANKS`` instances of ``bcm_bank``. NUM_BANKS
is 4.

2.3 Wrappers
------------

SRAMs, clock gates and clock muxes stand behind wrappers, so that a change of
cell or kit touches only the wrapper.

================== =================================================
Wrapper            Contents
================== =================================================
bcm_sram_256x128   fakeram_256x128
bcm_sram_256x256   fakeram7_256x256
bcm_clk_gate       ICGx1_ASAP7_75t_R, test enable on scan_en
bcm_clk_mux        static clock select for the scan bypass
================== =================================================

Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The fakeram simulation models of the kit OR a write into
the old word, so the project uses its own models with the same pins
(``tb/models``). Each SRAM reads in the cycle after its address is
presented (one cycle of latency) and writes the whole word when ``we_in`` is
high.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

All clocks are synchronous to clk_root. The constraints use exactly these
names.

========== ======== ========================== ==================================
Clock      Period   Source                     Clocks
========== ======== ========================== ==================================
clk_root   1.25 ns  port clk_root, north edge  table, crossbar, segment buffers,
                                               release, output, lane registers
clk_div2   2.5 ns   divider in each lane       gearboxes, header extraction
clk_div4   5.0 ns   divider in each lane and   tap capture (lanes), register
                    one at the top             port (top)
scan_clk   10 ns    port scan_clk, north edge  every flop, in shift mode only
========== ======== ========================== ==================================

Each divider is a 2-bit counter ``c`` clocked by clk_root. Its clock outputs
are registers followed by the scan bypass mux, and the generated clock is
defined on the mux output. clk_div2 is high while ``c`` is 0 or 2, clk_div4
while ``c`` is 0 or 1, so both rise on the clk_root edge at which ``c``
becomes 0. The counter value is also given to the logic of the clk_root domain
as the phase (``phase`` = ``c``), so that clk_root logic knows which of its
edges coincide with divided edges.

The divider counts while its reset is high, so the divided clocks run
through rst. Its reset passes two registers of its own, and the release
takes two clk_root edges so that no phase of either clock is cut short,
whatever the count. On the edge at which the first register falls, a count
of 1 is held for one cycle. On the edge at which the second register falls,
the count is forced to ``c`` = 0 and counts on from there. The following
table gives the count on these two edges.

======================= ============= ============= ===========================
``c`` before release    First edge    Second edge   Effect
======================= ============= ============= ===========================
0                       1             0             clk_div4 high 4 cycles
1                       1 (held)      0             clk_div4 high 5 cycles,
                                                    clk_div2 low 2 cycles
2                       3             0             none
3                       0             0             clk_div4 high 3 cycles,
                                                    clk_div2 high 2 cycles
======================= ============= ============= ===========================

A release therefore stretches at most one period of each clock, clk_div4's
by up to three clk_root cycles and clk_div2's by one, and never shortens a
phase. Every divider receives rst through the same two flops at the top and
then its own two, so every clk_div2 and clk_div4 edge in the chip coincides
with a clk_root edge of phase 0 or 2 after every reset. Phase 0 begins on the
fourth clk_root edge counted from the first edge that samples the rst pin
low, and the dividers' reset outputs, which reset the rest of the chip, fall
on that edge.

The lane's clk_div4 leaves on ``clk_div4_o`` and returns on ``clk_div4_i``,
which clocks the tap capture registers, so the lane's timing views time the
tap ports against a clock at the lane boundary. The top joins the two pins of
each lane in the channel, and its constraints define clk_div4 on its own
divider and clk_div4_lane0 to clk_div4_lane3 on the lanes' ``clk_div4_o``
pins.

The top forwards its clk_div4 on two outputs, ``clk_div4_w`` on the west edge
for the MACs and ``clk_div4_n`` on the north edge for the register master,
because a port on a divided clock must see that clock or its phase at the
boundary. Interface section 2.5 gives the timing of the tap and register ports
against these outputs.

3.2 Crossings
-------------

Every crossing between clk_root and a divided clock is a timed synchronous
path with no logic between the launching and the capturing register. The
receiving side takes each word exactly once, as follows.

* clk_div4 to clk_div2 (tap capture to gearbox): the tap register carries a
  toggle bit that flips with every captured beat. The gearbox samples it on
  every clk_div2 edge and takes a beat when the bit has changed. A word
  launched on a clk_div4 edge is first seen on the clk_div2 edge one
  clk_div2 period later.
* clk_div2 to clk_root (gearbox and header extraction to segment buffer and
  release): the receiving registers load through clock gates that are
  enabled in the root cycles of phase 1 and 3 and pass the clk_root edge
  that ends them. That edge is the next clk_div2 edge, two clk_root periods
  after the launching edge, and it launches the next word, so the hold
  margin of these pairs is the clock skew alone.
* clk_root to clk_div2 and clk_div4 (register values to parsing and tap
  capture): these are static configuration values and are timed as ordinary
  single-cycle paths.

No multicycle path is used. The pairs from clk_root into the divided
domains are hold-critical at the fast corner, because the capturing divided
clock arrives later than clk_root.

3.3 Resets
----------

The reset port ``rst`` is active high and synchronous to clk_root. Each lane
also has ``srst``, a software reset from the top's register space.

================== ===========================================================
Reset              Effect
================== ===========================================================
rst                Resets the whole chip, forces every divider's phase, and
                   starts the table clear (section 6.5).
lane srst          Drains the lane (section 3.4), then resets everything in
                   the lane except bcm_clk_div and the srst controller. The
                   table, the crossbar and the other lanes keep running.
clk_root domain    Follows rst or srst. It is never asserted alone.
clk_div2 domain    A flop clocked by clk_div2 samples the clk_root domain's
                   reset, stretched to eight clk_root cycles, so the domain
                   sees at least two of its edges in reset.
clk_div4 domain    As for clk_div2, with a flop clocked by the domain's clock.
================== ===========================================================

No port accepts a transfer while the logic behind it is in reset. A tap frame
whose first beat arrives during reset, or whose start was missed, is ignored
up to and including its tlast. ``out_tvalid``, ``tbl_req_*_valid`` and
``reg_ack`` are low during reset. The first transfer after a reset ends is
accepted normally in the first cycle in which the port's domain is out of
reset.

3.4 Lane software reset
-----------------------

A lane reset in mid-traffic must not cut a segment on the output or leave a
table request unanswered, because responses are matched to requests by
order. When ``srst`` rises the lane therefore drains before it resets:

1. The taps stop accepting frames. A frame in progress is dropped.
2. No new segment starts. The segments already started, which are the one
   on the output and at most one lined up behind it in each direction, are
   sent to their tlast at the pace of out_tready.
3. Every queued departure is sent, and the lane waits until every table
   request that it has sent has been answered.
4. The lane's logic is then held in reset for at least 16 clk_root cycles
   and for as long as ``srst`` stays high.

The lane reports ``srst_busy`` from the rise of ``srst`` until its reset has
ended. While the lane's srst bit or its ``srst_busy`` is set, the top's
register port completes accesses to that lane itself: reads return 0 and
writes are ignored, so a lane in reset never stalls the register port.

3.5 Modes
---------

================ ============ =============================================
Mode             scan_mode    Clocks
================ ============ =============================================
func             0            clk_root, divided clocks from the dividers
shift            1            scan_clk through the root mux and every
                              divider's bypass, scan_en = 1
================ ============ =============================================

Scan is full scan with eight chains in each lane and eight at the top. Top
chain k threads chain k of lanes 0 to 3 and then the top's own flops. The
lanes come first because the top's flops are stitched after placement. In
this order stitching changes only the top's own scan inputs and its scan_out
ports, and every lane pin keeps the driver that the RTL gives it, which the
equivalence check compares. Clock gates take scan_en on their test enable. The scan ports stand in the RTL with
the chains unconnected (scan_out tied low), and the chains are stitched after
placement.

The divider's two clock-generating registers (``div2_q``, ``div4_q``) are
plain flops outside every chain. They are clocked by one buffer of their own
behind the clk_root pin, ahead of the tree, so a chain link out of them would
miss hold at the next flop, and in shift mode the bypass muxes take them
out of the clock paths. They are the lane's only registers without scan.

4. Data path of a segment
=========================

4.1 Tap capture and gearbox
---------------------------

Each tap carries one Ethernet frame per packet, without FCS, byte 0 in
``tdata[7:0]``. ``tkeep`` is contiguous from bit 0 and all ones except on the
last beat. ``tuser`` is the frame's 64-bit timestamp, taken from the first
beat. A frame of 14 to 2,048 bytes is stored. A longer frame is dropped whole
and counted as an overflow. A frame shorter than 14 bytes is not expected. It
is released as a non-TCP frame.

The tap receiver registers every beat with ``tvalid`` high. While its reset
is high it takes an idle tap cycle as a frame boundary, so its frame
tracking is known after power-up. A frame that pauses during a reset and
continues after it is therefore taken as a new frame from the first beat
after the pause, and is parsed as non-TCP. The gearbox splits each 512-bit
beat into a low and a high 256-bit beat, low first, and drops a high half
whose keep bits are all zero. It reads the high half straight from the tap
registers on the second clk_div2 edge after the capture, so it holds no
word register. Each direction therefore gives at most one 256-bit beat per
clk_div2 cycle, that is one beat every two clk_root cycles. A last beat with
no byte enabled is not expected, and it would give one beat with no byte
enabled.

4.2 Header extraction and hash
------------------------------

The header extractor reads the first three 256-bit beats of each frame
(bytes 0 to 95), which hold every field it needs. It recognizes up to two
VLAN tags (TPID 0x8100 or 0x88A8), IPv4 with options (IHL 5 to 15) and IPv6
with TCP as its next header. A frame is TCP when all of these hold:

* EtherType 0x0800 with IHL of at least 5, protocol 6, and neither MF nor a
  fragment offset, or EtherType 0x86DD with next header 6;
* a TCP data offset of at least 5;
* a payload length that is not negative;
* the frame holds the TCP header.

Every other frame is non-TCP and bypasses the table. The IP version field
and the IPv4 total length against the frame length are not checked. IPv6
extension headers and a third VLAN tag make a frame non-TCP. For a TCP frame the
descriptor holds the source and destination address and port, the sequence
number, the acknowledgment, the flags (FIN, SYN, RST, PSH, ACK) and the
payload length, which is the IPv4 total length less both header lengths, or
the IPv6 payload length less the TCP header length. The segment's end
sequence is the sequence plus the payload length, plus one for SYN and one
for FIN, modulo 2^32.

The hash is symmetric, so both directions of a connection reach one entry
from any lane. Each endpoint is the 144-bit value {address, port}, with an
IPv4 address zero-extended to 128 bits. The lower endpoint by unsigned
compare is ``lo`` and the other ``hi``. The key is the 288-bit
{lo, hi}, sent most significant byte first. The segment's table direction is
0 when its source endpoint is ``lo`` and 1 otherwise (0 when both are equal).

* The signature is CRC-32 of the 36 key bytes (polynomial 0x04C11DB7,
  initial value 0xFFFFFFFF, most significant bit first, no reflection and no
  final inversion).
* The index hash ``h`` is CRC-32C of the same bytes (polynomial 0x1EDC6F41,
  same conventions). The bank is ``h[1:0]`` and the index ``h[10:2]``.

4.3 Segment buffer
------------------

Each direction has a segment buffer of 256 beats in two fakeram_256x128, the
low and the high 128 bits of each beat. It is a circular buffer. The client
buffer writes in clk_root cycles of phase 0 and 2 and the server buffer in
cycles of phase 1 and 3. Each reads in its other cycles, so both taps at full
rate can leave the lane at one beat per cycle. A frame is written
speculatively and committed at its last beat. A frame that runs out of
buffer room, or is longer than 2,048 bytes, is dropped whole and the write
pointer returns to the frame's start.

4.4 Descriptor queue
--------------------

Each direction has a descriptor queue of 32 slots, kept in order. A slot is
reserved when a frame's first beat reaches the segment buffer and records
the frame's corrected timestamp, which is ``tuser`` plus the direction's
signed skew register. A frame that finds no free slot is lost: it is not
stored, and its dependents are released by their timeout. The slot is filled
by the segment buffer's record of the frame (start, beat count, bytes in the
last beat, dropped) and by the header extractor's descriptor, which arrive
in frame order. The slot is then complete.

A slot stays taken at least until its segment starts, and a data segment
starts only once its check is answered (section 4.6), so the queue must
cover the time by which a direction's answers fall behind its frames. At line
rate a direction offers a 64-byte frame every 5.4 cycles, and 32 slots hold
173 cycles of them. On pure acknowledgments the banks are 74% busy, and a
random draw of connections that crowds a bank can delay a stream's in-order
answers by tens of cycles over several hundred cycles (section 5.5).

============= =================================================================
Slot kind     Meaning
============= =================================================================
data          a stored TCP frame
bypass        a stored non-TCP frame, released without the table
gap           a TCP frame dropped for lack of buffer room or for its
              length; no beats
empty         a non-TCP frame that was dropped; removed at the head
============= =================================================================

4.5 Table requests
------------------

Each direction of a lane has one request stream to the table and one
response stream, answered in order. A request is a check or a departure.

* A check is sent for every data slot whose segment carries ACK or SYN, in
  queue order, for up to four slots at the front of the queue at once. It
  records the segment's acknowledgment and the last-seen time, and is
  answered grant or hold. A segment with neither flag is granted whatever
  the entry holds (section 5.2), so it sends no check and counts as answered
  grant once it is complete. Its departure, if it sends one, records the
  time.
* A departure is sent when a data segment's last beat is accepted at the east
  edge, and for a gap slot as soon as it reaches the head. It writes the
  direction's next sequence. A pure acknowledgment (no payload, no SYN, no
  FIN) sends no departure.

Departures go ahead of checks on a stream. Every request, a departure too,
gets one response, so the lane can count what is outstanding. At most eight
requests of a stream are outstanding.

4.6 Release
-----------

A slot is eligible at the head of its queue when it is bypass, or when it is
data and its latest check was answered grant or it sends no check (section
4.5), or when its hold has lasted the timeout. The release engine starts at most one segment per direction at
a time. Between the two heads it starts the eligible one with the earlier
corrected timestamp, the client on a tie. A head does not start while the
other direction holds a slot with an earlier timestamp that is reserved but
not complete, or complete but not yet answered for the first time, so that a
short frame cannot overtake a long one that started earlier. A server head
also waits for a client slot of equal timestamp that is reserved but not
complete, or not yet answered. A slot that was answered hold does not block
the other direction, because a hold can last until the timeout. Corrected
timestamps are compared as unsigned 64-bit numbers.

The start rule compares each head with the other direction's first slot
that has no answer yet, so corrected timestamps must not decrease within a
direction. The compares use timestamps registered one cycle earlier. A
timed-out head still waits for a recheck that is outstanding, and no recheck
is sent once its timeout has expired, so that every response finds the slot
that sent its request. A slot is freed when its departure has been sent, or
when its last beat is accepted if it sends none.

A direction starts its next segment only when its running segment has
reached its last beat, so the start rule judges a segment close to the cycle
in which it can leave and not a whole segment earlier. The started segment
waits in a register behind the running one, and its first beat follows the
last beat of the running one in the direction's next read cycle, so a
direction with queued eligible segments gives one beat every two cycles
across segment boundaries. Both taps at full bus rate then leave the lane at
one beat per cycle.

A slot answered hold is checked again at the head ``RECHECK`` clk_root
cycles after its latest hold answer, or after it reaches the head if later. Its
timeout counts clk_root cycles from its first hold answer, and when it
reaches ``TIMEOUT`` the segment is released and counted. A gap slot sends
its departure and leaves the queue when it reaches the head, and an empty
slot leaves at once.

The timeout must be long enough for the opposite segment to arrive, yet a
held head blocks its queue and its buffer. Behind it, 64-byte frames at line
rate fill the 32 slots in about 173 clk_root cycles, and full-size frames
fill the 256 beats in 512 cycles. A ``TIMEOUT`` above about 150 cycles
therefore loses minimum-size frames behind a held head whose dependency was
lost, and one above about 400 loses frames of any size. The reset value is
256 cycles (320 ns), and the useful range is 64 to 400.

4.7 Output
----------

The output carries beats of both directions, interleaved beat by beat.
``out_tid`` is 0 for the client and 1 for the server, and each direction's
segments are whole and in order within its tid. ``out_tuser`` is the
segment's corrected timestamp, ``out_tkeep`` is all ones except on the last
beat. ``out_tready`` drives the output register's load enable in the same
cycle. The skid buffer of two beats takes the read data, and its upstream
ready is registered.

4.8 Latency budget
------------------

Latency is counted from the clk_root edge that is the clk_div4 edge capturing
a segment's last tap beat to the clk_root edge at which its first output beat
transfers, with no other traffic. It is checked with minimum-size
frames, whose ports, sequence and acknowledgment arrive in the last half
beat. The bound is 40 cycles.

================================================== ========
Step                                               Cycles
================================================== ========
tap capture and gearbox                            8
header extraction and hash (two clk_div2 stages)   4
crossing to clk_root, buffer write, slot complete  3
head selection and request to the lane edge        2
top transport, crossbar, bank, response to lane    9
read slot, buffer read and output stage            5
reserve for pipeline stages the layout needs       9
total                                              40
================================================== ========

5. Connection table
===================

5.1 Entry
---------

Each bank holds 512 connections in two fakeram7_256x256. Index bit 8 selects
the SRAM and bits 7 to 0 the row. One row is one entry.

========== ======= =========================================================
Bits       Field   Meaning
========== ======= =========================================================
0          valid   entry holds a connection
32:1       sig     key signature
64:33      next0   direction 0 next sequence (valid when dep0)
65         dep0    direction 0 has departed a segment since its last SYN
66         seen0   direction 0 has been seen by a check or departure
98:67      ack0    direction 0 latest acknowledgment
130:99     next1   direction 1 next sequence
131        dep1
132        seen1
164:133    ack1
196:165    time    last-seen time (low 32 bits of a corrected timestamp)
255:197    zero
========== ======= =========================================================

5.2 Requests
------------

A request word (111 bits) is {kind, syn, ack_flag, dir, bank[1:0],
index[8:0], sig[31:0], value[31:0], time[31:0]}. ``value`` is the
acknowledgment for a check and the end sequence for a departure. A response
(2 bits) is {kind, grant}.

An entry is current when it is valid and its signature equals the
request's. Otherwise it is replaced first by an empty valid entry with the
request's signature. With ``d`` the request's direction and ``o`` the other:

* Check: grant when ``ack_flag`` is 0, or when ``dep_o`` is set and
  ``next_o - value`` is not negative as a 32-bit signed number. A check
  with both SYN and ACK (a SYN-ACK) is granted only when ``dep_o`` is set
  and ``next_o`` equals value. Otherwise hold. The grant is taken from the
  entry as read. The entry records ``seen_d`` = 1, ``ack_d`` = value when
  ``ack_flag`` is set, and time. A check with SYN clears ``dep_d``, and it
  clears ``dep_o`` as well unless it is a SYN-ACK answered grant.
* Departure: ``next_d`` becomes value when SYN is set or ``dep_d`` is clear,
  and otherwise the later of ``next_d`` and value by the same wraparound
  compare. The entry records ``dep_d`` = 1, ``seen_d`` = 1 and time. A
  departure is answered grant.

The flags that a check writes depend only on the entry as read, the request
and the grant, as the following table gives. A departure sets ``dep_d`` and
leaves ``dep_o``.

========== =================================================================
Flag       Written by a check
========== =================================================================
``dep_d``  ``dep_d`` and not ``syn``
``dep_o``  (``dep_o`` and not ``syn``) or (``syn`` and ``ack_flag`` and grant)
========== =================================================================

An opposite direction that was never seen, or that has not departed since
the last SYN of the connection, is answered hold. Such a segment leaves by
that direction's departure or by its timeout. This holds a SYN-ACK behind
its SYN across lanes.

Checks from different streams reach the bank in any order, so a SYN-ACK's
check can arrive before its SYN's check. The SYN-ACK therefore asks for
equality with the departed SYN, and a SYN-ACK answered hold clears both
directions as any other SYN does. No check of the server direction that
follows it can then be granted on a reused 5-tuple's old ``next_o`` before
the new SYN has departed. A SYN-ACK is answered grant only when it finds
``dep_o`` set by the departure of the SYN it acknowledges, because an old
connection's ``next_o`` equals the new initial sequence plus one only by
chance.
That SYN's own check travels ahead of its departure on the same stream and
has already cleared both of the old connection's flags, so the flag that
the grant leaves set belongs to the new connection. The release model
checks both cases for both routings, and runs each weaker rule as a seeded
fault: clearing only the own direction grants a SYN-ACK on the old
``next_o``, and keeping ``dep_o`` at a SYN-ACK answered hold grants the
server's next segment on it.

Where the server speaks first (SMTP, SSH), the SYN-ACK's check finds the
client's SYN departed and is granted, and ``dep_o`` stays set with
``next_o`` at the client's initial sequence plus one. The client's pure
acknowledgment still sends no departure, and none is needed. Each server
segment that acknowledges that sequence is granted at its first check, or
at the first recheck after the SYN's departure where its first check came
earlier. It leaves without the timeout, so the latency bound of section
4.8 applies to it as to any segment whose dependency has left. The release
model's server-first scenario checks that such a check is granted once the
SYN has departed, and the earlier rule fails it. No request is added, so
the capacity of section 5.5 is unchanged.

The following cases remain open.

* If the opening SYN is never checked (a gap, a lost frame or a slot
  discarded by a lane reset) and the SYN-ACK's check is late, a later
  acknowledgment can still be granted on a reused 5-tuple's old entry. Only
  a limit on the entry's age would close it.
* If a reused 5-tuple's old ``next_o`` equals the new initial sequence plus
  one, the SYN-ACK is granted on the old entry, and the server's following
  segments are now granted on it as well. The chance is 2^-32 for each
  reuse.
* A SYN retransmitted after the SYN-ACK has left clears both directions.
  The client's next segment is then held on the server direction, and the
  server's reply on the client direction, so both leave by their timeouts
  (256 cycles at reset) although their dependencies have left. This misses
  the latency bound of section 4.8. A SYN check that finds ``dep_d`` set and
  ``next_d`` equal to its own end sequence could be taken as a
  retransmission and clear neither flag, at the cost of a third equality
  compare in the loop and of the SYN's end sequence in the request's value
  field. The release model's scenarios do not include it.
* A retransmitted SYN-ACK that reaches the bank after the client's data has
  departed, and a SYN-ACK that does not acknowledge data sent with the SYN,
  are answered hold and clear both directions too. The segments after them
  leave by the timeout, which misses the latency bound as well. Telling such
  a SYN-ACK from a reused 5-tuple's would need the entry's age.
* In a simultaneous open, the second SYN clears the first SYN's departed
  flag, so the first SYN-ACK is granted only after the other SYN-ACK has
  departed and it is checked again. This adds about one recheck interval
  and a table round trip to its latency, beyond the bound of section 4.8.

5.3 Bank pipeline
-----------------

A bank accepts one request every two clk_root cycles. Reads and writes
alternate on the SRAMs. A request is read on one edge and its updated entry
is written on the third edge after it, while the next request is read on
the edge between. The read-modify-write loop is one cycle
from the SRAM output, through the forwarding select, the sequence compare
and the update, to the write data register. The forwarding select takes the
write data register instead of the SRAM output when the request's 9-bit
index equals that of the update still being written. The response leaves
with the write data, a fixed number of cycles after the request was
accepted.

The flag rule of section 5.2 adds one product term to the loop, ``syn`` and
``ack_flag`` and grant, ORed into the opposite flag's write data. With the
flags stored as ``dep0`` and ``dep1`` it is steered by ``dir``, which takes
two AND terms and two OR inputs. The term must use the grant itself, whose
flag is masked by the entry being current. An equality compare of the raw
``next_o`` alone would set ``dep_o`` on an entry replaced for a foreign
signature whose stale ``next_o`` happened to match. The grant of a SYN-ACK
is one AND after its equality compare, so the term adds one AND and one OR
level after that compare, in parallel with the wraparound subtract and
select of ``next_d``, which stay the loop's longest path.

Each bank also holds a departure buffer of eight entries in registers, so
that a departure does not need the read-modify-write slot. A departure
enters it through the bank's departure port on any cycle. The crossbar
registers the departure on its way, the bank takes it on the next edge and
answers it grant one edge later, so a departure is answered as long after
the crossbar takes it as a request of the read-modify-write slot. The
buffer holds at most one entry for each index, with the following fields.

============= ================================================================
Field         Meaning
============= ================================================================
index         the entry's 9-bit index
sig           signature of the latest departure
first sig     signature of the first departure since the entry was taken
changed       the signature changed while the entry was buffered
has, next,    for each direction: a departure is buffered, its end
syn           sequence and whether it carried SYN
time          time of the latest departure
============= ================================================================

A departure whose index is not buffered takes a free entry. One whose index
is buffered with the same signature joins that entry. In its direction the
entry keeps the later of the two end sequences by the wraparound compare
and SYN from either, which equals applying both in turn while the end
sequences of one direction lie within half the sequence space. A departure
with another signature would have replaced the entry (section 5.2), so it
restarts the entry with itself alone, marks it changed and counts the
replacement in ``BANK_REPL``.

Every read-modify-write of an index takes the buffered entry of that index
out of the buffer and applies it ahead of its own request. It starts from
the entry as read, or from an empty one when the buffered entry is changed
or the entry read is not current for its first signature (which counts a
replacement). It then applies each buffered direction's departure by the
rules of section 5.2 and then the request. Where a buffered departure
writes ``next``, the request's compares take the buffered end sequence,
whose compares with the request's value are registered with it. The loop
thus gains the compare of the read ``next`` with the buffered one, made in
parallel with the request's own compare, and a select after both.

A read-modify-write slot that no request takes writes the lowest occupied
buffer entry back. A departure that the bank takes on the edge that
accepts a read-modify-write request comes after that request and does not
join the entry that the request takes out. The departure port is ready
while the entries in use, the departure being inserted and the one
arriving from the crossbar leave room for one more.

5.4 Crossbar
------------

The crossbar links the eight request streams (lane L direction D is stream
2L + D) to the banks. Each stream has an input queue. Its head request goes
to its bank. Each bank has two ports, each of which arbitrates round robin
among the streams whose heads address it. The read-modify-write port takes
a check every two cycles, and while the departure buffer is full a
departure as well. The departure port takes a departure on any cycle while
the buffer has room. A stream whose departure to a bank was taken in the
last cycle waits one cycle before its next request takes that bank's
read-modify-write slot, so that the departure is in the buffer when the
request reads it and the stream's own order holds. A stream's next request
is presented only when its head has been accepted, and both ports answer a
fixed number of cycles after acceptance, so each stream's responses return
in order. The input queue holds ten requests. It keeps room for the six
that a lane can send after ``tbl_req_*_ready`` falls, and the other four
keep a stream at full rate while its head waits for its bank.

5.5 Capacity
------------

With 64-byte frames at 100GbE line rate a direction offers one frame every
5.4 clk_root cycles, so the eight taps offer 1.48 segments a cycle against
the two read-modify-writes a cycle of the four banks. A check takes a
read-modify-write slot. A departure takes none when a request of its entry
follows while it is buffered, and one of its own, in a slot that no check
takes, when its entry is written back alone. The following table gives the
capacity measured on all eight taps at once on the RTL of commit 4cb1d74
(``make capacity-probe``, bench ``line_rate`` and ``table_reach``, record
R39), with frames of 60 bytes and every check granted at once unless
stated. Random connections are drawn with equal chance for every frame from
the tap's own, and each line-rate run of them presents 900 frames a tap.

======================================= ========= ===========================
Traffic                                 Requests  Frames lost
======================================= ========= ===========================
pure acknowledgments, 8 random          1         none of about 3,714 at line
connections a lane                                rate (seeds 1 to 4)
pure acknowledgments, 32 random         1         none of 36,000 (five draws)
connections a tap, eight in each bank             at each of seeds 1 to 64
data without ACK, each tap in turn over 1         none of 2,400 at line rate
eight connections, two in each bank
data with ACK, each tap in turn over    2         none of 7,200 at line rate,
eight connections, two in each bank               and none at one frame every
                                                  5.0 and 4.8 cycles
data with ACK, each tap in turn over 12 2         none of 7,200 at line rate
connections, three in each bank
data with ACK, each tap in turn over 16 2         464 of 7,200 at line rate
connections, four in each bank
data with ACK, each tap in turn over 32 2         1,956 of 7,200 at line rate
connections, eight in each bank
data with ACK, 8 random connections a   2         576 of 7,200 at line rate
tap, two in each bank
data with ACK, 32 random connections a  2         2,133 to 2,430 of 7,200 at
tap, eight in each bank                           line rate (seeds 1 to 64),
                                                  62 of 4,800 at one frame
                                                  every 8.1 cycles, none at
                                                  9.0 cycles
data with ACK, random connections, each 2         1 of about 3,715 at line
acknowledging data about 100 cycles               rate at seed 4, none at
earlier                                           seeds 1 to 3 and 5 to 8
======================================= ========= ===========================

Pure acknowledgments use 74% of the banks' slots. Each stream's requests
are answered in order, so a head that waits for a crowded bank delays the
stream's later answers, and the start rule holds both directions of a lane
together. The 32 slots of each descriptor queue (section 4.4) cover that
delay on every draw measured.

The buffer saves a departure's slot only while a request of its entry
follows before the entry must be written back. Connections taken in turn
return within the buffer's eight entries while a bank serves up to twelve
of them (three of each lane). With more, or with connections drawn at
random, departures are written back alone, and data with ACK tends to two
slots a segment. Random draws also bunch several streams on one bank, so
data with ACK on 32 random connections a tap keeps up at one frame every
9.0 cycles (60% of line rate) and not at 8.1. At line rate the first frame
that is lost leaves the segments that acknowledge it to their timeouts while
they hold their queues, so one loss can grow into many.

Data with ACK would keep up within one read-modify-write a segment only if
its check and its departure shared one. The bank would then hold the entry
that the check read until the departure arrives, 20.7 cycles later on
average, which is about eight entries a bank at line rate. A buffer of whole
entries needs 16 slots a bank to lose no frame with connections in turn,
still loses frames on random connections with 24, and puts the top above
89,000 synthesized cells with 16, against the 54,000 of section 1 (record
R37). Line rate for data with ACK on random connections, or on more than
twelve connections in turn a bank, is therefore not met, and the miss is
listed as open.

This figure assumes that the hash spreads the connections evenly over the
banks. Streams that all address one bank share its slots, and their taps
can then lose frames.

5.6 Table clear
---------------

The SRAMs are not reset. After rst each bank writes all 512 entries invalid,
both SRAMs together, in 256 clk_root cycles. Only the valid bit of a cleared
row is defined. The crossbar accepts no request until every bank has
finished. A request that finds an entry that is not current, a cleared one
included, replaces it and counts in BANK_REPL.

6. Protocol models
==================

Two Murphi models check the release protocol and the bank pipeline before
their RTL, and ``make model`` runs them. Their scope, what they leave out and
what they found are given in the protocol models document, and their
counterexamples are bench cases.

7. Floorplan
============

7.1 Lane
--------

The lane is a rectangle using M1 to M6. Taps enter on the west edge and the
output leaves on the east edge. The table interface, the register bus, the
clocks, the resets and the scan pins are on the north edge. The four SRAMs
stand in one row in the middle third, each direction's pair mirrored so that
both pin edges face one channel that holds that direction's write and read
registers. The tap receivers, gearboxes and header extraction fill the west
third, client above server. Release and output fill the east third.

The outline is sized for 53% utilization of the routed standard cells and
SRAMs. The floorplan stage derives it from the synthesized netlist's area
with 8% growth for repair and the clock tree, 5% for hold buffers, the scan
flops counted one by one, and about five hold buffers per SRAM input. The
height is fixed at 94.5 um of core, which holds an 84 um SRAM with its
halos and sets the top's lane pitch, so the width follows from the area
(311.5 um at run R04).

7.2 Top
-------

The top uses M1 to M7. From south to north it holds lane 0 (R0), lane 1 (R0),
the table strip, lane 2 (MX) and lane 3 (MX), so that every lane's north
edge faces the strip. The strip holds two rows of four SRAMs, each bank's
pair around its logic, with 10 um of rows between the SRAM rows for the
crossbar, whose queues and ports reach every bank. Channels between
partitions are at most 12 um wide and hold only wires, repeaters and clock
buffers. Bands along the west and east edges hold the port buffers.

8. Power
========

The lane has M1 and M2 rails and M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps over the whole die. The 3% static drop
is shared as 1.5% in the lane and 1.5% at the top. An SRAM counts 2.5 mW
(256x128) or 9 mW (256x256).

9. Timing
=========

Setup closes at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty is 3%
of each period for setup and 8 ps for hold, with 5% OCV.

The following table lists the port budgets of the top.

============== ========= ============ ==========================
Ports          Clock     Delay        Edge
============== ========= ============ ==========================
tapL_D_*       clk_div4  in 2.5 ns    west
outL_* (out)   clk_root  out 0.55 ns  east
outL_tready    clk_root  in 0.55 ns   east
reg_*          clk_div4  2.0 ns in    north
               (top)     and out
============== ========= ============ ==========================

The lane's budgets follow from these. A tap pin reaches its lane through the
top's edge band and about 1 um of channel, so the lane takes 2.6 ns of input
delay on ``tap_*`` against ``clk_div4_i``. The output path from a lane's
output register to the top's east edge crosses the lane's east pins and the
east band, so the lane keeps its own part of the path to 0.2 ns, so its output delay on
``out_*`` is 1.05 ns against clk_root and the rest is left to the top. ``out_tready`` enters the top's east
edge with 0.55 ns of input delay and reaches the lane's load enable through
a buffer in the band, so the lane takes 0.65 ns on it and has about 560 ps
for the enable tree of about 360 flops. The hold of that input at FF can ask
for more delay in the band than the 0.1 ns left to the top. The top's routed
ECO then adds delay buffers there only as far as the input's setup at SS,
with the lane's timing view, keeps 10 ps (three buffers on lanes 0 and 1 in
R33). Every other lane port is driven and
received by a flop and is timed at 50% of its clock period at each level. In
shift mode every port is timed at 50% of the scan_clk period.

The lane's tap clock ``clk_div4_i`` is defined as clk_div4 divided by one,
so the tap to gearbox crossing stays a synchronous path. The lane's own views
see that clock start at its port, because the loop out through
``clk_div4_o`` and the channel has no path inside the lane. Only the top's
flat timing sees the loop, so the tap registers' clock must arrive within
the crossing skew of the lane's clk_div2 registers once the loop is counted.

Cells may use SLVT for at most 28% of the cells. LVT is unrestricted and
gives the flops and clock buffers.

10. Unit interfaces
===================

10.1 Front end to back end
--------------------------

Each direction's front end (tap receiver, gearbox, header extractor) hands
the back end two streams in the clk_div2 domain. Every signal is driven by a
clk_div2 register.

================ ====== ==========================================================
Signal           Width  Meaning
================ ====== ==========================================================
gb_valid         1      a 256-bit beat in this clk_div2 cycle
gb_first         1      first beat of a frame
gb_last          1      last beat of a frame
gb_data          256    beat bytes, byte 0 in bits 7:0
gb_keep          32     byte enables
gb_user          64     frame timestamp, valid with gb_first
hx_valid         1      one descriptor, one cycle, once per frame in frame order
hx_tcp           1      the frame is TCP (section 4.2)
hx_syn           1      SYN flag
hx_fin           1      FIN flag
hx_ack_flag      1      ACK flag
hx_pure_ack      1      TCP with no payload, no SYN and no FIN
hx_seq           32     sequence number
hx_end_seq       32     end sequence (section 4.2)
hx_ack           32     acknowledgment number
hx_dir           1      table direction
hx_bank          2      table bank
hx_index         9      table index
hx_sig           32     key signature
================ ====== ==========================================================

``hx_valid`` comes after the frame's ``gb_last`` and before the next frame's
descriptor, at most 6 clk_div2 cycles after ``gb_last``. A frame gives one
descriptor whatever its length or content.

10.2 Tap receiver to gearbox
----------------------------

The tap receiver registers {tvalid, tdata, tkeep, tlast, tuser} in the
clk_div4_i domain with a toggle bit that flips whenever a beat is captured.
It drops the beats of a frame whose start it did not see. The gearbox takes
a beat when the toggle bit has changed since its last clk_div2 edge.

10.3 Wrappers
-------------

================ ====================================================================
Wrapper          Ports
================ ====================================================================
bcm_sram_256x128 clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
bcm_sram_256x256 clk, ce, we, addr[7:0], wdata[255:0], rdata[255:0]
bcm_clk_gate     clk_i, en_i, test_en_i, clk_o
bcm_clk_mux      clk0_i, clk1_i, sel_i, clk_o (clk1_i when sel_i is 1)
bcm_clk_div      clk_i, rst_i, scan_mode_i, clk_div2_o, clk_div4_o, phase_o[1:0],
                 rst_o; parameter HAS_DIV2
================ ====================================================================

``bcm_clk_div`` registers ``rst_i`` once (the third flop from the rst pin)
and gives that register on ``rst_o`` to the clk_root logic.
