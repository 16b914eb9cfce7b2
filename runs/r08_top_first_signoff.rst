.. ===========================================================================
.. r08_top_first_signoff.rst : top first full pass and sign-off findings
.. ===========================================================================

==============================
R08 Top first full pass
==============================

1. Result
=========

The top went from placement to GDS with the lane views of record R07, and
its whole sign-off (``signoff run signoff/bcm_top.toml``) was started on
that layout. It was stopped after 70 minutes, once the design was changed
for the findings below, so its timing, clock, IR and DRC checks did not
report. The following lines are from the checks that did.

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      0 of 18 items passed
         %Error: bcm_release.sv:746: Assertion failed in bcm_tb.dut.u_u_lane3.u_release.g_dir[0]
   FAIL  equiv        5 of 6 items passed
         fail macros: 16 of 7548 macro inputs differ from the synthesised netlist
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row bcm_top:mutants: remove the row
   PASS  lvs          7 of 7 items passed

2. Causes and fixes
===================

* gatesim: from a random start the lane's registered reset is low at the
  first edge, before rst has reached it, and the response-order assertion
  fired on arbitrary state. The assertions now start once a reset has been
  seen, through a simulation-only flag that synthesis removes.
* equiv, eight of the sixteen inputs: each bank SRAM's clock had been taken
  from a net behind a clock gate, so the SRAM would miss accesses while the
  gate is shut. The clock is now taken above every gate and delayed by
  buffers to the gated net's arrival, because the earlier edge alone broke
  hold on the read paths at FF (3,674 endpoints in the routed round).
* equiv, the other eight: lane 0's scan_in pins are driven by the top's last
  chain flops after stitching, as the scan plan requires, while the RTL
  joins them to the scan_in ports. The equivalence check compares every
  macro input and accepts stitched ports only at the top's own boundary, so
  this difference stays listed under a 'tool:' row.
* mutants: the new bench cases catch 27 of 30 mutants and 20 of 20 in
  control logic, so the pending row was removed.

The four-state reset check on the final lane netlist found out_tlast
unknown after rst and after srst, because the register loaded the release
engine's unreset beat_last while no beat was valid. tlast and tid now load
only with a valid beat.

3. Routed ECO rounds
====================

The top's ECO repairs setup at SS and hold in every round, at 12 ps of
margin with up to 10% buffers; 20 ps had run out of buffers. The whole
sign-off of the rebuilt top is in the runs table.
