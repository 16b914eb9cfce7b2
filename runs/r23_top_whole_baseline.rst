.. ===========================================================================
.. r23_top_whole_baseline.rst : whole top sign-off of the R18 layout
.. ===========================================================================

===========================================
R23 Whole top sign-off of the R18 layout
===========================================

1. Run
======

``signoff run signoff/bcm_top.toml --record`` ran on commit 0e5f15c (the
lock copied again with the lane's outline goal) from a build folder that
nothing else wrote during the run. The layouts were those of the main line
at the time: the top of commit 8fbe87a (R18 grid, one stage removed from the
top's delay chain) and the lane of record R17. The run started at 16:20 and
took 16,262 s, of which the SDC audit of both modes took about 3.5 hours on
a loaded machine. The excerpt is ``runs/reports/r23_top_signoff.txt`` and
the top's figures are in ``runs/signoff.csv``.

2. Result
=========

The verdict is SIGNOFF OPEN: 27 checks passed, and equiv and rtl are open
on their two 'tool:' rows, as the following lines of the run show::

    OPEN  equiv        5 of 6 items passed, 176 s
            fail macros: 8 of 7548 macro inputs differ from the synthesised
            netlist: u_lane0/scan_in[0], ... [open: tool: ...]
    PASS  slack        36 of 36 items passed, 3979 s
    PASS  ir           2 of 2 items passed, 16197 s
    SIGNOFF OPEN bcm_top (not signed off): 27 passed; open: equiv, rtl

Every other check of the R16 run passed again, and ir now passes with the
feed points of R18. The following table compares the two whole runs.

=========================== ======================== ========================
Figure                      R16 (commit c2b5f9b)     R23 (commit 0e5f15c)
=========================== ======================== ========================
Verdict                     SIGNOFF FAIL             SIGNOFF OPEN
Checks passed               26                       27
Setup slack (ps)            +6.1                     +48.5
Hold slack (ps)             +9.5                     +13.4
Static drop, VDD / VSS      10.06% / 10.01%          1.12% / 1.01% (limit 1.5%)
Power at TT (mW)            208.8                    207.3
Open rows                   ir, equiv, rtl           equiv, rtl
=========================== ======================== ========================

3. Cause of the open rows
=========================

The top's chains ran through the top's flops first and into lane 0, so
stitching rewired lane 0's scan_in pins, which equiv and rtl compare as
macro inputs. The rows are not a fault of the command: run R21 threads each
chain through the lanes first, and both checks pass on that order (R21,
R24). This layout is no longer the main line's.
