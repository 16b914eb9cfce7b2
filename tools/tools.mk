# ============================================================================
# tools.mk : synthesis, equivalence, simulator and router commands
# ============================================================================
#
# Included by the Makefile, which names none of the tools:
#   make synth-bcm_lane            netlist in build/bcm_lane/synth/
#   make eq-bcm_lane [EQ_NETLIST=build/bcm_lane/final/bcm_lane.v]
#   $(call SIM_RUN,FILELIST,TOP,SEED)   and   $(call PNR_RUN,SCRIPT,LOG)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy
EQ            ?= eqcheck
PYTHON        ?= python3

THREADS       ?= 4

# ----------------------------------------------------------------------------
# Libraries (slow corner)
# ----------------------------------------------------------------------------

ASAP7_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS  := $(foreach vt,LVT RVT SLVT, \
                   $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS_bcm_lane := $(ASAP7_NLDM)/fakeram_256x128.lib
MACRO_LIBS_bcm_top  := $(ASAP7_NLDM)/fakeram7_256x256.lib

RTL_FILES     := rtl/bcm_pkg.sv $(filter-out rtl/bcm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLACKBOX_bcm_lane :=
BLACKBOX_bcm_top  := --blackbox bcm_lane

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

SIM_FLAGS     ?= --threads $(THREADS)
SIM_RUN        = $(SIM) sim $(SIM_FLAGS) -f $(1) --top $(2) --seed $(3)
SIM_VERILATE   = $(SIM) verilate $(1)

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

PNR_FLAGS     ?= -no_splash -exit -threads $(THREADS)
PNR_RUN        = $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The top's synthesis reads the lane's slow timing view where one has been
# built, so a stamp of its content is a prerequisite of the top's netlist.
LANE_VIEW_STAMP := build/bcm_top/synth/lane_view.sha

$(LANE_VIEW_STAMP): FORCE
	@mkdir -p $(dir $@)
	@if [ -f build/bcm_lane/views/bcm_lane_ss.lib ]; then sha256sum build/bcm_lane/views/bcm_lane_ss.lib; \
	  else echo "no lane view"; fi > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

define synth_rules
build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1)_func.sdc $$(RTL_FILES) $$(if $$(filter bcm_top,$(1)),$$(LANE_VIEW_STAMP))
	mkdir -p build/$(1)/synth
	$$(SYNTH) tools/synth.tcl $(1) > build/$(1)/synth/synth.log 2>&1 \
	    || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' build/$(1)/synth/synth.log
	cat build/$(1)/synth/counts.txt

synth-$(1): build/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses links in a path and inputs in its working folder, so it
# runs in the level's real build folder with everything one folder below.
EQ_WALL_S     ?= 3600
EQ_IGNORE     ?=

define eq_rules
eq-$(1): $$(if $$(EQ_NETLIST),,build/$(1)/synth/$(1).v)
	rm -rf $$(realpath build)/$(1)/eq
	mkdir -p $$(realpath build)/$(1)/eq
	$$(SYNTH) ref --top $(1) $$(BLACKBOX_$(1)) $$(addprefix --lib ,$$(SS_CELL_LIBS) $$(MACRO_LIBS_$(1))) \
	    --remove-port scan_out --findings $$(realpath build)/$(1)/eq/ref.findings \
	    -o $$(realpath build)/$(1)/eq/ref.v $$(RTL_FILES)
	$$(PYTHON) tools/eq_job.py $(1) $$(or $$(EQ_NETLIST),build/$(1)/synth/$(1).v) $$(realpath build)/$(1) \
	    $$(addprefix --lib ,$$(SS_CELL_LIBS) $$(MACRO_LIBS_$(1))) \
	    --hints $$(realpath build)/$(1)/synth/stages $$(addprefix --ignore ,$$(EQ_IGNORE)) --wall $$(EQ_WALL_S)
	cd $$(realpath build)/$(1) && start=$$$$(date +%s); \
	    $$(EQ) --config eq/job.yaml; code=$$$$?; \
	    echo "eqcheck $(1): exit $$$$code in $$$$(( $$$$(date +%s) - start )) s" | tee eq/result.txt; \
	    exit $$$$code

.PHONY: eq-$(1)
endef

$(foreach level,bcm_lane bcm_top,$(eval $(call synth_rules,$(level))))
$(foreach level,bcm_lane bcm_top,$(eval $(call eq_rules,$(level))))
