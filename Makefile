# ============================================================================
# Makefile : Oristano-BCM build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk
include tests/tests.mk

LEVELS := bcm_lane bcm_top

.PHONY: all test ci bench mutants early eq-lane-placed signoff clean

# ----------------------------------------------------------------------------
# Everything up to placement
# ----------------------------------------------------------------------------

all: lane-place lane-check top-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The README's test command. Each step fails the run on its own failure.
test: ci

ci: bench lane-place lane-check eq-lane-placed early
	@echo "CI: all steps passed"

bench:
	mkdir -p build/signoff
	signoff run signoff/bcm_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/bcm_lane.toml --only lock,design --out build/signoff/design_lane

mutants:
	signoff run signoff/bcm_top.toml --only mutants --out build/signoff/mutants_top

# The placed lane's netlist, scan chains stitched, against the RTL
eq-lane-placed: lane-place
	$(MAKE) eq-bcm_lane EQ_NETLIST=build/bcm_lane/place.v

early: lane-place lane-abstract synth-bcm_top
	signoff run signoff/bcm_lane.toml --early build/bcm_lane/place.def --out build/signoff/early_lane
	signoff run signoff/bcm_top.toml --early build/bcm_top/synth/bcm_top.v --out build/signoff/early_top

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------

signoff:
	signoff run signoff/bcm_lane.toml --out build/signoff/bcm_lane
	signoff run signoff/bcm_top.toml --out build/signoff/bcm_top

clean:
	rm -rf build/*
