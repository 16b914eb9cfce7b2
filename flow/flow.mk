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
TOP_SDC      ?= constraints/bcm_top_func.sdc

FLOW_CONFIG := flow/config.tcl

.PHONY: lane-floorplan lane-pdn lane-place lane-abstract lane-check lane \
        top-floorplan top-pdn top-place top flow-inputs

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

$(LANE_DIR)/abstract.inputs: $(LANE_DIR)/place.odb $(LANE_SDC) flow/lane/abstract.tcl \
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
lane-abstract:  $(LANE_DIR)/views/bcm_lane_ss.lib $(LANE_DIR)/views/bcm_lane_ff.lib \
                $(LANE_DIR)/views/bcm_lane_tt.lib
lane-check:     $(LANE_DIR)/check_floorplan.rpt
lane:           lane-check lane-abstract

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

LANE_VIEWS := $(LANE_DIR)/views/bcm_lane.lef $(LANE_DIR)/views/bcm_lane_ss.lib \
              $(LANE_DIR)/views/bcm_lane_ff.lib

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
                         $(FLOW_CONFIG) flow-inputs
	$(hash_inputs)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_DIR)/views BUILD_DIR=$(TOP_DIR) \
	  $(call PNR_RUN,flow/top/place.tcl,$(TOP_DIR)/place.log) > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_DIR)/place.log; exit 1)

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-place:     $(TOP_DIR)/place.odb
top:           top-place
