# KIT
set design boninite_scb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]

# Unzipped run-time copies of the kit's Liberty, made by the Makefile.
set lib_dir $build_dir/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# LVT comes first, so flops, clock gates and clock buffers are LVT.
set vt_tags {LVT SLVT RVT}

proc corner_libs {corner vt_list} {
  global lib_dir
  set libs {}
  foreach vt $vt_list {
    lappend libs \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
  }
  return $libs
}

set slow_libs [corner_libs SS $vt_tags]
set fast_libs [corner_libs FF $vt_tags]

# The kit's own dont-use list, plus DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cells withdrawn by the kit update, counted from the first synthesis on.
# Four-input AOI and OAI are the AOI/OAI cells with exactly four inputs in
# the kit (211, 22, 31). A2O1A1I and O2A1O1I are not named AOI or OAI and
# stay allowed.
set banned_cells {
  INVx1_ASAP7_* INVxp33_ASAP7_* INVxp67_ASAP7_*
  HB1xp67_ASAP7_* HB2xp67_ASAP7_* HB3xp67_ASAP7_* HB4xp67_ASAP7_*
  XOR2*_ASAP7_75t_SL XNOR2*_ASAP7_75t_SL
  AOI211x*_ASAP7_* AOI22x*_ASAP7_* AOI31x*_ASAP7_*
  OAI211x*_ASAP7_* OAI22x*_ASAP7_* OAI31x*_ASAP7_*
}

# SYNTHESIS
set synth_logic_lib $lib_dir/logic_LVT_SS.lib
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set clock_period 1111
set clock_gate_cell ICGx1_ASAP7_75t_L
set reset_sync_cell DFFASRHQNx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set target_utilization 48.0
set utilization_tolerance 1.0
set aspect_ratio 5.0
set frozen_core {583.200 116.640}  ;# um, fixed at RTL freeze (337063f)
set site asap7sc7p5t
set core_margin 2.16
set outline_grid 2.16
set west_end_width 50.0
set bank_channel 12.0
set state_channel 20.0
set state_pair_gap 30.0
# The ack pins lie on the south edge west of the state macros, beside the
# walkers and the ack dispatcher: between the pairs (run 08), the dispatcher's
# traffic with the walkers crossed the west pair over M6 alone, where global
# routing at placement overflowed on 5,495 of 8,548 edges.
set ack_pin_span 40.0
set ack_pin_clearance 10.0
# The state macro assembly's centre lies this far east of the hub's centre,
# since the placer leaves the hub's east end empty: with the ack pins moved,
# the offset took global routing at placement from 9,675 to 2,792 overflows.
set state_offset 30.0
set deadline_channel 10.0
set macro_halo 2.0
set macro_orientations {R0 MY}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pin edges by port pattern, in the order the floorplan applies them.
set pin_edges {
  snd_*      top
  lrq_*      top
  ack_*      bottom
  ahb_*      left
  core_clk   left
  fab_clk    left
  core_rst_n left
  fab_rst_n  left
  scan_*     left
  test_mode  left
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Detailed routing of the whole design peaked at 30.0 GB with 8 threads
# (run 23) and at 29.7 GB with 12 (run 24), so the machine takes no second one.
set route_thread_count 12

# Global-route capacity held back on each layer for detailed routing. The
# hub's horizontal demand falls on M4 and M6, which keep none back: with 0.1
# there, global routing still overflowed by 416 in the hub. M5 and M7 keep
# none back either since the straps over the macros took their share: with
# 0.05 there, 30 passes left 7 overflows at the north pins.
set layer_adjustments {M2 0.2 M3 0.15 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set congestion_iterations 50
# Repairs on global-route parasitics. Setup lost 64 ps and hold 17 ps between
# global routes and the extracted routed wires in run 23, so those are the
# margins, rounded up. With the margin about 3,500 endpoints fail, and the
# setup repair took 30 minutes for the worst 1,100 of them, so it stops at
# the worst 30%. Nets of repair buffers over about 80 um of routed wire
# missed the slew limit at sign-off (run 24) and shorter ones did not.
set route_setup_margin 65          ;# ps
set route_setup_tns_percent 30
set route_hold_margin 20           ;# ps
set routed_wire_length 80          ;# um
# Detailed routing is bounded and the database is kept with whatever
# violations are left. The first three iterations take about 20 minutes each
# at this size and the later ones 4 to 6. Run 10 stopped after seven with
# 4,285 violations, still falling by about 500 an iteration.
set detail_route_iterations 14
# After the ECO the router keeps the wires of unchanged nets, routes the
# changed ones and then repairs the violations left by both.
set eco_route_iterations 14

# POWER GRID
set rail_width 0.018
set m5_width 0.216
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 21.6
set m7_width 0.544
set m7_pitch 10.8
set m8_width 2.0                   ;# the layer's maximum
set m8_pitch 5.0
set m9_width 2.0
set m9_pitch 10.0
set bump_pitch 50.0
set bump_size 16.0
set vss_bump_offset 25.0

# Straps over the macros by layer: width, gap from VDD to VSS, pitch. The
# 64x64 register files draw the most current for their size. The state macros
# stand in the hub, where M6 is short, and need less, so they get a sparser set.
set memory_macros {fakeram_256x64 fakeregfile_64x64}
set memory_straps {
  M5 {0.216 0.552 1.536}
  M6 {0.416 0.784 3.2}
  M7 {0.544 1.456 4.0}
}
set state_macros {fakeram_256x128}
set state_straps {
  M5 {0.216 1.32 3.072}
  M6 {0.288 2.912 6.4}
  M7 {0.544 3.456 8.0}
}

# PLACEMENT
set place_density 0.60
set max_fanout 32
# The SRAM models drive any load with the same delay, so nothing else makes the
# repair buffer a record bank's output: bank 11's read data ran 300 um unbuffered
# to the hub in the first full pass, 340 ps of wire.
set max_wire_length 150            ;# um, about the repeater spacing the repair itself reports
set thread_count 4

# SCAN
# Chain i runs from scan_in[i] to scan_out[i], and no chain crosses a clock.
set scan_chain_clocks {
  core_clk {0 1 2 3 4 5 6}
  fab_clk  {7}
}
set scan_flop_masters SDFH*
set sync_first_stage sync_stage1
set sync_second_stage sync_stage2
set scan_column_width 2.0

# CLOCK TREE
# The kit's clock wire estimate (51 ohm/um) is nearly three times M5's, on
# which the trunks are routed.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set sink_cluster_size 12
set sink_cluster_diameter 30.0     ;# um
set fabric_delay_buffer BUFx4_ASAP7_75t_L
set setup_repair_passes 5
set setup_repair_tns_percent 5
set hold_margin 10                 ;# ps

# FINAL
# Every Vt needs fillers of its own implant. Decap cells are left out, since
# after routing they can break spacing to the wires.
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set view_corners {SS TT FF}
