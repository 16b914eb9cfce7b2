.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

==========================
Oristano-BCM interfaces
==========================

1. Conventions
==============

L is a lane number, 0 to 3, and D is ``c`` (client tap) or ``s`` (server
tap). Every stream port follows AXI4-Stream, except that the taps have no
tready. Each port group is synchronous to the clock given in its table.

2. bcm_top ports
================

2.1 Taps (west edge, clk_div4)
------------------------------

The following ports exist for each lane L and direction D.

==================== ===== ====== ============================================
Port                 Dir   Width  Meaning
==================== ===== ====== ============================================
tapL_D_tvalid        in    1      beat valid
tapL_D_tdata         in    512    frame bytes, byte 0 in bits 7:0
tapL_D_tkeep         in    64     byte enables, contiguous from bit 0
tapL_D_tlast         in    1      last beat of the frame
tapL_D_tuser         in    64     frame timestamp, read on the first beat
==================== ===== ====== ============================================

A tap cannot be stalled. A beat is taken in every clk_div4 cycle in which
tvalid is high. A frame that meets a full buffer or descriptor queue is
dropped whole and counted (section 4).

2.2 Merged outputs (east edge, clk_root)
----------------------------------------

==================== ===== ====== ============================================
Port                 Dir   Width  Meaning
==================== ===== ====== ============================================
outL_tvalid          out   1      beat valid
outL_tready          in    1      engine ready
outL_tdata           out   256    beat bytes
outL_tkeep           out   32     byte enables, all ones but on the last beat
outL_tlast           out   1      last beat of a segment
outL_tid             out   1      0 client direction, 1 server direction
outL_tuser           out   64     corrected timestamp of the segment
==================== ===== ====== ============================================

A beat transfers in each cycle in which tvalid and tready are both high.
Once tvalid is high it stays high, with all other outputs unchanged, until
the beat transfers. Beats of the two directions interleave, and each
direction's beats form whole segments in order.

2.3 Register port (north edge, clk_div4)
----------------------------------------

==================== ===== ====== ============================================
Port                 Dir   Width  Meaning
==================== ===== ====== ============================================
reg_req              in    1      access request
reg_we               in    1      1 write, 0 read
reg_addr             in    16     register address (32-bit words)
reg_wdata            in    32     write data
reg_ack              out   1      access complete, one cycle
reg_rdata            out   32     read data, valid with reg_ack
==================== ===== ====== ============================================

The master raises reg_req with reg_we, reg_addr and reg_wdata and holds them
until the cycle in which reg_ack is high. reg_ack is high for exactly one
clk_div4 cycle for each access, and reg_rdata is valid in that cycle for a
read (0 for a write). reg_ack is high at most four clk_div4 cycles after the
first cycle in which reg_req is high. It is high after three cycles when the
top completes the access itself, and after four for a lane register. The
master may present its next access in the cycle after reg_ack. One access is
in progress at a time.

2.4 Clock, reset and test (north edge)
--------------------------------------

==================== ===== ====== ============================================
Port                 Dir   Width  Meaning
==================== ===== ====== ============================================
clk_root             in    1      800 MHz root clock
scan_clk             in    1      100 MHz shift clock
rst                  in    1      reset, active high, synchronous to clk_root
scan_mode            in    1      1 selects shift mode
scan_en              in    1      scan shift enable
scan_in              in    8      scan chain inputs
scan_out             out   8      scan chain outputs
clk_div4_w           out   1      forwarded clk_div4, west edge (taps)
clk_div4_n           out   1      forwarded clk_div4, north edge (registers)
==================== ===== ====== ============================================

2.5 Clock relations at the boundary
-----------------------------------

Tap and register transfers are timed against the clk_div4 edges that the
chip forwards on ``clk_div4_w`` and ``clk_div4_n``. A tap beat must be stable
from 2.5 ns after a rising edge of ``clk_div4_w`` until the next rising edge,
and the register port's inputs from 2.0 ns after a rising edge of
``clk_div4_n``. The register port's outputs change at most 2.0 ns before the
next rising edge. The rising edges of both outputs coincide with clk_div4 at
the registers within the chip's clock skew, and are fixed in phase after
every rst.

Both outputs keep running while rst is high. The release of a reset brings
the dividers into phase by stretching at most one period, by up to three
clk_root cycles (3.75 ns), and never gives a period shorter than 5.0 ns or a
high or low phase shorter than 2.5 ns. After the release, both outputs are
high from the fourth clk_root edge counted from the first one that samples
rst low, and rise on every fourth edge after it.

3. bcm_lane ports
=================

The lane has the tap and output ports of section 2 without the lane number
(``tap_D_*``, ``out_*``), and the ports below. Every port except the taps,
the clocks and out_tready is driven by a flop and received by a flop.

==================== ===== ====== ============================================
Port                 Dir   Width  Meaning
==================== ===== ====== ============================================
clk_root             in    1      root clock (scan_clk in shift mode)
clk_div4_o           out   1      the lane's clk_div4, to the channel
clk_div4_i           in    1      clk_div4 from the channel, clocks tap capture
rst                  in    1      reset, two flops after the top's rst pin
srst                 in    1      software reset request
srst_busy            out   1      lane draining or held in software reset
scan_mode            in    1      shift mode
scan_en              in    1      scan shift enable
scan_in              in    8      scan chain inputs
scan_out             out   8      scan chain outputs
tbl_req_D_valid      out   1      table request valid
tbl_req_D_ready      in    1      crossbar can take requests
tbl_req_D_data       out   111    request word (specification section 5.2)
tbl_rsp_D_valid      in    1      response valid
tbl_rsp_D_data       in    2      {kind, grant}
rbus_req             in    1      register access, one cycle
rbus_we              in    1      1 write, 0 read
rbus_addr            in    12     lane register address
rbus_wdata           in    32     write data
rbus_ack             out   1      access complete, one cycle
rbus_rdata           out   32     read data, valid with rbus_ack
==================== ===== ====== ============================================

A table request transfers in each cycle in which tbl_req_D_valid is high.
``tbl_req_D_ready`` is registered at both ends, so the lane may send up to
four requests after it falls. Responses return in request order, one for
each request. A register access is a one-cycle ``rbus_req`` and is answered
by a one-cycle ``rbus_ack`` a few cycles later. The top issues one access at
a time.

4. Registers
============

4.1 Address map
---------------

``reg_addr[15:12]`` selects the block and ``reg_addr[11:0]`` the register.
Block 0 is the top and blocks 1 to 4 are lanes 0 to 3. An address that holds
no register reads 0 and ignores writes.

4.2 Top registers
-----------------

=========== ============== ====== ======== =====================================
Address     Name           Access Reset    Meaning
=========== ============== ====== ======== =====================================
0x0000      TOP_ID         RO     BC4D0100 identification
0x0001      LANE_SRST      RW     0        bit L: software reset of lane L
0x0002      LANE_STATUS    RO     0        bit L: lane L srst_busy; bit 8:
                                           table clear in progress
0x0010+b    BANK_REQS_b    RC     0        requests served by bank b
0x0014+b    BANK_REPL_b    RC     0        entries replaced in bank b
=========== ============== ====== ======== =====================================

4.3 Lane registers
------------------

=========== ============== ====== ======== =====================================
Address     Name           Access Reset    Meaning
=========== ============== ====== ======== =====================================
0x000       LANE_ID        RO     BC4D0200 identification
0x001       SKEW_C         RW     0        signed skew added to client tuser
0x002       SKEW_S         RW     0        signed skew added to server tuser
0x003       TIMEOUT        RW     256      hold timeout, clk_root cycles
                                           (bits 15:0)
0x004       RECHECK        RW     16       recheck interval, clk_root cycles
                                           (bits 7:0, 0 counts as 1)
0x010       FRAMES_C       RC     0        client frames taken at the tap
0x011       FRAMES_S       RC     0        server frames taken at the tap
0x012       DROPS_C        RC     0        client frames dropped whole
0x013       DROPS_S        RC     0        server frames dropped whole
0x014       LOST_C         RC     0        client frames lost with a full queue
0x015       LOST_S         RC     0        server frames lost with a full queue
0x016       BYPASS_C       RC     0        client non-TCP frames released
0x017       BYPASS_S       RC     0        server non-TCP frames released
0x018       HOLDS_C        RC     0        client hold answers
0x019       HOLDS_S        RC     0        server hold answers
0x01A       TIMEOUTS_C     RC     0        client segments released by timeout
0x01B       TIMEOUTS_S     RC     0        server segments released by timeout
0x01C       SEGS_OUT       RC     0        segments sent on the output
=========== ============== ====== ======== =====================================

A counter (RC) counts up and wraps at 2^32. A write of any value clears it.
A read leaves a counter unchanged. FRAMES_C and FRAMES_S count every frame
taken at the tap, including frames later dropped or lost. A frame ignored in
reset is not counted. Bits that a register does not hold read 0.

BANK_REQS counts each check and departure when it is answered, so a bank
adds up to two in one cycle. BANK_REPL counts a replacement when the bank
writes the entry, which for a departure waiting in the bank's departure
buffer (specification 5.3) is when the entry leaves the buffer. A read
taken in between does not yet include it, and a bank adds up to three in
one cycle.

5. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

================================= ============================================
Case                              Outcome
================================= ============================================
Two streams, one table entry, one Two checks: the bank's round robin takes
cycle                             one of them, and the other follows two
                                  cycles later and sees the first one's
                                  update. A check and a departure: the
                                  check waits for the bank's next
                                  read-modify-write slot and the departure
                                  enters the departure buffer on any cycle,
                                  so the departure goes first in one cycle
                                  of two and both are taken together, the
                                  check first, in the other. Two
                                  departures: applied in the order taken.
                                  In every case which one goes first is
                                  free.
Check and departure of one        Applied in the order in which the bank
connection                        accepts them. A check accepted after a
                                  departure sees its next sequence; one
                                  accepted before sees the old value and
                                  may be answered hold, then granted by a
                                  recheck.
Eight streams on one bank         The bank takes one check every two cycles
                                  and one departure every cycle, each round
                                  robin from the stream after the last one
                                  served. While its departure buffer is
                                  full, departures share the checks' slot
                                  in the same round robin. Each stream waits
                                  at most seven turns of its port.
Departure and check on one stream The departure is sent first.
in one cycle
SYN-ACK check and the other       A SYN-ACK granted on the departed SYN
direction's departed flag         leaves the client's departed flag set, so
                                  server segments that acknowledge the SYN
                                  are granted without the timeout and are
                                  not counted in TIMEOUTS_S. A SYN-ACK
                                  answered hold clears both flags.
Register write while its counter  A write acts on the second clk_root edge
updates                           after the clk_div4_n edge that samples
                                  reg_req (top register) or on the fifth
                                  (lane register). It clears the counter,
                                  and the events of the clk_root cycle that
                                  ends on that edge still count, so the
                                  counter reads their number (1, or up to 2
                                  for BANK_REQS and 3 for BANK_REPL).
Register write to SKEW, TIMEOUT   SKEW and TIMEOUT take effect for slots
or RECHECK during traffic         reserved, or holds that start, after the
                                  write. RECHECK takes effect from the next
                                  hold answer, or from the next slot to
                                  reach the head.
Register access in the first      Completed normally, because the port's
cycle after rst ends              domain is out of reset in that cycle.
Register access to a lane in      Completed by the top: a read returns 0 and
srst or srst_busy                 a write is ignored.
Register access in the first      Completed by the lane, because srst_busy
cycle after a lane's srst_busy    falls only when the lane's reset has
falls                             ended.
Tap frame and lane reset          A frame in progress when a reset starts is
                                  dropped. A frame whose first beat came
                                  during reset is ignored to its tlast.
                                  After rst, the first frame taken is one
                                  whose first beat is captured on the
                                  clk_div4_w edge 19 clk_root edges after
                                  the first edge that samples rst low (the
                                  fifth edge of phase 0, counting the one at
                                  which phase 0 begins) or later.
================================= ============================================
