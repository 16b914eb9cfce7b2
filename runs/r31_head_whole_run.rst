.. ===========================================================================
.. r31_head_whole_run.rst : whole run with the lane's tap tree change
.. ===========================================================================

=============================================================
R31 Whole run with the lane's tap tree change, commit 1ef276f
=============================================================

1. Run
======

Commit 1ef276f adds to commit 8f937f1 of R29 the lane's clock buffer list
of R30, the corrected divider check, the flat self-test's lane case and the
bench's mid-period tap beats. ``make signoff`` ran on a clean checkout of it,
beside the project's own folder, with an empty build folder and an empty
HOME, from 01:45 UTC on 2026-12-25 to 03:46, in 2 h 1 min, and exited 2
because the top's sign-off and flat timing failed. The lines are in
``runs/reports/r31_signoff.txt``.

The lane's layout is byte-identical to R30's, and its whole run gives
SIGNOFF PASS with 28 checks: setup +56.2 ps, hold +7.6 ps, 28.29 mW at
TT, drop 0.30% on VDD and 0.37% on VSS, mutants 30 of 30 and 19 of 20 in
control, coverage 100% of lines and branches.

The top netlist differs from R29's and R30's, although the RTL is the
same. The top's synthesis reads the lane's slow timing view, and R29's lane
differs from this one. The whole run R33, with the same RTL and a
byte-identical lane view, gave a byte-identical top netlist, so synthesis
repeats. The trial R30's top was built in a folder that no longer exists,
and why its netlist differs was not established. The top's whole run
gives SIGNOFF FAIL: 28 checks pass and slack fails on one path (below),
with hold +11.0 ps, 210.11 mW at TT, drop 1.01% on VDD and 0.89% on VSS,
mutants 27 of 30 and 20 of 20 in control, coverage 100% of lines and
branches, bench 16 of 16 and gatesim 24 of 24.

2. out0_tready
==============

The top's sign-off misses setup by 14.0 ps on out0_tready into lane 0 at
func SS, where R29 had +20.5 ps and the trial R30 +1.9 ps on the same path.
Flat timing misses it by 18.4 ps. The path report gives its parts at SS:

=============================================== ==========
Part                                            ps
=============================================== ==========
reference register (u_xbar, top tree), late     643.7
input delay                                     550.0
port buffer                                     31.3
four hold buffers (BUFx4, BUFx2 x 3)            128.1
lane 0's clock pin, late, next edge             1,557.2
uncertainty and the lane view's setup time      218.1
=============================================== ==========

The four hold buffers were inserted by the ECO's hold rounds at func FF and
shift FF (instances hold44307 to hold47735), which run after the one setup
round at func SS, so no setup repair saw them. The path's margin therefore
rests on how much hold padding the fast rounds give it, which moved by
about 35 ps between R29 and R31. The next step is a setup round at SS after
the hold rounds, or hold repair that keeps the SS setup of these inputs,
with the lane's out_tready budget checked against the top's padding.

3. Own checks
=============

Every own netlist check of the run passes: scan-shift-lane and
scan-shift-top, reset-x-lane and reset-x-top, divider-lane and divider-top,
cell-report-lane (utilization 52.6%, SLVT 4.9%), cell-report-top (SLVT
6.2% of the top, 5.2% of 319,789 cells with four lanes) and lane-clocks.
Crossing skew passes with 70.8 ps at SS and 46.8 ps at FF.

Flat timing (``make top-flat``, also run by hand on the run's sign-off
outputs before the run's own netlist timing) gives setup -18.4 ps on
out0_tready at func SS, hold +7.7 ps at func FF and +7.6 ps in shift at FF,
clk_root 575.2 to 630.6 ps at SS with a mean of 602.1 ps and 55.4 ps of
skew (358.6 to 419.6 ps at FF), every lane's divided range inside 600 to
700 ps, and the top's clk_div4 registers at 579.1 to 609.3 ps, below the
range as in R29 (R30: 647.6 to 663.8 ps). The worst crossing pair in flat
timing is 70.8 ps at SS and 46.8 ps at FF.

4. Failed or unchecked
======================

* bcm_top: slack, setup/func/SS -14.0 ps (out0_tready to lane 0).
* Flat timing: setup -18.4 ps on that path, and the top's clk_div4
  registers below 600 ps.
* Every other check of both levels' whole runs and every other own check
  passed.
