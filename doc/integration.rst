.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Oristano-BCM integration notes
================================

1. Block
========

Oristano-BCM is delivered as one hard macro, ``bcm_top``, which holds four
copies of the hardened lane ``bcm_lane`` and the shared connection table.
The top uses M1 to M7 and the lane M1 to M6. Signals enter and leave on
the die edges named in the interface specification, section 2.

2. Views
========

``make handoff`` builds the delivery views from a clean checkout. The
following table lists them.

================= ====================================================
View              Contents
================= ====================================================
GDS               top with the lane's GDS merged
LEF               abstract of the top, and of the lane
Liberty           the lane's timing views at SS, TT and FF
Netlist           final netlists of both levels
SPEF              parasitics of both levels at each corner
SDC               func and shift constraints of both levels
================= ====================================================

The lane's Liberty views are written one corner a session. Each holds an
added clock-to-output arc from clk_root to clk_div4_o, with the delay and
slew measured on the routed lane, because the timing model leaves that arc
out and the top's generated clocks on clk_div4_o would otherwise start with
no latency. The tap inputs are repaired for hold from the clk_div4_i pin's
edge as well as from the tap registers' mean arrival, so that the view's tap
hold arcs stay near zero at the top.

3. Clocks
=========

All clocks derive from clk_root and keep a fixed phase after rst. The
following table lists each clock of the constraints, its master, and the
crossings that it times. Every crossing is a timed synchronous path with
no exception.

================ ====== ===================================== ===================================
Clock            Level  Source and master                     Crossings timed
================ ====== ===================================== ===================================
clk_root         both   port clk_root                         master of all below
clk_div2         lane   divide by 2 of clk_root, on the       clk_div4_i to clk_div2 (tap
                        divider's bypass mux output           registers to gearbox); clk_div2 to
                                                              clk_root (gearbox and header
                                                              extractor to segment buffer and
                                                              release); clk_root to clk_div2
                                                              (domain reset)
clk_div4         lane   divide by 4 of clk_root, on the       drives clk_div4_o only
                        divider's bypass mux output
clk_div4_o       lane   divide by 1 of clk_div4, on the port  none (a forwarded clock)
clk_div4_i       lane   port clk_div4_i, in clk_div4's phase, clk_div4_i to clk_div2 (tap data);
                        with the loop through clk_div4_o and  clk_root to clk_div4_i (domain
                        the channel as its source latency     reset)
clk_div4         top    divide by 4 of clk_root, on the top   register port to clk_root and back
                        divider's bypass mux output
clk_div4_laneL   top    divide by 4 of clk_root, on lane L's  tap ports of lane L
                        clk_div4_o pin
clk_div4_w       top    divide by 1 of clk_div4, on the port  none (forwarded to the MACs)
clk_div4_n       top    divide by 1 of clk_div4, on the port  none (forwarded to the register
                                                              master)
scan_clk         both   port scan_clk (clk_root in the lane), shift paths only
                        shift mode only
================ ====== ===================================== ===================================

The insertion delay from the clk_root pin is at most 600 ps to clk_root
registers and 700 ps through a divider, to match the engines' clock tree.
The forwarded clocks leave the top with the phase of the internal clk_div4,
and the tap and register port budgets of the interface specification,
section 2.5, count from their rising edges.

The built design misses the insertion limits at SS. In run R11, flat timing
of both levels read clk_root registers at 718.4 to 801.0 ps and the lanes'
clk_div2 registers up to 862.2 ps, with 82.6 ps of skew in the clk_root
domain. FF is within the limits, at 440.5 to 495.1 ps for clk_root registers.
An integrator who balances the engines' tree against this block should take
the flat figures, not the lane views. With the views, the top's own timing
session put its registers level with the lanes' latest. Flat timing put
them about 50 ps later (record R11).

The study layout of record R17, with SLVT clock trees and a shorter root
path, met the limits in flat timing: clk_root registers at 508.6 to
592.3 ps at SS with 83.7 ps of skew, and divided registers up to 625.6 ps.
It is not signed off. The flat figures are again the ones to take: there
the top's registers sit about 20 ps after the lanes' mean, which the top's
own session, on the views, can't see.

4. Reset and start-up
=====================

rst must be held for at least 16 clk_root cycles with clk_root running.
It aligns every divider, and after it each bank clears its 512 entries in
256 clk_root cycles, during which table requests wait. Tap frames are
ignored in reset, and out_tvalid and reg_ack stay low. A lane's software
reset (LANE_SRST) drains the lane before it resets it and leaves the other
lanes running. Software polls LANE_STATUS until the lane's busy bit falls
before it accesses the lane again.

5. Scan
=======

In shift mode scan_mode and scan_en are 1, and scan_clk clocks every flop
through the root mux and the dividers' bypass muxes. Each of the eight
chains threads the top's own flops and then the matching chain of lanes 0
to 3. Every scan flop has only an inverted output, so a chain inverts once
per flop. The scan shift check gives each chain's length and inversion.

Change scan_mode only while rst is high, and after leaving scan mode hold
rst for at least 16 clk_root cycles with clk_root running, as at start-up.
Two reasons bind. When scan_mode falls, each divider's bypass mux switches
from scan_clk to its divider register, and a divided clock rises wherever
that register is high while scan_clk is low. And capture cycles in scan mode
clock every domain at one rate, so the crossings' phase rules do not hold:
a frame of two gearbox beats can lose one, and the release engine's frame
count can leave its legal range, from which only rst brings it back. The
bench's scan capture run enters and leaves scan mode in this way.

6. Power
========

The lane's supply pins are its M6 straps. The top's M7 straps cover the die
and are joined to the lanes' pins and the top's own M5 and M6 grid. The
static drop limit of 3% is shared as 1.5% in each lane and 1.5% at the top,
counting 2.5 mW per 256x128 SRAM and 9 mW per 256x256 SRAM.

The chip's grid above M7 must feed the top on every M7 strap. Its M8 straps
must cross the die at most 20 um apart for each net and be joined to each
M7 strap of their net that they cross. Sign-off takes those crossings as
ideal supplies, so the drop in the chip's M8 and above counts against the
chip's own budget. The following table gives the top's M7 straps and the
M8 positions for which the top's drop was computed.

============ ============================ ============================
Net          M7 strap centres (um)        M8 strap centres (um)
============ ============================ ============================
VDD          x = 3.546 + 5.4 k, k = 0..62 y = 10.0 + 20 j, j = 0..29
VSS          x = 2.810 + 5.4 k, k = 0..62 y = 20.0 + 20 j, j = 0..29
============ ============================ ============================

Each M7 strap is 0.544 um wide and runs the full height of the core. The
drop was computed for these M8 positions only, on the top of run R18, whose
die was 328.428 x 608.310 um. The top of run R19 is 340.902 x 608.310 um,
with two more M7 straps of each net, and its drop has not been computed.
