.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

==================
Oristano-BCM runs
==================

1. Runs
=======

Each row is one run of the flow from a committed state. Slack is at SS with
ideal clocks up to placement, in ps, on clk_root unless noted. Hold is not
judged before the clock tree. Area is the standard-cell area that the
router reports. A record exists for every run that decided something.

======= ========= =========== ============ ======== ======== ======== ========= ======================
Run     Level     Stage       WNS (ps)     TNS (ps) Hold     Overflow DRC       Area (um2)
======= ========= =========== ============ ======== ======== ======== ========= ======================
R01     both      synthesis   \-           \-       \-       \-       \-        lane 12,869 (est.)
R02     bcm_lane  placement   -51.8        -103.2   \-       \-       \-        14,615
R03     bcm_lane  placement   -57.5        -165.3   \-       \-       \-        14,615
R04     bcm_lane  placement   +4.9         0        \-       \-       \-        14,649
R05     bcm_top   placement   -288.1       -1,225.7 \-       \-       \-        147,721 (lanes in)
======= ========= =========== ============ ======== ======== ======== ========= ======================

2. Records
==========

The following records give the cause and the fix of each deciding run.

* R01 First synthesis and the bank count: cell counts by level and unit.
* R03 Corrected timestamp after placement: the timestamp's carry chain.
* R05 First top placement: the top's scan input paths.
