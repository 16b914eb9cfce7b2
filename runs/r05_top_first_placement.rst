.. ===========================================================================
.. r05_top_first_placement.rst : first placement of the top
.. ===========================================================================

==============================
R05 First top placement
==============================

1. Result
=========

The top was placed with the lane's placed-stage views (``make top-place``).
The die is 328.1 x 608.3 um, wider than the plan's 215 um, because the lane
came out 311.5 um wide at 53% utilization. The following table gives the
slack per clock at SS with ideal clocks.

================ ========= =========== =========
Clock            WNS (ps)  TNS (ps)    Failing
================ ========= =========== =========
clk_root         -288.1    -1,225.7    6
clk_div4         +889.1    0           0
clk_div4_lane0   -226.5    -429.7      2
clk_div4_lane1   +341.7    0           0
clk_div4_lane2   +186.0    0           0
clk_div4_lane3   +199.2    0           0
================ ========= =========== =========

2. Cause
========

Every failing path starts at a ``scan_in`` port on the north edge and ends
at lane 0's ``scan_in`` pin, 600 um away at the south. The RTL joins the two
directly, because the top's own flops are stitched into the chains only
after placement. Tap, output and register paths all meet.

3. Next step
============

The top's scan stage puts the top's own flops between each ``scan_in`` port
and lane 0, so that these paths become flop-to-flop paths inside the strip.
The remaining miss stands in the pending list until then.
