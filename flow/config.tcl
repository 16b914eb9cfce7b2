# ============================================================================
# config.tcl : layout settings of both levels, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                          : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir        $platform_dir/lib/NLDM
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set threads        4

# Every Vt is read because synthesis may mix them. R comes first, so that the
# tap, tie and filler cells are the RVT ones.
set vt_flavors     {R L SL}
set vt_tags        {R RVT L LVT SL SLVT}

# Timing runs load the slow and fast corners. The typical one only gives the
# lane's third timing view, which sign-off asks of a hardened block.
set corner_names   {ss ff}
set view_corners   {ss ff tt}
set corner_tag(ss) SS
set corner_tag(ff) FF
set corner_tag(tt) TT

set lane_macros    {fakeram_256x128}
set top_macros     {fakeram7_256x256}

set tap_cell       TAPCELL_ASAP7_75t_R
set port_buffer    BUFx2_ASAP7_75t_R
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc read_lefs {macros} {
  global platform_dir tech_lef vt_flavors
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# With more than one corner, define_corners must come first.
proc read_libs {macros corners} {
  global lib_dir vt_flavors vt_tags corner_tag
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set tag $corner_tag($corner)
    foreach flavor $vt_flavors {
      set vt [dict get $vt_tags $flavor]
      foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                         OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty {*}$option $lib_dir/asap7sc7p5t_$file
      }
    }
    foreach macro $macros {
      read_liberty {*}$option $lib_dir/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Growth from the synthesized netlist to the routed block, as shares of the
# netlist's standard-cell area. Scan is counted exactly from the flops.
# The lane's terms are measured on its final layout of run R22 at the
# earlier outline (311.796 x 96.120 um), against 7,380 um2 synthesized:
# 713 um2 of repair, clock tree and port buffer sizing, 1,057 um2 of hold
# cells off the SRAM inputs and 254 hold cells on the 552 SRAM inputs.
set growth(lane,repair)      0.100 ;# 9.7% measured, rounded up
set growth(lane,hold)        0.144 ;# 14.3% measured, 7.5% of it on the tap inputs
set sram_hold_buffers        0.5   ;# per SRAM input, 0.46 measured
set hold_buffer              BUFx2_ASAP7_75t_R

# The same run's lane has 4,738 tap cells, 7 taps and 6.5 endcaps a row.
set tap_endcaps_per_row      6.5

# The top's terms are the lane's earlier ones, not measured at the top.
set growth(top,repair)       0.08  ;# repair_design, timing repair and clock tree
set growth(top,hold)         0.05  ;# hold buffers on the crossings
set growth(top,scan)         0.10  ;# top's scan flops, not counted one by one

set utilization(lane)        0.53

# The lane's height is fixed first, because it sets the top's lane pitch. It
# must hold an SRAM (84 um) with its halo and two short rows above and below.
set core_height(lane)        94.500 ;# 350 rows
set core_margin(lane)        0.810  ;# die edge to core, three rows for pin access
set core_margin(top)         0.810

set macro_halo(lane)         1.000  ;# standard-cell keep-out around each SRAM
set macro_halo(top)          1.000
set pin_channel(lane)        8.000  ;# between the pin edges of a pair
set back_gap(lane)           4.000  ;# between the two pairs, halos included

# SRAM pairs of the lane (g_buf[0] client, g_buf[1] server), by instance
# name. Each pair's first SRAM (the low half) is placed MY, west of its
# channel.
set sram_pair(client)        {*g_buf?0?.u_seg_buf.u_ram_lo.u_ram *g_buf?0?.u_seg_buf.u_ram_hi.u_ram}
set sram_pair(server)        {*g_buf?1?.u_seg_buf.u_ram_lo.u_ram *g_buf?1?.u_seg_buf.u_ram_hi.u_ram}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_hor(lane)     {M4 M6}
set pin_layers_ver(lane)     {M5}
set pin_layers_hor(top)      {M4 M6}
set pin_layers_ver(top)      {M5 M7}
set pin_corner_keepout       2.0
set tap_clock_pins(lane)     {40.0 46.0}   ;# clk_div4_o and clk_div4_i, top edge span

# The platform's M4 and M6 tracks start 12 and 16 nm up, which lets no
# mirrored lane (MX at the top) have both its M4 and M6 edge pins on track.
# M6 starts 28 nm up at both levels, so that both layers align in R0 and MX.
set m6_track_offset          0.028

proc make_level_tracks {} {
  global platform_dir m6_track_offset
  source $platform_dir/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_track_offset -y_pitch 0.064
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Signoff allows 30 um from a tap along each well; 25 um leaves room for the
# short rows cut by the halos.
set tap_distance             25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width               0.018
set rail_pitch               0.540
set strap_m5_width           0.120
set strap_m5_spacing         0.072
set strap_m5_pitch           5.400
set strap_m5_offset          0.300
set strap_m6_width           0.288
set strap_m6_spacing         0.096
set strap_m6_pitch           5.400
set strap_m6_offset          0.513
set strap_m7_width           0.544
set strap_m7_spacing         0.192
set strap_m7_pitch           5.400  ;# a strap of each net every 5.4 um, for the lanes' load
set strap_m7_offset          2.000
# pdngen's default V6 cuts stand 34 nm apart against a rule of 45.
set via_m6_m7_cut_pitch      {0.34 0.08}
set macro_grid_halo          1.0    ;# at most the row cut around each macro

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers(lane)     M2-M6
set routing_layers(top)      M2-M7
set clock_layers(lane)       M4-M6
set clock_layers(top)        M4-M7
set place_density(lane)      0.62
set place_density(top)       0.60
set ocv_derate               0.05
set scan_chains              8

# Scan flop for each plain flop; both keep QN.
set scan_map                 {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 \
                              DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_enable_fanout       24   ;# sinks per leaf buffer of the scan_en tree
set scan_enable_buffer       BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT clock buffers: the lane's raw clk_root tree came out 35 ps shorter
# than with LVT ones, for about 1,100 SLVT cells.
set clock_buffers            {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer        BUFx16f_ASAP7_75t_SL
set clock_wire_layer         M5     ;# clock wires priced as M5, not the platform's 51 ohm/um
set clock_max_skew           30     ;# ps, tree skew the builder may not exceed
set divided_clock_lag        50     ;# ps at SS, divided sinks after clk_root sinks
set clock_delay_buffer       BUFx4_ASAP7_75t_L
# The divider's cells are SLVT: their delay counts into every divided sink
# and the tap loop, and the clk_root tree was padded to match them.
set divider_cells            {DFFHQN* DFFHQNx3_ASAP7_75t_SL INVx* INVx4_ASAP7_75t_SL \
                              AO22* AO22x2_ASAP7_75t_SL BUF* BUFx4_ASAP7_75t_SL}
set loop_driver              BUFx12f_ASAP7_75t_SL
set sram_clock_lead          40     ;# ps, SRAM clock ahead of its input registers
set sram_clock_reach         40.0   ;# um, search radius for the SRAM clock's tree net

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin             5      ;# ps, kept in hand at the tree for the routes
set hold_margin              5      ;# ps, above the SDC's 8 ps of uncertainty
set slew_margin              10     ;# percent of each slew limit, for the routes

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment         {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.20}
set fill_cells               {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
                              DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* \
                              DECAPx10_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Setup at SS and hold at SS and FF, one line a clock: worst slack, total
# negative slack and failing endpoints.
proc report_stage_slack {file} {
  set out [open $file w]
  puts $out [format "%-12s %-6s %-5s %10s %12s %8s" clock check scene "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check scene} {max ss min ss min ff} {
      set worst [find_timing_paths -path_group $name -scene $scene -path_delay $check \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $worst] == 0} {
        puts $out [format "%-12s %-6s %-5s %10s %12s %8s" $name [dict get {max setup min hold} $check] $scene - - -]
        continue
      }
      set failing [find_timing_paths -path_group $name -scene $scene -path_delay $check \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing { set total [expr {$total + [$path slack]}] }
      puts $out [format "%-12s %-6s %-5s %10.1f %12.1f %8d" $name [dict get {max setup min hold} $check] $scene \
                   [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$total * 1e12}] [llength $failing]]
    }
  }
  close $out
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

set channel_width(top)       12.0   ;# between partitions, wires and repeaters only
set edge_band(top)           7.5    ;# west and east port buffer bands
set bank_logic_width(top)    12.0   ;# between a bank's two SRAMs
set strip_gap(top)           10.0   ;# between the two SRAM rows, for the crossbar
