.. ===========================================================================
.. r34_table_trials.rst : trial layouts of the top with the departure buffer
.. ===========================================================================

===========================================================================
R34 Trial layouts of the top with the table's departure buffer
===========================================================================

1. Runs
=======

Six trials, none signed off, on 2026-12-25 between 09:21 and 11:35 UTC. Each
ran ``make -o build/bcm_lane/synth/bcm_lane.v top-final`` on a copy of R33's
build folder, so the lane is R33's (its RTL is unchanged, and a lane rebuilt
in trial E gave a byte-identical DEF), and the top ran from synthesis. Each
was followed by ``signoff run signoff/bcm_top.toml --only slack,electrical``,
and trials E and F by ``make top-flat`` against R33's lane sign-off.

=== ======= ==================================================================
Run Commit  Change against the trial before
=== ======= ==================================================================
A   6c1c052 departure buffer, departure port, queues of ten
B   4881cf1 each stream's head bank and kind in registers
C   5596168 each stream's head request per bank in a register
D   a011e5b departures registered in the crossbar, queues of eight
E   ed62396 as D, with 10 um between the strip's SRAM rows
F   38187dd as E, with queues of ten
=== ======= ==================================================================

2. Results
==========

The following table gives each trial's outcome. Slack is the top's sign-off
figure at SS and FF.

=== ============ ============= =============================================
Run Top flow     Setup, hold   Outcome
=== ============ ============= =============================================
A   24 min       -134.9, +12.3 one endpoint: a queue slot's kind bit through
                               the arbitration to bank 3's request register
B   15 min       -140.6, -9.7  39 endpoints: a queue's fill level through
                               the departure port's arbitration to bank 1;
                               hold in shift mode on out0_tready
C   stopped      \-            detailed routing ended with 959 violations,
                               most in the strip's left half around the
                               seam between its SRAM rows
D   stopped      \-            routed after 30 min; the ECO's reroute left
                               55 extraction faults (shorts)
E   11 min       +3.0, +14.3   passes; flat timing puts the top's clk_div4
                               registers at 589.0 to 603.0 ps
F   12 min       +13.7, +13.1  passes; flat timing passes every check
=== ============ ============= =============================================

The path of trial B, as the report gives it: 350 ps of arbitration from the
fill level to the grant, then 750 ps of buffered wire carrying the grant to
a select beside bank 1's departure register (from
``timing/func/SS/setup.rpt``)::

     0.7168 v u_xbar.g_queue[2].count_q[3]$_SDFF_PP0_/QN
     1.0666 v _053510_/Y (AO32x2_ASAP7_75t_SL)
     1.8508 ^ load_slew56471/Y (BUFx3_ASAP7_75t_L)
     1.9760 v g_bank[1].u_bank.dep_q[29]$_SDFF_PP0_/D
    -0.1406   slack (VIOLATED)

3. Diagnosis and fixes
======================

Trials A and B missed setup on the path from a stream's head through the
bank arbitration to a far bank's input register: the departure port added a
second arbitration and select per bank, and the strip holds each bank's
select beside the bank. The head's bank and kind went into registers (B,
C), and then the departure itself is registered in the crossbar (D). The
bank takes it on the next edge and answers it one edge later, so both ports
still answer a fixed time after the crossbar takes a request, and a stream
waits a cycle behind its own departure before the read-modify-write slot of
that bank, so that its order holds.

Trials C and D showed that the strip, whose SRAM rows stood four rows
apart, no longer routes its grown logic: the top's synthesized cells went
from 21,719 to about 48,000 with the buffers and the crossbar's second
port. Trial E puts 10 um of rows between the SRAM rows; the top routed to
no violation in 11 minutes of flow. Queues of eight (D, E) saved area but
let the random-connection probe lose 220 to 795 frames a seed against 0 to
408 with ten (seeds 1 to 8), so trial F restored ten with the gap.

In trial E the ECO's divider chain held one stage, whose measured delay of
56.0 ps included the wire from the top chain; a stage added at the tap
gives about 28 ps, so the top's clk_div4 registers came 55 ps short of the
prediction. A chain of one stage now takes the top chain's stage delay
(commit cada589). Trial F's chain held three stages and predicted its
registers at 638.5 to 647.0 ps; flat timing measured 637.6 to 647.8 ps.

4. Flat timing of trial F
=========================

``make top-flat`` with TOP_SIGNOFF set to trial F's output and R33's lane
sign-off passed every check:

================================ =========================================
Figure                           Trial F
================================ =========================================
clk_root setup, func SS          +6.4 ps (out0_tready into lane 0)
clk_root hold, func FF           +7.7 ps
clk_root insertion at SS         582.0 to 649.6 ps, mean 609.4, skew 67.6
top clk_div4 registers at SS     637.6 to 647.8 ps
divided sinks of the lanes at SS 639.0 to 681.8 ps
================================ =========================================

5. Decision
===========

Commit cada589, trial F's design with the divider chain fix, which leaves a
chain of three stages as it was, goes to the whole run R35. Not checked in these trials: the lane's sign-off (R33's
stood in), the top's whole sign-off, the own netlist checks, crossing skew
and the hand-off views.
