.. ===========================================================================
.. r20_top_clock_balance.rst : top clock balance from the lane's insertion
.. ===========================================================================

===================================================
R20 Top clock balance from the lane's insertion
===================================================

1. Cause
========

The top's routed ECO removed a fixed number of stages from the delay chain
at the root of the top's register tree. The count (one stage) had been
measured with flat timing on the R18 layout, so a rebuilt lane or top
needed flat timing again before the count could be trusted. The tree step
placed the chain against the lane view's clock tree path at its sharpest
slew (358.4 ps at SS), which is only the latest path from the lane's pin.

2. Change
=========

The lane build now measures the lane's clk_root insertion from its pin to
its registers on the routed lane, one session a corner
(``make lane-insertion``, ``scripts/lane_insertion.tcl``). The pin gets an
ideal edge, as in the timing views, and the sinks are those that flat
timing counts under clk_root. The script stops on a lane whose clock nets
have no routed wires. The following table gives the figures of the main
line's lane.

====== ======= ============= ========= ============
Corner Sinks   Earliest (ps) Mean (ps) Latest (ps)
====== ======= ============= ========= ============
SS     10,232  268.2         280.4     313.3
FF     10,232  173.7         184.8     209.2
====== ======= ============= ========= ============

The top uses the figure in two places:

* The tree step adds chain stages until the mean of the top's registers
  reaches the lane pins' mean arrival plus the lane's mean insertion, on
  estimated wires.
* The functional ECO round at SS predicts the lanes' registers on the
  extracted wires, as the earliest lane pin plus the lane's earliest and the
  latest pin plus its latest. It then sets the chain's length, from four
  stages added to the whole chain removed, for the least skew through both
  levels among the lengths that keep clk_root within 600 ps. The FF round
  logs the same figures and changes nothing.

Both stages list the lane's figures among their inputs in the flow's
makefile, so the top redoes them when a figure changes. The hand-set trim
is gone. The functional ECO round at SS logged the following lines::

    Clock balance at ss, chain of 6 stages of 27.3 ps:
      lane figure build/bcm_lane/insertion_ss.rpt: 268.2 to 313.3 ps, mean 280.4
      lane pins 247.3 to 268.9 ps, mean 258.2
      lane registers 515.5 to 582.2 ps, mean 538.6 (target of the top's registers)
      top registers 542.3 to 613.0 ps, mean 577.6
      clk_root through both levels 515.5 to 613.0 ps, skew 97.5
      removed 1 stages, predicted clk_root 515.0 to 585.8 ps, skew 70.8
      after the change:
      top registers 518.6 to 589.4 ps, mean 553.9
      clk_root through both levels 515.5 to 589.4 ps, skew 73.8

The FF round read the top's registers at 320.0 to 372.2 ps and predicted
the lanes' at 334.2 to 376.8 ps, a skew of 56.8 ps.

3. Result
=========

``make top`` on the main line's layouts of both levels rebuilt the top's
tree step and routed ECO. The tree step again chose six stages and the ECO
removed one, so the ECO database and the final DEF came out with the same
SHA-256 as the main line's R18 layout. ``signoff run signoff/bcm_top.toml
--only parasitics`` passed 3 of 3 items, and its SPEF files differ from the
earlier ones in their date line only. ``make top-flat`` then gave the same
reports in all four modes and corners. The following table compares flat
timing of the R18 layout with the hand-set trim and this run.

=================================== ================= =================
Figure (flat timing)                R18, hand-set     R20, measured
=================================== ================= =================
clk_root sinks, SS (ps)             508.0 to 588.0    508.0 to 588.0
top's own registers, SS (ps)        516.0 to 588.0    516.0 to 588.0
clk_root skew, SS (ps)              80.0              80.0
clk_root sinks, FF (ps)             320.8 to 387.3    320.8 to 387.3
clk_root skew, FF (ps)              66.5              66.5
worst crossing pair, SS / FF (ps)   76.5 / 45.0       76.5 / 45.0
worst setup, func SS (ps)           +34.8             +34.8
worst hold, func FF (ps)            +7.9              +7.9
=================================== ================= =================

Every clock limit is met: clk_root insertion within 600 ps, divided
registers within 700 ps (625.0 ps at SS), skew within 100 ps in every
domain and crossing skew within 100 ps for every flop pair.

The ECO's prediction comes close to flat timing. The following table sets
them side by side at SS, after the change.

=================================== ================= =================
Figure at SS (ps)                   ECO prediction    Flat timing
=================================== ================= =================
lane clk_root pins                  247.3 to 268.9    246.1 to 267.6
lanes' registers                    515.5 to 582.2    508.0 to 588.0
top's own registers                 518.6 to 589.4    516.0 to 588.0
clk_root skew through both levels   73.8              80.0
=================================== ================= =================

The flat lane pin arrivals come from a query of their own on the same
netlists and parasitics, with the set-up of ``scripts/flat_timing.tcl``.
It is not part of ``make top-flat`` and is not committed.

4. Probes
=========

The functional ECO round at SS was run on the routed top with copies of
the lane figure moved by a fixed amount, the lane views unchanged. With
60 ps added it added one stage (top's registers 566.4 to 637.2 ps), and
with 40 ps taken off it removed three (470.0 to 540.8 ps). Both routed with
no router violation. A figure file without its 'latest' line stopped the
ECO with FLW-0092, a missing file stopped it with FLW-0091 and the tree step
with FLW-0080, and the lane script run on the placed lane stopped on
123 clock nets without routed wires.

5. Failed or unchecked
======================

* The lane figure reads about 7 ps below the lane's share in flat timing
  (a mean of 287.2 to 287.6 ps from each pin at SS, against 280.4 ps, and
  191.2 to 191.5 ps at FF, against 184.8 ps). Its spread is 45.1 ps against
  58.6 ps. The skew that the ECO read after its change, 73.8 ps, was
  6.2 ps below flat timing's. The cause was not traced. The flow's
  extraction differs from sign-off's, and the pin's edge at the top has
  about 14 ps of slew, not an ideal one.
* The lane figure counts 10,232 sinks a lane, flat timing 10,236 and the
  lane's clock report 10,235. The difference was not traced.
* The ECO models each stage as the chain's mean stage, 27.3 ps, while
  removing the last one moved the top's registers by 23.7 ps. The chain is
  chosen at SS only.
* In the probes only the figure moved, so their slacks (-43.5 ps of setup
  with 40 ps taken off) say nothing about a real lane. A stage added in the
  routed ECO has been seen in the probe only.
* The lane's input records in the copied build hold flow/config.tcl from
  before its M7 pitch change, which touches the top only, and the checkout
  made every source newer than the copied outputs. A plain ``make top``
  would have built the lane again, so it was run with ``-o`` on the lane's
  views, final DEF and GDS and on the top's netlist.
* The parasitics check wrote three byte-identical SPEF files, so its SS,
  TT and FF wire capacitance are all 110.81 pF. The earlier run did the
  same. Flat timing reads those files at SS and FF. This was not followed
  up.
* Not run: a whole sign-off of either level, sign-off's slack, clocks and
  electrical checks on this run, ``make test``, the flat self-test, the
  netlist simulations and ``make lane-clocks``.
