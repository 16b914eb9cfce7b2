# Oristano-BCM

Oristano-BCM is the bidirectional TCP causal merger of a deep packet
inspection chip. It merges the client and server taps of four 100GbE links
into four causally ordered segment streams: a segment that acknowledges
sequence A leaves only after the opposite direction's segment ending at A
has left, or after its timeout, and segments otherwise leave in
skew-corrected timestamp order. It is built in ASAP7 at 800 MHz as four
copies of a hardened lane partition (`bcm_lane`) and a top (`bcm_top`)
that holds the shared connection table.

**Status: release 1.0, signed off at both levels on commit 005c353.**
`make signoff` on a clean checkout of commit 005c353 (record R27, empty
build folder and HOME) rebuilt both levels to GDS with the hand-off views,
ran the whole sign-off of each level and the own netlist checks, and exited
0 in 4 h 22 min. bcm_lane and bcm_top both give SIGNOFF PASS (28 and 29
checks, lock included), `signoff/pending` is empty, and every own check
passes: flat timing through both levels in func and shift at SS and FF,
insertion, skew and crossing skew, scan shift, reset and divider
simulations at both levels, and the cell report. Later commits change only
the picture, documents and records, up to record R28. That run changes
the top's clock root and the own clock checks, so that the specification's
600 ps insertion is a target, which the release layout misses. What stays
open is listed under Known weaknesses.

The RTL was frozen at commit eac55c4. Two changes have been made since:
c762155 arms the simulation-only assertion flag after eight cycles of reset
(for a failing test, record R11), and c9245a8 keeps the opposite departed
flag at a SYN-ACK answered grant (for review finding L1, specification
section 5.2).

![Top-level layout](doc/bcm_top.png)

## Sign-off

| Level | Verdict | Run |
|---|---|---|
| `bcm_lane` | SIGNOFF PASS on commit 005c353, 28 checks passed (R27) | `make signoff`: `signoff run signoff/bcm_lane.toml --record`, excerpt in `runs/reports/r27_release_signoff.txt` |
| `bcm_top` | SIGNOFF PASS on commit 005c353, 29 checks passed (R27) | `make signoff`: `signoff run signoff/bcm_top.toml --record`, excerpt in `runs/reports/r27_release_signoff.txt` |

Every miss stands in `signoff/pending` with its figure. The sign-off rows
whose reason starts with 'tool:' are faults or limits of the `signoff`
command, not of the design; the own check named there stands in for it.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per lane, both taps at full rate | at least 204.0 Gb/s | 204.54 Gb/s | bench `workload`, R27 |
| Store-and-forward latency | at most 40 cycles | 27 cycles, and 27 for the data of a server that speaks first; 28.2 cycles at SS and 27.7 at FF with the port paths | bench `latency` and `server_first`, flat timing, R27 |
| Lane setup and hold, both modes, SS and FF | slack at least 0 | +44.6 ps and +7.6 ps | lane sign-off, R27 |
| Top setup and hold, both modes, SS and FF | slack at least 0 | +16.2 ps and +13.5 ps; flat timing through both levels: setup +12.2 ps (func SS), hold +5.0 ps (func FF) | top sign-off and `make top-flat`, R27 |
| Lane clock insertion, skew and crossing skew at SS | share below 600 ps, 80 ps, 100 ps | 300.8 ps, 47.9 ps, 84.5 ps | `make lane-clocks`, R27 |
| clk_root insertion and skew through both levels at SS | mean 600 ps within 20 ps, 100 ps | mean 510.6 ps (465.3 to 553.2), 87.8 ps (FF 298.0 to 373.5 ps, 75.6 ps): 89.4 ps short of the target | `make top-flat`, R27 |
| Divided-clock insertion through both levels at SS | 600 to 700 ps | 523.1 to 597.1 ps: below the range | `make top-flat`, R27 |
| Crossing skew per flop pair through both levels | 100 ps | 83.8 ps at SS, 52.4 ps at FF (data pairs 81.0 and 45.9 ps) | `make crossing-skew`, R27, `runs/reports/crossing_skew_r27.txt` |
| Lane utilization, routed | 53% | 52.7% | `make cell-report-lane`, R27 |
| SLVT share of cells | at most 28% | 4.8% in the lane, 5.2% with four lanes | `make cell-report-lane`, `cell-report-top`, R27 |
| Power at TT | | lane 27.77 mW, top with four lanes 206.83 mW | sign-off `power`, R27 |
| Static IR drop, top share | 1.5% | 0.99% on VDD, 0.87% on VSS | top sign-off, R27 |
| Static IR drop, lane share | 1.5% | 0.20% on VDD, 0.35% on VSS | lane sign-off, R27 |
| Placed cells | about 130,000 | 267,658 at first placement (R01); 316,763 routed with four lanes, hold buffers included | `make cell-report-top`, R27 |
| Mutants caught | 85%, 70% in control | top 28 of 30, 20 of 20 in control; lane 30 of 30, 19 of 20 in control | sign-off `mutants`, R27 |
| Coverage | 90% | top 100% of lines and 100% of branches; lane 100% of lines and 100% of branches | sign-off `coverage`, R27 |

The lane's die is 324.270 x 96.120 um (31,169 um2) and the top's 340.902 x
608.310 um (R27). The placed total is about twice the plan's 130,000 cells, for
the reasons given in the specification, section 1.

## Known weaknesses

- The release layout R27 clocks its clk_root registers at a mean of
  510.6 ps at SS, where the specification's 600 ps is the engines' insertion
  and the port budgets count from the mean register. Against an engine flop
  clocked at 600 ps, out*_tready misses setup by 18.4 ps at SS, which
  neither sign-off nor flat timing saw, because the own clock checks then
  took 600 ps as a ceiling. They now test it as a target and fail this
  layout. A common delay at the top's clock root (record R28, a trial that
  is not signed off) brings the mean to 602.8 ps with the skew and every
  crossing unchanged, and leaves flat timing 0.3 ps short of setup on
  out0_tready into lane 0.
- A retransmitted SYN or SYN-ACK and a simultaneous open still wait for a
  timeout or a recheck beyond the latency bound (review findings L3 to L5,
  specification section 5.2).
- An opening SYN that is never checked leaves a reused 5-tuple's old entry
  in force (review finding L2).
- Two mutants survive the top's mutant run (28 of 30, 20 of 20 in control
  logic). The register port's start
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
- The top's drop analysis draws each lane's power at one node in its
  centre, which is the worst point of the top (0.99%, R27). How a lane's current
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
  and exceptions checks pass with the cut (R27).
- The top's ECO holds the clk_root outputs against a model of flat timing:
  a lane's clk_root pin plus the lane's mean insertion at the late derate
  (record R25). The model matched flat timing within 0.1 ps on the path
  that it was made for, but it is a prediction; `make top-flat` stays the
  judge of hold at the ports through both levels.
- A whole top sign-off run takes about 3 h 10 min and `make signoff` about
  4 h 20 min (record R27), on this 47 GB machine. The SDC audit of the shift
  mode binds the top's run (about 2 h 50 min). The command sizes the memory
  of each layout session from the database, so the top fills with decaps
  (183,394 fill instances, 159 MB database; with two-site fillers it was
  1.4 million and 477 MB, and the sessions ran one at a time, record R26).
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
