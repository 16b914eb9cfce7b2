.. ===========================================================================
.. r28_clock_insertion_target.rst : clk_root sinks built to the engines' edge
.. ===========================================================================

==================================================================
R28 Clock insertion built to the engines' edge, trial of the flow
==================================================================

1. Cause
========

The requirements give 600 ps from the clk_root pin to clk_root registers
and 700 ps through a divider, to match the engines' clock tree. That is a
figure to meet. The integration notes, the ECO and both own clock checks
treated it as a ceiling, so the release layout R27 clocks its clk_root
registers at 465.3 to 553.2 ps at SS, with a mean of 510.6 ps.

The port budgets of the constraints count from the register nearest the
mean clk_root arrival. An engine flop clocked at 600 ps drives out*_tready
with its 550 ps, so the bit reaches the pin 1,150 ps after the pin edge.
The flat model of R27 needs it 118.4 ps before the next edge, at
1,131.6 ps, which is an 18.4 ps setup miss at SS that neither sign-off nor
flat timing saw. The outputs leave as much earlier against the engines'
capture edge.

2. Change
=========

A common delay is added at the top's clock root (commit 8aced4e). Delay
stages (BUFx4, LVT) stand between the root mux and the root driver, ahead
of the split into the lane branches, the top's register tree and the top's
divider, so that every sink of both levels moves by the same amount at
each corner and the skew and crossings keep their balance. The lane and
its own tree are unchanged.

* The tree step adds stages until the mean over the clk_root sinks of both
  levels, each lane's taken as its pin plus the lane build's mean, is
  nearest 600 ps on estimated wires. It added two, from 544.8 to 589.3 ps.
* The routed ECO at func SS first sets the top tree's chain for the least
  skew through both levels, without the former 600 ps ceiling in its score,
  and then adds or removes root stages until the predicted mean is nearest
  600 ps. It removed one stage of the top's chain and added two root
  stages, for a predicted mean of 599.8 ps.
* Flat timing fails at SS when the clk_root mean is more than 20 ps from
  600 ps, or when a divided sink lies outside 600 to 700 ps. The lane's
  clock report checks the lane's share and the divided clocks' lag instead
  of a ceiling (commit 0186290). The integration notes, section 3.3, give
  the targets and their arithmetic.

The ECO's report shows the balance before and after:

::

    clk_root through both levels 522.6 to 597.9 ps, skew 75.3, mean 553.5 (target 600 at SS)
    top chain of 5 stages of 28.0 ps: removed 1, predicted clk_root 522.6 to 588.2 ps, skew 65.6
    root chain of 2 stages of 25.8 ps: added 2, predicted mean 599.8 ps (target 600)
    Clock balance at ss on the extracted wires after the ECO:
    clk_root through both levels 571.2 to 636.8 ps, skew 65.6, mean 597.5 (target 600 at SS)

3. Result
=========

R28 is a trial and not a release. The lane was built with ``make lane``
from this branch and equals R27's lane figure for figure. The top was built
twice on that lane: once with the flow of commit 1c681e7 in a copy of the
checkout, which gives R27's flat figures to the 0.1 ps, and once with
commit 8aced4e. Flat timing read the netlists and parasitics of ``signoff
run ... --only parasitics`` of each build. The following table compares
the two.

============================================ ================ ================
Figure                                       R27 flow         R28
============================================ ================ ================
clk_root sinks, both levels, SS (ps)         465.3 to 553.2   555.5 to 645.2
clk_root mean, SS (ps)                       510.6            602.8
clk_root skew, SS / FF (ps)                  87.8 / 75.6      89.7 / 73.9
clk_root sinks, both levels, FF (ps)         298.0 to 373.5   353.4 to 427.3
clk_root mean, FF (ps)                       333.6            387.2
top's share, SS (ps)                         485.3 to 532.1   579.8 to 627.0
each lane's share, skew SS / FF (ps)         73.4 / 52.7      73.4 / 52.7
lanes' clk_div2 sinks, SS (ps)               562.5 to 597.1   652.7 to 689.2
lanes' clk_div2 sinks, FF (ps)               359.2 to 390.6   412.7 to 444.4
lanes' tap registers (clk_div4), SS (ps)     537.9 to 565.9   628.1 to 658.0
top's clk_div4 registers, SS (ps)            523.1 to 563.7   615.5 to 657.2
worst crossing pair, SS / FF (ps)            83.8 / 52.4      83.8 / 52.4
worst data crossing pair, SS / FF (ps)       81.0 / 45.9      81.0 / 45.9
root delay stages, SS (ps each)              0                4 (24.1 to 26.8)
flat worst setup, func SS (ps)               +12.2            -0.3
flat worst hold, func FF, clk_root (ps)      +8.1             +8.1
flat worst hold, func FF, clk_div2 (ps)      +5.0             +5.0
flat worst hold, shift FF (ps)               +6.2             +6.2
sign-off setup, func SS (ps)                 +16.2            +1.0
sign-off hold, func FF (ps)                  +13.5            +14.1
sign-off output hold, func FF (ps)           +85.6            +86.0
cells added by the routed ECO                4,628            4,835
============================================ ================ ================

The mean moved by 92.2 ps at SS and 53.6 ps at FF, and the skew and every
crossing pair stayed within 2 ps. Under the new checks the R27 flow's
layout fails at SS ("clk_root ss 50437 465.3 553.2 510.6 87.8 FAIL (mean
off target)", and every divided domain "outside targets"), and R28 passes
every insertion, skew and crossing check at SS and FF. The sign-off figures
are from ``signoff run signoff/bcm_top.toml --only slack,electrical`` on
each build: slack 36 of 36 and electrical 13 of 13 passed on both.

4. Port paths against the engines' edge
=======================================

The following table gives the port paths of the out*_tready inputs and the
data outputs at SS against an engine flop clocked 600 ps after the pin. The
requirement and the clock-to-output times are from the flat model of
``make view-compare`` (20 ps slew, 5 fF), as in R27's view comparison.

============================================ ================ ================
Figure (SS)                                  R27              R28
============================================ ================ ================
out*_tready needed before the next edge (ps) 118.4            33.5
engines' bit at 1,150 ps, margin (ps)        -18.4            +66.5
data outputs, earliest at the pin (ps)       666.0            759.3
hold margin after the engines' edge (ps)     +66.0            +159.3
data outputs, latest at the pin (ps)         744.6            840.3
setup margin to 1,300 ps (ps)                +555.4           +459.7
============================================ ================ ================

Against the engines' edge the setup miss on out*_tready is gone and the
outputs' hold margin grows by 93.3 ps. The specification gives no insertion
of the engines at FF, so the FF port paths are not judged against them.

5. Failed or unchecked
======================

* Flat timing fails at func SS by 0.3 ps on out0_tready into lane 0
  (u_out.count[1]), where the R27 flow's layout had +12.2 ps, so ``make
  top-flat`` fails on this trial layout. The constraints count the input
  from the reference register's late arrival (656.2 ps, its mean about
  603 ps), and the path report gives 0.00 ps of reconvergence credit between
  that register and lane 0's capture register. The 4 root stages (about
  106 ps late, 94 ps early) therefore cost about 12 ps of this check.
  Lane 0's registers also sit 16 ps earlier than lane 3's (593.2 against
  609.5 ps mean), and the path carries four hold buffers at the top, as in
  R27, where flat timing reads +64.4 ps of hold on the out*_tready inputs at
  FF. The top's ECO pads those inputs against one of the top's registers,
  with the lanes seen as views, as R25 found for the outputs. It read
  +121.1 ps of setup at func SS and did not repair the path. Sign-off's
  slack check passes it at +1.0 ps. Holding those inputs against a lane
  register in the ECO, as R25 does for the outputs, was not tried.
* ``make -f tests/tests.mk flat-selftest`` stops before it times anything
  on this lane, as on R27's: "flat case: 1 clk_div2 tree buffers changed,
  not 2". The lane's clk_div2 tree now has one buffer named
  ``clkbuf_0_`` and no ``clkbuf_1_0__f_``. The case stays as it is and is a
  listed miss. The new cases pass (``flat-insertion-selftest`` and
  ``clock-selftest``, tests README section 4).
* The divided target of 700 ps is met by no sink (latest 689.2 ps), and
  can't be met by every sink together with the crossing limit (integration
  notes, section 3.3).
* Not run on the R28 layout: the whole sign-off of either level, the
  netlist simulations, equivalence, the bench, CI, the hand-off views and
  the pictures. ``make crossing-skew`` was not run; the crossing figures
  above are the worst lines of flat timing's pair files. The latency at
  the pins (integration notes, section 3.5) was not redone. The lane's
  RTL changes that are made beside this run are not in it.

The reports of flat timing and the lane's clock report are copied whole in
``runs/reports/flat_timing_r28.txt`` and the view comparison in
``runs/reports/view_compare_r28.txt``.
