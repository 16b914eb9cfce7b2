# ============================================================================
# synth.tcl : gatesyn script for one level at the slow corner
# ============================================================================
#
# Run from the repository root:  gatesyn tools/synth.tcl bcm_lane|bcm_top

set level [lindex $argv 0]
if {$level ni {bcm_lane bcm_top}} {
    error "usage: gatesyn tools/synth.tcl bcm_lane|bcm_top"
}
set out build/$level/synth
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first and alone gives the flops. RVT and SLVT add logic cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macros last, since the first library sets the units.
if {$level eq "bcm_lane"} {
    read_liberty $lib_dir/fakeram_256x128.lib
} else {
    read_liberty $lib_dir/fakeram7_256x256.lib
    if {[file exists build/bcm_lane/views/bcm_lane_ss.lib]} {
        read_liberty build/bcm_lane/views/bcm_lane_ss.lib
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's bars, as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL). Scan
# flops go in after the floorplan, and clock gates only where instantiated.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Flops and latches of the other Vts.
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/bcm_pkg.sv]
set sources [linsert $sources 0 rtl/bcm_pkg.sv]

if {$level eq "bcm_lane"} {
    read_rtl -top bcm_lane $sources
} else {
    read_rtl -top bcm_top -blackbox bcm_lane $sources
}

set_reset_inputs rst

# A register keeps its value's polarity, its name and its twin, so that
# eqcheck and the sign-off rtl check pair registers one to one while the
# outline is still open.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Sign-off counts port budgets from the registers' mean clock arrival, so the
# clocks are ideal here too. Else the estimated tree depth would come off
# every output budget.
set_clock_latency 0 [all_clocks]

# Clock gates and clock muxes are instantiated from kit cells. They stay as
# placed, also where an enable is constant.
set_dont_touch [get_cells {*.u_icg *.u_clk_ao *.u_sel_inv}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A 5% late derate on top of the SDC's leaves room for what placement and
# the tree lose. It also shows in FLOW-040, whose slack is then 5% short.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

write_netlist $out/$level.v
write_hints $out/hints
write_register_record $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

file delete $out/slack.txt
foreach clock [all_clocks] {
    set report [open $out/slack.txt a]
    puts $report "clock [get_name $clock]"
    close $report
    report_checks -to $clock -path_count 5 -format end >> $out/slack.txt
    report_checks -to $clock -path_count 1 >> $out/slack.txt
}

# Cell counts: all cells, and logic cells without buffers and tie cells.
set total 0
set buffers 0
set ties 0
set macros 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    incr total
    if {[get_property $cell is_macro] || [string match fakeram* $ref] || $ref eq "bcm_lane"} {
        incr macros
        continue
    }
    if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $ref]} { incr ties }
    if {[string match DFF* $ref]} { incr flops }
}
set standard [expr {$total - $macros}]
set counts [open $out/counts.txt w]
puts $counts [format "%-14s %8d" synth_cells $total]
puts $counts [format "%-14s %8d" logic_cells [expr {$total - $buffers - $ties}]]
puts $counts [format "%-14s %8d" macros $macros]
puts $counts [format "%-14s %8d" buffers $buffers]
puts $counts [format "%-14s %8d" ties $ties]
puts $counts [format "%-14s %8d" flops $flops]
puts $counts [format "%-14s %8d" slvt $slvt]
puts $counts [format "%-14s %8.1f" slvt_pct [expr {100.0 * $slvt / max(1, $standard)}]]
close $counts
