.. ===========================================================================
.. r03_timestamp_adder.rst : corrected timestamp adder after placement
.. ===========================================================================

========================================
R03 Corrected timestamp after placement
========================================

1. Failure
==========

The placed lane missed clk_root at SS by 57.5 ps on six endpoints, all of
them bits of the corrected timestamp ``frm_ts`` in the segment buffers. The
worst path (``build/bcm_lane/place_paths.rpt``):

.. code-block:: text

   Startpoint: g_buf[1].u_seg_buf.x_user[12]
   Endpoint:   g_buf[1].u_seg_buf.frm_ts[46]
   ... 22 full adder cells (FAx1) in one carry chain ...
   1227.74   data arrival time
   1170.27   data required time
    -57.48   slack (VIOLATED)

2. Cause and fix
================

The timestamp is ``tuser`` plus the sign-extended 32-bit skew register, a
64-bit sum that synthesis built as a carry chain, because its estimate met
the clock before wires were placed. The skew adds -1, 0 or +1 to the upper
word, so the RTL now computes the upper word's neighbours beside the
32-bit lower sum and selects one by the lower carry and the skew's sign.
The function is unchanged; the placed lane's netlist was proved equal to
the RTL afterwards.

3. Result
=========

The following table compares the placed lane before and after the change.

============ ============ ============ =============
Run          WNS (ps)     TNS (ps)     Failing ends
============ ============ ============ =============
R03          -57.5        -165.3       6
R04          +4.9         0            0
============ ============ ============ =============

clk_div2 kept +171 ps and clk_div4_i +386 ps. Hold was not judged, because
clocks are ideal before the tree.
