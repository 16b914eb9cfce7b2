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

.PHONY: all test ci bench mutants capacity-probe early eq-lane-placed signoff signoff-lane signoff-top handoff view-compare \
        netlist-checks netlist-simulations netlist-timing pictures clean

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
# Table capacity probe, outside CI
# ----------------------------------------------------------------------------

# The line_rate run's random phases on 32 connections a tap for seeds 1 to
# 64, the data with ACK that the sign-off bench leaves out and the bench's
# draws of pure acknowledgments, then the data phase alone with eight
# connections a tap and with 32 at one frame every 8.1 and 9.0 cycles,
# then the line-rate run with random acknowledgments instead of pure ones for
# eight seeds, and the table_reach run with four and eight connections of
# each lane in each bank. The bench reports its verdict in the log, not in
# the simulator's exit status, so the log decides. The loss of each run is
# printed, a figure missing from the log reads unknown, and the target fails
# when any run loses a frame (specification 5.5 and the netlist checks,
# section 6.4, give the figures).
PROBE_DIR    := build/probe
PROBE_SEEDS  := 1 2 3 4 5 6 7 8
PROBE_REACH  := 4 8
RANDOM_SEEDS := $(shell seq 1 64)
RANDOM_ON    := +line_random_frames=900 +line_random_pure=900
RANDOM_ONLY  := +line_data_frames=0 +line_ack_frames_a=0 +line_ack_frames_b=0 +line_random_pure=0
RANDOM_VARIANTS := taps8:+line_random_per_bank=2,+line_random_frames=900 \
                   period8.1:+line_random_period=8.1,+line_random_frames=600 \
                   period9.0:+line_random_period=9.0,+line_random_frames=600

# Loss of one phase from its summary line, or unknown
probe_loss = $$(grep -o '^NOTE.*$(1): [0-9]* of [0-9]* frames lost' $(2) | sed 's/.*: //' | tail -1)

capacity-probe:
	mkdir -p $(PROBE_DIR)
	$(PYTHON) tests/models/cell_models.py $(addprefix --lib ,$(SS_CELL_LIBS)) \
	  $(addprefix --netlist ,$(RTL_FILES)) -o $(PROBE_DIR)/cells.v
	printf '%s\n' $(PROBE_DIR)/cells.v $(RTL_FILES) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv \
	  model/bcm_ref_model.sv tb/bcm_tb_pkg.sv tb/bcm_tb.sv > $(PROBE_DIR)/files.f
	status=0; \
	for seed in $(RANDOM_SEEDS); do \
	  log=$(PROBE_DIR)/line_rate_random_$$seed.log; \
	  $(call SIM_RUN,$(PROBE_DIR)/files.f,bcm_tb,$$seed) +test=line_rate +seed=$$seed $(RANDOM_ON) > $$log 2>&1; \
	  data=$(call probe_loss,random ACK data,$$log); \
	  pure=$(call probe_loss,random pure ACK,$$log); \
	  echo "random, seed $$seed: data with ACK $${data:-unknown}, pure acknowledgments $${pure:-unknown}; $$(grep '^BENCH' $$log)"; \
	  case "$$data/$$pure" in 0\ of\ */0\ of\ *) ;; *) status=1 ;; esac; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	done; \
	for variant in $(RANDOM_VARIANTS); do \
	  name=$${variant%%:*}; \
	  log=$(PROBE_DIR)/line_rate_random_$$name.log; \
	  $(call SIM_RUN,$(PROBE_DIR)/files.f,bcm_tb,1) +test=line_rate +seed=1 $(RANDOM_ONLY) \
	    $$(echo $${variant#*:} | tr , ' ') > $$log 2>&1; \
	  data=$(call probe_loss,random ACK data,$$log); \
	  echo "random, $$name: data with ACK $${data:-unknown}; $$(grep '^BENCH' $$log)"; \
	  case "$$data" in 0\ of\ *) ;; *) status=1 ;; esac; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	done; \
	for seed in $(PROBE_SEEDS); do \
	  log=$(PROBE_DIR)/line_rate_ack_$$seed.log; \
	  $(call SIM_RUN,$(PROBE_DIR)/files.f,bcm_tb,$$seed) +test=line_rate +seed=$$seed +line_pure_pct=0 \
	    +line_ack_frames_a=0 +line_ack_frames_b=0 +line_random_frames=0 +line_random_pure=0 > $$log 2>&1; \
	  lost=$$(grep -o 'LOST_C [0-9]* LOST_S [0-9]*' $$log | head -4 | awk '{n++; s += $$2 + $$4} END {print (n == 4) ? s : "unknown"}'); \
	  frames=$$(grep -o '[0-9]* frames at line rate' $$log | awk '{print $$1}'); \
	  echo "seed $$seed: $${frames:-unknown} frames, $$lost lost; $$(grep '^BENCH' $$log)"; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	done; \
	for count in $(PROBE_REACH); do \
	  log=$(PROBE_DIR)/table_reach_$$count.log; \
	  $(call SIM_RUN,$(PROBE_DIR)/files.f,bcm_tb,1) +test=table_reach +seed=1 +reach_per_bank=$$count > $$log 2>&1; \
	  echo "table_reach, $$count a bank: $$(grep -o '[0-9]* of [0-9]* frames lost' $$log | tail -1); $$(grep '^BENCH' $$log)"; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := build/handoff
VIEW_CORNERS := ss ff tt

# The kit has one set of extraction rules, so one extraction is written under
# every corner's name.
define spef_rule
$(HANDOFF)/$(1)_ss.spef: build/$(1)/final/$(1).odb
	mkdir -p $(HANDOFF)
	LEVEL=$(1) INPUT_DB=$$< OUTPUT_SPEF=$$@ \
	  LANE_LEF=build/bcm_lane/views/bcm_lane.lef LANE_LIB=build/bcm_lane/views/bcm_lane_ss.lib \
	  $$(call PNR_RUN,flow/spef.tcl,$(HANDOFF)/spef_$(1).log) > /dev/null 2>&1 \
	  || (rm -f $$@; tail -20 $(HANDOFF)/spef_$(1).log; exit 1)
	cp $$@ $(HANDOFF)/$(1)_ff.spef
	cp $$@ $(HANDOFF)/$(1)_tt.spef
endef
$(foreach level,$(LEVELS),$(eval $(call spef_rule,$(level))))

handoff: lane lane-abstract top-gds top-abstract $(HANDOFF)/bcm_lane_ss.spef $(HANDOFF)/bcm_top_ss.spef
	mkdir -p $(HANDOFF)
	cp build/bcm_top/final/bcm_top.gds build/bcm_lane/final/bcm_lane.gds $(HANDOFF)/
	cp build/bcm_top/final/bcm_top.v build/bcm_lane/final/bcm_lane.v $(HANDOFF)/
	cp build/bcm_lane/views/bcm_lane.lef build/bcm_lane/views/bcm_lane_*.lib $(HANDOFF)/
	cp build/bcm_top/views/bcm_top.lef build/bcm_top/views/bcm_top_*.lib $(HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/
	HANDOFF=$(HANDOFF) $(call PNR_RUN,scripts/check_views.tcl,$(HANDOFF)/check_views.log) > /dev/null 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF)/check_views.log; exit $$code
	ls -l $(HANDOFF)

# The top's views against a timing model of the flat top with its lanes, at
# SS and FF, from the netlists and parasitics of each level's sign-off run.
VIEWS_FLAT := build/bcm_top/views_flat

view-compare: top-abstract
	mkdir -p $(VIEWS_FLAT)
	for corner in ss ff; do \
	  CORNER=$$corner OUTPUT_DIR=$(VIEWS_FLAT) \
	    $(call PNR_RUN,scripts/flat_model.tcl,$(VIEWS_FLAT)/flat_model_$$corner.log) > /dev/null 2>&1 \
	    || { tail -12 $(VIEWS_FLAT)/flat_model_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/compare_views.py \
	  $(foreach corner,ss ff,--corner $(corner):build/bcm_top/views/bcm_top_$(corner).lib:$(VIEWS_FLAT)/bcm_top_flat_$(corner).lib:$(VIEWS_FLAT)/forwarded_$(corner).txt) \
	  | tee $(VIEWS_FLAT)/compare.txt

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------

# Own checks that the sign-off command does not make
# The own checks on each level's final netlist and layout
FINAL_TESTS := TEST_LANE_NETLIST=build/bcm_lane/final/bcm_lane.v TEST_LANE_DEF=build/bcm_lane/final/bcm_lane.def \
               TEST_TOP_NETLIST=build/bcm_top/final/bcm_top.v TEST_TOP_DEF=build/bcm_top/final/bcm_top.def

netlist-checks: lane top
	$(MAKE) netlist-simulations
	$(MAKE) netlist-timing

# Simulations and reports on the final netlists and layouts, which read no
# sign-off run
netlist-simulations:
	$(MAKE) scan-shift-lane reset-x-lane divider-lane cell-report-lane lane-clocks $(FINAL_TESTS)
	$(MAKE) scan-shift-top reset-x-top divider-top cell-report-top $(FINAL_TESTS)

# Flat timing and crossing skew, from the netlists and parasitics of both
# levels' sign-off runs
netlist-timing:
	$(MAKE) top-flat crossing-skew $(FINAL_TESTS)

# Cores of each whole sign-off run. Four stay free for the layout or the
# simulations that run beside it.
SIGNOFF_CORES ?= 11

signoff-lane:
	signoff run signoff/bcm_lane.toml -j $(SIGNOFF_CORES) --record --out build/signoff/bcm_lane

signoff-top:
	signoff run signoff/bcm_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff/bcm_top

# One whole sign-off runs at a time, the lane's first, since the top's levels
# check reads its verdict. The top's layout and the hand-off views are built
# beside the lane's run, which reads none of them, and the netlist
# simulations beside the top's run; flat timing reads both runs and comes
# last. Every step runs even when one fails, and the target then fails.
signoff:
	$(MAKE) lane
	status=0; \
	$(MAKE) -k -j2 signoff-lane handoff || status=1; \
	$(MAKE) -k -j2 signoff-top netlist-simulations || status=1; \
	$(MAKE) -k netlist-timing || status=1; \
	echo "make signoff: exit $$status"; exit $$status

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
