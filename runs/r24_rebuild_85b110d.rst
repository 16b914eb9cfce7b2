.. ===========================================================================
.. r24_rebuild_85b110d.rst : both levels rebuilt from one commit
.. ===========================================================================

==============================================
R24 Both levels rebuilt from commit 85b110d
==============================================

1. Changes since R23
====================

Commit 85b110d carries every change of this round, and ``make lane top``
rebuilt both levels from it into an empty build folder:

* The bank keeps the opposite departed flag at a SYN-ACK answered grant
  (specification, section 5.2), so a server that speaks first is no longer
  held to the timeout.
* The top's chains run through the lanes first and then the top's flops
  (R21), with setup from the scan_in ports cut in the functional mode.
* The lane's tap tree has no delay at its root, its outline is sized from
  the measured growth of the final lane, and the top widens with it (R22).
* The top's delay chain is set from the lane's measured insertion (R20).
* The lane's routed ECO counts router violations from a check report.

2. Sign-off
===========

The lane's whole run, ``signoff run signoff/bcm_lane.toml --record``,
gave SIGNOFF PASS with 28 checks (1,587 s), after the runs below. No whole
top run was made on these layouts. Before it, the lane ran every check but
mutants and its SDC audit (sdc, constrained, exceptions, clocks) in one
``--only`` run, and the top ran every check but mutants, power, ir and its
SDC audit, and ir and levels followed in a run of their own. The top's SDC
audit was started and stopped after about 100
minutes, because it could not end before the session did. The excerpt is
``runs/reports/r24_rebuild_signoff.txt``. The following table gives the
results.

=============== ============================================ =================================
Level           Checks run                                   Result
=============== ============================================ =================================
bcm_lane        23 checks                                    23 pass
bcm_top         22 checks                                    20 pass, crossings and levels fail
bcm_top         crossings, after the static entry            pass, 3 of 3
bcm_top         mutants (same RTL)                           pass, 28 of 30, 20 of 20 in control
bcm_top         ir and levels, after the lane's run          ir pass, levels fails
=============== ============================================ =================================

The top's crossings check failed on the cut setup from scan_in, which
makes the port asynchronous to the search::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7]
    (asynchronous) to u_lane0.scan_in[7] (clk_root)

scan_in is read only in shift mode, so it is listed as a static crossing in
the functional mode, with that reason. The levels check failed because no
lane run had yet judged the rebuilt lane's GDS. Run again after the lane's
``--only`` run, it fails because that run's verdict is PARTIAL::

    fail bcm_lane: build/signoff/bcm_lane/report.json says PARTIAL

Only a whole lane run can satisfy it, and the lane's whole run that
followed gave SIGNOFF PASS. The top's levels check was not run again. The top's static drop with each
lane's 27.77 mW is 0.99% on VDD and 0.87% on VSS, at the node where the
analysis draws lane 3's and lane 0's power.

3. Figures
==========

The following table compares the figures with those of the main line
before this round (R17 lane, R18 top).

==================================== ==================== ====================
Figure                               Before               R24
==================================== ==================== ====================
Lane die (um)                        311.796 x 96.120     324.270 x 96.120
Lane die area (um2, goal 31,200)     29,970               31,169
Lane utilization (limit 53%)         55.1%                52.7%
Lane setup / hold (ps)               +50.7 / +7.9         +44.6 / +7.6
Lane static drop, VDD / VSS          0.28% / 0.30%        0.20% / 0.35%
Lane power at TT (mW)                27.64                27.77
Lane SLVT share                      2.4%                 4.8%
Top static drop, VDD / VSS           1.12% / 1.01%        0.99% / 0.87%
Top die (um)                         328.428 x 608.310    340.902 x 608.310
Top setup / hold (ps)                +48.5 / +13.4        +14.6 / +13.5
Cells with four lanes                350,843              316,758
==================================== ==================== ====================

4. Own scripts
==============

Each target ran on the final netlists and DEFs of both levels. The
following table gives the results.

================== ======== =====================================================
Target             Result   Figures
================== ======== =====================================================
scan-shift-lane    PASS     8 chains of 1815 or 1816 flops
reset-x-lane       PASS     every control output known after rst and after srst
divider-lane       PASS     after rst, srst and scan exits
cell-report-lane   PASS     utilization 52.7%; SLVT 3092 of 63,883 cells (4.8%)
lane-clocks        PASS     clk_root 300.8 ps, skew 47.9 ps; worst crossing 84.5 ps
scan-shift-top     PASS     8 chains of 8456 to 8462 flops, lanes first
scan-selftest-top  PASS     the faulty top fails the trace and the simulation
reset-x-top        PASS     every control output known after rst
divider-top        PASS     after rst, lane 1's srst and scan exits
cell-report-top    PASS     SLVT 6.5% of the top's cells, 5.2% of 316,758 in all
top-flat           FAIL     one hold miss, -7.2 ps (func FF), scan_out[0]
crossing-skew      PASS     worst pair 83.8 ps at SS, 52.4 ps at FF (limit 100)
================== ======== =====================================================

Flat timing through both levels gave clk_root 465.3 to 553.2 ps at SS
(skew 87.8 ps) and 298.0 to 373.5 ps at FF (skew 75.5 ps), divided
registers up to 597.1 ps at SS, and func SS setup +11.5 ps. Every clock
limit is met.

5. Miss
=======

Flat timing misses hold by 7.2 ps at FF in the functional mode, from
u_reg_port.cmd_wdata_q[6], the last flop of chain 0, to the scan_out[0]
port. The port's budget counts from the mean clk_root arrival of every
register, 333.6 ps at FF with the lanes, while the flop is clocked at
292.8 ps. The top's own timing, which sees the lanes as views, measures
the budget from the top's registers only, so its ECO did not pad the path
and sign-off's slack check passed it. With the former order lane 3 drove
scan_out, and its registers are clocked later. The fix is a delay at the
chain's tail buffer, or hold repair in the ECO against the flat figure. It
is not made yet and stands as a miss.

6. Not run
==========

* A whole top run, the top's SDC audit and power check, and the top's
  levels check after the lane's whole run.
* ``make view-compare`` on the new views. ``make handoff`` ran and its
  view check passed.
