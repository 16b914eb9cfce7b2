.. ===========================================================================
.. r25_port_hold_budget.rst : top output hold through both levels
.. ===========================================================================

================================================
R25 Top output hold through both levels
================================================

1. Miss
=======

Flat timing of the R24 layouts missed hold by 7.2 ps at FF in the
functional mode, from u_reg_port.cmd_wdata_q[6], the last flop of chain 0,
to the scan_out[0] port. The top's sign-off slack check and its ECO passed
the same path.

2. Cause
========

A diagnostic session on the top's database after the functional SS round
of the ECO (FF corner, the lanes' FF views, the functional SDC, extracted
wires) timed the path in two ways:

* As the SDC writes it, the budget counts from the register nearest the
  mean clk_root arrival. With the lanes seen as views, that register is one
  of the top's, u_xbar.g_queue[5].g_slot[3].slot_q[46], whose clock path
  shares most of its length with the launching flop's. Reconvergence
  pessimism then gives back 24.0 ps, and the path has +30.6 ps.
* Held against lane 1's clk_root pin plus 170.1 ps, the lane's mean
  insertion from its pin at FF (162.0 ps, from the lane build's figure) at
  the late derate of 1.05, the shared clock path ends at the root, the
  pessimism given back is 7.1 ps, and the path has -7.1 ps: within 0.1 ps of
  flat timing's -7.2 ps.

So the miss came from where the budget's reference sits, not from the
clock tree: in flat timing the reference is a lane register, whose clock
path leaves the top's register tree at the root. Holding the outputs to the
later of the two means (the first version of this fix, +16.2 ps on the
same reference) left the pessimism credit in place and gave +16.7 ps, so
it would not have padded the path.

3. Fix
======

In its functional rounds, the top's ECO (``flow/top/eco.tcl``, section
'Port hold budgets through both levels') adds a second hold budget to every
output timed against clk_root (the east outputs and scan_out): the clk_root
pin of the lane nearest the lanes' mean pin arrival, plus the lane's mean
insertion from the lane build's figure at the late derate. The SDC's own
budget stays, and repair meets the stricter of the two with its 12 ps
margin. Sign-off's SDC is unchanged.

4. Result
=========

``make top`` on commit 2f30c10, then ``signoff run --only parasitics`` at
both levels (the lane's layout unchanged from R24) and ``make top-flat``:

* The FF round of the ECO applied the budget against u_lane0/clk_root
  (173.7 ps) with 170.1 ps of insertion, and the SS round against
  u_lane2/clk_root (259.5 ps) with 251.8 ps. After the FF round, the
  diagnostic session gives scan_out[0] +44.4 ps in the flat model: three
  hold buffers and a slew buffer now stand on the port's net. The east
  outputs had +28.5 ps or more in that model and got no buffer.
* Flat timing: all four runs pass. Worst hold: func FF clk_root +8.1 ps
  (was -7.2 ps), clk_div2 +5.0 ps; shift FF +6.2 ps, shift SS +22.8 ps.
  Worst setup func SS +12.2 ps. clk_root through both levels 465.3 to 553.2
  ps at SS (skew 87.8 ps), 298.0 to 373.5 ps at FF (skew 75.6 ps); divided
  clocks up to 597.1 ps at SS.

The release run (R26) rebuilt both levels from a clean checkout of commit
d89c65e, which has the same flow, and gives the figures that the README
quotes.
