.. ===========================================================================
.. r06_lane_first_signoff.rst : lane closure and first whole sign-off
.. ===========================================================================

=========================================
R06 Lane closure and first whole sign-off
=========================================

1. Result
=========

The lane was built from a clean checkout to GDS (``make lane``) with hold
repair after the tree in both modes and at both corners, and four hold
rounds on the routed wires, one session for each mode and corner. The router
left no violation. The following table gives the flow's own slack on the
extracted wires after the last round.

============= ============== ============= ===========================
Mode, corner  Setup (ps)     Hold (ps)     Hold buffers added
============= ============== ============= ===========================
func, FF      +82.2          +7.6          6,169 after the tree
func, SS      +15.9          +21.9         none after the tree
shift, FF     +4,386.7       +5.7          2,103 after the tree
shift, SS     +4,073.4       +21.9         none after the tree
============= ============== ============= ===========================

The whole sign-off (``signoff run signoff/bcm_lane.toml``) then took 41
minutes and passed 21 checks, among them slack (36 of 36 items), sdc,
constrained, exceptions, crossings, drc, lvs, ir and power. Its figures were
setup slack +22.4 ps, hold slack +7.5 ps, 28.0 mW and 10,465 um2 of cells.

2. Misses and causes
====================

The following lines are from that run's report.

::

   fail tree/func: clk_root: drives 2 registers with no tree between
   fail port_skew/func/SS/clk_root: 0.36122 ns (at most 0.0625), u_clk_div.div4_q$_DFF_P_/CLK at 0.055, mean 0.4162
   fail slew/func/TT: 91.61 ps (at most 60), u_clk_div.g_div2.div2_q$_DFF_P_/CLK
   fail slew/func/SS: 9 pins over; worst u_release.g_dir[0].g_slot[15].u_desc_gate.u_icg/SE 0.3764 ns (at most 0.32)

* The divider's two registers hung on the clk_root port net, so the port's
  driver set their clock slew, and no buffer stood between. The register
  that drives clk_div4_o counted as a port register, 0.36 ns ahead of the
  mean.
* The hold rounds on the routed wires added load to flop outputs and left
  one scan_en leaf over the slew limit; no round repaired slew.
* bench, gatesim, coverage and mutants failed on testbench edits that were
  in progress in the work tree at the time, not on the design.

3. Fixes
========

The divider registers and the bypass muxes now take their clock from one
BUFx12f of their own behind the pin, and the sign-off configuration lists
the two registers as clocked apart on purpose (``[[timing.offset]]``). Each
routed round repairs slew before hold, with the case on scan_en lifted as in
the routing stage. A partial run of slack, clocks, electrical and sdc on the
result is in record R07.
