.. ===========================================================================
.. r26_release.rst : release run, make signoff from a clean checkout
.. ===========================================================================

===================================================
R26 Release run: make signoff from a clean checkout
===================================================

1. Run
======

``make signoff`` ran once on a clean checkout of commit d89c65e, with an
empty build folder and an empty HOME, from 22:58 UTC on 2026-12-23. It
built both levels to GDS (ECOs included) and the hand-off views, ran the
whole sign-off of the lane and then of the top, each with ``--record``,
and the own netlist checks. Commit d89c65e has the top ECO's output hold
budget of R25 and the ``make signoff`` target that runs the lane's whole
sign-off beside the top's layout and the netlist simulations beside the
top's whole sign-off. The final DEFs and netlists of both levels are
byte-identical to those of the R25 build of the same flow.

The checkout stood outside the project's own folder. There the lane's run
found no locked limits to compare, and its lock check reported N/A. A link
to the locked limits was put in place before the top's run, whose lock
check compared them and passed; ``signoff run signoff/bcm_lane.toml --only
lock`` on the same checkout then passed too (2 of 2 items).

The excerpt of both runs is ``runs/reports/r26_release_signoff.txt``, the
crossing skew summary ``runs/reports/crossing_skew_r26.txt``, and both
levels' figures are in ``runs/signoff.csv``.

2. Sign-off
===========

The lane's whole run gave SIGNOFF PASS with 27 checks (3,195 s): setup
+44.6 ps, hold +7.6 ps, 27.77 mW at TT, drop 0.20% on VDD and 0.35% on VSS,
die 31,169 um2 at 52.7% utilization, mutants 30 of 30 and 19 of 20 in
control, coverage 100% of lines and branches.

The top's whole run started at 23:59 and had not ended when this record was
landed. By then 19 checks had passed: lock, size, structure, design, equiv,
rtl, bench (15 of 15, server_first 27 cycles), coverage, crossings,
placement, gatesim (22 of 22), grid, mutants (28 of 30, 20 of 20 in
control), lvs, power, parasitics, electrical, slack (36 of 36) and corners,
and drc. The SDC audit of the shift mode ran from 01:09 to 03:54, and that
of the functional mode started only at 03:54: the command runs its layout
sessions side by side only while their estimated memory fits the machine,
and it estimates each from the size of the top's database (416 MB, most of
it 1,437,419 two-site filler cells), so on this 47 GB machine its sessions
ran one at a time. sdc, constrained, exceptions, clocks, ir, routing, levels
and goals had not reported when the run was stopped unfinished. With
the functional audit at about 1.5 hours and ir after it, the top's run
would have taken about 5.5 hours, and ``make signoff`` as a whole about 6.5.
Wider fill cells (the lane fills with decaps up to DECAPx10) would shrink
the top's database and let the audits run side by side; that is not tried
yet.

3. Own checks
=============

================== ======== =====================================================
Target             Result   Figures
================== ======== =====================================================
scan-shift-lane    PASS     8 chains of 1815 or 1816 flops
reset-x-lane       PASS     every control output known after rst and after srst
divider-lane       PASS     after rst, srst and scan exits
cell-report-lane   PASS     utilization 52.7%; SLVT 3092 of 63,883 cells (4.8%)
lane-clocks        PASS     clk_root 300.8 ps, skew 47.9 ps; worst crossing 84.5 ps
scan-shift-top     PASS     8 chains of 8456 to 8462 flops, lanes first
reset-x-top        PASS     every control output known after rst
divider-top        PASS     after rst, lane 1's srst and scan exits
cell-report-top    PASS     SLVT 6.5% of the top's 61,231 cells, 5.2% of 316,763 in all
top-flat           PASS     all four runs; worst hold +5.0 ps (func FF), setup +12.2 ps (func SS)
crossing-skew      PASS     83.8 ps at SS, 52.4 ps at FF (data pairs 81.0 and 45.9 ps)
================== ======== =====================================================

The simulations and cell reports ran in the run's own netlist step, beside
the top's whole sign-off. Flat timing and crossing skew ran on the run's own sign-off netlists and parasitics of both levels, from the project's working checkout with ``TOP_SIGNOFF`` and ``LANE_SIGNOFF`` set to the run's folders, while the top's SDC audit was still running; they read the same files as the run's own last step.

Flat timing through both levels gave clk_root 465.3 to 553.2 ps at SS
(skew 87.8 ps) and 298.0 to 373.5 ps at FF (skew 75.6 ps), divided
registers up to 597.1 ps at SS, and worst hold +8.1 ps on clk_root, +5.0
ps on clk_div2 (func FF), +6.2 ps in shift at FF. The scan_out[0] hold miss
of R24 is gone (R25). The integration notes, section 3.3, give the clock
figures of this run.

4. Hand-off step
================

The hand-off step of ``make signoff`` failed, so the run as a whole could
not pass and cannot carry the release. In its parallel step, beside the
lane's whole run, make stopped the hand-off with::

    make[1]: *** No rule to make target 'build/bcm_top/final/bcm_top.odb',
    needed by 'build/handoff/bcm_top_ss.spef'.

The top's final stage writes that database beside its DEF, and no rule
named it, so a serial make found it already built and a parallel one did
not. The GDS, netlists and views of both levels that sign-off reads were
built; the hand-off folder got only the lane's parasitics, and its view
check did not run. Commit 0183ab0 gives both final databases a rule, and
``make -n handoff`` and ``make -n -j2 signoff-lane handoff`` on a clean
checkout then plan every view without an error; before the fix ``make -n
handoff`` stopped on the lane's database. Release 1.0 needs one more ``make signoff`` on a clean
checkout of the fixed commit.

``make handoff`` and ``make view-compare`` then ran on the working build of
commit 0183ab0, whose final DEFs and netlists equal the release run's byte
for byte. Every view was written and the view check passed (both LEFs and
all six Liberty views against their DEFs); the comparison of the top's
views with flat timing is in the integration notes, section 2.2, and in
``runs/reports/view_compare_r26.txt``.

5. Not run
==========

* The hand-off of the release run itself (see above), and so
  ``make signoff`` as a whole has not passed on one clean checkout.
