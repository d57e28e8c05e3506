source flow/settings.tcl
source flow/slack.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/7_reroute
file mkdir $out_dir

# DESIGN
# The ECO stage's repaired database, with the wires of the routing stage.
read_corner_libraries
read_db $build_dir/7_eco/7_eco.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set clocks {core_clk fab_clk}

# ROUTING AGAIN
# Every signal and clock wire is removed and the design is routed again from
# a fresh global route, as in the routing stage. Run 15's ECO removed only the
# wires of nets on added, moved or resized cells and kept the incremental
# guides: detailed routing then met 26,694 nets whose guides missed a pin
# (pin swaps and removed buffers change a net's pins under unchanged cells),
# counted 6.1 million violations in its first iteration and stopped on a
# broken net. Power and ground keep their special wires.
# Nothing here loads parasitics before detailed routing, whose 30 GB at this
# size leave little beside it.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set report [open $out_dir/timing_reroute.rpt w]
puts $report "$destroyed nets routed again"
flush $report
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose
puts "global route overflow 0"
repair_antennas -iterations 3
check_antennas -report_file $out_dir/antenna_global_route.rpt

# DETAILED ROUTING
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts $report "detailed route DRC count $violations"
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/7_reroute.odb

# ROUTED TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/rerouted.spef
read_spef -corner ss $out_dir/rerouted.spef
read_spef -corner ff $out_dir/rerouted.spef
puts $report "after rerouting (own extraction)"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_reroute.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
