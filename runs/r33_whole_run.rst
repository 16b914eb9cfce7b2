.. ===========================================================================
.. r33_whole_run.rst : whole run with the top ECO's ready round
.. ===========================================================================

===================================================================
R33 Whole run with the top ECO's ready round, commit dab1af0
===================================================================

1. Run
======

Commit dab1af0 adds to the code of R31 the top ECO's last round for the
out*_tready inputs and its divider chain (commit ef0e1dd, tried in R32), and
takes the top setup row and the flat timing row out of signoff/pending.
``make signoff`` ran on a clean checkout of it, beside the project's own
folder, with an empty build folder and an empty HOME, from 04:48 UTC on
2026-12-25 to 06:43, in 1 h 54 min, and exited 0. The lines are in
``runs/reports/r33_signoff.txt``.

Both levels give SIGNOFF PASS in whole runs, and every own netlist check,
flat timing and crossing skew pass. The synthesized netlists of both levels,
the lane's layout and the routed top before its ECO are byte-identical to
R31's, and the top's final DEF is byte-identical to the trial R32's.
Synthesis therefore repeats for the same RTL and the same lane view.

2. Results
==========

The following table gives the figures against R31, which ran the same code
without the ready round and divider chain.

====================================== ================== ==================
Figure                                 R31                R33
====================================== ================== ==================
bcm_lane sign-off                      PASS, 28 checks    PASS, 28 checks
bcm_lane setup, hold (ps)              +56.2, +7.6        +56.2, +7.6
bcm_top sign-off                       FAIL (slack)       PASS, 29 checks
bcm_top setup, hold (ps)               -14.0, +11.0       +36.7, +11.0
out0_tready delay buffers              4 (128 ps at SS)   3
flat timing setup, func SS (ps)        -18.4              +30.5
flat timing hold, func FF, shift FF    +7.7, +7.6         +7.7, +7.6
top clk_div4 registers, SS (ps)        579.1 to 609.3     630.9 to 661.9
clk_root through both levels, SS (ps)  575.2 to 630.6     575.2 to 630.6
clk_root mean, skew, SS (ps)           602.1, 55.4        601.7, 55.4
crossing skew, SS and FF (ps)          70.8, 46.8         70.8, 35.0
top power at TT (mW)                   210.11             210.11
top drop, VDD and VSS                  1.01%, 0.89%       1.01%, 0.89%
mutants, top                           27 of 30, 20 of 20 27 of 30, 20 of 20
mutants, lane                          30 of 30, 19 of 20 30 of 30, 19 of 20
====================================== ================== ==================

The ECO's ready round gave out0_tready and out1_tready three delay buffers
each and the other two one each, with the FF hold target of 12.5 ps met on
all four. At sign-off the ready inputs hold +25.6 to +34.6 ps at func FF
and +13.0 to +21.9 ps in shift at FF, and out0_tready is the worst setup
path at func SS with +36.7 ps. The divider chain took two stages, and the
top's own clk_div4 registers now sit inside the 600 to 700 ps range, among
the lanes' tap registers (628.9 to 660.3 ps).

3. Failed or unchecked
======================

* Every check of both levels' whole runs and every own check passed.
* 64-byte data with ACK at line rate still exceeds the table's capacity
  (signoff/pending, ``table_capacity``). ``make capacity-probe`` was not
  run again, since neither level's RTL changed.
* The hand-off views were built and checked in the run. The view comparison
  against flat timing (``make view-compare``) ran afterwards on the run's
  build (``runs/reports/view_compare_r33.txt``). The top's view is 44.2 ps
  pessimistic on tap data setup at SS, and up to 42.3 ps optimistic port by
  port on scan_in hold (integration notes 2.2).
