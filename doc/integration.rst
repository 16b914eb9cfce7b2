.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Oristano-BCM integration notes
================================

1. Block
========

Oristano-BCM is delivered as one hard macro, ``bcm_top``, which holds four
copies of the hardened lane ``bcm_lane`` and the shared connection table.
The top uses M1 to M7 and the lane M1 to M6. Signals enter and leave on
the die edges named in the interface specification, section 2.

2. Views
========

``make handoff`` builds the delivery views of both levels from the final
layouts in ``build/`` and places them in ``build/handoff``. The views are
build results and are not kept in the repository. The following table lists
them and how each is made.

============ ======================================= ======================================
View         Files                                   Made by
============ ======================================= ======================================
GDS          ``bcm_top.gds``, ``bcm_lane.gds``       the final stage of each level; the
                                                     top's holds the lane's layout
LEF          ``bcm_top.lef``, ``bcm_lane.lef``       ``write_abstract_lef`` on the final
                                                     database, in the SS session
Liberty      ``LEVEL_ss.lib``, ``LEVEL_ff.lib``,     ``write_timing_model`` on the final
             ``LEVEL_tt.lib``                        database, one session a corner
Netlist      ``bcm_top.v``, ``bcm_lane.v``           the final stage of each level
SPEF         ``LEVEL_ss.spef``, ``LEVEL_ff.spef``,   one extraction of the final database,
             ``LEVEL_tt.spef``                       written under each corner's name
SDC          ``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` the constraints of each level
============ ======================================= ======================================

Each Liberty view is written in a session that loads one corner only. With
several corners loaded, the fast view would carry the slow clock-to-output
and hide hold misses at the next level. The top's session at each corner
reads the lane's view of the same corner. Both levels write their views from
their functional constraints without ``set_driving_cell``, because the model
would otherwise count the clock port's driver into every arc (about 25 ps).
Input delays, output loads and derates are taken out by the model writer.
Every arc is related to clk_root, also where the check inside is made by a
divided clock. The top's views have an early and a late clock-to-output
arc at each output.

The model writer gives no arc from clk_root to a forwarded clock. The lane's
views therefore carry an added arc to clk_div4_o, and the top's views added
arcs to clk_div4_w and clk_div4_n, with the delay and slew measured in the
same session. Without them, a generated clock on those pins would start a
whole insertion and divider early. The tap inputs of the lane are repaired
for hold from the clk_div4_i pin's edge as well as from the tap registers'
mean arrival, so that the lane view's tap hold arcs stay near zero at the
top.

The kit has one set of extraction rules, so the three SPEF files of a level
are equal. They come from the layout flow's extraction, which does not set
the via resistances that sign-off sets before its own extraction. The two
were not compared.

The SDC files source sign-off's SDC helper for ``at_mean_arrival``, which
sets each port budget against the mean clock arrival of the layout. The
chip's timing tools must supply that procedure or replace those lines with
the reference pins that it returns.

``make handoff`` ends with ``scripts/check_views.tcl``, which reads every
LEF and Liberty view in the router and compares each level's LEF with its
final DEF (outline and signal pins) and each Liberty view's pins with the
LEF. In the release run R27 (``make signoff`` on a clean checkout of
commit 005c353) every check passed: the top's LEF is 340.902 by 608.310 um
with 6,666 signal pins, and the lane's 324.270 by 96.120 um with 1,975. A
LEF with a renamed pin and another with a changed height were seen to fail
the check.

2.1 Estimates
-------------

The following figures rest on models rather than on the layout's own cells
and wires, and are estimates.

* Every arc of the top's views that passes through a lane rests on the
  lane's Liberty view, not on the lane's netlist. This covers the tap inputs
  and the clk_div4 loop of each lane.
* Both SRAMs (256x128 in the lane, 256x256 at the top) have a typical
  timing view only, which is read at every corner. Every arc through an SRAM
  in the SS and FF views, and the flat models below, therefore hold typical
  SRAM timing. The constraints derate the SRAMs by 10% for that reason, but
  the model writer takes the derates out.
* The TT views of both levels have no flat comparison.

2.2 Top view against flat timing
--------------------------------

The top's SS and FF views were compared with a timing model of the flat top
written in the same way, from the final netlists and parasitics of both
levels with each lane in place (``make view-compare``, which runs
``scripts/flat_model.tcl`` and ``scripts/compare_views.py``). The flat model
uses the same constraints and corner as the view, so each difference is the
error of the lane's abstract and of the top's own model. Each arc's table is
read at 20 ps of slew and 5 fF of load.

The following table gives, for each port group, the worst figure of the
view and of the flat model and their difference (view minus flat), and the
range of the difference port by port. All times are in ps from the clk_root
rising edge at the port. They are from the steps of ``make view-compare``
on the build of the whole run R36, with the netlists and parasitics of its
sign-off runs (``runs/reports/view_compare_r36.txt``), on the 16-slot lane.
The comparison was not run again on the layout of R39. The tap and output
data groups hold all four lanes: the view and flat figures are the worst of
any lane, and the difference is theirs. The scan_in ports have no setup
arc, since setup from them is cut in the functional mode (record R21), and
the forwarded clocks' rows give their edge at the pin. A positive
difference is pessimistic for setup, hold and the late clock-to-output, and
optimistic for the early clock-to-output.

============ ======== ========================================= =========================================
Group        Check    SS: view / flat / diff (port range)       FF: view / flat / diff (port range)
============ ======== ========================================= =========================================
tap data     setup    240.0 / 197.1 / +42.9 (+2.6 to +49.1)     1.6 / -18.6 / +20.2 (+2.5 to +23.8)
tap data     hold     340.1 / 334.0 / +6.0 (-34.7 to +6.4)      254.8 / 258.7 / -3.9 (-18.6 to +2.9)
out*_tready  setup    41.3 / 34.8 / +6.5 (+6.0 to +9.9)         -63.8 / -68.4 / +4.6 (+4.2 to +7.5)
out*_tready  hold     382.9 / 385.2 / -2.2 (-6.6 to -2.2)       288.4 / 291.6 / -3.2 (-6.3 to -2.6)
reg inputs   setup    -37.9 / -44.6 / +6.7 (-14.1 to +6.7)      -66.1 / -65.5 / -0.6 (-16.2 to +2.4)
reg inputs   hold     456.5 / 449.7 / +6.8 (-3.2 to +16.4)      270.5 / 267.4 / +3.1 (-2.2 to +14.4)
rst          setup    -288.3 / -288.8 / +0.6                    -213.8 / -211.9 / -2.0
rst          hold     424.9 / 423.1 / +1.8                      290.4 / 287.5 / +2.9
scan_in      hold     -195.2 / -191.5 / -3.7 (-26.1 to -0.2)    18.2 / 18.5 / -0.4 (-12.6 to +1.2)
out data     late     846.9 / 846.2 / +0.7 (-4.9 to +3.6)       528.3 / 529.0 / -0.8 (-5.4 to +0.1)
out data     early    747.1 / 749.8 / -2.7 (-5.3 to +3.7)       469.2 / 470.7 / -1.5 (-5.9 to +0.0)
reg outputs  late     1304.1 / 1294.8 / +9.2 (-0.3 to +17.0)    691.6 / 693.8 / -2.2 (-9.1 to +1.9)
reg outputs  early    1040.6 / 1035.8 / +4.9 (-2.4 to +13.3)    573.4 / 576.1 / -2.7 (-8.3 to +2.4)
scan_out     late     947.8 / 943.3 / +4.4 (-4.1 to +4.4)       578.8 / 578.8 / -0.0 (-6.9 to -0.0)
scan_out     early    775.1 / 771.7 / +3.4 (-3.0 to +5.3)       475.3 / 476.1 / -0.8 (-6.3 to -0.1)
clk_div4_w   late     651.9 / 651.5 / +0.3                      379.4 / 380.9 / -1.5
clk_div4_n   late     702.4 / 698.8 / +3.7                      397.5 / 397.1 / +0.4
============ ======== ========================================= =========================================

The worst figure of each group is within 9.2 ps of flat timing, except the
tap data setup, where the view is pessimistic by 42.9 ps at SS and 20.2 ps
at FF. The other large differences are pessimistic: the late
clock-to-output of the register outputs (+9.2 ps at SS), register input
setup and hold (+6.7 and +6.8 ps at SS), out*_tready setup (+6.5 ps) and
tap data hold (+6.0 ps at SS). The largest optimistic ones are the early
clock-to-output of the register outputs (+4.9 ps at SS) and of scan_out
(+3.4 ps at SS), scan_in hold (-3.7 ps at SS) and tap data hold at FF
(-3.9 ps). Port by port the view is up to 34.7 ps optimistic on tap data
hold at SS and 18.6 ps at FF, up to 26.1 ps on the hold requirement of one
scan_in port at SS and 12.6 ps at FF, up to 16.2 ps on register input
setup at FF, up to 9.1 ps on the late clock-to-output of the register
outputs at FF and up to 6.9 ps on that of scan_out, so a chip that times
those pins against the view should keep that much margin there. The early
clock-to-output is optimistic for hold at the chip where the view gives it
larger than flat: up to 5.3 ps on single scan_out ports and 13.3 ps on
single register outputs at SS.

3. Clocks
=========

3.1 Clock definitions
---------------------

All clocks derive from clk_root and keep a fixed phase after rst. The
following table lists each clock of the functional constraints, the object
that it is defined on, its master and the crossings that it times. The lane's
clocks are defined in the lane's functional constraints and the top's in the
top's. The top sees each lane through its timing view, so the lanes' clk_div2
has no definition at the top. Flat timing of both levels adds it as
clk_div2_lane0 to clk_div2_lane3, on the same mux output of each lane.

================ ====== ================================ ========================== ===================================
Clock            Level  Defined on                       Master                     Crossings timed
================ ====== ================================ ========================== ===================================
clk_root         both   port clk_root                    (primary, 1.25 ns)         master of all below
clk_div2         lane   u_clk_div.g_div2.u_div2_mux      clk_root, divided by 2     clk_div4_i to clk_div2 (tap
                        output, the AO22 after the                                  registers to gearbox); clk_div2 to
                        divider register                                            clk_root (gearbox to segment
                                                                                    buffer, header extractor to
                                                                                    release); clk_root to clk_div2
                                                                                    (domain reset)
clk_div4         lane   u_clk_div.u_div4_mux output      clk_root, divided by 4     drives clk_div4_o only
clk_div4_o       lane   port clk_div4_o                  clk_div4, divided by 1     none (a forwarded clock)
clk_div4_i       lane   port clk_div4_i                  primary, 5 ns, in          clk_div4_i to clk_div2 (tap data);
                                                         clk_div4's phase, with the clk_root to clk_div4_i (domain
                                                         loop through clk_div4_o    reset)
                                                         and the channel as its
                                                         source latency
clk_div4         top    u_clk_div.u_div4_mux output      clk_root, divided by 4     register port to clk_root and back
clk_div4_laneL   top    pin u_laneL/clk_div4_o           clk_root, divided by 4     tap ports of lane L, and in flat
                                                                                    timing every crossing of lane L's
                                                                                    tap registers
clk_div4_w       top    port clk_div4_w                  top clk_div4, divided by 1 none (forwarded to the MACs)
clk_div4_n       top    port clk_div4_n                  top clk_div4, divided by 1 none (forwarded to the register
                                                                                    master)
================ ====== ================================ ========================== ===================================

In shift mode scan_clk is the only clock of each level (clk_root's port in
the lane), with scan_clk_i on clk_div4_i and scan_clk_div4_o, scan_clk_w and
scan_clk_n as its forwarded copies. It times shift paths only.

The lane's sign-off configuration declares clk_div4_i related to clk_root,
because a primary clock can carry the loop as its source latency and a
generated clock can't. The forwarded clocks leave the top with the phase of
the internal clk_div4, and the tap and register port budgets of the
interface specification, section 2.5, count from their rising edges.

3.2 Crossings
-------------

Every crossing between clk_root, clk_div2 and clk_div4 is a timed
synchronous path in both levels. The four constraint files (func and shift of
each level) hold no false path, no clock group and no multicycle path, so no
exception needs a reason or a proof. The top's clock tree and routing
sessions set a false hold path to the lanes' tap pins only when the lane's
views lack the clk_div4_o arc, which the views now carry. That exception is
a port budget, not a crossing, and it never reaches the constraints.

The following table lists the functional crossings of one lane and of the
top, from flat timing of both levels. Bits are the capture registers of one
lane. The lane's crossings repeat in each of the four lanes.

=========== ============= ================================ ====== ========================
Launch      Capture       Units                            Bits   Worst skew SS, FF (ps)
=========== ============= ================================ ====== ========================
clk_div4_i  clk_div2      tap receiver to gearbox, each    357    12.9, 10.0
                          direction
clk_div2    clk_root      gearbox to segment buffer, each  354    62.5, 32.9
                          direction
clk_div2    clk_root      header extractor to release,     113    56.6, 29.7
                          each direction
clk_root    clk_div2      reset control (domain reset)     1      21.2, 3.0
clk_root    clk_div4_i    reset control (domain reset)     1      14.4, 2.9
clk_div4    clk_root      top register port                50     54.6, 29.7
clk_root    clk_div4      top register port                33     46.8, 7.9
=========== ============= ================================ ====== ========================

Of the 14,199 crossing flop pairs of both levels, 5,180 cross clocks only
through a scan flop's SI pin, because the timer keeps the SI arc with
scan_en held at 0. They include the chain links from each lane into the next and from the
top into lane 0, and they give the worst pair of all (76.5 ps at SS, clk_root
to clk_div2 in a lane). They are timed as ordinary paths, and their hold is
met.

3.3 Insertion delay and skew
----------------------------

The insertion delay from the top's clk_root pin is a target: 600 ps to
clk_root registers and 700 ps to registers behind a divider, the insertion
of the engines' clock tree. The port budgets of the constraints count from
the register nearest the mean clk_root arrival, so they count from the
engines' edge only when the block's registers stand at that insertion. The
skew is at most 80 ps within a domain of the lane, from the lane's own pin,
and at most 100 ps within a domain through both levels. The crossing skew
is at most 100 ps for every flop pair whose launch and capture registers
are on different clocks of clk_root, clk_div2 and clk_div4. None of these
figures is in either level's sign-off limits, and sign-off does not check
them. Flat timing of both levels and the lane's clock report check them.

The target is reached by a common delay at the top's clock root. A chain
of delay buffers (BUFx4, LVT) stands between the root mux and the root
driver, ahead of the split into the lane branches, the top's register tree
and the top's divider. It delays every sink of both levels alike at each
corner, so the skew and every crossing keep the balance that the trees
below it set, and the forwarded clocks move with the registers. A stage is
about 26 ps at SS and 13 ps at FF. The tree step sets the chain's length on
estimated wires. The routed ECO at func SS first sets the delay chain at
the root of the top's register tree for the least skew through both levels,
with each lane's registers predicted as the arrival at its clk_root pin
plus the lane's own insertion, which the lane build measures on its routed
wires (record R20). It then sets the root chain to the length whose
predicted mean over the clk_root registers of both levels is nearest
600 ps, and reports the balance again on the extracted wires. In its
functional rounds the ECO also holds the clk_root outputs against a lane's
clk_root pin plus the lane's insertion, as flat timing times them (record
R25).

The following table lists the checks and when each passes.

============================== ================== ======== =====================================
Check                          Made by            Corners  Passes when
============================== ================== ======== =====================================
clk_root mean, both levels     flat timing        SS       within 20 ps of 600 ps
clk_root skew, both levels     flat timing        SS, FF   at most 100 ps
divided registers, both levels flat timing        SS       every register at 600 to 700 ps
divided skew, each domain      flat timing        SS, FF   at most 100 ps
crossing skew, each flop pair  flat timing, lane  SS, FF   at most 100 ps
                               clock report
lane's clk_root share          lane clock report  SS, FF   latest register below 600 ps
lane's divided lag             lane clock report  SS, FF   each divided clock's mean 0 to 100 ps
                                                           after the clk_root mean
lane skew, each domain         lane clock report  SS, FF   at most 80 ps
============================== ================== ======== =====================================

The tolerance of 20 ps is half a root stage at SS (13 ps), so that the
nearest chain length passes, and the 7 ps by which the lane build's figure
can read below flat timing (record R20). The specification gives one
insertion for the engines, which the checks read at SS. FF is checked for
skew and crossings only.

The divided target can't be met by every register together with the
crossing limit. The clk_root registers spread over the domain's skew
around their mean, about 555 to 645 ps with a mean of 600 ps and 90 ps of
skew. A divided register that exchanges data with clk_root registers must
lie within 100 ps of each of them. It can therefore stand at 700 ps only if
every clk_root partner stands at 600 ps or later, and at no more than about
655 ps if a partner is among the earliest. The check takes the range
between the two targets: no divided register may come before the clk_root
target or after the divided target, and the crossing limit decides pair by
pair. The lane builds its divided trees about 65 ps after clk_root (the
lane's figures below), and the common delay keeps that lag.

The common delay lengthens every clock path from the pin by about 100 ps
at SS. The constraints' derates of 5% then take about 10 ps more from a
port path whose reference register gets no reconvergence credit against
the capturing register. The out*_tready inputs are such paths, and their
hold at FF asks for delay that their setup at SS must carry. The top's
routed ECO therefore gives them their hold delay in a round of its own with
both corners loaded, up to 10 ps of setup at SS. In R36, out0_tready into
lane 0 had +13.7 ps of setup in the top's sign-off and +6.4 ps in flat
timing, with four delay buffers. In R39 the top's worst setup is +87.6 ps
(a scan link between lanes) and flat timing's +55.2 ps.

The top's own clk_div4 registers hang behind the divider's tap, which
follows the top's delay chain. The routed ECO trims that chain for the
clk_root balance and then sets a divider chain ahead of the tap, so that the
top's divided registers lie 20 ps inside the range.

The figures below are from the whole run R39 (``make signoff`` on a clean
checkout of commit 41b0ada, with the 32-slot lane) at SS and FF. That run
misses the clk_root skew, one lane's clk_div2 range and the crossing skew
at SS, for the causes that record R39 gives. Flat timing (``make top-flat``)
times both levels flat from the netlists and parasitics of each level's
sign-off run. Each level's parasitics are one extraction for every corner,
so the FF figures differ from the SS ones in cell delay only. Each
register's arrival is the mean of early and late.

The following table gives the figures through both levels, from the top's
clk_root pin.

========================= ============== ============== ================ ======
Figure                    R39 SS (ps)    R39 FF (ps)    Target (ps)      R39
========================= ============== ============== ================ ======
clk_root insertion        492.2 to 650.2 318.0 to 413.3 \-               \-
clk_root mean             595.8          378.2          600 +/- 20 at SS pass
clk_root skew             158.0          95.3           at most 100      fail
top's own share           573.0 to 632.4 351.7 to 402.4 \-               \-
each lane's share, skew   120.0          71.7           at most 80       fail
clk_div2 insertion        657.8 to 712.7 415.1 to 453.3 600 to 700 at SS fail
clk_div2 skew, each lane  17.0           14.9           at most 100      pass
clk_div4 (tap registers)  633.6 to 682.4 395.4 to 434.6 600 to 700 at SS pass
clk_div4 skew, each lane  10.8           16.0           at most 100      pass
top clk_div4 insertion    611.9 to 621.8 348.7 to 359.4 600 to 700 at SS pass
top clk_div4 skew         9.8            10.7           at most 100      pass
crossing skew, any pair   121.0          71.0           at most 100      fail
========================= ============== ============== ================ ======

The following table gives the lane's own figures, from the lane's clk_root
pin, in R39 (``make lane-clocks``).

================ ================= ================= ===================
Clock            Insertion SS (ps) Insertion FF (ps) Skew SS, FF (ps)
================ ================= ================= ===================
clk_root         325.1 to 372.0    195.9 to 228.4    47.0, 32.5
clk_div2         408.6 to 425.7    254.8 to 267.8    17.1, 13.0
clk_div4_i       396.2 to 404.9    241.9 to 254.6    8.7, 12.7
================ ================= ================= ===================

The forwarded clocks carry no register, and no target applies to them. They
move with the common delay and, since R33, with the top's divider chain.
The following table gives their rising edge at the pin, early and late, from
the top's clk_root pin, in the release layout R27, the trial R28 and the
whole runs R33 and R39. The R27 to R33 figures are from the top's sign-off
timing session, which reads the lanes' views, with the sign-off
parasitics. The R39 figures are from flat timing (``make top-flat``), which
reads the lanes' netlists and parasitics; R39's sign-off session was not
queried for them.

=================== ================= ================= ================= ================= ================= =================
Pin                 R27 SS (ps)       R28 SS (ps)       R33 SS (ps)       R33 FF (ps)       R39 SS flat (ps)  R39 FF flat (ps)
=================== ================= ================= ================= ================= ================= =================
clk_div4_w          557.6, 638.8      645.7, 736.7      652.3, 743.4      375.1, 425.5      641.6, 728.9      372.9, 422.1
clk_div4_n          603.0, 689.3      691.9, 788.0      712.5, 810.5      404.3, 457.8      660.2, 750.5      371.2, 420.3
u_lane0..3          371.1 to 440.2    456.6 to 537.0    427.0 to 510.5    264.9 to 321.3    439.5 to 539.1    268.8 to 330.4
clk_div4_o
=================== ================= ================= ================= ================= ================= =================

With the common delay the block's clk_root registers stand at the engines'
insertion at SS, so the engines' tree needs no balancing against the block.
An integrator who checks that match should take the flat figures, not the
lane views. With the views, the top's own timing session can't see where
the top's registers sit against the lanes' (record R11).

3.4 Divider alignment
---------------------

Every divider starts on phase 0 after rst, keeps its phase through a lane's
srst, and starts on phase 0 again when scan mode is left in the order of
section 5. The divider simulation on the final netlists of both levels shows
this for each lane's clk_div2 and clk_div4 and for the top's clk_div4 and its
forwarded copies, after six resets, one lane srst (lane 1 at the top) and two
scan exits. It fails on a lane whose clk_div4 starts two clk_root cycles off
its phase and on a lane whose divider is reset by srst.

3.5 Latency at the pins
-----------------------

The specification's bound is 40 clk_root cycles from the last beat in to the
first beat out, and the bench's latency run measures 27 cycles between the
tap registers and the output registers. The bound holds at both corners. Each
port path meets its budget in flat timing (west slack at least 1481.9 ps at
SS, east at least 219.3 ps), so the registers capture and launch in the
cycles that the bench counts. The following table adds the worst port paths
of the four lanes as time.

============================================= ============ ============
Figure                                        SS           FF
============================================= ============ ============
west tap pin to tap register (ps)             754.2        344.6
clk_root pin to east output pin (ps)          1,032.7      607.5
of which output register to pin (ps)          412.0        197.6
bench latency, 27 cycles (ps)                 33,750       33,750
total at the pins (ps)                        35,536.9     34,702.1
total in clk_root cycles                      28.4         27.8
bound (cycles)                                40           40
============================================= ============ ============

The bench figure is from the latency run of the lane's whole sign-off in
the whole run R39. The port paths are from its flat timing, as in
section 3.3.

4. Reset and start-up
=====================

rst must be held for at least 16 clk_root cycles with clk_root running.
It aligns every divider, and after it each bank clears its 512 entries in
256 clk_root cycles, during which table requests wait. Tap frames are
ignored in reset, and out_tvalid and reg_ack stay low. A lane's software
reset (LANE_SRST) drains the lane before it resets it and leaves the other
lanes running. Software polls LANE_STATUS until the lane's busy bit falls
before it accesses the lane again.

5. Scan
=======

In shift mode scan_mode and scan_en are 1, and scan_clk clocks every flop
through the root mux and the dividers' bypass muxes. Chain k enters on
scan_in[k], threads chain k of lanes 0 to 3 in turn and then the top's own
flops, and leaves on scan_out[k]. The lanes are joined exactly as the RTL
joins them, and only the top's flops and the scan_out ports are stitched
in the layout. Every scan flop has only an inverted output, so a chain
inverts once per flop. The scan shift check gives each chain's length and
inversion.

Change scan_mode only after rst has been high for at least 16 clk_root
cycles, and after leaving scan mode hold rst for at least 16 clk_root cycles
with clk_root running, as at start-up.
Two reasons bind. When scan_mode falls, each divider's bypass mux switches
from scan_clk to its divider register, and a divided clock rises wherever
that register is high while scan_clk is low. And capture cycles in scan mode
clock every domain at one rate, so the crossings' phase rules do not hold:
a frame of two gearbox beats can lose one, and the release engine's frame
count can leave its legal range, from which only rst brings it back. The
bench's scan capture run enters and leaves scan mode in this way.

6. Power
========

The lane's supply pins are its M6 straps. The top's M7 straps cover the die
and are joined to the lanes' pins and the top's own M5 and M6 grid. The
static drop limit of 3% is shared as 1.5% in each lane and 1.5% at the top,
counting 2.5 mW per 256x128 SRAM and 9 mW per 256x256 SRAM.

The chip's grid above M7 must feed the top on every M7 strap. Its M8 straps
must cross the die at most 20 um apart for each net and be joined to each
M7 strap of their net that they cross. Sign-off takes those crossings as
ideal supplies, so the drop in the chip's M8 and above counts against the
chip's own budget. The following table gives the top's M7 straps and the
M8 positions for which the top's drop was computed.

============ ============================ ============================
Net          M7 strap centres (um)        M8 strap centres (um)
============ ============================ ============================
VDD          x = 3.546 + 5.4 k, k = 0..76 y = 10.0 + 20 j, j = 0..30
VSS          x = 2.810 + 5.4 k, k = 0..76 y = 20.0 + 20 j, j = 0..29
============ ============================ ============================

Each M7 strap is 0.544 um wide and runs the full height of the core. The
drop was computed for these M8 positions only: sign-off's drop analysis
takes the crossings of each net on the 416.610 x 617.220 um die (2,387 of
VDD and 2,310 of VSS) as ideal supplies (generated by
``scripts/power_sources.py``), and in the whole run R39 gave 0.97% on VDD
and 1.04% on VSS at the top.
