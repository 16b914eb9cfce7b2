.. ===========================================================================
.. r30_lane_tap_tree.rst : lane tap tree and utilization, trial layout
.. ===========================================================================

=======================================================================
R30 Lane tap tree: BUFx16f in the lane's clock buffer list, trial build
=======================================================================

1. Cause
========

The lane of the repaired RTL, as record R29 built it from commit 8f937f1,
uses 53.2% of its core against the 53% that sized it (``make
cell-report-lane``), where the release 1.0 lane (R27) used 52.7%. The RTL
adds one register and a few gates to the lane. The difference lies in the
hold cells of the tap inputs, which ``scripts/hold_buffers.py`` counts on
the final netlists.

The tap inputs are held against the lane's tap tree (``clk_div4_i``, 1,295
sinks), so every picosecond of that tree's latency is repaired as hold on
each of the 1,293 tap inputs. In R29 the tree builder made the tap tree one
level deeper than in R27 from the same buffer list, with fewer and larger
leaf clusters:

=================================== ============== ==============
Tap tree at CTS                     R27 lane       R29 lane
=================================== ============== ==============
buffers                             73             55
path depth                          5 to 6         6 to 7
latency at SS (ps)                  170.4 to 179.5 199.1 to 205.0
tap input hold cells                5,536          6,816
their area (um2)                    527.2          652.1
=================================== ============== ==============

2. Fix
======

The lane's tree step now lets the builder take BUFx16f as well as BUFx4,
BUFx8 and BUFx12f, so that it can drive the tap tree's long wire from the
clk_div4_i pin with fewer stages (commit 4d53123). The other trees are
evened out by delay at their roots as before.

A build with leaf clusters of at most 32 sinks instead also shortened the
tap tree (172.4 to 181.9 ps, 52.8%), but its lane ended at +14.9 ps of
setup after the ECO rounds, against +30.9 ps here, so it was not taken.

3. Trial build
==============

The trial is built from commit 8f937f1 with the lane's buffer list of
commit 4d53123, in a separate build folder: the lane, and the top on it,
both through their ECO rounds to GDS. It is not a whole run. The lane ran
``signoff run signoff/bcm_lane.toml --only parasitics,slack,electrical,clocks``
and the top ``--only parasitics,slack,electrical``, and ``make top-flat``
timed both levels flat from those runs' netlists and parasitics.

The following table gives the figures against R29's layout.

=================================== ============== ==============
Figure                              R29            R30 (trial)
=================================== ============== ==============
tap tree latency at CTS, SS (ps)    199.1 to 205.0 183.1 to 193.2
tap input hold cells                6,816          5,277
lane cells, report                  65,250         63,237
lane utilization                    53.2%          52.6%
lane SLVT share                     4.2%           4.9%
lane setup / hold, sign-off (ps)    +60.3 / +8.1   +56.2 / +7.6
lane clk_root skew at SS (ps)       39.0           37.9
top setup / hold, sign-off (ps)     +20.5 / +12.4  +1.9 / +12.7
flat setup, func SS (ps)            +1.9           +8.3
flat hold, func FF / shift FF (ps)  +8.1 / +8.1    +7.7 / +7.6
clk_root through both levels, SS    572.9 to 643.4 582.2 to 659.1,
(ps)                                mean 606.9,    mean 611.5,
                                    skew 70.5      skew 76.9
clk_root through both levels, FF    355.3 to 424.3 364.8 to 423.7,
(ps)                                skew 69.0      skew 58.9
divided registers, SS (ps)          587.9 to 704.1 635.9 to 679.0
worst crossing pair, SS / FF (ps)   99.2 / 57.3    71.5 / 35.4
SLVT share with four lanes          4.7% of        5.0% of
                                    330,106        320,432
=================================== ============== ==============

Every check of flat timing passes on the trial, where R29 missed three
divided ranges. Its clk_root mean of 611.5 ps is within the 20 ps of the
target, its divided registers lie in the 600 to 700 ps range, and
out0_tready into lane 0, which the trial top R28 (on the R27 lane) missed
by 0.3 ps, has +8.3 ps. R29's crossing figure of 99.2 ps, 0.8 ps inside the
limit, falls to 71.5 ps.

The own netlist simulations passed on the trial's final netlists:
scan-shift-lane (8 chains of 1,815 or 1,816 flops, 14,526 registers),
reset-x-lane, divider-lane, scan-shift-top (8 chains of 8,456 to 8,462
flops, 67,677 registers), reset-x-top and divider-top, the divider checks
with the release window of commit f8f7e75. ``flat-selftest`` with the case
of commit 752d5f3 also ran on the trial's sign-off outputs and failed on its
faulty copy as it must.

4. Not run
==========

The trial had no whole sign-off of either level: bench, mutants, gatesim,
equivalence, DRC, LVS, drop and the SDC audits were not run on its
layouts. Its top's sign-off setup slack of +1.9 ps is the smallest margin
of the trial. The whole run of the commit that holds the change is the
next step.
