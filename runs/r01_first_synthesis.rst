.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and the bank count
.. ===========================================================================

==========================================
R01 First synthesis and the bank count
==========================================

1. Result
=========

Both levels were synthesized at SS against their functional constraints
(``make synth-bcm_lane synth-bcm_top``, four threads), and placed once
(R04, R05). The following table gives the counts.

============ ============ ========= ============ ============== ==========
Level        Synthesized  Flops     Placed cells Taps, endcaps  Buffers
============ ============ ========= ============ ============== ==========
bcm_lane     43,535       14,527    54,042       4,738          4,213
bcm_top      21,323       9,572     51,490       15,506         14,203
chip (4+1)   195,463      67,680    267,658      34,458         31,055
============ ============ ========= ============ ============== ==========

The placed total is about twice the 130,000 cells of the plan. The lane
alone holds 14,527 flops, against a plan of 28,000 cells in all. The
following table gives the lane's synthesized cells by unit, from a
hierarchical synthesis of an earlier revision.

==================== ========== ==============================================
Unit                 Cells      Main content
==================== ========== ==============================================
bcm_release          16,674     2 x 16 descriptor slots of about 200 bits,
                                three read ports, request and hold logic
bcm_hdr_extract x 2  12,972     768-bit header window, offset muxes, two CRCs
bcm_lane_regs        2,878      13 counters and 4 registers of 32 bits
bcm_out_stage        2,791      output register and two-beat skid buffer
bcm_tap_rx x 2       2,606      capture of 642 tap bits each
bcm_gearbox x 2      2,540      half-beat selection
bcm_seg_buf x 2      2,760      crossing registers, write and read data
==================== ========== ==============================================

The top's own count is led by the crossbar (12,887 cells), whose eight input
queues hold seven requests of 111 bits each, because the lane may send five
more requests after ready falls. The top also carries 6,645 port buffers and
15,506 taps and endcaps in its channels, strip and bands.

2. Bank count
=============

NUM_BANKS stays at 4. A bank is about 1,240 cells, so three banks would cut
the placed total by under 0.5% and leave it far from 130,000. With three
banks the table would serve 1.5 requests per cycle, which equals the offered
load of 64-byte frames at line rate on all eight taps, with no headroom.

3. Decision
===========

Neither padding nor a cut of function brings the design to 130,000 cells,
so the planned size in the specification is corrected to the measured one,
with the reasons above. The lane's limit of 56,000 cells and the top's of
36,000 hold the synthesized netlists (43,535 and 21,323).
