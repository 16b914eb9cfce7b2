.. ===========================================================================
.. r27_release.rst : release run, make signoff from a clean checkout
.. ===========================================================================

=====================================================================
R27 Release run: make signoff from a clean checkout of commit 005c353
=====================================================================

1. Run
======

``make signoff`` ran once on a clean checkout of commit 005c353, with an
empty build folder and an empty HOME, from 04:49 UTC on 2026-12-24 to
09:11, in 4 h 22 min, and exited 0. The checkout stood beside the project's own folder, so both levels'
lock checks compared the locked limits. It built both levels to GDS (ECOs
included) and the hand-off views, ran the whole sign-off of the lane and
then of the top, each with ``--record``, and the own netlist checks.

Commit 005c353 differs from d89c65e, the commit of R26, in two ways:
the make rules for both final databases (commit 0183ab0, after the
hand-off step of R26 stopped on the missing rule), and the top's fill. The
top now fills with the lane's fill list, decaps from DECAPx10 down first,
where it used two-site fillers only. That took the top's fill from
1,437,419 instances to 183,394, its final database from 477 to 159 MB, its
DEF from 207 to 90 MB, its netlist from 70 to 16 MB and its GDS from 287 to
191 MB. The lane's final DEF is byte-identical to R26's, and the top's
differs from R26's only in its fill cells.

The reason for the change: sign-off estimates the memory of each layout
session from the size of the database, and in R26 it ran the top's
sessions one at a time, so that the SDC audit of the functional mode
started only when that of the shift mode had ended, 2 h 45 min later, and
the run could not end within one working period. In R27 the top's STA
sessions, both SDC audits, the drop analysis, the routing check and the DRC
windows ran side by side; both audits started at 06:18.

The excerpt of both runs is ``runs/reports/r27_release_signoff.txt``, the
crossing skew summary ``runs/reports/crossing_skew_r27.txt``, the view
comparison ``runs/reports/view_compare_r27.txt``, and both levels'
figures are in ``runs/signoff.csv``.

2. Sign-off
===========

The lane's whole run gave SIGNOFF PASS with 28 checks, lock included
(3,670 s): setup +44.6 ps, hold +7.6 ps, 27.77 mW at TT, drop 0.20% on VDD
and 0.35% on VSS, die 31,169 um2 at 52.7% utilization, mutants 30 of 30 and
19 of 20 in control, coverage 100% of lines and branches. Every figure
equals R26's.

The top's whole run gave SIGNOFF PASS with 29 checks, lock and levels
included (levels read the lane's PASS), in about 3 h 8 min (the last check
reported at 11,255 s, started at 05:59): setup +16.2 ps (out0_tready to
lane 0, func SS), hold +13.5 ps, 206.83 mW at TT with the four lanes at
their own run's 27.76 mW each, drop 0.99% on VDD and 0.87% on VSS, die
207,374 um2, mutants 28 of 30 and 20 of 20 in control, coverage 100% of
lines and branches, bench 15 of 15 with the data of a server that speaks
first at 27 cycles, gatesim 22 of 22, DRC on 427 windows. The SDC audits,
which bound the run, reported at 11,232 to 11,255 s (exceptions, clocks,
constrained, sdc); the drop analysis at 2,880 s and the DRC at 5,474 s ran
beside them. signoff/pending is empty, so nothing is open at either
level.

3. Own checks
=============

The netlist simulations and cell reports ran beside the top's whole run,
and flat timing and crossing skew last, each in the run's own checkout on
the run's own sign-off netlists and parasitics.

================== ======== =====================================================
Target             Result   Figures
================== ======== =====================================================
lane-clocks        PASS     clk_root 300.8 ps, skew 47.9 ps; worst crossing 84.5 ps
scan-shift-lane    PASS     8 chains of 1815 or 1816 flops
reset-x-lane       PASS     every control output known after rst and after srst
divider-lane       PASS     after 6 resets, srst and 2 scan exits
cell-report-lane   PASS     utilization 52.7%; SLVT 3092 of 63,883 cells (4.8%)
scan-shift-top     PASS     8 chains of 8456 to 8462 flops, lanes first
reset-x-top        PASS     every control output known after rst
divider-top        PASS     after rst, lane 1's srst and scan exits
cell-report-top    PASS     SLVT 6.5% of the top's 61,231 cells, 5.2% of 316,763 in all
top-flat           PASS     all four runs; worst hold +5.0 ps (func FF), setup +12.2 ps (func SS)
crossing-skew      PASS     83.8 ps at SS, 52.4 ps at FF (data pairs 81.0 and 45.9 ps)
================== ======== =====================================================

Flat timing through both levels gave clk_root 465.3 to 553.2 ps at SS
(skew 87.8 ps) and 298.0 to 373.5 ps at FF (skew 75.6 ps), divided
registers up to 597.1 ps at SS, and worst hold +8.1 ps on clk_root, +5.0
ps on clk_div2 (func FF), +6.2 ps in shift at FF. Every flat report equals
that of R26 line for line but its file paths.

4. Hand-off step
================

The hand-off step built every view of both levels beside the lane's run,
and its view check passed: both LEFs against their DEFs (the top 340.902 x
608.310 um with 6,666 signal pins, the lane 324.270 x 96.120 um with 1,975)
and all six Liberty views against their LEFs. ``make view-compare`` then
ran on the working build of the same commit, whose final DEFs and netlists
equal the run's byte for byte, with the run's sign-off netlists and
parasitics: every group of the top's views is within 15 ps of the flat
model (integration notes, section 2.2).

5. Effect of the fill on the parasitics
=======================================

The top's extracted parasitics see the decaps' metal: the top's SS SPEF of
R27 holds the same 70,258 nets as that of the R26 layout, with 0.34% more
capacitance in all (113.79 against 113.41 pF). Flat timing and crossing
skew gave the same figures as in R26 to 0.1 ps, and the view comparison
moved by up to 1.5 ps.

6. Not run
==========

* The view comparison is not a step of ``make signoff``; it ran on the
  working build (section 4).
* The continuous-integration run of the landing commit is made by CI; a
  clean-clone run of commit a3a19a8, whose code equals 005c353's (the later
  commits change only the picture, documents and records), passed in
  2,784 s beside the top's whole run.
