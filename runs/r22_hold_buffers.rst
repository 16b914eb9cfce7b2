.. ===========================================================================
.. r22_hold_buffers.rst : hold buffers by cause and the lane's outline
.. ===========================================================================

=========================================
R22 Hold buffers and the lane's outline
=========================================

1. Cause
========

The main line's lane routed at 55.1% of its core against the 53% that sized
it, because its floorplan counted 570 um2 of hold cells and the routed lane
held 1,124 um2. ``scripts/hold_buffers.py`` reads a final netlist, follows
every chain of the cells that hold repair inserted (instances named
``holdN``), and sorts each chain by the start and end points of the paths
that it delays. Clocks are named by the tree that reaches each register in
the functional mode. The following table gives the classes on the main
line's final layouts (base build of commit 0e5f15c).

============================================ ======= ========== ===========
Class                                        Cells   Area (um2) Level
============================================ ======= ========== ===========
Tap inputs                                   6,457   621.6      lane
Scan shift, Q to SI                          4,796   378.1      lane
Crossings and paths inside one clock         1,127   94.7       lane
SRAM inputs                                  263     22.6       lane
Ports (register bus, table, out_tready)      77      6.5        lane
Reset                                        15      1.2        lane
Scan shift, Q to SI                          10,858  891.7      top
Ports (outN_tdata, tuser, tkeep, reg_wdata)  8,689   721.0      top
Crossings and paths inside one clock         2,059   165.2      top
SRAM inputs                                  968     75.3       top
============================================ ======= ========== ===========

The lane has 12,735 hold cells and the top 22,574. The full tables, with
one class per clock pair and unit, are written by the script.

The causes were read from path reports of the lane at FF.

* Tap inputs. The tap inputs are held from the clk_div4_i pin's edge, so
  each input must be slower than the tap tree from the pin to its capture
  register (127 ps at FF, with the late and early derates on the whole
  tree). The tree was a delay buffer (16 ps), the root and a leaf buffer,
  the capture gate and four levels below it.
* Scan shift. Q to SI connections with no logic, held against the skew
  within a tree and between trees in the shift mode, where the divided
  trees are fed through the bypass muxes and lose the divider register's
  clock-to-output delay.
* Crossings. The largest, clk_div2 to clk_root into ``u_release`` and
  ``g_buf``, are held in the shift mode for the same reason (a path with
  74 ps of hold slack in func needs a delay cell in shift at FF). The tap
  registers to gearbox crossing (clk_div4_i to clk_div2) is held in func.
* SRAM inputs. The 50 ps of input hold against the SRAM clock's lead.
* Top ports. The outN ports' minimum output delay of zero from the top's
  mean clk_root arrival, on paths from the lanes' output registers through
  port buffers. This was not checked on a path report.

2. Fixes
========

The tap tree no longer gets a delay at its root to end with clk_div2. Each
picosecond of it was held on every one of about 1,300 tap inputs, while the
crossing into the gearbox pays it on half as many word registers, behind
their half select. At the main line's outline this took the tap inputs from
6,457 to 5,584 cells and all hold cells from 12,735 to 11,985, with the
crossing skew from clk_div4_i to clk_div2 at 36.7 ps (limit 100). The
utilization fell only from 55.07% to 55.03%, because other cells grew.

Moving the capture gates onto the root buffer's net, which removes the leaf
stage above them, was tried first and dropped. The root buffer then drove
the long wire to both gates, whose delay doubled, so the tree from the pin
was only 13 ps shorter at FF. The tap inputs took 6,879 cells, and the
ungated tap registers came 145 ps ahead of the gated ones (skew limit 80).

The scan shift, crossing and top classes were left as they are.

3. Outline
==========

The lane's growth terms are now measured on the final lane with the new
tree at the main line's outline, against 7,380 um2 synthesized: 10% for
repair, clock tree and port buffer sizing (9.7% measured), 14.4% for hold
cells off the SRAM inputs, 0.5 hold cells per SRAM input and 6.5 endcaps a
row. The first lane at the new width (5,975 sites) left 648 router
violations around the client SRAM pair, whose low SRAM had its pin edge
between two M5 tracks. The SRAM row now starts on a site that is also an M5
track, as on the main line's outline, and the lane routed clean. The top
widens with the lane, and its channels stay at 12 um.

====================== ====================== ======================
Figure                 Main line              R22
====================== ====================== ======================
Lane die (um)          311.796 x 96.120       324.270 x 96.120
Lane die area (um2)    29,970                 31,169 (goal 31,200)
Lane utilization       55.1%                  52.7%
Lane hold cells        12,735 (1,124.5 um2)   11,946 (1,043.5 um2)
Tap input hold cells   6,457                  5,536
Lane setup, SS (ps)    +50.7                  +44.6
Lane hold, FF (ps)     +7.9                   +7.6
Top die (um)           328.428 x 608.310      340.902 x 608.310
Top setup, SS (ps)     +48.5                  +35.5
Top hold, FF (ps)      +13.4                  +13.9
Top hold cells         22,574                 17,387
====================== ====================== ======================

The main line's figures are those of its own partial sign-off runs on the
same layouts (lane slack +50.7 and +7.9 ps as in record R17). The R22
figures come from ``signoff run signoff/bcm_lane.toml --only
lock,goals,parasitics,slack,placement``, which passed every check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 20 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: die_area_um2=31169 core_area_um2=30490 cell_area_um2=10319 ...

``make cell-report-lane`` on the final DEF gives 52.7% (limit 53%), and the
lane's clock reports at SS and FF pass. ``signoff run signoff/bcm_top.toml
--only parasitics,slack,electrical`` on the rebuilt top passed parasitics,
slack (36 of 36) and electrical (13 of 13), with the lanes timed through
their views. The top's hold cells fell as well,
but the top was rebuilt on new lane views and no single cause was found
for the change.

4. Not checked
==============

``scripts/hold_buffers.py`` was seen to fail on two bad inputs: a netlist
cut off inside a statement, and one naming a cell that no LEF holds. It
takes the clock sources of each level from a table in the script, not from
the SDC.

No whole sign-off of either level was run. Sign-off's clocks, electrical,
routing, DRC, LVS and equivalence checks of the lane, the top's lock,
placement, clocks, IR drop and goals, the netlist simulations and flat
timing (``make top-flat``) were not run on these layouts. The top's static
drop was last computed on the narrower top of run R18. The top's growth terms were not measured, and
its floorplan keeps the earlier ones.

The lane's routing stage and ECO rounds of the 5,975-site lane ended with
648 router violations, but the ECO's check of the router's count did not
stop the build. That check is a weakness of the flow and is not mended
here. The utilization is 0.3% below the 53% that the derivation aims at,
because the hold cell count varies from build to build by a few hundred.
