.. ===========================================================================
.. r32_ready_inputs_trial.rst : trial of the top ECO's ready round and
..                              divider chain on R31's layout
.. ===========================================================================

===========================================================================
R32 Trial of the top ECO's ready round and divider chain on R31's layout
===========================================================================

1. Run
======

A trial, not signed off. The top's routed ECO of commit ef0e1dd ran on a
copy of R31's build folder (the same lane, top netlist and routed top), from
the routed top database, on 2026-12-25 between 04:38 and 04:41 UTC; the
final stage, ``signoff run signoff/bcm_top.toml --only slack,electrical``
and ``make top-flat`` on that top and R31's lane sign-off followed. Nothing
upstream of the ECO ran again: the synthesized netlists were held with
make's ``-o``, so the layout before the ECO is R31's.

2. Changes
==========

* The mode rounds of the ECO (functional SS, functional FF, shift FF and
  shift SS) leave the four paths from the out*_tready ports to the lanes'
  out_tready pins out of hold repair, and the fast rounds record their hold
  slack. A last round loads SS and FF together, which is right for these
  paths since they carry clk_root only, and adds delay buffers (BUFx2) ahead
  of each lane pin while the FF hold slack lies under 12 ps plus what shift
  mode reads below the functional mode, taking one back if setup at SS
  would fall under 10 ps.
* The functional SS round sets a divider chain ahead of the divider's tap,
  so that the top's clk_div4 registers lie 20 ps inside 600 to 700 ps at SS
  after the top chain's trim.

3. Results
==========

The ECO's own figures, from ``build/bcm_top/eco_ready_ss+ff.rpt`` and
``eco_func_ss.rpt``:

============ ============ ============ ======= ============ ============
Port         FF hold      FF hold      Buffers SS setup     SS setup
             before (ps)  after (ps)           before (ps)  after (ps)
============ ============ ============ ======= ============ ============
out0_tready  -10.2        22.5         3       136.7        51.1
out1_tready  -13.2        19.8         3       150.5        64.1
out2_tready  2.4          13.5         1       140.4        111.1
out3_tready  4.2          15.5         1       149.7        120.1
============ ============ ============ ======= ============ ============

The "after" figures are on the extracted wires after routing. The divider
chain took two stages (top clk_div4 registers predicted 628.4 to 657.4 ps).

Sign-off, ``--only slack,electrical`` of the top: electrical 13 of 13;
slack passes every corner and mode, setup +36.7 ps (out0_tready into lane 0,
func SS; R31 -14.0 ps) and hold +11.0 ps (func FF), and fails only on the
pending row for setup/func/SS, which nothing fails under any more. The
ready inputs' hold at FF is +25.6 to +34.6 ps in the functional mode and
+13.0 to +21.9 ps in shift mode.

Flat timing (``make top-flat`` with TOP_SIGNOFF set to the trial's output):
no failure. clk_root setup +30.5 ps at func SS (R31 -18.4 ps), hold +7.7 ps
at func FF; the top's clk_div4 registers at 630.9 to 661.9 ps at SS (R31
579.1 to 609.3 ps) and 362.0 to 389.9 ps at FF; clk_root 575.2 to 630.6 ps,
mean 601.7 ps. The worst crossing pair is 70.8 ps at SS (clk_root to lane
1's clk_div2, as in R31) and 35.0 ps at FF; the top's clk_root to clk_div4
pairs are within 68.4 ps at SS.

4. Decision
===========

Both changes are taken; the out0_tready row and the flat timing row leave
signoff/pending, and the whole run of the resulting commit (R33) is to
confirm them on a fresh layout.
