# ============================================================================
# tests.mk : netlist checks for scan, reset, dividers and cells
# ============================================================================

ifndef SIM_RUN
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk
endif

TEST_DIR          ?= build/tests
TEST_LANE_NETLIST ?= build/bcm_lane/place.v
TEST_TOP_NETLIST  ?= build/bcm_top/place.v
TEST_LANE_DEF     ?= build/bcm_lane/place.def
TEST_TOP_DEF      ?= build/bcm_top/place.def
TEST_LANE_LEF     ?= build/bcm_lane/views/bcm_lane.lef

# Expected chains from a file instead of the netlist's own trace
TEST_CHAINS       ?=
TEST_TOP_CHAINS   ?=

TEST_LANE_FILES   := $(TEST_LANE_NETLIST) tb/models/fakeram_256x128.sv
TEST_TOP_FILES    := $(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST) \
                     tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv
TEST_PHYSICAL     := 'TAPCELL*' 'FILLER*' 'DECAP*'
empty             :=
space             := $(empty) $(empty)

# The divider's clock-generating registers stay without scan (specification
# 3.5), two in each lane
TEST_NON_SCAN     := --non-scan 'u_clk_div.div4_q*' --non-scan 'u_clk_div.g_div2.div2_q*' --non-scan-limit 2

.PHONY: scan-shift-lane scan-shift-top reset-x-lane reset-x-top divider-lane divider-top \
        cell-report-lane cell-report-top cell-report-top-lane cell-report-top-top floorplan-check-lane netlist-tests

netlist-tests: scan-shift-lane reset-x-lane divider-lane cell-report-lane \
               scan-shift-top reset-x-top divider-top cell-report-top

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# A missing input fails the check
define require_inputs
	@for file in $(1); do \
	  [ -f $$file ] || { echo "$(2): FAIL, missing input $$file"; exit 1; }; \
	done
endef

# Cell models for exactly the cells the netlists use
define cell_models
	@mkdir -p $(1)
	@$(PYTHON) tests/models/cell_models.py $(addprefix --lib ,$(SS_CELL_LIBS)) \
	    $(addprefix --physical ,$(TEST_PHYSICAL)) $(addprefix --netlist ,$(2)) -o $(1)/cells.v
endef

# Physical-only cells (taps, fillers, decaps) have no ports and no logic.
# The routed netlists hold over a million of them, and with them the
# simulator ran the top's shift test about ten times slower (it had not ended
# after two hours), so each netlist is simulated from a copy without them.
PHYSICAL_ONLY := ^ ($(subst *,,$(subst $(space),|,$(strip $(subst ',,$(TEST_PHYSICAL))))))[A-Za-z0-9_]* [^ ]+ \(\);$$

# Arguments: folder, testbench top, harness, sources, extra file list lines, name
define run_netlist_sim
	@for src in $(4); do \
	  case $$src in \
	    *.v) out=$(1)/$$(basename $$src .v).logic.v; \
	         grep -v -E '$(PHYSICAL_ONLY)' $$src > $$out || { echo "$(6): FAIL, no logic in $$src"; exit 1; }; \
	         echo $$out ;; \
	    *)   echo $$src ;; \
	  esac; \
	done > $(1)/sources.f
	@printf '%s\n' tests/models/cell_hooks.sv $(1)/cells.v -f $(1)/sources.f $(3) $(5) > $(1)/files.f
	$(call SIM_RUN,$(1)/files.f,$(2),1) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(  |scan_shift|reset_x|divider|scan_trace)' $(1)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^[a-z_]+: [a-z]+ PASS$$' $(1)/sim.log \
	     || grep -qE '^ERROR|FAIL' $(1)/sim.log; then \
	    tail -20 $(1)/sim.log; echo "$(6): FAIL (exit $$status, log $(1)/sim.log)"; exit 1; \
	  fi; \
	  echo "$(6): PASS (log $(1)/sim.log)"
endef

# Arguments: level, DEF, folder, extra environment
define cell_report
	@mkdir -p $(TEST_DIR)/$(3)
	REPORT_LEVEL=$(1) REPORT_DEF=$(2) REPORT_LANE_LEF=$(TEST_LANE_LEF) \
	  REPORT_COUNTS=$(TEST_DIR)/$(3)/counts.txt $(4) \
	  $(call PNR_RUN,scripts/cell_report.tcl,$(TEST_DIR)/$(3)/report.log) > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(TEST_DIR)/$(3)/report.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS verdict' $(TEST_DIR)/$(3)/report.log; then \
	    tail -5 $(TEST_DIR)/$(3)/report.log; echo "$@: FAIL (exit $$status, log $(TEST_DIR)/$(3)/report.log)"; exit 1; \
	  fi; \
	  echo "$@: PASS (log $(TEST_DIR)/$(3)/report.log)"
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift-lane:
	$(call require_inputs,$(TEST_LANE_FILES),$@)
	$(call cell_models,$(TEST_DIR)/scan_shift_lane,$(TEST_LANE_NETLIST))
ifeq ($(TEST_CHAINS),)
	$(PYTHON) tests/scan_shift/scan_trace.py --top bcm_lane $(TEST_NON_SCAN) \
	    --plusargs $(TEST_DIR)/scan_shift_lane/chains.f $(TEST_LANE_NETLIST) \
	    || { echo "$@: FAIL, chains do not trace"; exit 1; }
else
	cp $(TEST_CHAINS) $(TEST_DIR)/scan_shift_lane/chains.f.new
	mv $(TEST_DIR)/scan_shift_lane/chains.f.new $(TEST_DIR)/scan_shift_lane/chains.f
endif
	$(call run_netlist_sim,$(TEST_DIR)/scan_shift_lane,scan_shift_tb,tests/harness/bcm_lane_harness.sv,\
	    $(TEST_LANE_FILES),tests/scan_shift/scan_shift_tb.sv -f $(TEST_DIR)/scan_shift_lane/chains.f,$@)

scan-shift-top:
	$(call require_inputs,$(TEST_TOP_FILES),$@)
	$(call cell_models,$(TEST_DIR)/scan_shift_top,$(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST))
ifeq ($(TEST_TOP_CHAINS),)
	$(PYTHON) tests/scan_shift/scan_trace.py --top bcm_top $(TEST_NON_SCAN) --segments "u_lane0 u_lane1 u_lane2 u_lane3 own" \
	    --plusargs $(TEST_DIR)/scan_shift_top/chains.f $(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST) \
	    || { echo "$@: FAIL, chains do not trace"; exit 1; }
else
	cp $(TEST_TOP_CHAINS) $(TEST_DIR)/scan_shift_top/chains.f.new
	mv $(TEST_DIR)/scan_shift_top/chains.f.new $(TEST_DIR)/scan_shift_top/chains.f
endif
	$(call run_netlist_sim,$(TEST_DIR)/scan_shift_top,scan_shift_tb,tests/harness/bcm_top_harness.sv,\
	    $(TEST_TOP_FILES),tests/scan_shift/scan_shift_tb.sv -f $(TEST_DIR)/scan_shift_top/chains.f,$@)

# ----------------------------------------------------------------------------
# Reset X
# ----------------------------------------------------------------------------

reset-x-lane:
	$(call require_inputs,$(TEST_LANE_FILES),$@)
	$(call cell_models,$(TEST_DIR)/reset_x_lane,$(TEST_LANE_NETLIST))
	$(call run_netlist_sim,$(TEST_DIR)/reset_x_lane,reset_x_tb,tests/harness/bcm_lane_harness.sv,\
	    $(TEST_LANE_FILES),tests/reset_x/reset_x_tb.sv,$@)

reset-x-top:
	$(call require_inputs,$(TEST_TOP_FILES),$@)
	$(call cell_models,$(TEST_DIR)/reset_x_top,$(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST))
	$(call run_netlist_sim,$(TEST_DIR)/reset_x_top,reset_x_tb,tests/harness/bcm_top_harness.sv,\
	    $(TEST_TOP_FILES),tests/reset_x/reset_x_tb.sv,$@)

# ----------------------------------------------------------------------------
# Dividers
# ----------------------------------------------------------------------------

divider-lane:
	$(call require_inputs,$(TEST_LANE_FILES),$@)
	$(call cell_models,$(TEST_DIR)/divider_lane,$(TEST_LANE_NETLIST))
	$(call run_netlist_sim,$(TEST_DIR)/divider_lane,divider_tb,tests/harness/bcm_lane_harness.sv,\
	    $(TEST_LANE_FILES),tests/divider/divider_tb.sv,$@)

divider-top:
	$(call require_inputs,$(TEST_TOP_FILES),$@)
	$(call cell_models,$(TEST_DIR)/divider_top,$(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST))
	$(call run_netlist_sim,$(TEST_DIR)/divider_top,divider_tb,tests/harness/bcm_top_harness.sv,\
	    $(TEST_TOP_FILES),tests/divider/divider_tb.sv,$@)

# ----------------------------------------------------------------------------
# Cell report
# ----------------------------------------------------------------------------

cell-report-lane:
	$(call require_inputs,$(TEST_LANE_DEF),$@)
	$(call cell_report,lane,$(TEST_LANE_DEF),cell_report_lane,)

# The top's share needs the lane's counts, which the lane part writes before
# its verdict. The top part runs whatever that verdict, and the target fails
# if either part fails.
cell-report-top:
	$(call require_inputs,$(TEST_TOP_DEF) $(TEST_LANE_DEF) $(TEST_LANE_LEF),$@)
	rm -f $(TEST_DIR)/cell_report_top/lane/counts.txt; status=0; \
	  $(MAKE) --no-print-directory cell-report-top-lane || status=1; \
	  $(MAKE) --no-print-directory cell-report-top-top || status=1; \
	  if [ $$status -ne 0 ]; then echo "$@: FAIL (a part failed, see above)"; fi; exit $$status

cell-report-top-lane:
	$(call cell_report,lane,$(TEST_LANE_DEF),cell_report_top/lane,)

cell-report-top-top:
	$(call require_inputs,$(TEST_DIR)/cell_report_top/lane/counts.txt,$@)
	$(call cell_report,top,$(TEST_TOP_DEF),cell_report_top,REPORT_LANE_COUNTS=$(TEST_DIR)/cell_report_top/lane/counts.txt)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed lane
# ----------------------------------------------------------------------------

floorplan-check-lane:
	$(call require_inputs,$(TEST_LANE_DEF),$@)
	@mkdir -p $(TEST_DIR)/floorplan_check_lane
	CHECK_DEF=$(TEST_LANE_DEF) \
	  $(call PNR_RUN,scripts/check_floorplan.tcl,$(TEST_DIR)/floorplan_check_lane/check.log) > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(TEST_DIR)/floorplan_check_lane/check.log; \
	  if [ $$status -ne 0 ]; then echo "$@: FAIL (exit $$status)"; exit 1; fi; \
	  echo "$@: PASS"

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------

# Each check must fail on its faulty copy of the lane. These copies are made
# from the current netlist and DEF, so they follow every rebuild.
CASE_DIR := $(TEST_DIR)/cases

$(CASE_DIR)/lane_links_swapped.v: $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --swap-links 0:100 1:700 $< $@

$(CASE_DIR)/lane_si_cut.v: $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --cut 'g_buf[0].u_seg_buf.beats[2]$$_SDFFE_PP0P_.SI' $< $@

$(CASE_DIR)/lane_tvalid_cut.v: $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --cut 'u_out.out_tvalid$$_SDFFE_PP0P_.D' $< $@

$(CASE_DIR)/lane_dividers_swapped.v: $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --swap u_clk_div.g_div2.u_div2_mux.u_clk_ao.A1 \
	    u_clk_div.u_div4_mux.u_clk_ao.A1 $< $@

# clk_div4's mux takes the divider register's inverted output, so that
# clk_div4 starts two clk_root cycles off its phase
$(CASE_DIR)/lane_div4_wrong_phase.v: $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --skip-inverter u_clk_div.u_div4_mux.u_clk_ao.A1 $< $@

# The divider's reset register takes rst or srst_busy, so that srst restarts
# the divider as in review finding R6 while rst acts as before
$(CASE_DIR)/lane_divider_on_srst.v: $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --or-net 'u_clk_div.rst_q$$_DFF_P_.D' srst_busy $< $@

# The same exchange among the top's own flops, behind the lanes
$(CASE_DIR)/top_links_swapped.v: $(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST) tests/cases/netlist_case.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/netlist_case.py --top bcm_top --partition $(TEST_LANE_NETLIST) \
	    --swap-links 0:100 1:700 $< $@

# Every cell but the taps becomes SLVT, and every INVx1 an INVx11
$(CASE_DIR)/lane_slvt_upsized.def: $(TEST_LANE_DEF)
	@mkdir -p $(dir $@)
	sed -e '/TAPCELL/!s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /g' -e 's/ INVx1_ASAP7_75t_SL / INVx11_ASAP7_75t_SL /g' $< > $@

# The divider's div4 register renamed out of the divider, so that it is a
# register without scan where none may be
$(CASE_DIR)/lane_plain_flop.def: $(TEST_LANE_DEF)
	@mkdir -p $(dir $@)
	sed -e 's/u_clk_div\.div4_q/u_moved_div4_q/g' $< > $@

# Flat timing of one mode and corner, from the sign-off runs' netlists and
# parasitics (make top-flat runs all four)
FLAT_MODE         ?= func
FLAT_CORNER       ?= ss
FLAT_TOP_SIGNOFF  ?= build/signoff/bcm_top
FLAT_LANE_SIGNOFF ?= build/signoff/bcm_lane

.PHONY: flat-timing flat-selftest
flat-timing:
	@mkdir -p $(TEST_DIR)/flat_timing
	MODE=$(FLAT_MODE) CORNER=$(FLAT_CORNER) TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) LANE_SIGNOFF=$(FLAT_LANE_SIGNOFF) \
	  REPORT=$(TEST_DIR)/flat_timing/flat_$(FLAT_MODE)_$(FLAT_CORNER).rpt \
	  $(call PNR_RUN,scripts/flat_timing.tcl,$(TEST_DIR)/flat_timing/flat_$(FLAT_MODE)_$(FLAT_CORNER).log) > /dev/null 2>&1; \
	  status=$$?; cat $(TEST_DIR)/flat_timing/flat_$(FLAT_MODE)_$(FLAT_CORNER).rpt 2>/dev/null; \
	  if [ $$status -ne 0 ]; then tail -3 $(TEST_DIR)/flat_timing/flat_$(FLAT_MODE)_$(FLAT_CORNER).log; \
	    echo "flat-timing: FAIL (exit $$status)"; exit 1; fi; echo "flat-timing: PASS"

# The root buffer of the lane's clk_div2 tree, behind the divider's clock
# mux, and the first buffer under it where the tree builder made one, become
# slow hold cells in a copy of its signed-off netlist, with its parasitics
# unchanged: the crossing skew between clk_root and clk_div2 must fail in
# flat timing, where the good netlist passes it.
$(CASE_DIR)/flat_lane/layout/final.v: $(FLAT_LANE_SIGNOFF)/layout/final.v
	@mkdir -p $(dir $@)
	ln -sfn $(abspath $(FLAT_LANE_SIGNOFF)/parasitics) $(CASE_DIR)/flat_lane/parasitics
	@net=$$(grep -A6 'u_div2_mux.u_clk_ao ' $< | grep -o '\.Y([^)]*)' | head -1 | sed -E 's/\.Y\((.*)\)/\1/'); \
	  if [ -z "$$net" ]; then echo "flat case: no output net of the clk_div2 mux"; exit 1; fi; \
	  sed -E "s/^( *)[A-Za-z0-9_]+ (clkbuf_0_$${net}|clkbuf_1_0__f_$${net}) /\1HB4xp67_ASAP7_75t_R \2 /" $< > $@.new; \
	  count=$$(grep -cE "^ *HB4xp67_ASAP7_75t_R clkbuf_(0|1_0__f)_$${net} " $@.new); \
	  if [ $$count -lt 1 ]; then echo "flat case: no clk_div2 tree buffer changed"; exit 1; fi; \
	  echo "flat case: $$count clk_div2 tree buffers made slow"
	mv $@.new $@

# The delay buffers of the top's common delay at the clock root become slow
# hold cells in a copy of the top's signed-off netlist, with its parasitics
# unchanged: every sink of both levels moves later alike, so the clk_root
# mean misses its target while the skew holds.
$(CASE_DIR)/flat_top/layout/final.v: $(FLAT_TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(dir $@)
	ln -sfn $(abspath $(FLAT_TOP_SIGNOFF)/parasitics) $(CASE_DIR)/flat_top/parasitics
	@sed -E 's/^( *)[A-Za-z0-9_]+ (clock_root_delay_[0-9]+) /\1HB4xp67_ASAP7_75t_R \2 /' $< > $@.new; \
	  count=$$(grep -cE '^ *HB4xp67_ASAP7_75t_R clock_root_delay_[0-9]+ ' $@.new); \
	  if [ $$count -eq 0 ]; then echo "flat case: no delay buffer at the top's clock root"; exit 1; fi; \
	  echo "flat case: $$count delay buffers at the clock root made HB4xp67"
	mv $@.new $@

flat-selftest: $(CASE_DIR)/flat_lane/layout/final.v
	@mkdir -p $(TEST_DIR)/selftest
	@$(MAKE) --no-print-directory -f tests/tests.mk flat-timing TEST_DIR=$(TEST_DIR)/selftest_good \
	    > $(TEST_DIR)/selftest/flat_good.log 2>&1; \
	  if grep -E '^clk_root +clk_div2_lane0 ' $(TEST_DIR)/selftest/flat_good.log | grep -q 'PASS$$'; then \
	    echo "flat-selftest: the good netlists pass clk_root to clk_div2_lane0"; \
	  else echo "flat-selftest: FAIL, the good netlists do not pass that crossing"; exit 1; fi
	$(call expect_failure,flat-timing,FLAT_LANE_SIGNOFF=$(CASE_DIR)/flat_lane,^clk_root +clk_div2_lane0 .* FAIL$$,flat_slow_div2)

.PHONY: flat-insertion-selftest
flat-insertion-selftest: $(CASE_DIR)/flat_top/layout/final.v
	@mkdir -p $(TEST_DIR)/selftest
	@$(MAKE) --no-print-directory -f tests/tests.mk flat-timing TEST_DIR=$(TEST_DIR)/selftest_good \
	    > $(TEST_DIR)/selftest/flat_insertion_good.log 2>&1; \
	  if grep -E '^clk_root +ss +[0-9]+ ' $(TEST_DIR)/selftest/flat_insertion_good.log | grep -q 'PASS$$'; then \
	    echo "flat-insertion-selftest: the good netlists meet the clk_root insertion target"; \
	  else echo "flat-insertion-selftest: FAIL, the good netlists miss the clk_root insertion target"; exit 1; fi
	$(call expect_failure,flat-timing,FLAT_TOP_SIGNOFF=$(CASE_DIR)/flat_top,^clk_root +ss .* FAIL .*mean off target,flat_slow_root)

# The lane's clock report on one DEF at one corner (make lane-clocks runs
# it on the final lane at both corners)
CLOCK_CORNER ?= ss
.PHONY: lane-clock-check clock-selftest
lane-clock-check:
	@mkdir -p $(TEST_DIR)/clocks
	@CORNER=$(CLOCK_CORNER) CLOCK_DEF=$(TEST_LANE_DEF) CLOCK_OUT=$(TEST_DIR)/clocks SDC=constraints/bcm_lane_func.sdc \
	  $(call PNR_RUN,scripts/clock_report.tcl,$(TEST_DIR)/clocks/clock_$(CLOCK_CORNER).log) > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(TEST_DIR)/clocks/clock_$(CLOCK_CORNER).log; exit $$status

# The root buffer of the lane's clk_div2 tree, behind the divider's clock
# mux, becomes a slow hold cell in a copy of the lane's DEF, so that
# clk_div2 lags clk_root by more than the two targets differ. It needs the
# final DEF (TEST_LANE_DEF), since the placed one has no tree.
$(CASE_DIR)/lane_slow_div2.def: $(TEST_LANE_DEF)
	@mkdir -p $(dir $@)
	@net=$$(grep -oE '^ +- [^ ]+ \( u_clk_div\.g_div2\.u_div2_mux\.u_clk_ao Y \)' $< | awk '{print $$2}' | head -1); \
	  if [ -z "$$net" ]; then echo "clock case: no output net of the clk_div2 mux"; exit 1; fi; \
	  sed -E "s/^( +- clkbuf_0_$${net} )[A-Za-z0-9_]+ /\1HB4xp67_ASAP7_75t_R /" $< > $@.new; \
	  if ! grep -qE "^ +- clkbuf_0_$${net} HB4xp67_ASAP7_75t_R " $@.new; then \
	    echo "clock case: the clk_div2 tree's root buffer was not changed"; exit 1; fi
	mv $@.new $@

clock-selftest: $(CASE_DIR)/lane_slow_div2.def
	@mkdir -p $(TEST_DIR)/selftest
	@if $(MAKE) --no-print-directory -f tests/tests.mk lane-clock-check TEST_DIR=$(TEST_DIR)/selftest_good \
	      > $(TEST_DIR)/selftest/clock_good.log 2>&1; then \
	  echo "clock-selftest: the good DEF passes the lane's clock report"; \
	else echo "clock-selftest: FAIL, the good DEF fails the lane's clock report"; exit 1; fi
	$(call expect_failure,lane-clock-check,TEST_LANE_DEF=$(CASE_DIR)/lane_slow_div2.def,^FAIL lag +clk_div2 ,clock_slow_div2)

# A check that passes on its faulty input, or fails without the expected
# report, fails this target. Arguments: target, variables, report, log name
define expect_failure
	@echo "check-selftest: $(1) with $(2)"
	@if $(MAKE) --no-print-directory -f tests/tests.mk $(1) $(2) TEST_DIR=$(TEST_DIR)/selftest \
	      > $(TEST_DIR)/selftest/$(4).log 2>&1; then \
	  echo "check-selftest: FAIL, $(1) passed on a faulty input (log $(TEST_DIR)/selftest/$(4).log)"; exit 1; \
	elif ! grep -qE '$(3)' $(TEST_DIR)/selftest/$(4).log; then \
	  echo "check-selftest: FAIL, $(1) failed without reporting '$(3)' (log $(TEST_DIR)/selftest/$(4).log)"; exit 1; \
	else \
	  grep -E '$(3)' $(TEST_DIR)/selftest/$(4).log | sort -u | head -6; \
	  echo "check-selftest: $(1) failed as it must"; \
	fi
endef

.PHONY: divider-selftest check-selftest
divider-selftest: $(CASE_DIR)/lane_div4_wrong_phase.v $(CASE_DIR)/lane_divider_on_srst.v
	@mkdir -p $(TEST_DIR)/selftest
	$(call expect_failure,divider-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_div4_wrong_phase.v,clk_div4_(o|i) is,div4_wrong_phase)
	$(call expect_failure,divider-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_divider_on_srst.v,clk_div(2|4_o|4_i) is,divider_on_srst)
	$(call expect_failure,divider-top,TEST_LANE_NETLIST=$(CASE_DIR)/lane_div4_wrong_phase.v,u_lane[0-3].clk_div4_o is,top_div4_wrong_phase)

check-selftest: divider-selftest $(CASE_DIR)/lane_links_swapped.v $(CASE_DIR)/lane_si_cut.v $(CASE_DIR)/lane_tvalid_cut.v \
                $(CASE_DIR)/lane_dividers_swapped.v $(CASE_DIR)/lane_slvt_upsized.def \
                $(CASE_DIR)/lane_plain_flop.def
	@mkdir -p $(TEST_DIR)/selftest
	$(PYTHON) tests/scan_shift/scan_trace.py --top bcm_lane $(TEST_NON_SCAN) --plusargs $(TEST_DIR)/selftest/good_chains.f \
	    $(TEST_LANE_NETLIST) > /dev/null
	$(call expect_failure,scan-shift-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_links_swapped.v,ends on scan_out,links_trace)
	$(call expect_failure,scan-shift-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_si_cut.v,reaches no scan cell,si_cut)
	$(call expect_failure,scan-shift-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_links_swapped.v \
	    TEST_CHAINS=$(TEST_DIR)/selftest/good_chains.f,^  [01] .* FAIL$$,links_simulation)
	$(call expect_failure,reset-x-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_tvalid_cut.v,^  out_tvalid .* FAIL$$,tvalid_cut)
	$(call expect_failure,divider-lane,TEST_LANE_NETLIST=$(CASE_DIR)/lane_dividers_swapped.v,clk_div(2|4_o) is,dividers_swapped)
	$(call expect_failure,cell-report-lane,TEST_LANE_DEF=$(CASE_DIR)/lane_slvt_upsized.def,^FAIL (vt|util),slvt_upsized)
	$(call expect_failure,scan-shift-lane,TEST_NON_SCAN="--non-scan 'u_clk_div.*' --non-scan-limit 1",registers left without scan,non_scan_limit)
	$(call expect_failure,floorplan-check-lane,TEST_LANE_DEF=$(CASE_DIR)/lane_plain_flop.def,^FAIL scan:swapped,plain_flop)
	@echo "check-selftest: PASS, every check failed on its faulty input"

# ----------------------------------------------------------------------------
# Crossing skew per flop pair
# ----------------------------------------------------------------------------

# Flat timing writes the pairs of every crossing between clk_root, clk_div2
# and clk_div4 at SS and FF. Its own verdict is printed, and the summary is
# made whatever it is.
CROSSING_DIR    ?= $(TEST_DIR)/crossing_skew
CROSSING_SS     ?= $(TEST_DIR)/flat_timing/flat_func_ss_pairs.tsv
CROSSING_FF     ?= $(TEST_DIR)/flat_timing/flat_func_ff_pairs.tsv
CROSSING_SOURCE ?= Layout: $(FLAT_TOP_SIGNOFF) and $(FLAT_LANE_SIGNOFF)

.PHONY: crossing-skew crossing-report crossing-selftest
crossing-skew:
	@mkdir -p $(CROSSING_DIR)
	status=0; for corner in ss ff; do \
	  $(MAKE) --no-print-directory -f tests/tests.mk flat-timing FLAT_MODE=func FLAT_CORNER=$$corner \
	    > $(CROSSING_DIR)/flat_func_$$corner.log 2>&1 || status=1; \
	  tail -1 $(CROSSING_DIR)/flat_func_$$corner.log; \
	done; \
	$(MAKE) --no-print-directory -f tests/tests.mk crossing-report || status=1; exit $$status

crossing-report:
	$(call require_inputs,$(CROSSING_SS) $(CROSSING_FF),$@)
	@mkdir -p $(CROSSING_DIR)
	$(PYTHON) scripts/crossing_skew.py --pairs ss $(CROSSING_SS) --pairs ff $(CROSSING_FF) \
	    --source "$(CROSSING_SOURCE)" -o $(CROSSING_DIR)/crossing_skew.txt

# Faulty copies of the SS pairs: one pair 120.5 ps apart, one line that is
# no pair, and a file cut before its end line
crossing-selftest: $(CROSSING_SS) $(CROSSING_FF)
	@mkdir -p $(TEST_DIR)/selftest $(CASE_DIR)
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$6 = sprintf("%.1f", $$5 + 120.5); $$7 = "120.5" } { print }' \
	    $(CROSSING_SS) > $(CASE_DIR)/pairs_skew_over.tsv
	awk 'NR == 3 { print "clk_root clk_div2 u_lane0/a/CLK" } { print }' $(CROSSING_SS) > $(CASE_DIR)/pairs_unparsed.tsv
	grep -v '^# end of pairs' $(CROSSING_SS) > $(CASE_DIR)/pairs_cut.tsv
	$(call expect_failure,crossing-report,CROSSING_SS=$(CASE_DIR)/pairs_skew_over.tsv CROSSING_FF=$(CROSSING_FF),^FAIL ss pair .*120.5 ps over 100 ps,crossing_over)
	$(call expect_failure,crossing-report,CROSSING_SS=$(CASE_DIR)/pairs_unparsed.tsv CROSSING_FF=$(CROSSING_FF),^FAIL unparsed input: .*:3: 1 fields,crossing_unparsed)
	$(call expect_failure,crossing-report,CROSSING_SS=$(CASE_DIR)/pairs_cut.tsv CROSSING_FF=$(CROSSING_FF),^FAIL unparsed input: .*the file is cut,crossing_cut)
	@echo "crossing-selftest: PASS, the summary failed on every faulty input"

# The top's chains, traced and then simulated against the good netlist's
# chains. The simulation takes as long as scan-shift-top itself.
.PHONY: scan-selftest-top
scan-selftest-top: $(CASE_DIR)/top_links_swapped.v
	@mkdir -p $(TEST_DIR)/selftest
	$(PYTHON) tests/scan_shift/scan_trace.py --top bcm_top $(TEST_NON_SCAN) \
	    --plusargs $(TEST_DIR)/selftest/good_top_chains.f $(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST) > /dev/null
	$(call expect_failure,scan-shift-top,TEST_TOP_NETLIST=$(CASE_DIR)/top_links_swapped.v,ends on scan_out,top_links_trace)
	$(call expect_failure,scan-shift-top,TEST_TOP_NETLIST=$(CASE_DIR)/top_links_swapped.v \
	    TEST_TOP_CHAINS=$(TEST_DIR)/selftest/good_top_chains.f,^  [01] .* FAIL$$,top_links_simulation)
	@echo "scan-selftest-top: PASS, scan-shift-top failed on its faulty input"
