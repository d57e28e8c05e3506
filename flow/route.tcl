source flow/settings.tcl
source flow/slack.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/7_route
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/6_cts/6_cts.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# GLOBAL ROUTING
# The adjustments are set here and not before placement, because the placer
# reads them too and would inflate its cells. Global routing stops the stage
# if any overflow is left.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose
puts "global route overflow 0"

estimate_parasitics -global_routing
set clocks {core_clk fab_clk}
set report [open $out_dir/timing_global_route.rpt w]
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]

# DESIGN REPAIR ON GLOBAL ROUTES
# Routes run longer than placement's estimate, and the second full pass
# signed off with 3,574 pins over the slew limit. Slew, capacitance and
# fanout are repaired again on these parasitics, and the moved cells are
# legalized and rerouted incrementally.
repair_design_both_modes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

estimate_parasitics -global_routing
puts $report "after design repair"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_global_route.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_global_route.rpt

# Hold is not repaired on global-route parasitics. There each hold buffer
# waits for an incremental global route: on the first full pass's database
# the repair took TNS at FF from -298 to -75 ns and WNS from -174 to -128 ps
# in 65 minutes and was still going.

# ANTENNAS
repair_antennas -iterations 3
check_antennas -report_file $out_dir/antenna_global_route.rpt

# DETAILED ROUTING
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route DRC count $violations"

check_antennas -report_file $out_dir/antenna.rpt
report_design_area

# The routed database is written with its violations, so the later stages and
# sign-off can judge it. The count is kept beside it for the run record.
set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
write_db $out_dir/7_route.odb
