# Oristano-BCM

Oristano-BCM is the bidirectional TCP causal merger of a deep packet
inspection chip. It merges the client and server taps of four 100GbE links
into four causally ordered segment streams: a segment that acknowledges
sequence A leaves only after the opposite direction's segment ending at A
has left, or after its timeout, and segments otherwise leave in
skew-corrected timestamp order. It is built in ASAP7 at 800 MHz as four
copies of a hardened lane partition (`bcm_lane`) and a top (`bcm_top`)
that holds the shared connection table.

**Status: not signed off.** The RTL is not frozen. The open items are
listed in `signoff/pending` with their figures.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per lane, both taps at full rate | at least 204.0 Gb/s | 204.54 Gb/s | bench `workload` |
| Store-and-forward latency | at most 40 cycles | 27 cycles | bench `latency` |
| Setup and hold at SS and FF, both modes | slack at least 0 | not yet from a whole sign-off run | |
| Clock skew, crossing skew, insertion delay | 80 ps, 100 ps, 600 and 700 ps | not yet measured on this state | `make lane-clocks` |
| Lane utilization | 53% routed | 50.0% at placement | `make lane-place` |
| Placed cells | about 130,000 | 267,658 | R01 |

## Use

The project needs the installed `signoff` command, which is the sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` is a scratch folder and may be a link.

| Command | Does |
|---|---|
| `make test` | the test command, run by CI: the bench and mutants through the sign-off, the lane flow to placement with its floorplan check, equivalence of the placed lane, early sign-off of both levels |
| `make lane top` | both levels to GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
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
