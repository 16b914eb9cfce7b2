# Oristano-BCM

Oristano-BCM is the bidirectional TCP causal merger of a deep packet
inspection chip. It merges the client and server taps of four 100GbE links
into four causally ordered segment streams: a segment that acknowledges
sequence A leaves only after the opposite direction's segment ending at A
has left, or after its timeout, and segments otherwise leave in
skew-corrected timestamp order. It is built in ASAP7 at 800 MHz as four
copies of a hardened lane partition (`bcm_lane`) and a top (`bcm_top`)
that holds the shared connection table.

**Status: not signed off.** The lane partition has SIGNOFF PASS on the
layout now in the main line (run of 2026-12-23 on the clock trees of record
R17). The top's last whole sign-off (R16) was on the earlier layout and
ended SIGNOFF FAIL on its static IR drop alone (10.06% against 1.5%). The
main line now carries the R17 clock trees and the R18 top grid, fed where
the chip's M8 straps cross its M7 straps (integration notes, section 6).
On it, `--only` runs of lock, grid, power, parasitics, electrical, slack
and ir pass (drop 1.12% on VDD and 1.01% on VSS), and flat timing meets
every clock limit (clk_root 508.0 to 588.0 ps, skew 80.0 ps). No whole top
run has been made on it yet. Run R21 restitched the top with the lanes
first in every chain, so lane 0's scan_in pins keep the drivers that the
RTL gives them, and `--only equiv,rtl` passes on its top.
The RTL is frozen at commit eac55c4: after it, an RTL
change needs a reason from a report, a review finding or a failing test.
One change has been made since, for a failing test: c762155 arms the
simulation-only assertion flag after eight cycles of reset. The flag drives
nothing, and both levels synthesise to identical netlists (record R11).

![Top-level layout](doc/bcm_top.png)

## Sign-off

| Level | Verdict | Run |
|---|---|---|
| `bcm_lane` | SIGNOFF PASS, 27 checks passed (run R15, commit f6b6c5a, on the lane rebuilt from it) | `signoff run signoff/bcm_lane.toml --record`, excerpt in `runs/reports/bcm_lane_signoff.txt` |
| `bcm_top` | SIGNOFF FAIL (run R16, commit c2b5f9b, on the top rebuilt from it): 26 checks pass, among them slack (36 of 36), sdc, constrained, clocks, drc, lvs, routing and levels; ir fails at 10.06% drop on VDD and 10.01% on VSS against 1.5%; equiv and rtl are OPEN on their 'tool:' rows. The ir miss has stood in `signoff/pending` since the run, and `--only ir` on the same layout then gave the same figures, OPEN on that row | `signoff run signoff/bcm_top.toml --record`, excerpt in `runs/reports/bcm_top_signoff.txt` |

Every miss stands in `signoff/pending` with its figure. The sign-off rows
whose reason starts with 'tool:' are faults or limits of the `signoff`
command, not of the design; the own check named there stands in for it.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per lane, both taps at full rate | at least 204.0 Gb/s | 204.54 Gb/s | bench `workload` |
| Store-and-forward latency | at most 40 cycles | 27 cycles; 283 cycles for the data of a server that speaks first (fails) | bench `latency`; bench `server_first` at commit 1766c25 |
| Lane setup and hold, both modes, SS and FF | slack at least 0 | +45.7 ps and +8.1 ps | lane sign-off R15 |
| Top setup and hold, both modes, SS and FF | slack at least 0 | 36 of 36 slack items pass; flat timing worst setup +9.6 ps (func SS), worst hold +3.2 ps (shift FF) | top sign-off R16, `make top-flat` on R15 and R16 |
| Lane clock insertion, skew and crossing skew at SS | 600 ps, 80 ps, 100 ps | 439.8 ps, 49.6 ps, 92.9 ps | `make lane-clocks` |
| clk_root insertion and skew through both levels at SS | 600 ps, 100 ps | 588.0 ps, 80.0 ps (801.0 ps on the R16 layout) | `make top-flat` on the R18 layout |
| Divided-clock insertion through both levels at SS | 700 ps | 625.0 ps (clk_div2 of lane 3; clk_div4 sinks up to 614.1 ps); 862.2 ps on the R16 layout | `make crossing-skew` on the R18 layout |
| Crossing skew per flop pair through both levels | 100 ps | 76.5 ps at SS, 45.0 ps at FF (a scan link, clk_root to clk_div2); 62.5 and 32.9 ps through D | `make crossing-skew` on the R18 layout |
| Lane utilization, routed | 53% | 52.7% (56.1% in R14) | `make cell-report-lane` on the final DEF (R22) |
| SLVT share of cells | at most 28% | 2.4% in the lane | `make cell-report-lane` |
| Lane power at TT | | 27.8 mW | lane sign-off R15 |
| Static IR drop, top share | 1.5% | 1.12% on VDD, 1.01% on VSS (10.06% and 10.01% in R16) | `--only` run of the top on the R18 layout |
| Static IR drop, lane share | 1.5% | 0.28% on VDD, 0.30% on VSS | lane sign-off R15 |
| Placed cells | about 130,000 | 267,658 at first placement; 350,843 logic cells routed, hold buffers included | R01, `make cell-report-top` (R14) |
| Mutants caught | 85%, 70% in control | top 28 of 30, 20 of 20; lane 30 of 30, 19 of 20 (18 of 20 by the design's own runs, without the counters run) | sign-off `mutants`, `--only` runs of 2026-12-23 on the bench of commit 5ad090d |
| Coverage | 90% | top 100% of lines, 99.7% of branches; lane 100% and 100% | sign-off `coverage`, the same runs |

The lane's die is 324.270 x 96.120 um (31,169 um2) and the top's 340.902 x
608.310 um (R22). The placed total is about twice the plan's 130,000 cells, for
the reasons given in the specification, section 1.

## Known weaknesses

- Servers that speak first (SMTP, SSH) have their first segments held until
  the timeout, because the bank RTL clears the client's departed flag at
  the SYN-ACK and a pure acknowledgment sends no departure (review finding
  L1). The specification (section 5.2) and the models now keep the flag at a
  SYN-ACK answered grant, which the bank RTL has not taken yet.
  The bench's `server_first` run holds that data to the latency bound
  and fails on this RTL (283 cycles against 40, seven server timeouts), and
  stands in `signoff/pending`. While it fails, the top's coverage and
  mutants checks stop with an error on it and are pending too, so their
  figures above are those of the ten runs before it. Gatesim, not run since,
  needs every run to pass as well. The `split` run's server-speaks-first
  case now follows the table rule too and fails on this RTL in both
  configurations (1035 cycles against 40, one server timeout on each of
  lanes 2 and 3), so the lane's bench fails on it and the lane's coverage
  and mutants checks are pending as well (`tests/README.rst`, section 6.3).
- An opening SYN that is never checked leaves a reused 5-tuple's old entry
  in force (review finding L2).
- Two mutants survive the top's mutant run (28 of 30, 20 of 20 in control
  logic, on the bench with the scan capture run). The register port's start
  phase (`fresh` inverted) moves the clk_root cycle at which an access
  samples or writes a register inside its clk_div4 cycle, and the interface
  specification leaves that cycle open. The release engine's `fate_count`
  reset value changes only a descriptor that meets a count of 0 or 14,
  which the design's own assertions forbid, so no passing run can show it.
  The reasoning for both is in `tests/README.rst`, section 6.1.
- One mutant survives the lane's mutant run (30 of 30, 19 of 20 in control
  logic): the output stage's idle flag held at 1 in reset. The flag is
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
  Scan) therefore require scan_mode to change only while rst is high and
  rst to follow scan mode for 16 clk_root cycles; the bench's scan capture
  run keeps that order, and no run leaves scan mode in any other way.
- One bench monitor holds out_tdata stable while out_tvalid is low and
  nothing new was written. That is the design's behaviour, not a rule of the
  interface specification.
- The lane's routed utilization is 56.1% against the 53% that sized it,
  because hold repair of the tap inputs added 6,195 delay cells.
- The top's drop analysis draws each lane's power at one node in its
  centre, which is the worst point of the top (1.12%). How a lane's current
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
  timed. The sdc, constrained and exceptions checks have not yet reported
  on it.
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
| `make signoff` | everything from a clean checkout, the sign-off of both levels and the own netlist checks |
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
