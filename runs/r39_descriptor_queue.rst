.. ===========================================================================
.. r39_descriptor_queue.rst : whole run with 32-slot descriptor queues
.. ===========================================================================

==================================================================
R39 Whole run with descriptor queues of 32 slots, commit 41b0ada
==================================================================

1. Cause and fix
================

At line rate with 64-byte pure acknowledgments on 32 random connections a
tap, the banks are 74% busy. A draw that crowds a bank delays the checks of
the streams that use it, and each stream is answered in order, so a
direction's answers fall behind its frames for a few hundred cycles. The
start rule holds both directions of a lane together. With 16 slots a
direction the queue filled and the next frame was lost: the line_rate run's
five draws of pure acknowledgments (seed 1) lost 14 of 36,000 frames, and
the capacity probe lost 154 at 32 of its 64 seeds.

Commit b441dd6 gives each direction 32 slots (specification 4.4). A monitor
in a scratch copy of the release engine read the queue's largest occupancy
in the line_rate run with the earlier single draw of pure acknowledgments,
at seeds 1 to 64: at most 21 slots, in that phase, and none of 7,200 frames
lost at any seed. The queues add 6,434 flops, and the lane synthesizes to
54,983 cells against its limit of 56,000. At the requirements' 53% routed
utilization the lane's die grows from 324.270 x 96.120 um to 399.978 x
96.120 um (38,446 um2), above the goal of 31,200 um2 that was derived from
the content before the change. The goal is listed as open
(``signoff/pending``, design review T12). The top's die follows the lane's
width, from 340.902 x 617.220 um to 416.610 x 617.220 um, and its feed
points were written again for it.

The first layout of the 32-slot lane failed sign-off's electrical check on
one item: setup repair at global route had removed rst's port buffer and
left two gates on the port. The lane's setup repairs now run without buffer
removal (commit 8b4fcf2), and the run below passes the item.

2. Run
======

``make signoff`` ran on a clean checkout of commit 41b0ada, beside the
project's own folder, with an empty build folder and an empty HOME, from
07:29 to 10:59 UTC on 2026-12-26 (3 h 30 min). The lines are in
``runs/reports/r39_signoff.txt``.

The lane gives SIGNOFF OPEN with 27 checks passed: its one open check is
goals, on the die area above, which stands in ``signoff/pending``. The top
gives SIGNOFF OPEN with 28 checks passed: its one open check is levels,
which reads the lane's verdict. The top's sign-off took 8,896 s, of which
the two SDC audits bind the run as before.

The own netlist checks of both levels pass (scan shift of every chain,
four-state reset, divider alignment, cell reports). Flat timing has no
negative slack (setup +55.2 ps at func SS, hold +6.5 ps at func FF and
shift FF) but misses seven clock limits at func SS, and crossing skew
reports ten pairs over 100 ps, so ``make signoff`` ended with exit 1:

* clk_root skew through both levels is 158.0 ps (limit 100). Each lane
  spans 120.0 ps in flat timing, because the clock pin of one SRAM
  (``g_buf[0].u_seg_buf.u_ram_lo``) hangs on a tree net 111.7 ps ahead of
  its input registers: the lane's tree step found no tree buffer within its
  40 um search radius nearer the target of 40 ps ahead (``cts.log``: inputs
  at 354.9 ps, clock on ``clknet_leaf_8_clk_root`` at 243.2 ps). The lanes'
  clk_root pins also spread by 38.0 ps (lane means 578.9 to 616.9 ps).
* clk_div2 of lane 3 has a mean of 701.4 ps against the range of 600 to
  700 ps, since lane 3's pin is the latest.
* Crossing skew is 100.4 to 100.7 ps on eight clk_div2 to clk_root data
  pairs from each lane's client gearbox to its server segment buffer, and
  121.0 and 104.0 ps on two scan links, from lane 2 to lane 3 and from lane
  3 to the top. Inside the lane the worst crossing reads 89.5 ps (``make lane-clocks`` gives the lane's clk_div2 75.2 ps
  after clk_root, against about 65 ps before).

The lane's sign-off, with its own clocks check, and the top's pass these
clocks, since they time each level alone; the targets above are the
project's own through both levels. Balancing them needs the lane's SRAM
clock attachment and the top's clock balance reworked for the wider lane,
and a whole run after that; neither was done in this session.

The bench changed after 41b0ada: the table run gained the fair share case,
which catches the crossbar mutant that survived this run's top mutants
(27 of 30, ``u_xbar.g_arb[0].u_pick.after_last[3]`` stuck at 1). The bench,
coverage, mutants and gatesim checks of both levels ran again on commit
151d8d7, whose RTL, constraints and layout scripts are 41b0ada's, on the
netlists of this run: all passed, with top mutants 28 of 30 and 20 of 20 in
control logic, lane mutants 30 of 30 and 19 of 20, and 100% of lines and
branches at both levels.

3. Results
==========

The following table gives the figures against R38, the last whole run, on
the 16-slot RTL.

====================================== ================== ==================
Figure                                 R38                R39
====================================== ================== ==================
bcm_lane sign-off                      PASS, 28 checks    OPEN, 27 passed
bcm_lane setup, hold (ps)              +56.2, +7.6        +46.8, +6.5
lane synthesized cells (sign-off)      43,578             54,979
lane die (um)                          324.270 x 96.120   399.978 x 96.120
lane utilization, routed               52.6%              52.5%
lane power at TT (mW)                  28.29              29.83
lane drop, VDD and VSS                0.30%, 0.37%       0.29%, 0.33%
bcm_top sign-off                       PASS, 29 checks    OPEN, 28 passed
bcm_top setup, hold (ps)               +13.7, +13.1       +87.6, +10.4
top die (um)                           340.902 x 617.220  416.610 x 617.220
power at TT, top with four lanes (mW)  213.60             219.91
top drop, VDD and VSS                  0.93%, 0.89%       0.97%, 1.04%
mutants, top                           28 of 30, 20 of 20 27 of 30, 20 of 20
mutants, lane                          30 of 30, 19 of 20 30 of 30, 19 of 20
lane clk_root insertion, skew, SS (ps) 311.2, 37.9        372.0, 47.0
lane crossing skew, SS (ps)            68.7               89.5
placed cells with four lanes           368,674            442,908
top synthesized cells (sign-off)       48,752             48,913
flat timing setup, func SS (ps)        +6.4               +55.2
flat timing hold, func FF (ps)         +7.7               +6.5
clk_root mean, skew, SS (ps)           609.4, 67.6        595.8, 158.0
lanes' clk_div2 registers, SS (ps)     653.5 to 681.8     657.8 to 712.7
crossing skew, SS and FF (ps)          75.7, 36.8         121.0, 71.0
====================================== ================== ==================

4. Failed or unchecked
======================

* The lane's die is 23% above its goal (``signoff/pending``).
* Data with ACK at line rate on random connections, or on more than twelve
  connections in turn a bank, still loses frames (``make capacity-probe``
  on the main build at commit a4b961a: 2,133 to 2,430 of 7,200 on 32 random
  connections a tap; specification 5.5 and ``signoff/pending``).
* Two of the top's mutants and one of the lane's control mutants survive,
  as in R38 (README, Known weaknesses).
* Flat timing misses seven clock limits and crossing skew ten pairs
  (section 2), so the commit is not signed off through both levels.
* The lane's own crossing skew rose to 89.5 ps against its limit of 100 ps.
* ``make view-compare`` did not run on this build, so the integration
  notes' comparison of the top's views with flat timing is R36's.

After the run, one trial in the project's own build (commit 2a97dc4 with
the SRAM clock's search radius at 80 um in place of 40, not committed)
placed the four SRAM clocks 31 to 46 ps ahead of their input registers and
gave the lane a clk_root skew of 42.8 ps at SS. The lane's clk_div2 still
lagged clk_root by 76.9 ps and its worst crossing read 91.8 ps, and the top
was not laid out on that lane, so the trial shows the cause of the lane's
120 ps span and leaves the crossings and the top's balance open.
