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

.PHONY: all test ci bench mutants early eq-lane-placed signoff handoff netlist-checks pictures clean

# ----------------------------------------------------------------------------
# Everything up to placement
# ----------------------------------------------------------------------------

all: lane-place lane-check top-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The README's test command. Each step fails the run on its own failure.
test: ci

ci: bench mutants lane-place lane-check eq-lane-placed early
	@echo "CI: all steps passed"

bench:
	mkdir -p build/signoff
	signoff run signoff/bcm_top.toml --only lock,design,bench,coverage --out build/signoff/bench_top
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
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := build/handoff

define spef_rule
$(HANDOFF)/$(1).spef: build/$(1)/final/$(1).odb
	mkdir -p $(HANDOFF)
	LEVEL=$(1) INPUT_DB=$$< OUTPUT_SPEF=$$@ \
	  LANE_LEF=build/bcm_lane/views/bcm_lane.lef LANE_LIB=build/bcm_lane/views/bcm_lane_ss.lib \
	  $$(call PNR_RUN,flow/spef.tcl,$(HANDOFF)/spef_$(1).log) > /dev/null 2>&1 \
	  || (rm -f $$@; tail -20 $(HANDOFF)/spef_$(1).log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call spef_rule,$(level))))

handoff: lane lane-abstract top-gds $(HANDOFF)/bcm_lane.spef $(HANDOFF)/bcm_top.spef
	mkdir -p $(HANDOFF)
	cp build/bcm_top/final/bcm_top.gds build/bcm_lane/final/bcm_lane.gds $(HANDOFF)/
	cp build/bcm_top/final/bcm_top.v build/bcm_lane/final/bcm_lane.v $(HANDOFF)/
	cp build/bcm_lane/views/bcm_lane.lef build/bcm_lane/views/bcm_lane_*.lib $(HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------

# Own checks that the sign-off command does not make
# The own checks on each level's final netlist and layout
FINAL_TESTS := TEST_LANE_NETLIST=build/bcm_lane/final/bcm_lane.v TEST_LANE_DEF=build/bcm_lane/final/bcm_lane.def \
               TEST_TOP_NETLIST=build/bcm_top/final/bcm_top.v TEST_TOP_DEF=build/bcm_top/final/bcm_top.def

netlist-checks: lane top
	$(MAKE) scan-shift-lane reset-x-lane divider-lane cell-report-lane lane-clocks $(FINAL_TESTS)
	$(MAKE) scan-shift-top reset-x-top divider-top cell-report-top top-flat crossing-skew $(FINAL_TESTS)

signoff: handoff
	signoff run signoff/bcm_lane.toml --out build/signoff/bcm_lane
	signoff run signoff/bcm_top.toml --out build/signoff/bcm_top
	$(MAKE) netlist-checks

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Layout pictures for the repository
# ----------------------------------------------------------------------------

# The committed pictures are these, scaled down from each level's final
# picture.
pictures: doc/bcm_top.png doc/bcm_lane.png

doc/bcm_top.png: build/bcm_top/final.png
	convert $< -resize 700x -colors 64 -strip $@

doc/bcm_lane.png: build/bcm_lane/final/bcm_lane.png
	convert $< -resize 1000x -colors 64 -strip $@
