source flow/settings.tcl
source flow/slack.tcl
set_thread_count $thread_count
set out_dir $build_dir/7_groute
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/6_cts/6_cts.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set clocks {core_clk fab_clk}

# GLOBAL ROUTING
# The adjustments are set here and not before placement, because the placer
# reads them too and would inflate its cells. Global routing stops the stage
# if any overflow is left.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose
puts "global route overflow 0"

# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

set report [open $out_dir/timing_global_route.rpt w]

# REPAIRS
# Each pass writes the global routes' parasitics out and reads them back as
# SPEF. With global routing as the parasitics' source, the repairs route
# each changed net again before the next timing query, and on this design
# repair_design ran over 25 minutes without finishing. Read from SPEF, the
# unchanged nets keep their routed parasitics and the changed ones take the
# placement estimate until the incremental global route at the end of the
# pass. That estimate fell far short on some changed nets (an INVx1 with ten
# loads over 72 um at 543 ps of slew once routed), and after the first pass
# setup was 63 ps worse than before it, with 297 pins over the slew limit,
# so a second pass repairs everything again on the new routes.
#
# Routes run longer than placement's estimate, and nets of repair buffers
# that span more than about 80 um of routed wire missed the slew limit at
# sign-off, so the design repair takes the shorter wire length. Setup and
# hold are repaired with margins that cover what they lose between global
# routes and the extracted routed wires, so that the routed database needs
# only a small ECO. The tree's buffers and nets keep the tree stage's
# dont-touch marks.
proc repair_pass {pass} {
  global out_dir report clocks routed_wire_length route_setup_margin route_setup_tns_percent route_hold_margin
  estimate_parasitics -global_routing -spef_file $out_dir/global_route_$pass.spef
  puts $report "pass $pass, before its repairs"
  puts $report [corner_slack ss max $clocks]
  puts $report [corner_slack ff min $clocks]
  flush $report

  # The estimate writes one file a corner, named with the corner.
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/global_route_${pass}_$corner.spef
  }

  global_route -start_incremental
  repair_design_both_modes $routed_wire_length
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_setup_tns_percent -verbose
  repair_timing -hold -hold_margin $route_hold_margin -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_$pass.rpt
}

repair_pass 1
repair_pass 2

estimate_parasitics -global_routing
puts $report "after the repairs"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_global_route.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_global_route.rpt

# ANTENNAS
repair_antennas -iterations 3
check_antennas -report_file $out_dir/antenna_global_route.rpt

# REPORTS
stage_timing_reports $out_dir $clocks
report_design_area
report_cell_usage -verbose -file $out_dir/cell_usage.rpt

write_db $out_dir/7_groute.odb
