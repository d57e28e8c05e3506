source flow/settings.tcl
source flow/slack.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/7_eco
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/7_route/7_route.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# ROUTED PARASITICS
# The repairs below judge the design on its extracted wires, as sign-off
# does, and not on the estimates that the tree and the router worked from.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner ss $out_dir/routed.spef
read_spef -corner ff $out_dir/routed.spef

set clocks {core_clk fab_clk}
set report [open $out_dir/timing_eco.rpt w]
puts $report "before repair"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

# Cells are recorded with their place and master, so that the nets of every
# cell that the repairs add, resize or move can be rerouted.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIRS
# Slew and capacitance first, then setup at SS and hold at FF with the routed
# clock arrivals. Setup repair is bounded as in the clock tree stage.
global_route -start_incremental
repair_design_both_modes
repair_timing -setup -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Cells that the repairs left alone are locked while the new and resized ones
# are legalized. Unlocked, legalization nudged all 144,028 cells of run 10,
# and every net would have been routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of touched nets are removed, so that the incremental routes replace
# them whole.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] \
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt

# DETAILED ROUTING
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts $report "detailed route DRC count $violations"
check_antennas -report_file $out_dir/antenna.rpt

# ROUTED TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner ss $out_dir/eco.spef
read_spef -corner ff $out_dir/eco.spef
puts $report "after repair"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_eco.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
write_db $out_dir/7_eco.odb
