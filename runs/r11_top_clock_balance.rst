.. ===========================================================================
.. r11_top_clock_balance.rst : top slew repair, clock balance and reset flag
.. ===========================================================================

==========================================================
R11 Top slew repair, clock balance through the hierarchy
==========================================================

1. Starting point
=================

The top of R10 had three open findings:

* Sign-off's electrical check read 34 scan_en-tree pins up to 0.3 ps over
  the 320 ps slew limit at SS. The top's routed ECO repaired hold only.
* Flat timing (``make top-flat``) read clk_root insertion up to 862.2 ps and
  143.8 ps of skew at SS. That figure counted the lanes' clk_div2 registers
  under clk_root as well. Counted each under its own domain, as the lane's
  clock report does, the clk_root domain spread from 718.4 to 846.7 ps
  (128.3 ps): the top's own registers at 774.1 to 846.7 ps and the lanes'
  at 718.4 to 800.6 ps.
* The top's shift simulation on the final netlists had not ended after two
  hours.

2. Changes
==========

* Each routed ECO round of the top now repairs slews first, with the case on
  scan_en lifted, as the lane's rounds do.
* The first such run sized the clk_root port's buffer from BUFx24 down to
  BUFx2 and strung four slew buffers behind it. Flat timing then read every
  clock sink about 150 ps later (clk_root 872.1 to 954.6 ps at SS) and
  clk_root setup at -6.1 ps. The clock nets and their drivers are now
  dont_touch during the slew repair.
* The tree step had balanced the top's registers against the lanes with
  estimated wires and the lanes' views, and placed them about 50 ps late.
  The top's ECO session can't see this, because it reads the lanes as views:
  it put the top's registers at 753.6 to 824.7 ps and the lanes' latest at
  828.4 ps. The first ECO round therefore removes two of the eleven delay
  buffers at the root of the top's register tree. The chain's end moved from
  449.6 to 401.6 ps in that session. Flat timing judges the result.
* The netlist simulations leave out taps, fillers and decaps. The routed
  netlists hold over a million of them, and with them the simulator ran about
  ten times slower: 116 s against 13 s for 196 shift cycles of the top.
* Flat timing counts each register under one domain, shows each level's
  share, and reports the crossing skew of every flop pair through the
  hierarchy. Its crossing check fails on a lane netlist with slow clk_div2
  delay cells (343.7 ps, ``make -f tests/tests.mk flat-selftest``).

3. A finding on the way
=======================

The first whole sign-off of this layout failed gatesim on the final netlist,
in all nine runs from the third random start. Lane 2's check for a table
response without an outstanding request fired at 3 ns, before the bench's
reset had reached the lane. The random start had put a one into the
three-flop reset pipeline, and the simulation-only flag that arms the
assertions took that one for a reset. The flag now needs eight consecutive
reset cycles (commit c762155). It loads nothing, so both levels synthesise
to identical netlists (same SHA-256), and nothing downstream was rebuilt.
gatesim then passed 18 of 18. That run was stopped, and the whole run was
started again on the final layout.

4. Result
=========

Flat timing on the final layout (the netlists and parasitics of the whole
sign-off run, ``make top-flat``), at SS:

==================== =========== =========== =========== ===========
clk_root sinks       earliest    latest      mean        spread
==================== =========== =========== =========== ===========
all, both levels     718.4       801.0       754.4       82.6
top's own            729.1       801.0       763.8       71.9
u_lane0 to u_lane3   718.4       800.5       736.2-767.5 50.9 each
==================== =========== =========== =========== ===========

The skew through the hierarchy is now within its 100 ps. The insertion is
still over its limits: up to 801.0 ps for clk_root sinks (600) and up to
862.2 ps for the lanes' clk_div2 sinks (700). FF passes both limits (clk_root
440.5 to 495.1 ps). Every crossing pair is within 100 ps. The worst is
97.5 ps, clk_root to clk_div2 in each lane, at SS. The worst flat setup slack
is +9.6 ps (out0_tready to lane 0's output stage, func SS). The worst hold
slack is +3.2 ps (shift FF).

Where the insertion goes, from the clk_root pin to a lane 0 register at SS:
24 ps at the port, 53 ps in the port's buffer, 98 ps in the root mux, about
240 ps in the trunk's five buffers to the lane's pin, and 390 to 440 ps in
the lane's own tree (four levels, a clock gate and two more levels). Meeting
600 ps would need a shorter lane tree and a trunk without the mux's load.
That means a new lane tree and a new top tree, which were not started in
this pass.
