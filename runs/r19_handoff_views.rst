.. ===========================================================================
.. r19_handoff_views.rst : hand-off views of both levels
.. ===========================================================================

===============================
R19 Hand-off views, both levels
===============================

1. Cause
========

The hand-off gave the lane's LEF and Liberty but none for ``bcm_top``, the
block that chip integration receives, and one SPEF per level. The top's
views are now written as the lane's are, one session a corner, with the
lane's view of that corner and from the functional constraints without
``set_driving_cell``. The forwarded clocks clk_div4_w and clk_div4_n get a
clock-to-output arc from clk_root added after the model is written, as the
lane's clk_div4_o does. The views are described in the integration notes,
section 2.

2. Run
======

``make handoff`` ran on copies of the R18 layouts of both levels. Only the
views were written: the top's three abstract sessions, one extraction of
each level and the view check. The top's sessions took about 15 s each. The
added arcs read as follows.

============ ======== ========= ========= ==============
Port         Corner   Rise (ps) Fall (ps) Slew (ps)
============ ======== ========= ========= ==============
clk_div4_w   SS       615.9     627.2     43.4, 34.0
clk_div4_n   SS       649.9     650.7     125.8, 97.4
clk_div4_w   FF       355.3     360.0     19.0, 16.8
clk_div4_n   FF       364.7     367.2     63.4, 57.8
============ ======== ========= ========= ==============

The view check passed every item:

::

    PASS bcm_top  size     LEF 328.428 x 608.310 um, DEF 328.428 x 608.310 um
    PASS bcm_top  pins     6666 in the LEF, 6666 in the DEF, 0 only in the LEF, 0 only in the DEF
    PASS bcm_top  lib ss   6666 pins, 0 LEF pins missing

Copies of the views with one renamed top pin and a changed lane height failed
it on five items, and a flat model with a renamed port failed the comparison
on its two unpaired groups.

``make view-compare`` wrote timing models of the flat top at SS and FF from
the netlists and parasitics of R18's top sign-off run and the lane's whole
run, and compared the top's views with them. The table stands in the
integration notes, section 2.2, and the whole output in
``runs/reports/handoff_views_r19.txt``. The worst figure of each port group
is within 7 ps of the flat model, except tap data setup at FF (+15.2 to
+16.2 ps) and the register outputs' late clock-to-output at SS (+14.3 ps),
both pessimistic. Port by port, tap data hold is up to 36.8 ps optimistic at
SS.

3. Not checked
==============

* The TT views have no flat comparison.
* The SPEF files were not compared with sign-off's parasitics, which set
  via resistances that the flow's extraction does not.
* The views were not read by a chip-level timing run, and no sign-off run
  judged them.
* The Liberty arcs relate every check to clk_root, also where a divided
  clock makes it, and were compared at one slew and load point only.
