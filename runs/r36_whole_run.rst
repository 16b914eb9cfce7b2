.. ===========================================================================
.. r36_whole_run.rst : whole run of the table's departure buffer, signed off
.. ===========================================================================

====================================================================
R36 Whole run of the table's departure buffer, commit e488ce7
====================================================================

1. Run
======

Commit e488ce7 holds the code of R35 (commit cada589) with the table run's
join sweep, the feed points of the 617.220 um die and documents. No RTL,
constraint or layout script changed after cada589, so the layout is R35's
again. ``make signoff`` ran on a clean checkout of it, beside the project's
own folder, with an empty build folder and an empty HOME, from 15:18 to
18:20 UTC on 2026-12-25 (3 h 2 min). The lines are in
``runs/reports/r36_signoff.txt``.

Both levels give SIGNOFF PASS: the lane with 28 checks and the top with 29,
and every own netlist check of both levels, flat timing and crossing skew
pass. The final DEFs of both levels are byte-identical to R35's (and the
top's to trial F of R34), so ``doc/bcm_top.png`` and ``doc/bcm_lane.png``
show this layout. The lane's DEF is also R33's.

The top's sign-off took 9,074 s. Its two SDC audits (functional and shift
mode at SS, one thread each) ran from 15:58 to about 18:17 and bind the
run; every other check had reported by 16:48 (drc at 3,569 s).

After the run, the steps of ``make view-compare`` ran on its build
(``runs/reports/view_compare_r36.txt``, integration notes 2.2).

2. Results
==========

The following table gives the figures against R33, the last whole run
with SIGNOFF PASS before the table's departure buffer.

====================================== ================== ==================
Figure                                 R33                R36
====================================== ================== ==================
bcm_lane sign-off                      PASS, 28 checks    PASS, 28 checks
bcm_lane setup, hold (ps)              +56.2, +7.6        +56.2, +7.6
bcm_top sign-off                       PASS, 29 checks    PASS, 29 checks
bcm_top setup, hold (ps)               +36.7, +11.0       +13.7, +13.1
top synthesized cells (sign-off count) 21,719             48,752
top die (um)                           340.902 x 608.310  340.902 x 617.220
placed cells with four lanes           319,797            368,674
SLVT share, top and four lanes         6.2%, 5.2%         8.7%, 6.1%
top utilization (no limit)             \-                 78.4%
power at TT, top with four lanes (mW)  210.11             213.60
top drop, VDD and VSS                  1.01%, 0.89%       0.93%, 0.89%
mutants, top                           27 of 30, 20 of 20 28 of 30, 20 of 20
mutants, lane                          30 of 30, 19 of 20 30 of 30, 19 of 20
coverage, lines and branches           100%, 100%         100%, 100%
flat timing setup, func SS (ps)        +30.5              +6.4
flat timing hold, func FF, shift FF    +7.7, +7.6         +7.7, +7.6
clk_root mean, skew, SS (ps)           601.7, 55.4        609.4, 67.6
clk_root insertion, SS (ps)            575.2 to 630.6     582.0 to 649.6
top clk_div4 registers, SS (ps)        630.9 to 661.9     637.6 to 647.8
lanes' divided registers, SS (ps)      628.9 to 671.6     639.0 to 681.8
crossing skew, SS and FF (ps)          70.8, 35.0         75.7, 36.8
====================================== ================== ==================

The top's worst setup path is out0_tready into lane 0 at func SS, +13.7 ps,
which the ECO's ready round left with four delay buffers, and its worst
hold path a bank's write data into its SRAM at FF, +13.1 ps in both modes.
In flat timing the worst clk_root setup is +6.4 ps at func SS. The worst
crossing skew, 75.7 ps at SS, is the scan link from lane 1's gearbox
(clk_div2) to lane 2's segment buffer (clk_root).

3. Failed or unchecked
======================

* Two of the top's mutants survive: the register port's ``fresh`` and a
  lane divider's release hold; and one of the lane's control mutants, the
  output stage's idle flag in reset (README, Known weaknesses).
* 64-byte data with ACK still loses frames with more than twelve
  connections in turn a bank and on random connections
  (signoff/pending, ``table_capacity``). ``make capacity-probe`` did not
  run on this commit; its figures are from commit cada589, whose RTL is
  the same.
* The forwarded clocks' edges at the pins are given from flat timing for
  this run (integration notes 3.3); R33's column came from the top's
  sign-off timing session, which was not queried here.
