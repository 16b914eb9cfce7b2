.. ===========================================================================
.. r21_top_scan_order.rst : top chains after the lanes
.. ===========================================================================

===================================
R21 Top scan chains after the lanes
===================================

1. Cause
========

The top's stitching threaded chain k from the scan_in[k] port through the
top's own flops into lane 0's scan_in[k] pin. That rewired eight macro
inputs that the equivalence checks compare, so equiv and rtl stood open on
two 'tool:' rows. Chain k now runs from the port through chain k of lanes 0
to 3 exactly as the RTL joins them, then from lane 3's scan_out[k] pin
through the top's own flops to the scan_out[k] port, whose net is driven by
a buffer on the last flop's QN. Stitching rewires only the top's SI pins and
the scan_out ports, which the scan entry of the sign-off configuration
already lists.

Lane 3's scan_out pins stand at x = 225 um on its south edge (y = 510.5 um)
and the scan_out ports at the same x on the north edge, both north of the
strip. Each chain keeps its band, north to south, and now starts in the
band's north row at the x of those pins, runs east and back through its
rows, then west and back, and ends beside its start. The divider group and
the rule that no chain ends on a possible synchronizer stage are kept.

2. Runs
=======

Every layout was built with ``make top`` on the lane of run R14, at four
threads, in about 6 minutes. Layout A looped the west side of each band
the wrong way, so the last flops stood at the west edge (x 12 to 54 um), and
was rebuilt at once. Layout B has the loop as described. Its slack check
failed in the functional mode at SS:

::

    FAIL  slack        35 of 36 items passed, 1708 s
            fail setup/func/SS: -0.072563 ns (at least 0), scan_in[7] to u_lane0/scan_in[7]; 6 of 26269 endpoints miss, by 0.2529 ns in all

The scan_in ports now drive lane 0's scan_in pins directly. The lane's view
keeps the SI setup arc, captured on clk_div4_lane0, which scan_en = 0
disables inside the lane. Launched from clk_root with 625 ps of input
delay, six of the eight paths missed by 14 to 73 ps. The RTL reads no
scan_in, and the equivalence checks prove the netlist equal to it with
scan_en = 0, so setup from those ports was cut in the functional SDC and
hold kept. Layout C was built with that SDC. The following table compares
the main line's final top before the change with layouts B and C.

====================================== ============ ============ ============
Figure                                 Before       Layout B     Layout C
====================================== ============ ============ ============
equiv, macro inputs proved             7540 of 7548 7548         7548
rtl, macro inputs proved               7540 of 7548 7548         7548
setup, func SS (ps)                    +48.5        -72.6        +70.0
hold, func FF (ps)                     +13.4        +11.8        +12.4
setup, shift SS (ps)                   +3183.4      +3116.7      +2992.4
lane 3 to top flops, shift SS setup    \-           +8725.1      +8873.5
lane 3 to top flops, shift FF hold     \-           +104.5       +60.2
top flops to scan_out, shift SS setup  \-           +4198.7      +4269.9
top flops to scan_out, shift FF hold   \-           +155.0       +164.3
scan_in to lane 0, shift FF hold       \-           +132.5       +309.7
scan-shift-top                         PASS (R14)   \-           PASS
====================================== ============ ============ ============

The "before" figures are those of an ``--only`` run on the main line's
final top (the equivalence figure from its pending row). The slack figures
of layouts B and C are from ``signoff run signoff/bcm_top.toml --only
parasitics,slack,electrical`` (layout C: 36 of 36 slack items, electrical
13 of 13, parasitics 3 of 3). The path figures are the worst of the eight
chains, read from that run's timing tables. Equivalence is from ``--only
equiv,rtl``, which passed on every layout (59 and 64 s on layout C).
Global routing of layout C ended with 8 tracks of overflow on 8 gcell
edges, and the detailed router reported 0 violations. scan-shift-top
passed on layout C with 8 chains of 8456 to 8462 flops,
17,020 shift cycles in 9 minutes. scan-selftest-top ran on layout B, where
the trace and the simulation each failed on the exchanged links as they
must.

3. Not run
==========

No whole sign-off was run on layout C, and gatesim, crossings, clocks, ir,
drc and lvs were not run on it. ``--only sdc,constrained,exceptions``,
which judges the new false path, was started on layout C and stopped after
37 minutes, still in its audit of the functional mode at SS. The false path
is therefore not yet judged by the exceptions and constrained checks. Flat timing (``make top-flat``) was not
run, so the clock insertion and crossing figures of the main line were not
measured again. The top's other netlist checks (reset-x-top, divider-top,
cell-report-top) were not repeated.

The chains are stitched from the positions of the first global placement.
Two register port flops that stand in the north-east corner of the final
placement (x = 321 um, y = 604 um) head chain 0, so its first links run
from lane 3's scan_out[0] pin to that corner and back to the strip. The
other chains start 4 to 25 um east of the pins' x and end 8 to 58 um west
of it, in the placed layout.
