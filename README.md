# Oristano-BCM

Oristano-BCM is the bidirectional TCP causal merger of a deep packet
inspection chip. It merges the client and server taps of four 100GbE links
into four causally ordered segment streams: a segment that acknowledges
sequence A leaves only after the opposite direction's segment ending at A
has left, or after its timeout, and segments otherwise leave in
skew-corrected timestamp order. It is built in ASAP7 at 800 MHz as four
copies of a hardened lane partition (`bcm_lane`) and a top (`bcm_top`)
that holds the shared connection table.

**Status: the layout of commit 41b0ada (record R39), whose descriptor
queues hold 32 slots a direction, gives SIGNOFF OPEN at both levels, and
its flat timing misses the clock targets through both levels. The lane's
only open check is its die-area goal: at the requirements' 53% routed
utilization the 32-slot lane needs 38,446 um2 against the goal's 31,200,
which was derived from the 16-slot lane. The top's only open check reads
the lane's verdict. Flat timing has no negative slack, but clk_root skew
through both levels is 158.0 ps and crossing skew up to 121.0 ps against
100, and lane 3's clk_div2 mean is 701.4 ps against 600 to 700. Pure
acknowledgments at line rate on random connections lose no frame. Minimum-size
data that carries ACK keeps up at line rate on all eight taps only while
each bank serves up to twelve connections in turn; on random connections it
loses about a third of its frames at line rate and keeps up at 60% of it. No
repair fits the table's rate and the top's cell limit (record R37), so this
stays a listed miss.** Release 1.0 is commit 005c353 (record R27). The
repairs since cover the table requests of segments without ACK, the release
order against the other direction's earlier slots, the recheck at a head's
timeout, the divider's release from rst, the 600 ps insertion target, the
table's capacity for data with ACK and the descriptor queues' depth, each
with a bench case or own check that failed before it (design review,
sections 6 and 7).

`make signoff` on a clean checkout of commit 41b0ada (record R39) gave
SIGNOFF OPEN for bcm_lane (27 checks passed, goals open) and for bcm_top
(28 checks passed, levels open on the lane's verdict). Every own netlist
check of both levels passed, while flat timing missed seven clock limits
and crossing skew ten pairs, so the run ended with exit 1 (record R39
gives the causes: one SRAM clock pin in each lane hangs 111.7 ps ahead of
its input registers, and the wider lanes' clock pins spread by 38 ps).
This commit is the last finished layout. Both levels were laid out again by
the flow for the 32-slot lane, whose die is 399.978 x 96.120 um, and the top
widens with it to 416.610 x 617.220 um. No ECO or metal patch of an earlier
layout was made for the repairs since release 1.0, so no such script stands
in the tree. The commits after 41b0ada change the bench and documents only:
the table run's fair share case catches a crossbar mutant that survived
R39's top mutants. The bench, coverage, mutants and gatesim checks of both
levels passed on commit 151d8d7 with R39's netlists (top mutants 28 of 30,
20 of 20 in control logic). Each bank of the table takes departures into a
departure buffer of eight entries through a port of its own and merges them
into the next read-modify-write of their entry, the crossbar registers
departures on their way to the banks, and the top's strip has 10 um between
its SRAM rows for the crossbar (records R34 to R36). The misses stand in
`signoff/pending` and under Known weaknesses. The line-rate run of the
sign-off bench holds five draws of pure acknowledgments on random
connections, and the data-with-ACK phase on random connections runs only in
`make capacity-probe`, since it fails.

The RTL was frozen at commit eac55c4. Changes since: c762155 arms the
simulation-only assertion flag after eight cycles of reset (record R11),
c9245a8 keeps the opposite departed flag at a SYN-ACK answered grant
(review finding L1), 267941f, 54829b8 and ca4c2ce repair the divider's
release, the release engine's start rule and recheck, and the table
requests (findings D1 to D4), and 6c1c052 to 38187dd add the table's
departure buffer, the crossbar's departure port and its deeper queues
(findings D6, T2, T3 and T7), and b441dd6 and 4cb1d74 give each descriptor
queue 32 slots (finding T11).

![Top-level layout](doc/bcm_top.png)

## Sign-off

| Level | Verdict | Run |
|---|---|---|
| `bcm_lane` | SIGNOFF OPEN on commit 41b0ada, 27 checks passed, goals open on the die area (R39) | `make signoff`: `signoff run signoff/bcm_lane.toml --record`, excerpt in `runs/reports/r39_signoff.txt` |
| `bcm_top` | SIGNOFF OPEN on commit 41b0ada, 28 checks passed, levels open on the lane's verdict (R39) | `make signoff`: `signoff run signoff/bcm_top.toml --record`, excerpt in `runs/reports/r39_signoff.txt` |

The last SIGNOFF PASS at both levels is commit 1d2a331 (R38), with 16 slots
a direction.

Every miss stands in `signoff/pending` with its figure. The sign-off rows
whose reason starts with 'tool:' are faults or limits of the `signoff`
command, not of the design; the own check named there stands in for it.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per lane, both taps at full rate | at least 204.0 Gb/s | 204.54 Gb/s | bench `workload`, R39 |
| Store-and-forward latency | at most 40 cycles | 27 cycles, and 27 for the data of a server that speaks first | bench `latency` and `server_first`, R39 |
| 64-byte TCP data at line rate on eight taps | no frame lost | without ACK none of 2,400 lost, with ACK none of 7,200, each tap in turn over eight connections of its lane (up to twelve in turn a bank); pure acknowledgments on 32 random connections a tap none of 36,000 at each of seeds 1 to 64; with ACK on 32 random connections a tap 2,133 to 2,430 of 7,200 lost, none at one frame every 9.0 cycles (listed miss) | bench `line_rate`, R39; `make capacity-probe` at a4b961a, R39 |
| Lane setup and hold, both modes, SS and FF | slack at least 0 | +46.8 ps and +6.5 ps | lane sign-off, R39 |
| Top setup and hold, both modes, SS and FF | slack at least 0 | +87.6 ps (u_lane1/scan_out[7] to u_lane2/scan_in[7], func SS) and +10.4 ps (out1_tready, shift FF); flat timing: setup +55.2 ps (func SS), hold +6.5 ps (func FF and shift FF) | top sign-off and `make top-flat`, R39 |
| Lane clock insertion, skew and crossing skew at SS | share below 600 ps, 80 ps, 100 ps | 372.0 ps, 47.0 ps, 89.5 ps | `make lane-clocks`, R39 |
| clk_root insertion and skew through both levels at SS | mean 600 ps within 20 ps, 100 ps | mean 595.8 ps (492.2 to 650.2), skew 158.0 ps, missed (FF 318.0 to 413.3 ps, 95.3 ps) | `make top-flat`, R39 |
| Divided-clock insertion through both levels at SS | 600 to 700 ps | lanes' clk_div2 657.8 to 712.7 ps, lane 3's mean 701.4 ps, missed; lanes' clk_div4 633.6 to 682.4 ps; the top's clk_div4 registers 611.9 to 621.8 ps | `make top-flat`, R39 |
| Crossing skew per flop pair through both levels | 100 ps | 121.0 and 104.0 ps at SS on two scan links between levels and 100.4 to 100.7 ps on eight data pairs (client gearbox to server segment buffer, every lane), missed; 71.0 ps at FF | `make crossing-skew`, R39 |
| Lane utilization, routed | 53% | 52.5% | `make cell-report-lane`, R39 |
| SLVT share of cells | at most 28% | 5.9% in the lane, 9.4% in the top, 6.9% with four lanes | `make cell-report-lane`, `cell-report-top`, R39 |
| Power at TT | | lane 29.83 mW; top with four lanes 219.91 mW | sign-off `power`, R39 |
| Static IR drop, top share | 1.5% | 0.97% on VDD, 1.04% on VSS | top sign-off `ir`, R39 |
| Static IR drop, lane share | 1.5% | 0.29% on VDD, 0.33% on VSS | lane sign-off, R39 |
| Placed cells | about 130,000 | 267,658 at first placement (R01); 442,908 routed with four lanes, hold buffers included | `make cell-report-top`, R39 |
| Mutants caught | 85%, 70% in control | top 28 of 30, 20 of 20 in control (151d8d7); lane 30 of 30, 19 of 20 in control | sign-off `mutants`, R39 and 151d8d7 |
| Coverage | 90% | top 100% of lines and 100% of branches; lane 100% of lines and 100% of branches | sign-off `coverage`, R39 |

The lane's die is 399.978 x 96.120 um (38,446 um2, against the goal of
31,200 in `signoff/pending`) and the top's 416.610 x 617.220 um (R39). The placed total is about twice the plan's 130,000 cells, for
the reasons given in the specification, section 1.

## Known weaknesses

- 64-byte TCP data with ACK keeps up at line rate on all eight taps only
  while each bank serves up to twelve connections in turn (three of each
  lane), because a departure saves its bank slot only when a request of its
  entry follows while it waits in the bank's departure buffer of eight
  entries. On 32 random connections a tap 2,133 to 2,430 of 7,200 frames
  are lost at line rate (seeds 1 to 64) and 62 of 4,800 at one frame every
  8.1 cycles (none at 9.0), on eight random connections a tap 576, and with
  four and eight connections of each lane in each bank taken in turn 464
  and 1,956 (`make capacity-probe` at commit a4b961a, record R39,
  specification section 5.5, design review T10). A bank that held each
  checked entry until its departure would need more than 24 entries a bank
  and puts the top at 89,212 synthesized cells with 16, against the 54,000
  that sign-off accepts (record R37), so the miss needs a change of the
  requirements. The row stands in `signoff/pending`.
- The lane's die, 399.978 x 96.120 um (38,446 um2), is 23% above its goal
  of 31,200 um2, which was derived from the lane's content before the
  descriptor queues grew to 32 slots. The lane keeps the requirements' 53%
  routed utilization (52.5% in R39), and the goal stands in
  `signoff/pending` (design review T12).
- Flat timing through both levels misses the clock targets in R39, while
  each level's sign-off passes its own clocks check. In each lane the clock
  pin of the SRAM `g_buf[0].u_seg_buf.u_ram_lo` hangs on a tree net
  111.7 ps ahead of its input registers, because the lane's tree step found
  no tree buffer nearer its target within 40 um, so each lane spans
  120.0 ps and clk_root skew reaches 158.0 ps. The wider lanes' clk_root
  pins lie 38.0 ps apart, which puts lane 3's clk_div2 mean at 701.4 ps and
  two scan links between levels at 121.0 and 104.0 ps of crossing skew,
  and the lane's clk_div2 tree now lags clk_root by 75 ps, which puts
  eight gearbox-to-buffer pairs at 100.4 to 100.7 ps. The row `flat_clocks`
  stands in `signoff/pending`; the rework of the lane's SRAM clock
  attachment and of the top's balance for the wider lane was not done.
- The departure buffer composes two departures of one direction by the
  later-of compare, which equals applying them in turn only while their end
  sequences lie within half the sequence space (protocol models, finding
  4.6). A connection whose sequence numbers jump by more than that while its
  departures wait, or a reused 5-tuple whose old next sequence lies that far
  off, can leave a next sequence other than the one that applying the
  departures in turn would give.
- The line_rate run's five draws of pure acknowledgments on random
  connections lose 14 of 36,000 frames on a 16-slot queue, in three of the
  draws. Only about one draw in eight loses frames on such a queue, so a
  change of the bench that moves the draws could hide a queue that is too
  small; the capacity probe's 64 seeds are the wider check. The bench does
  not measure the queue's margin: a monitor in a scratch copy saw at most
  21 of the 32 slots taken (R39). With minimum-size frames behind a held
  head whose dependency was lost, a TIMEOUT above about 150 cycles loses
  frames (specification 4.6, design review T13).
- The table run's fair share case holds the four bursts to 16 cycles of
  each other, where round robin gives 6. A lane that answers or releases a
  few cycles later than the others could fail it with the crossbar
  correct, and the departure port's pick is not loaded by it (netlist
  checks, section 6).
- The units' assertions are disabled until a reset of eight cycles has
  been seen, and in the four-state simulator the first reset leaves that
  flag unknown, so a run with a single reset checks none of them there. The
  Verilator bench of sign-off was not probed for it (netlist checks,
  section 5).
- The line_rate run's pure acknowledgments on eight random connections a
  lane are near the lanes' check round trip. On commit cada589 they lose no
  frame at seeds 1 to 16, but release 1.0's table lost frames at seed 7 and
  an intermediate table of the repair at seeds 2 and 29.
- The top's ECO sets the out*_tready inputs' hold delay against a target
  that takes shift mode from its own FF rounds, which read shift mode 0.5 ps
  under the functional mode on those paths where sign-off reads 12.6 ps
  under it (R33). In R39 out1_tready holds +10.4 ps in shift mode at FF at
  sign-off (+11.9 ps in the functional mode), the top's worst hold, and
  the ECO's figure for shift mode is optimistic there.
- The top's timing view differs from flat timing port by port by up to
  34.7 ps on tap data hold and 26.1 ps on scan_in hold at SS, on the
  optimistic side, and is 42.9 ps pessimistic on tap data setup (R36, on
  the 16-slot lane, integration notes 2.2; not measured again on R39). A chip that times those pins against the view
  needs that margin there.
- A retransmitted SYN or SYN-ACK and a simultaneous open still wait for a
  timeout or a recheck beyond the latency bound (review findings L3 to L5,
  specification section 5.2).
- An opening SYN that is never checked leaves a reused 5-tuple's old entry
  in force (review finding L2).
- Two mutants survive the top's mutant run (28 of 30, 20 of 20 in control
  logic, on commit 151d8d7 with R39's netlists; R39's own run on 41b0ada
  caught 27, its third survivor being the crossbar pick that the table
  run's fair share case now catches). The register port's start phase (`fresh` inverted) moves the
  clk_root cycle at which an access samples or writes a register by one,
  and no run puts a counter event in that cycle. A lane divider's
  release hold with `!rst_i` stuck stops that lane's divided clocks only
  while rst is high, when every port is held or ignored. The reasoning is
  in the netlist checks, section 6.1.
- One mutant survives the lane's mutant run (30 of 30, 19 of 20 in control
  logic, R31 to R39): the output stage's idle flag held at 1 in reset. The flag is
  redundant, because the release engine reads it only when both directions
  are idle and no beat is in flight, and the output stage is then empty.
  Bit 16 of the frame counters is caught only by the counters run, which
  runs as an extra bench (25 s at RTL) and is not simulated on netlists.
  Bits 17 to 31 of every counter are reached by no run, because no register
  presets a counter.
- A frame cut inside its TCP options is classified as TCP by the reference
  model, which needs only the 20-byte base header, and as non-TCP by the
  RTL, which needs the whole header. The specification only says that the
  frame holds the TCP header, and no run sends such a frame.
- A descriptor that meets a frame-fate count of 0 wraps the count to 15,
  and only rst recovers it. Clocking the lanes in scan capture mode with
  frames of two gearbox beats does this, and the RTL's assertions, which
  scan_mode does not switch off, then fail. Leaving scan mode with
  clk_root and scan_clk both low makes a rising edge on a divided clock
  whenever its divider register is high. The integration notes (section 5,
  Scan) therefore require scan_mode to change only after rst has been high
  for 16 clk_root cycles and rst to follow scan mode for 16 clk_root cycles;
  the bench's scan capture run keeps that order, and no run leaves scan mode
  in any other way.
- One bench monitor holds out_tdata stable while out_tvalid is low and
  nothing new was written. That is the design's behaviour, not a rule of the
  interface specification.
- The top's drop analysis draws each lane's power at one node in its
  centre, which was the worst point of the top in R33 (1.01%). How a lane's current
  really reaches the top's grid was not checked.
- The top's ECO sets the delay chain at the root of its register tree from
  the lane build's measured insertion (record R20). That figure reads about
  7 ps below the lane's share in flat timing, and its spread 13 ps
  narrower, so the ECO sees a few ps less skew than `make top-flat`, which
  stays the judge.
- In the functional mode setup from the scan_in ports is cut (record R21),
  because lane 0's timing view keeps the SI setup arc that scan_en = 0
  disables inside the lane. The proof is the equivalence with scan_en = 0
  against the RTL, which reads no scan_in; hold from those ports is still
  timed. The crossing search then takes scan_in as asynchronous, so it is
  listed as a static crossing in the functional mode. The sdc, constrained
  and exceptions checks pass with the cut (R29 to R36).
- The top's ECO holds the clk_root outputs against a model of flat timing:
  a lane's clk_root pin plus the lane's mean insertion at the late derate
  (record R25). The model matched flat timing within 0.1 ps on the path
  that it was made for, but it is a prediction; `make top-flat` stays the
  judge of hold at the ports through both levels.
- A whole top sign-off run takes about 2 h 28 min and `make signoff`
  3 h 30 min (R39, on this 47 GB machine, beside other work), against
  2 h 31 min and 3 h 2 min in R36. The two SDC audits, one thread each,
  bind the top's run: they reported at 2 h 28 min, and every other check
  had reported after 1 h 25 min. An earlier whole run (R35) was stopped
  before they ended. The command sizes the memory of each
  layout session from the database, so the top fills with decaps (183,394
  fill instances in R27; with two-site fillers it was 1.4 million and the
  sessions ran one at a time, record R26).
- The top's chains are stitched from the positions of the first global
  placement. Two register port flops that stand in the north-east corner of
  the final placement head chain 0, so its first links run from lane 3's
  scan_out[0] pin to that corner and back to the strip (record R21).

## Use

The project needs the installed `signoff` command, which is the sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` is a scratch folder and may be a link.

| Command | Does |
|---|---|
| `make test` | the test command, run by CI: the bench and mutants through the sign-off, the lane flow to placement with its floorplan check, equivalence of the placed lane, early sign-off of both levels |
| `make lane top` | both levels to GDS |
| `make pictures` | the committed layout pictures, from each level's final picture |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), netlists, SPEF and SDC of both levels in `build/handoff`, with a check of each LEF and Liberty view against its level's DEF |
| `make view-compare` | the top's SS and FF views against a timing model of the flat top, by port group |
| `make signoff` | both levels to GDS and the hand-off views, the whole sign-off of the lane and then of the top (each with `--record`), and the own netlist checks; the lane's run goes beside the top's layout, the netlist simulations beside the top's run, flat timing and crossing skew last |
| `make capacity-probe` | the table's capacity runs of specification section 5.5, outside CI; it fails while frames are lost |
| `make model` | the protocol models (needs the `rumur` package) |

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Runs: [runs/runs.rst](runs/runs.rst)
- Protocol models: [model/murphi/README.rst](model/murphi/README.rst)
- Own netlist checks: [tests/README.rst](tests/README.rst)
- Sign-off configuration and limits: `signoff/`, open items in `signoff/pending`
