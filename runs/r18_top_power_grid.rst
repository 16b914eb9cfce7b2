.. ===========================================================================
.. r18_top_power_grid.rst : top feed points and M7 straps
.. ===========================================================================

==================================
R18 Top power grid and feed points
==================================

1. Cause
========

Run R16 failed its static drop check at 10.06% on VDD and 10.01% on VSS
against the top's 1.5%. The feed points put one bump on one M7 strap every
50 um, and the east port band's own straps had none. The architecture lets
the integration notes state where the chip's grid above M7 feeds the top,
and a chip grid joins every M7 strap that its M8 straps cross. The
integration notes (section 6) now require M8 straps at most 20 um apart for
each net, joined to every M7 strap of their net, and
``scripts/power_sources.py`` writes those crossings as sign-off's feed
points.

The analysis draws each lane's whole power at one node in its centre, which
reaches the top's grid over the lane's M6 pins and the nearest M7 straps.
The top's M7 straps were therefore doubled, to one of each net every
5.4 um (M7 carries 3% of the top's signal wire).

2. Runs
=======

Every run below is ``signoff run ... --only ir`` of the top, on the R17
layout rebuilt on 2026-12-23 and then on the layout with the doubled M7
straps, before its clock trim. The lane's 27.64 mW came from its own whole
run, which gave SIGNOFF PASS again on the rebuilt R17 lane (27 checks,
+50.7 ps and +7.9 ps, equal to the earlier run).

============================== ============ =========== ============
Grid and feed points           Lane power   VDD (%)     VSS (%)
============================== ============ =========== ============
R17 grid, bumps every 50 um    none         6.82        \-
R17 grid, M8 every 25 um       none         0.80        \-
R17 grid, M8 every 25 um       27.64 mW     1.62        1.58
R18 grid, M8 every 25 um       27.64 mW     1.24        1.68
============================== ============ =========== ============

With lane power, the worst point is the lane node in every run, and no
standard cell reads over 1.5%. On the R18 grid, lanes 0 and 2 have only
three VSS M8 straps over them at a 25 um spacing, and their VSS nodes read
1.68% and 1.58%, against 1.07% and 1.04% for lanes 1 and 3, which have four.
The committed spacing of 20 um gives every lane four or more of each net.

Flat timing of the R18 layout before the trim read the top's registers at
540.0 to 611.7 ps (mean 575.0 ps) and the lanes' at 508.0 to 587.9 ps, so
that clk_root insertion was 611.7 ps and its skew 103.7 ps at SS. The
routed ECO now removes one stage of the delay chain at the top tree's root
(229.8 ps at the chain's end, was 254.0 ps). Flat setup was +53.4 ps at func
SS and hold +7.9 ps at FF before the trim.

3. Final layout
===============

``signoff run signoff/bcm_top.toml --only lock,grid,parasitics,slack,electrical,power,ir``
on the final layout (main line commit 8fbe87a, trim and 20 um feed points),
with the lane's whole run in place, passed lock, grid, power, parasitics,
electrical and slack (36 of 36). Its drop check passed both supplies::

    pass drop/VDD: 1.1244 % (at most 1.5), 7.87 mV at u_lane3 (164.25, 559.041)
    pass drop/VSS: 1.0124 % (at most 1.5), 7.09 mV at u_lane0 (164.25, 48.183)

It failed only on the pending row, which it asked to remove, and the row is
gone. ``make top-flat`` on the same netlists and parasitics met every clock
limit and had no negative slack. The following table gives its figures.

=================================== ================= =================
Figure (flat timing)                Before the trim   Final
=================================== ================= =================
clk_root sinks, SS (ps)             508.0 to 611.7    508.0 to 588.0
top's own registers, SS (ps)        540.0 to 611.7    516.0 to 588.0
clk_root skew, SS (ps)              103.7             80.0
clk_root sinks, FF (ps)             334.7 to 387.4    320.8 to 387.3
worst setup, func SS (ps)           +53.4             +34.8
worst hold, func FF (ps)            +7.9              +7.9
=================================== ================= =================

The clock insertion row is therefore off the pending list as well.

4. Not checked
==============

No whole sign-off of the top has run on this layout. Its SDC audit,
clocks, routing, DRC, LVS, macros, equivalence, netlist simulation and
crossing checks were not run on it, and neither were the own netlist
simulations. Whether one node per lane is how a lane's current reaches the
top was not checked.
