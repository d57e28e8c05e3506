source flow/settings.tcl
source flow/slack.tcl
set_thread_count $thread_count
set out_dir $build_dir/7_groute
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

# The global routes' parasitics are written out and read back as SPEF. With
# global routing as the parasitics' source, the repairs route each changed
# net again before its next timing query, and on this design that took
# repair_design more than 25 minutes without finishing. Read from SPEF, the
# unchanged nets keep their routed parasitics and the changed ones take the
# placement estimate until the incremental global route below.
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
set report [open $out_dir/timing_global_route.rpt w]
puts $report "global routes"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

# The estimate writes one file a corner, named with the corner.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/global_route_$corner.spef
}

# REPAIRS
# Routes run longer than placement's estimate, and nets of repair buffers
# that span more than about 80 um of routed wire missed the slew limit at
# sign-off, so the design repair here takes the shorter wire length. Setup
# and hold are then repaired with margins that cover what they lose between
# global routes and the extracted routed wires, so that the routed database
# needs only a small ECO. The tree's buffers and nets keep the tree stage's
# dont-touch marks.
global_route -start_incremental
repair_design_both_modes $routed_wire_length
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_setup_tns_percent -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

estimate_parasitics -global_routing
puts $report "after repairs"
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
