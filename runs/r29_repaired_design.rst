.. ===========================================================================
.. r29_repaired_design.rst : whole run of the repaired design
.. ===========================================================================

=========================================================================
R29 Repaired design: make signoff from a clean checkout of commit 8f937f1
=========================================================================

1. Run
======

Commit 8f937f1 holds the repairs of five defects of release 1.0 (design
review, section 6, D1 to D5) and the 600 ps insertion target of the trial
R28. ``make signoff`` ran once on a clean checkout of it, beside the
project's own folder, with an empty build folder and an empty HOME, from
23:24 UTC on 2026-12-24 to 01:42 on 2026-12-25, in 2 h 18 min, and exited
2. It built both levels to GDS with the hand-off views, ran the whole
sign-off of the lane and then of the top, each with ``--record``, the own
netlist checks and flat timing. The top's SDC audits took 1 h 44 min here,
against about 2 h 50 min in R27, on a machine that ran the bench runs and
CI beside the lane's run.

Both levels give SIGNOFF PASS. Three own checks failed: the lane's cell
report, flat timing's divided-clock ranges and the lane's divider
simulation. The make target then stopped the netlist simulations before
the top's, which were run by hand on the run's build afterwards. The lines
are in ``runs/reports/r29_signoff.txt``.

2. Repairs and their tests
==========================

Each repair has a case in the project's bench that failed on the RTL
before it (commit 1c681e7, or the RTL with the other repairs only) and
passes on 8f937f1. The bench's 16 runs passed in both levels' sign-off.

===================== ============================================ ==========================================
Defect                Before                                       R29
===================== ============================================ ==========================================
D1 data without ACK   line rate data: 998 of 2400 frames lost; the no frame lost of 2,400, worst latency 17
at line rate          banks served 2,804 requests for 1,402 frames cycles, one bank request a frame
D2 release order      X (40 bytes, later timestamp) started at     Y first beat at cycle 272, X at 273
                      cycle 267, ahead of Y at 272
D3 recheck at timeout B left 34 cycles after it came in, before    B left at cycles 262 to 266 by its own
                      its own timeout of 102 cycles                timeout, in all 8 rounds
D4 divider release    clk_div4_w low for 1 clk_root cycle (1.25    no short phase in 16 resets of every
                      ns) after one reset length in four           length and phase; netlist check: 0 short
                                                                   phases (4 on the old lane netlist)
D5 insertion target   clk_root mean 510.6 ps at SS (R27), checked  clk_root 572.9 to 643.4 ps, mean 606.9 ps
                      as a ceiling                                 (target 600 +/- 20), skew 70.5 ps
===================== ============================================ ==========================================

3. Sign-off
===========

The lane's whole run gave SIGNOFF PASS with 28 checks, lock included:
setup +60.3 ps, hold +8.1 ps, 27.79 mW at TT, drop 0.25% on VDD and 0.36%
on VSS, die 31,169 um2, mutants 29 of 30 and 19 of 20 in control, coverage
100% of lines and branches.

The top's whole run gave SIGNOFF PASS with 29 checks, lock and levels
included: setup +20.5 ps (out0_tready to lane 0, func SS), hold +12.4 ps,
207.57 mW at TT, drop 0.99% on VDD and 0.87% on VSS, die 207,374 um2,
mutants 27 of 30 and 20 of 20 in control, coverage 100% of lines and
branches, bench 16 of 16, gatesim 24 of 24.

4. Own checks
=============

The following table gives the own checks of the run.

=================== ====== ==================================================
Check               Result Figure
=================== ====== ==================================================
scan-shift-lane     PASS   8 chains of 1,815 or 1,816 flops
reset-x-lane        PASS
divider-lane        FAIL   6 errors, no short phase: a fault of the check
cell-report-lane    FAIL   utilization 53.2% (limit 53%), SLVT 4.2%
lane-clocks         PASS   clk_root skew 39.0 ps at SS, crossings within 84.9
scan-shift-top      PASS   run by hand, 8 chains of 8,456 to 8,462 flops
reset-x-top         PASS   run by hand
divider-top         PASS   run by hand, with the check of commit f8f7e75
cell-report-top     FAIL   the lane's part (53.2%); SLVT 6.7% of the top, 4.7%
                           of 330,106 cells with four lanes
top-flat            FAIL   no negative slack (setup +1.9 ps func SS, hold +8.1
                           ps func FF and shift FF); 3 divided ranges missed
crossing-skew       PASS   worst 99.2 ps at SS, 57.3 ps at FF
=================== ====== ==================================================

The divider check judged the phase on the release edge itself, where the
repaired divider may hold a count of 1 for one edge, so it failed at the
two resets that met that count. Commit f8f7e75 leaves the release window
unjudged for phase (phase lengths are still judged there). The check then
passes on R29's final netlists of both levels and still fails on the old
lane netlist.

The lane's utilization and its cause, a tap tree one level deeper than in
R27, are in record R30, with the lane tree change that meets it.

Flat timing met every slack and the clk_root target, but three divided
ranges of 600 to 700 ps: the top's clk_div4 registers start at 587.9 ps,
and the clk_div2 registers of lanes 1 and 3 end at 703.9 and 704.1 ps. The
top's clk_div4 registers follow the top's own tree below the common delay,
and lanes 1 and 3 take the latest lane pins. The crossing skew, which the
range serves, passes (99.2 ps at SS). In the trial R30, with the lane's
shorter tap tree, every range is met.

5. Failed or unchecked
======================

* ``make signoff`` failed on cell-report-lane, divider-lane and top-flat,
  as above. The divider checks pass with the corrected check.
* The top's netlist simulations and cell report were not run by ``make
  signoff`` and were run by hand on its build.
* Data with ACK at 64 bytes and full line rate is not repaired (design
  review D6, listed in ``signoff/pending``). The capacity probe was not
  part of the run.
