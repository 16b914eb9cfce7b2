.. ===========================================================================
.. r37_table_capacity.rst : table capacity on random connections
.. ===========================================================================

====================================================================
R37 Table capacity on random connections, and an entry buffer trial
====================================================================

1. Runs
=======

The line_rate run gained two phases on random connections, which
``make capacity-probe`` turns on (netlist checks, section 6.4). Each tap
has 32 connections of its own, eight in each bank, and each of its 900
frames of 60 bytes picks one at random. The first phase sends data with ACK
and PSH that acknowledges the other side's warm-up segment, so that every
check is granted at once, and the second sends pure acknowledgments. Both
ran on the RTL of commit 0161fce, which is that of R36, on 2026-12-25.

Three more runs looked for a repair, none of which is kept in the RTL.

* A monitor in a scratch copy of the bank printed, for every check, the
  cycles from its acceptance to the next departure of its entry and
  direction, and counted the entries between the two (``table_reach``
  with eight connections of each lane in each bank, seed 1).
* The bank's departure buffer was replaced by an entry buffer
  (``runs/r37_entry_buffer.patch``, on ``rtl/bcm_bank.sv`` of commit
  0161fce). A read-modify-write leaves its entry in a slot of the buffer
  instead of writing it back, a departure joins the slot of its entry,
  and the buffer writes an entry back once a departure has joined it, or
  any while it is nearly full. A data segment's check and departure then
  share one read and one write. The trial ran with 8, 12, 16 and 24
  slots a bank. With 8 it passed the bench's table and workload runs. It
  was not run against the bank model, and its timing was not judged.
* Synthesis of the top, without the lane's timing view, with the
  departure buffer of 4 and 8 entries and with the entry buffer of 8, 12,
  16 and 24 slots.

2. Results
==========

The following table gives the frames lost on the present RTL. The random
rows are seeds 1 to 16 (``make capacity-probe``).

============================================= ==========================
Traffic                                       Lost
============================================= ==========================
data with ACK, 32 random connections a tap,   2,307 to 2,477 of 7,200
line rate                                     (2,455 at seed 1)
data with ACK, 8 random connections a tap     741 of 7,200
(two a bank), line rate
data with ACK, 32 random connections a tap,   172 of 4,800
one frame every 8.1 cycles
data with ACK, 32 random connections a tap,   none of 4,800
one frame every 9.0 cycles
pure acknowledgments, 32 random connections   3 of 7,200 at seed 1, none
a tap, line rate                              at seeds 2 to 16
============================================= ==========================

The monitor gave a mean of 20.7 cycles from a check to its departure at
one frame every 9.0 cycles (none shorter than 19), and 20.6 cycles at 8.1
cycles. A bank then held 4.6 and 5.1 such entries on average, six at
most. At line rate the same interval gives 7.7 entries a bank.

The following table gives the entry buffer trial at line rate, seed 1,
against the present departure buffer of eight entries.

=============================== ======= ======= ======= ======= =======
Frames lost                     present 8 slots 12      16      24
=============================== ======= ======= ======= ======= =======
line_rate run B (two a bank in  0       1,085   0       0       0
turn)
16 in turn, four a bank         614     2,086   1,111   0       0
(table_reach)
32 in turn, eight a bank        2,333   2,445   900     0       0
(table_reach)
32 random a tap, data with ACK  2,455   2,532   1,742   699     92
32 random a tap, pure           3       3       3       3       3
acknowledgments
top synthesized cells           48,963  63,255  76,532  89,212  119,753
=============================== ======= ======= ======= ======= =======

With the departure buffer at four entries the top synthesizes to 41,239
cells, so an entry of the present buffer costs about 480 cells, and a
slot of the trial's buffer, which holds a whole entry, 830 to 950.

3. Diagnosis
============

The four banks do two read-modify-writes a cycle, and the eight taps offer
1.48 segments a cycle at line rate. Data with ACK sends a check and a
departure. The departure buffer saves the departure's read-modify-write
only when a request of its entry follows while it waits, which at random
over 32 connections a tap is about 170 cycles later, far beyond what
eight entries hold. Each such segment then costs two read-modify-writes,
2.96 a cycle against 2, and frames are lost. Two random connections a tap
in each bank lose frames too, because random draws bunch departures on one
bank.

Within one read-modify-write a segment, the check and the departure of a
segment must share one, so the bank must keep the entry that the check
read until the departure arrives, 20.7 cycles later. The trial shows that
this works once the buffer holds enough entries, 16 a bank for 32
connections in turn, but that random connections still lose frames with
24, and that 16 slots put the top at 89,212 synthesized cells, against the
54,000 that sign-off accepts (specification, section 1).

Pure acknowledgments lose 3 frames at seed 1 with every table tried. They
use 74% of the banks' slots. Each stream's requests are answered in order,
so a head that waits for a busy bank holds the stream's other requests,
and a draw that bunches several streams on one bank fills a lane's
descriptor queue. A larger buffer in the bank does not change that.

4. Decision
===========

No repair fits the design's limits, so the RTL is unchanged and the
random phases stay out of the sign-off bench, where they would fail every
run. ``make capacity-probe`` runs them and fails, and the miss stands in
``signoff/pending`` (``table_capacity``) and in specification 5.5. A
repair needs a change of the requirements: more cells at the top for an
entry buffer of at least 24 slots a bank, or more table bandwidth than one
read-modify-write every two cycles in each bank, for instance a second
access each cycle on the SRAM that the loop does not use. Either needs a
new review of the table (design review, section 7).
