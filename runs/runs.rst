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

======= ========= =========== ============ ======== ========== ======== ========= ======================
Run     Level     Stage       WNS (ps)     TNS (ps) Hold       Overflow DRC       Area (um2)
======= ========= =========== ============ ======== ========== ======== ========= ======================
R01     both      synthesis   \-           \-       \-         \-       \-        lane 12,869 (est.)
R02     bcm_lane  placement   -51.8        -103.2   \-         \-       \-        14,615
R03     bcm_lane  placement   -57.5        -165.3   \-         \-       \-        14,615
R04     bcm_lane  placement   +4.9         0        \-         \-       \-        14,649
R05     bcm_top   placement   -288.1       -1,225.7 \-         \-       \-        147,721 (lanes in)
R06     bcm_lane  sign-off    +22.4        0        +7.5       0        pass      10,465
R07     bcm_top   routed ECO  -0.8         -0.8     +19.9      0        0         \-
R08     bcm_top   routed ECO  +21.3        0        +12.0      0        0         \-
R09     bcm_lane  sign-off    +45.7        0        +8.1       0        pass      10,677
R10     bcm_top   sign-off    +45.3        0        +0.1       0        pass      \-
R11     bcm_top   routed ECO  +24.2        0        +11.8      0        0         \-
R12     bcm_top   sign-off    +9.6         0        +3.2       0        pass      \-
R13     bcm_top   sign-off    \-           \-       \-         \-       \-        \-
R14     both      rebuild     +45.7, +9.6  0        +8.1,+3.2  0        0         lane 10,677
R15     bcm_lane  sign-off    +45.7        0        +8.1       0        pass      10,677
R16     bcm_top   sign-off    +6.1         0        +9.5       0        pass      9,678
R17     both      study       +32.8        0        +7.9       0        0         \-
R18     bcm_top   study       +53.4        0        +7.9       0        0         \-
R19     both      views       \-           \-       \-         \-       \-        \-
R20     bcm_top   rebuild     +34.8        0        +7.9       0        0         \-
R21     bcm_top   restitch    +70.0        0        +12.4      8        0         \-
R22     bcm_lane  partial     +44.6        0        +7.6       0        0         10,319
R23     bcm_top   sign-off    +48.5        0        +13.4      0        pass      8,848
R24     both      rebuild     +44.6, +14.6 0        +7.6,+13.5 0        pass      lane 10,319
R25     bcm_top   routed ECO  +12.2        0        +8.1       0        0         \-
R26     both      release run +44.6, +12.2 0        +7.6,+5.0  0        pass      lane 10,319
R27     both      release run +44.6, +16.2 0        +7.6,+13.5 0        pass      lane 10,319
R28     bcm_top   trial       -0.3         \-       +5.0       \-       0         \-
R29     both      whole run   +60.3, +20.5 0        +8.1,+12.4 0        pass      lane 10,470
R30     both      trial       +56.2, +1.9  0        +7.6,+12.7 0        0         \-
R31     both      whole run   +56.2, -14.0 -14.0    +7.6,+11.0 0        pass      \-
R32     bcm_top   trial       +36.7        0        +11.0      \-       0         \-
R33     both      whole run   +56.2, +36.7 0        +7.6,+11.0 0        pass      lane 10,275
R34     bcm_top   trials      +13.7        0        +13.1      \-       0         \-
R35     both      whole run   +56.2, +13.7 0        +7.6,+13.1 0        pass      lane 10,275
R36     both      whole run   +56.2, +13.7 0        +7.6,+13.1 0        pass      lane 10,275
R37     bcm_top   synthesis   \-           \-       \-         \-       \-        \-
R38     both      whole run   +56.2, +13.7 0        +7.6,+13.1 0        pass      lane 10,275
R39     both      whole run   +46.8, +87.6 0        +6.5,+10.4 0        pass      lane 13,971
======= ========= =========== ============ ======== ========== ======== ========= ======================

2. Records
==========

The following records give the cause and the fix of each deciding run.

* R01 First synthesis and the bank count: cell counts by level and unit.
* R03 Corrected timestamp after placement: the timestamp's carry chain.
* R05 First top placement: the top's scan input paths.
* R06 Lane closure and first whole sign-off: the divider's clock and the
  slews left by the hold rounds.
* R07 Lane views and tap hold at the top: the divider arc, the tap hold
  from the pin, and one corner a session in the ECO.
* R08 Top first full pass: the sign-off findings on reset checks, SRAM
  clocks and the lanes' scan pins.
* R11 Top slew repair and clock balance through the hierarchy: the top's
  routed ECO repairs slews with the clock network held, and trims the root
  delay chain; a random-start reset pulse in the netlist simulation.
* R12 is the whole sign-off of the R11 layout, with an excerpt in
  ``runs/reports/bcm_top_signoff.txt``. Its slack figures in the table are
  from flat timing of the same layout (``runs/reports/flat_timing.txt``).
  It was stopped at the session's end during its SDC audit. Routing, IR,
  macro, clock and constraint checks had not reported.
* R13 was the whole top sign-off of the R11 layout, started on 2026-12-23
  on commit 6e2c73c. It was lost with the build folder when the machine was
  stopped, and decides nothing.
* R14 Both levels rebuilt from committed files: the rebuild repeats the
  layouts of R09 and R11, and ``make top`` now streams the top's GDS. Its
  slack figures are those of the sign-off runs R15 and R16 and of flat
  timing on them.
* R15 is the whole lane sign-off of the rebuilt lane, SIGNOFF PASS, with an
  excerpt in ``runs/reports/bcm_lane_signoff.txt``.
* R16 Top whole sign-off of the rebuilt top: the first whole top run to
  report every check. It ends SIGNOFF FAIL on the static IR drop alone.
* R17 Clock insertion study, on a branch and not signed off: SLVT clock
  trees, the lane's divider beside its clock pins, the top's port buffer
  and mux load out of the clock path, and no trim of the top's delay chain.
  Its slack figures are from flat timing of its layout.
* R18 Top power grid and feed points: feed points at the chip's M8
  crossings, M7 straps doubled, one stage of the top tree trimmed. The
  layout of R17 and R18 is now the main line's.
* R19 Hand-off views of the R18 layout: the top's LEF and its Liberty at
  SS, FF and TT, a SPEF under each corner's name and a check of every view
  against its DEF, and the top's views compared with a flat timing model.
* R20 Top clock balance from the lane's insertion: the delay chain at the
  top tree's root is set from the lane build's measured insertion instead
  of a hand-set trim. The rebuilt layout equals R18's, and its slack
  figures are from flat timing.
* R21 Top scan chains after the lanes: every lane pin keeps its RTL
  driver, so equiv and rtl pass; setup from the scan_in ports is cut in the
  functional mode, where lane 0's view kept the SI arc.
* R22 Hold buffers by cause and the lane's outline: no delay at the tap
  tree's root, growth terms measured on the final lane, the SRAM row on an
  M5 track. The lane routes at 52.7% in a die of 31,169 um2, and the top
  widens with it.
* R23 Whole top sign-off of the R18 layout: SIGNOFF OPEN, 27 checks pass,
  ir passes at 1.12% and 1.01%; equiv and rtl open on the former chain
  order's 'tool:' rows.
* R24 Both levels rebuilt from commit 85b110d: every check run passes at
  the lane and, after the static scan_in crossing, at the top; the own
  scripts pass but flat timing, which misses hold on scan_out[0] by 7.2 ps.
* R25 Top output hold through both levels: the top's ECO also holds the
  clk_root outputs against a lane's clk_root pin plus the lane's
  insertion, as flat timing times them; scan_out[0] at FF goes from -7.2
  ps to a passing path, and the worst flat hold is +8.1 ps. Its slack
  figures are from flat timing of its layout.
* R26 Release run: ``make signoff`` on a clean checkout of commit d89c65e.
  The lane's whole run gives SIGNOFF PASS and every own check passes; the
  hand-off step stopped on a missing make rule, fixed afterwards. The top's
  whole run was stopped unfinished after 19 passing checks, during its
  functional SDC audit. The top's
  slack figures in the table are from flat timing, the lane's from its
  sign-off.
* R27 Release run: ``make signoff`` on a clean checkout of commit 005c353,
  whose top fills with decaps: SIGNOFF PASS at both levels in whole runs
  (28 and 29 checks), every own check passes, and the run ends in 4 h 22
  min, since the smaller database lets sign-off run the top's sessions side
  by side. Release 1.0. Slack figures are from both sign-off runs.
* R28 Clock insertion built to the engines' edge, a trial of the flow and
  not signed off: a common delay at the top's clock root takes the clk_root
  mean through both levels from 510.6 to 602.8 ps at SS with the skew and
  crossings unchanged, and the own clock checks test 600 ps as a target.
  Its slack figures are from flat timing, which misses setup by 0.3 ps on
  out0_tready.
* R29 Repaired design, ``make signoff`` on a clean checkout of commit
  8f937f1: SIGNOFF PASS at both levels (28 and 29 checks) in 2 h 18 min,
  with the lane's utilization (53.2%), three divided ranges of flat timing
  and the divider check's own fault failing among the own checks. Slack
  figures are from both sign-off runs.
* R30 Lane tap tree with BUFx16f, a trial of commit 4d53123's change and
  not signed off: the lane at 52.6%, and flat timing passing every check.
  Its slack figures are from ``--only slack`` runs of both levels.
* R31 Whole run of commit 1ef276f, the lane's tap tree change with the
  current bench: the lane gives SIGNOFF PASS and every own netlist check
  passes, and the top fails setup by 14.0 ps on out0_tready, which the ECO's
  fast hold rounds pad after its setup round. Slack figures are from both
  sign-off runs.
* R32 Ready inputs and divider chain, a trial of the top ECO's change on
  R31's layout and not signed off: the out*_tready inputs get their hold
  delay in a last round with both corners loaded, and the top's clk_div4
  registers move into their range. Its slack figures are from an ``--only
  slack,electrical`` run of the top.
* R33 Whole run of commit dab1af0: SIGNOFF PASS at both levels (28 and 29
  checks) in 1 h 54 min, with every own check passing. Slack figures are
  from both sign-off runs.
* R34 Trial layouts of the top with the table's departure buffer, not
  signed off: the arbitration path to a far bank and the strip's routing,
  repaired by a registered departure path and 10 um between the SRAM rows.
  Its slack figures are from the ``--only slack,electrical`` run of the last
  trial (F).
* R35 Whole run of commit cada589, the table's departure buffer: the lane
  gives SIGNOFF PASS, and the top's run was stopped at the landing with
  its four SDC checks unreported. Slack figures are from both sign-off
  runs.
* R36 Whole run of commit e488ce7, the same layout as R35: SIGNOFF PASS at
  both levels (28 and 29 checks), every own netlist check, flat timing and
  crossing skew passing, and the top's views compared with flat timing.
  Slack figures are from both sign-off runs.
* R37 Table capacity on random connections, on the RTL of R36, and a trial
  that replaced the departure buffer by a buffer of whole entries, in
  simulation and in the top's synthesis, not laid out: no repair fits the
  top's cell limit, and the miss stays open.
* R38 Whole run of commit 1d2a331, whose bench gained the hold and drop
  checks of its line-rate data runs: SIGNOFF PASS at both levels (28 and 29
  checks), every own netlist check, flat timing and crossing skew passing,
  on a layout byte-identical to R35's and R36's, with R36's figures. Excerpt
  in ``runs/reports/r38_signoff.txt``; no record of its own.
* R39 Whole run of commit 41b0ada, whose descriptor queues hold 32 slots a
  direction: SIGNOFF OPEN at both levels (lane 27 checks passed with its
  die-area goal open, top 28 with levels open on the lane's verdict), own
  netlist checks passing, flat timing without negative slack but with seven
  clock limits missed, and crossing skew over its limit on ten pairs.
  Record ``runs/r39_descriptor_queue.rst``, excerpt in
  ``runs/reports/r39_signoff.txt``.
* R09 and R10 have no record of their own: they are the whole sign-off
  runs of both levels after R08, with excerpts in ``runs/reports``. R09 gave
  SIGNOFF PASS. R10 was stopped at the session's end before its routing,
  power, IR, clock and constraint checks reported; its misses stand in the
  pending list.
