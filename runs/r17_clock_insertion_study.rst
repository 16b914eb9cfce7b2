.. ===========================================================================
.. r17_clock_insertion_study.rst : clock insertion study of both levels
.. ===========================================================================

========================================
R17 Clock insertion study, both levels
========================================

1. Starting point
=================

R17 is a study on a branch of its own, not signed off. It starts from the
layout of R11, rebuilt from the main line with ``make lane top``. The rebuild
gave R11's figures exactly: ``make lane-clocks`` read the lane's clk_root
sinks at 390.2 to 439.8 ps at SS, and flat timing (``make top-flat`` on the
parasitics of ``signoff run ... --only parasitics``) read the clk_root
sinks of both levels at 718.4 to 801.0 ps and the lanes' clk_div2 sinks up
to 862.2 ps, against the specification's 600 and 700 ps.

The following table gives the clock path at SS from the clk_root pin to a
lane 0 register in that layout, late, from flat timing for the top's share
and from the lane's own session for the lane's trees.

=================================== =========== ==========================================
Stage                               Delay (ps)  Cause
=================================== =========== ==========================================
clk_root port                       27.9        the SDC's BUFx2 driver into the port wire
port buffer (BUFx24)                52.9        placed by the tree builder in the west port
                                                band, 88 um off the pin, since no row lies
                                                between the pin and lane 3
root mux (AO22x2, LVT)              97.7        drives the trunk, the register tree and
                                                67 um of wire (11.1 fF and 76 ps of slew
                                                in the top's own session)
trunk to lane 0's pin               208.8       five LVT stations, 92 to 108 um apart on M7
lane clk_root padding               121.3       four BUFx4 delay buffers, to stay within
                                                50 ps of the tap clock
lane clk_root tree                  313         root and seven levels, depth 8 to 10 for
                                                10,235 sinks, 77 buffers of fanout 1
lane clk_div2, up to its mux        154         divider buffer, divider register (71 ps),
                                                inverter and AO22, all LVT
lane tap loop, to clk_div4_o        230         as clk_div2, then a root buffer of the
                                                builder's, a BUFx4 35 um east of the pin
                                                and 35 um of M4 back to it
lane clk_div4_i tree                250         two buffers ahead of the two capture gates,
                                                then three levels
=================================== =========== ==========================================

The tap clock is the longest of the lane's clocks because it carries all
that clk_div2 carries up to its mux, then leaves the lane and comes back,
and its tree starts again at the clk_div4_i pin. The placer had left the
divider 70 um east of the clk_root pin and 40 um east of clk_div4_o, so
the loop ran that wire out and back. The clk_root tree was then padded to
the tap clock's arrival less the 50 ps lag, and the top padded its own
register tree with nine delay buffers (259 ps) to meet the lanes.

2. Changes
==========

Each change is a commit of its own on the branch.

* The lane's clock tree buffers are SLVT (commit 46b9df3), and the divider's
  registers, muxes and select inverters stand between the clk_root and
  clk_div4_o pins. The tree step's estimate of the raw clk_root tree fell
  from 333.4 to 273.4 ps and the tap clock from 483.9 to 399.3 ps.
* The divider's cells are SLVT, clk_div4_o has a BUFx12f port buffer, and
  the tree builder adds no root buffer ahead of it (commit 5c18bc0). The
  tap clock's estimate fell to 344.4 ps and clk_div2's to 366.5 ps, and the
  lane's clk_root padding fell from three delay buffers to two (four in
  R11).
* At the top, the builder's port buffer is removed and the port drives the
  root mux over lane 3. One SLVT BUFx24 beside the mux takes all its loads.
  The trunk's stations are SLVT on a rule of twice the width and spacing on
  M4 to M7, and the register tree is built of SLVT buffers (commit a3046d8).
* The top's routed ECO no longer trims the top tree's delay chain (commit
  addfb77). With the SLVT tree and the trim of two stages, flat timing read
  the top's registers about 40 ps ahead of the lanes' (506.7 ps mean
  against 535.0 to 556.2), 105.2 ps of skew in the domain, and -48.6 ps of
  setup from out0_tready into lane 0. The earlier reference had cost that
  input five hold buffers at the top, against two without the trim. A
  chain no longer than the trim is now removed whole, where it stopped the
  run before.
* The lane's divider gates take rst from a port buffer of their own
  (commit 86baaac). The divider's registers capture ahead of the tree, and
  after the first two changes the hold rounds had put four hold buffers
  (113 ps) ahead of the rst input buffer that they shared with the other
  rst loads. The lane's worst setup after its ECO fell from +27.4 to +9.1
  ps with the divider moved and is +23.2 ps with its own reset buffer. On
  these lane views the top's tree step put its registers behind six delay
  buffers instead of five.

The following lines of flat timing on the final layout show the new clock
path to a lane 0 register at SS:

::

    24.62   24.62 ^ clk_root (in)
    44.81   69.43 ^ u_root_mux.u_clk_ao/Y (AO22x2_ASAP7_75t_L)
    25.99   95.41 ^ clock_root_driver/Y (BUFx24_ASAP7_75t_SL)
    33.85  129.26 ^ lane_clock_root/Y (BUFx24_ASAP7_75t_SL)
    37.47  166.74 ^ lane_clock_hub/Y (BUFx24_ASAP7_75t_SL)
    30.72  197.46 ^ lane0_clock_0/Y (BUFx16f_ASAP7_75t_SL)
    29.96  227.41 ^ lane0_clock_1/Y (BUFx16f_ASAP7_75t_SL)
    36.10  263.51 ^ lane0_clock_2/Y (BUFx24_ASAP7_75t_SL)

The port, the port buffer and the mux took 178.5 ps and now take 95.4 ps,
and the trunk to lane 0's pin took 208.8 ps and now takes 168.1 ps.

3. Result
=========

The following table compares the rebuilt R11 layout with the final layout
of R17. Flat timing figures are from ``scripts/flat_timing.tcl`` on the
netlists and parasitics of ``signoff run ... --only parasitics`` of each
level. The lane's figures are from ``make lane-clocks`` and the lane's
routed ECO logs. Cell counts are the DEF's components without fillers,
decaps and taps.

========================================= ================ ================
Figure                                    R11 (rebuilt)    R17
========================================= ================ ================
clk_root sinks, both levels, SS (ps)      718.4 to 801.0   508.6 to 592.3
  top's own registers                     729.1 to 801.0   538.8 to 592.3
  lanes' registers                        718.4 to 800.5   508.6 to 588.6
clk_root skew through the hierarchy, SS   82.6             83.7
clk_root sinks, both levels, FF (ps)      440.5 to 495.1   327.3 to 387.4
clk_root skew through the hierarchy, FF   54.6             60.2
lanes' clk_div2 sinks, SS, latest (ps)    862.2            625.6
lanes' tap registers, SS, latest (ps)     826.5            614.6
top's clk_div4 registers, SS (ps)         716.4 to 745.1   539.2 to 563.1
worst crossing pair, SS / FF (ps)         97.5 / 62.5      76.5 / 45.0
flat worst setup, func SS (ps)            +9.6             +32.8
flat worst hold, func FF (ps)             +3.3             +7.9
flat worst hold, shift FF (ps)            +3.2             +7.9
lane clk_root, SS, mean / latest (ps)     405.7 / 439.8    302.9 / 335.8
lane clk_root skew, SS (ps)               49.6             45.2
lane clk_div2 / clk_div4_i latest, SS     495.0 / 471.5    371.5 / 366.7
lane worst crossing pair, SS / FF (ps)    92.9 / 54.6      75.1 / 45.2
lane worst setup after its ECO, SS (ps)   +27.4            +23.2
lane worst hold after its ECO, FF (ps)    +7.1             +6.8
lane cells / SLVT / hold buffers          67,751 / 1,627 / 64,759 / 3,078 /
                                          15,327           12,735
lane utilization, routed                  56.1%            55.1%
top cells / SLVT / hold buffers           79,867 / 3,770 / 65,369 / 4,354 /
                                          33,511           18,904
========================================= ================ ================

Every clock figure of the specification is met in flat timing at SS and
FF: insertion, skew per domain and crossing skew. The margin on clk_root
insertion is 7.7 ps, on the top's own registers. The reports of ``make
top-flat`` and ``make lane-clocks`` on the final layout are copied whole
in ``runs/reports/flat_timing_r17.txt``.

Sign-off's own checks on the final layout pass (excerpt in
``runs/reports/r17_signoff_checks.txt``). The following table gives them.

=========== =========================================== ==========================
Level       Checks passed                               Slack, setup and hold
=========== =========================================== ==========================
bcm_lane    parasitics 3 of 3, slack 36 of 36, clocks   +50.7 ps, +7.9 ps
            19 of 19, electrical 13 of 13
bcm_top     slack 36 of 36, electrical 13 of 13, on the +60.9 ps, +14.3 ps
            lanes' views
=========== =========================================== ==========================

The lane's sign-off slack was +45.7 and +8.1 ps in R09.

The shorter trees need fewer hold buffers: the tap inputs' hold grows with
the clk_div4_i tree, and the top's hold paths with the clock spread that
the derates add to a long insertion.

4. Failed or unchecked
======================

* An SLVT root mux (AO22x2) put the clk_root sinks at 502.1 to 580.5 ps
  with 78.4 ps of skew, but its layout gave out0_tready four hold buffers
  at the top and -5.6 ps of flat setup into lane 0 (-17.4 ps in the top's
  own ECO session). It is not on the branch. That input lies between the
  setup at SS and the hold that the top's FF session asks on the lanes'
  views, and each hold buffer there costs about 30 ps of setup.
* The top's own ECO session, which reads the lanes as views, ends at
  -2.1 ps of setup at func SS on the final layout, where flat timing reads
  +32.8 ps. The last lane views also placed the top again, and its raw
  tree came out 19 ps earlier than before (443.6 against 462.8 ps at the
  tree step), which brought in the sixth delay buffer. The chain's length
  and the top's hold buffers on out0_tready move in steps of 25 to 30 ps,
  so each new layout needs flat timing again.
* ``make -f tests/tests.mk flat-selftest`` fails on the R17 layout. Its
  faulty lane netlist slows the lane's four clk_div2 delay buffers, and the
  R17 lane has none (its padding is two buffers on clk_root and one on
  clk_div4_i), so the target stops with "flat case: 0 clk_div2 delay
  buffers changed, not 4". The case needs another construction; it stays
  as a listed miss.
* In flat timing lane 3's registers arrive about 21 ps after lane 0's,
  although the tree step balanced the lane pins within 15 ps on estimated
  wires.
* The lane's raw clk_root tree is still 7 to 9 levels deep. A larger
  slew aim (-max_slew 50) and copies of the clock gates gave longer trees
  in the tree step, and a non-default rule on every level changed nothing
  there. In R11 the latest register, which has no clock gate, sat eight
  levels down like the gated ones, so the depth seems to follow from
  balancing against the gates. That was not checked further.
* Not run on the R17 layout: the whole sign-off of either level, the
  top's clocks, SDC and routing checks, the netlist simulations,
  equivalence, the bench and CI (``make test``), and the pictures. The
  parasitics check of the top was stopped once it had written its SPEF
  files, which flat timing reads, before its own verdict.
