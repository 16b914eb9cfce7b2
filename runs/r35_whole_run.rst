.. ===========================================================================
.. r35_whole_run.rst : whole run with the table's departure buffer
.. ===========================================================================

==================================================================
R35 Whole run with the table's departure buffer, commit cada589
==================================================================

1. Run
======

Commit cada589 adds to the code of R33 the table's departure buffer and
departure port, the crossbar's registered departures, head registers and
queues of ten, the 10 um gap between the strip's SRAM rows and the top
ECO's divider chain estimate for a chain of one stage (trials in R34), and
the bench's line-rate runs of data that carries ACK and its departure
buffer cases. ``make signoff`` ran on a clean checkout of it, beside the
project's own folder, with an empty build folder and an empty HOME, from
11:35 UTC on 2026-12-25. The lines are in ``runs/reports/r35_signoff.txt``.

The lane gave SIGNOFF PASS (28 checks) and every own netlist check of both
levels passed. The top's run passed 23 of its checks (up to drc at 4,360 s);
its exceptions, clocks, constrained and sdc checks wait on two SDC audits,
which had run from 12:25 to the landing at about 14:50 (the functional
one had finished at 14:30). Its levels and goals checks, and the own flat
timing and crossing skew, come after them. The landing stopped the run,
so the top is not signed off at this commit. Flat timing of trial F of R34, whose top DEF is byte-identical,
passed every check (R34, section 4).

The lane's layout is byte-identical to R33's, since its RTL did not change,
and so are its sign-off figures. The top's final DEF is byte-identical to
trial F of R34, whose picture therefore stands in ``doc/bcm_top.png``
(``make signoff`` draws none).

2. Results
==========

The following table gives the figures against R33.

====================================== ================== ==================
Figure                                 R33                R35
====================================== ================== ==================
bcm_lane sign-off                      PASS, 28 checks    PASS, 28 checks
bcm_lane setup, hold (ps)              +56.2, +7.6        +56.2, +7.6
bcm_top sign-off                       PASS, 29 checks    23 passed, 6 open
bcm_top setup, hold (ps)               +36.7, +11.0       +13.7, +13.1
top die (um)                           340.902 x 608.310  340.902 x 617.220
placed cells with four lanes           319,797            368,674
SLVT share, top and four lanes         6.2%, 5.2%         8.7%, 6.1%
top drop, VDD and VSS                  1.01%, 0.89%       1.09%, 0.89%
mutants, top                           27 of 30, 20 of 20 27 of 30, 19 of 20
mutants, lane                          30 of 30, 19 of 20 30 of 30, 19 of 20
flat timing setup, func SS (ps)        +30.5              +6.4 (trial F)
flat timing hold, func FF, shift FF    +7.7, +7.6         +7.7, +7.6 (F)
top clk_div4 registers, SS (ps)        630.9 to 661.9     637.6 to 647.8 (F)
clk_root mean, skew, SS (ps)           601.7, 55.4        609.4, 67.6 (F)
====================================== ================== ==================

The top's worst setup path is out0_tready into lane 0 at func SS, +13.7 ps,
which the ECO's ready round left with four delay buffers, and its worst
hold path a bank's write data into its SRAM at func FF, +13.1 ps.

3. Failed or unchecked
======================

* Three of the top's mutants survived at cada589: the register port's
  ``fresh``, a lane divider's release hold (both as in R33) and one join
  rule of the departure buffer, with its control twin. The join sweep of
  commit cd5ae69 catches the join mutants: on commit 8c9c759 the top's
  mutants catch 28 of 30 and 20 of 20 in control, the lane's 30 of 30 and
  19 of 20, and coverage is 100% of lines and branches at both levels
  (``--only lock,design,bench,coverage,mutants`` runs of both levels). The
  whole run did not run on that commit.
* The drop was computed with the feed points of the former 608.310 um die
  (1,890 of VDD). The points were generated again for the 617.220 um die
  afterwards (commit 3d71fbd, 1,953 of VDD): ``signoff run signoff/bcm_top.toml --only ir`` on R35's build with them
  gives 0.93% on VDD and 0.89% on VSS (it passes).
* The view comparison against flat timing (``make view-compare``) and the
  forwarded clocks' edges at the pins were not measured again on this
  layout; integration notes 2.2 and 3.3 keep R33's figures for them.
* 64-byte data with ACK still loses frames with more than twelve
  connections in turn a bank and on random connections
  (signoff/pending, ``table_capacity``).
