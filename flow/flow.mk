# ============================================================================
# flow.mk : layout stages of the lane and the top
# ============================================================================

# Included by the top Makefile after the tool settings, whose PNR_RUN runs a
# router script with its log. Each stage reads the previous stage's database
# and saves its own.
# A stage runs again only when the content of one of its inputs changes: its
# .inputs file holds their hashes and is rewritten only when one differs.

LANE_DIR ?= build/bcm_lane
TOP_DIR  ?= build/bcm_top

LANE_NETLIST ?= $(LANE_DIR)/synth/bcm_lane.v
TOP_NETLIST  ?= $(TOP_DIR)/synth/bcm_top.v
LANE_SDC     ?= constraints/bcm_lane_func.sdc
LANE_SHIFT_SDC ?= constraints/bcm_lane_shift.sdc
TOP_SDC      ?= constraints/bcm_top_func.sdc

FLOW_CONFIG := flow/config.tcl

.PHONY: lane-floorplan lane-pdn lane-place lane-cts lane-route lane-final lane-clocks \
        lane-abstract lane-check lane \
        top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-gds top-abstract top-flat top \
        flow-inputs

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out flow-inputs,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

flow-inputs:

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(LANE_DIR)/floorplan.inputs: $(LANE_NETLIST) flow/lane/floorplan.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.inputs
	NETLIST=$(LANE_NETLIST) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/floorplan.tcl,$(LANE_DIR)/floorplan.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/floorplan.log; exit 1)

$(LANE_DIR)/pdn.inputs: $(LANE_DIR)/floorplan.odb flow/lane/pdn.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/pdn.inputs
	BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/pdn.tcl,$(LANE_DIR)/pdn.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/pdn.log; exit 1)

$(LANE_DIR)/place.inputs: $(LANE_DIR)/pdn.odb $(LANE_SDC) flow/lane/place.tcl flow/lane/scan.tcl \
                          $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.inputs
	SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/place.tcl,$(LANE_DIR)/place.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/place.log; exit 1)

# Clock trees and setup repair with both corners, then hold repair one
# corner at a time, fast first: the functional mode, then scan shift.
$(LANE_DIR)/cts.inputs: $(LANE_DIR)/place.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/lane/cts.tcl \
                        flow/lane/hold.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.inputs
	SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/cts.tcl,$(LANE_DIR)/cts.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/cts.log; exit 1)
	CORNER=ff INPUT_DB=$(LANE_DIR)/cts_setup.odb OUTPUT_DB=$(LANE_DIR)/cts_hold_ff.odb \
	  SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/hold.tcl,$(LANE_DIR)/hold_ff.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/hold_ff.log; exit 1)
	CORNER=ss INPUT_DB=$(LANE_DIR)/cts_hold_ff.odb OUTPUT_DB=$(LANE_DIR)/cts_hold_ss.odb \
	  SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/hold.tcl,$(LANE_DIR)/hold_ss.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/hold_ss.log; exit 1)
	CORNER=ff INPUT_DB=$(LANE_DIR)/cts_hold_ss.odb OUTPUT_DB=$(LANE_DIR)/cts_shift_ff.odb \
	  SDC=$(LANE_SHIFT_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/hold.tcl,$(LANE_DIR)/hold_shift_ff.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/hold_shift_ff.log; exit 1)
	CORNER=ss INPUT_DB=$(LANE_DIR)/cts_shift_ff.odb OUTPUT_DB=$@ OUTPUT_DEF=$(LANE_DIR)/cts.def \
	  SDC=$(LANE_SHIFT_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/hold.tcl,$(LANE_DIR)/hold_shift_ss.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/hold_shift_ss.log; exit 1)

$(LANE_DIR)/route.inputs: $(LANE_DIR)/cts.odb $(LANE_SDC) flow/lane/route.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/route.odb: $(LANE_DIR)/route.inputs
	SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/route.tcl,$(LANE_DIR)/route.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/route.log; exit 1)

# The last ECO round on the routed lane, where one is needed, writes eco.odb;
# the final stage takes it in place of route.odb.
LANE_ROUTED := $(if $(wildcard flow/lane/eco.tcl),$(LANE_DIR)/eco.odb,$(LANE_DIR)/route.odb)

$(LANE_DIR)/eco.inputs: $(LANE_DIR)/route.odb $(LANE_SDC) $(LANE_SHIFT_SDC) \
                        $(wildcard flow/lane/eco.tcl) $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

# Hold on the routed wires, one session a corner and mode, fast first. Each
# round routes its buffers and extracts the wires for the next.
LANE_ECO_ROUNDS := func:ff:$(LANE_SDC) shift:ff:$(LANE_SHIFT_SDC) \
                   func:ss:$(LANE_SDC) shift:ss:$(LANE_SHIFT_SDC)

$(LANE_DIR)/eco.odb: $(LANE_DIR)/eco.inputs
	@db=$(LANE_DIR)/route.odb; spef=$(LANE_DIR)/route.spef; \
	for round in $(LANE_ECO_ROUNDS); do \
	  mode=$${round%%:*}; rest=$${round#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
	  out=$(LANE_DIR)/eco_$${mode}_$${corner}; \
	  echo "ECO round $$mode $$corner"; \
	  MODE=$$mode CORNER=$$corner SDC=$$sdc INPUT_DB=$$db INPUT_SPEF=$$spef OUTPUT_DB=$$out.odb \
	    OUTPUT_SPEF=$$out.spef BUILD_DIR=$(LANE_DIR) \
	    $(call PNR_RUN,flow/lane/eco.tcl,$$out.log) > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $$out.log; exit 1; }; \
	  db=$$out.odb; spef=$$out.spef; \
	done; cp $$db $@

$(LANE_DIR)/final.inputs: $(LANE_ROUTED) flow/lane/final.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/final/bcm_lane.def: $(LANE_DIR)/final.inputs
	INPUT_DB=$(LANE_ROUTED) BUILD_DIR=$(LANE_DIR) KLAYOUT=klayout \
	  $(call PNR_RUN,flow/lane/final.tcl,$(LANE_DIR)/final.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/final.log; exit 1)

$(LANE_DIR)/final/bcm_lane.gds: $(LANE_DIR)/final/bcm_lane.def

# The final stage writes its database beside the DEF. Without this rule a
# parallel make that reaches the hand-off's parasitics first stops on it.
$(LANE_DIR)/final/bcm_lane.odb: $(LANE_DIR)/final/bcm_lane.def

# One clock report a corner, each in its own session.
$(LANE_DIR)/clock_%.rpt: $(LANE_DIR)/final/bcm_lane.def scripts/clock_report.tcl $(LANE_SDC)
	CORNER=$* CLOCK_DEF=$(LANE_DIR)/final/bcm_lane.def SDC=$(LANE_SDC) \
	  $(call PNR_RUN,scripts/clock_report.tcl,$@.log) > /dev/null 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL)' $@.log > $@; tail -3 $@.log; exit $$code

# The lane's clk_root insertion from its pin to its registers, one session a
# corner, against which the top's tree step and routed ECO set the delay
# chain at the top tree's root.
$(LANE_DIR)/insertion_%.rpt: $(LANE_DIR)/final/bcm_lane.def scripts/lane_insertion.tcl $(LANE_SDC)
	CORNER=$* CLOCK_DEF=$(LANE_DIR)/final/bcm_lane.def SDC=$(LANE_SDC) OUTPUT=$@ \
	  $(call PNR_RUN,scripts/lane_insertion.tcl,$@.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $@.log; exit 1)

$(LANE_DIR)/abstract.inputs: $(LANE_DIR)/final/bcm_lane.def $(LANE_SDC) flow/lane/abstract.tcl \
                             $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

# One session a corner, the slow one writing the LEF.
$(LANE_DIR)/views/bcm_lane_ss.lib: $(LANE_DIR)/abstract.inputs
	CORNER=ss SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/abstract.tcl,$(LANE_DIR)/abstract_ss.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/abstract_ss.log; exit 1)

$(LANE_DIR)/views/bcm_lane_ff.lib: $(LANE_DIR)/abstract.inputs
	CORNER=ff SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/abstract.tcl,$(LANE_DIR)/abstract_ff.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/abstract_ff.log; exit 1)

$(LANE_DIR)/views/bcm_lane_tt.lib: $(LANE_DIR)/abstract.inputs
	CORNER=tt SDC=$(LANE_SDC) BUILD_DIR=$(LANE_DIR) \
	  $(call PNR_RUN,flow/lane/abstract.tcl,$(LANE_DIR)/abstract_tt.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(LANE_DIR)/abstract_tt.log; exit 1)

$(LANE_DIR)/views/bcm_lane.lef: $(LANE_DIR)/views/bcm_lane_ss.lib

$(LANE_DIR)/check.inputs: $(LANE_DIR)/place.odb scripts/check_floorplan.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(LANE_DIR)/check_floorplan.rpt: $(LANE_DIR)/check.inputs
	CHECK_DEF=$(LANE_DIR)/place.def \
	  $(call PNR_RUN,scripts/check_floorplan.tcl,$@.new) > /dev/null 2>&1 \
	  || (grep -E '^FAIL|items' $@.new; exit 1)
	mv $@.new $@

lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-pdn:       $(LANE_DIR)/pdn.odb
lane-place:     $(LANE_DIR)/place.odb
lane-cts:       $(LANE_DIR)/cts.odb
lane-route:     $(LANE_DIR)/route.odb
lane-final:     $(LANE_DIR)/final/bcm_lane.gds
lane-clocks:    $(LANE_DIR)/clock_ss.rpt $(LANE_DIR)/clock_ff.rpt
lane-insertion: $(LANE_DIR)/insertion_ss.rpt $(LANE_DIR)/insertion_ff.rpt
lane-abstract:  $(LANE_DIR)/views/bcm_lane_ss.lib $(LANE_DIR)/views/bcm_lane_ff.lib \
                $(LANE_DIR)/views/bcm_lane_tt.lib
lane-check:     $(LANE_DIR)/check_floorplan.rpt
lane:           lane-check lane-final lane-abstract lane-clocks lane-insertion

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

LANE_VIEWS := $(LANE_DIR)/views/bcm_lane.lef $(LANE_DIR)/views/bcm_lane_ss.lib \
              $(LANE_DIR)/views/bcm_lane_ff.lib
LANE_INSERTION := $(LANE_DIR)/insertion_ss.rpt $(LANE_DIR)/insertion_ff.rpt

$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(LANE_DIR)/views/bcm_lane.lef flow/top/floorplan.tcl \
                             $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	NETLIST=$(TOP_NETLIST) LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/floorplan.log; exit 1)

$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/floorplan.odb flow/top/pdn.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.inputs
	LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/pdn.tcl,$(TOP_DIR)/pdn.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/pdn.log; exit 1)

$(TOP_DIR)/place.inputs: $(TOP_DIR)/pdn.odb $(LANE_VIEWS) $(TOP_SDC) flow/top/place.tcl \
                         flow/top/scan.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/place.tcl,$(TOP_DIR)/place.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/place.log; exit 1)

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/place.odb $(LANE_VIEWS) $(LANE_INSERTION) $(TOP_SDC) flow/top/cts.tcl \
                       $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_DIR)/views LANE_BUILD=$(LANE_DIR) BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/cts.tcl,$(TOP_DIR)/cts.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/cts.log; exit 1)

$(TOP_DIR)/route.inputs: $(TOP_DIR)/cts.odb $(LANE_VIEWS) $(TOP_SDC) flow/top/route.tcl \
                         $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.inputs
	SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/route.tcl,$(TOP_DIR)/route.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/route.log; exit 1)

$(TOP_DIR)/eco.inputs: $(TOP_DIR)/route.odb $(LANE_VIEWS) $(LANE_INSERTION) $(TOP_SDC) constraints/bcm_top_shift.sdc \
                       flow/top/eco.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

# Setup on the extracted wires in the functional mode at SS, then hold one
# session a mode and corner, fast first, and last the hold delay of the
# out*_tready inputs with both corners loaded (eco.tcl says why).
TOP_ECO_ROUNDS := func:ss:$(TOP_SDC) func:ff:$(TOP_SDC) \
                  shift:ff:constraints/bcm_top_shift.sdc shift:ss:constraints/bcm_top_shift.sdc \
                  ready:ss+ff:$(TOP_SDC)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs
	@db=$(TOP_DIR)/route.odb; \
	for round in $(TOP_ECO_ROUNDS); do \
	  mode=$${round%%:*}; rest=$${round#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
	  out=$(TOP_DIR)/eco_$${mode}_$${corner}; \
	  echo "ECO round $$mode $$corner"; \
	  MODE=$$mode CORNER=$$corner SDC=$$sdc INPUT_DB=$$db OUTPUT_DB=$$out.odb \
	    LANE_VIEWS=$(LANE_DIR)/views LANE_BUILD=$(LANE_DIR) BUILD_DIR=$(TOP_DIR) \
	    $(call PNR_RUN,flow/top/eco.tcl,$$out.log) > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $$out.log; exit 1; }; \
	  db=$$out.odb; \
	done; cp $$db $@

$(TOP_DIR)/final.inputs: $(TOP_DIR)/eco.odb $(LANE_VIEWS) flow/top/final.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/final/bcm_top.def: $(TOP_DIR)/final.inputs
	LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/final.tcl,$(TOP_DIR)/final.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/final.log; exit 1)

# The final stage writes its database beside the DEF (see the lane's rule).
$(TOP_DIR)/final/bcm_top.odb: $(TOP_DIR)/final/bcm_top.def

PYTHON_EXE ?= python3

# The top's GDS takes the lane's from its own final stage; the SRAMs are
# abstracts with no layout.
TOP_GDS_INPUTS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                  $(LANE_DIR)/final/bcm_lane.gds
TOP_LEFS       := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(LANE_DIR)/views/bcm_lane.lef

$(TOP_DIR)/final/bcm_top.gds: $(TOP_DIR)/final/bcm_top.def $(TOP_GDS_INPUTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_DIR)/final/klayout.lyt \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(abspath $(TOP_DIR)/final)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bcm_top -rd in_def=$(TOP_DIR)/final/bcm_top.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/gds.log; exit 1)

$(TOP_DIR)/final.png: $(TOP_DIR)/final/bcm_top.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/picture.log; exit 1)

$(TOP_DIR)/abstract.inputs: $(TOP_DIR)/final/bcm_top.def $(LANE_VIEWS) $(LANE_DIR)/views/bcm_lane_tt.lib \
                            $(TOP_SDC) flow/top/abstract.tcl $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

# One session a corner, each with the lane's view of its corner; the slow
# one writes the LEF.
define top_abstract_rule
$(TOP_DIR)/views/bcm_top_$(1).lib: $(TOP_DIR)/abstract.inputs
	CORNER=$(1) SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $$(call PNR_RUN,flow/top/abstract.tcl,$(TOP_DIR)/abstract_$(1).log) > /dev/null 2>&1 \
	  || (rm -f $$@; tail -20 $(TOP_DIR)/abstract_$(1).log; exit 1)
endef
$(foreach corner,ss ff tt,$(eval $(call top_abstract_rule,$(corner))))

$(TOP_DIR)/views/bcm_top.lef: $(TOP_DIR)/views/bcm_top_ss.lib

# Flat timing of the top with its lanes, from the netlist and parasitics of
# each level's sign-off run (TOP_SIGNOFF, LANE_SIGNOFF); fails on any
# negative slack.
top-flat:
	status=0; \
	for mode in func shift; do for corner in ss ff; do \
	  MODE=$$mode CORNER=$$corner \
	    $(call PNR_RUN,scripts/flat_timing.tcl,$(TOP_DIR)/flat_timing_$${mode}_$$corner.log) > /dev/null 2>&1 \
	    || { tail -12 $(TOP_DIR)/flat_timing_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-place:     $(TOP_DIR)/place.odb
top-cts:       $(TOP_DIR)/cts.odb
top-route:     $(TOP_DIR)/route.odb
top-eco:       $(TOP_DIR)/eco.odb
top-final:     $(TOP_DIR)/final/bcm_top.def $(TOP_DIR)/final.png
top-gds:       $(TOP_DIR)/final/bcm_top.gds
top-abstract:  $(TOP_DIR)/views/bcm_top_ss.lib $(TOP_DIR)/views/bcm_top_ff.lib \
               $(TOP_DIR)/views/bcm_top_tt.lib
top:           top-final top-gds
