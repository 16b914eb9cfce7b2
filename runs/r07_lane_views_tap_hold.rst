.. ===========================================================================
.. r07_lane_views_tap_hold.rst : lane views and the tap hold at the top
.. ===========================================================================

======================================
R07 Lane views and tap hold at the top
======================================

1. Result
=========

After the fixes of record R06 the lane was rebuilt from its clock tree stage
and the top from placement. A partial sign-off of the lane (slack, clocks,
electrical and sdc) passed slack with 36 of 36 items and electrical with 13
of 13. The top then routed with no violation and closed on the routed wires
in four ECO rounds, one session a mode and corner.

================ ================= ================= ==========================
Top ECO round    Setup (ps)        Hold before (ps)  Hold after (ps)
================ ================= ================= ==========================
func, SS         -0.8              +22.5             +22.5
func, FF         +236.9            +7.4              +19.9
shift, FF        +3,829.0          +14.7             +20.5
shift, SS        +2,923.9          +37.3             +37.4
================ ================= ================= ==========================

2. Cause
========

On the first top route every tap bit of every lane missed hold by about
110 ps at SS (2,938 endpoints), and the routed shift round ran out of hold
buffers. Two causes stood behind it.

* The lane's timing view had no arc from clk_root to clk_div4_o, so the
  top's clocks on that pin started with no latency, about 0.7 ns early.
* The top counts the tap budget from the lane's clk_div4_i pin, which is the
  only register it sees, while the view's tap hold arcs held the lane's tap
  tree, about +130 ps at FF. The lane had held its taps from the tap
  registers' mean arrival only.

The shift round loaded both corners in one session, so the divided clocks
took the slow corner's latency up to their dividers at the fast one, and
hold repair chased about 900 misses that one corner alone does not have.

3. Fixes
========

The views now carry the clk_root to clk_div4_o arc, measured on the routed
lane at each corner (rise 208.0 ps at SS, 120.3 ps at FF). The lane's tap
inputs are held from the pin's edge as well, with the minimum input delay
counted back by the tap tree, and the HB4 delay cell is freed for hold
repair: 6,195 of them went in, and the view's tap hold arcs fell to about
-60 ps at FF. The top's ECO runs one session a mode and corner.
