source flow/settings.tcl
source flow/slack.tcl
source flow/legalize.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/7_shift_hold
file mkdir $out_dir

# DESIGN
# In shift mode one clock drives the core and fabric trees, so paths between
# the domains, which are crossings in func mode, get a hold check. The ECO
# stage reads one mode, so shift-mode hold is repaired here first, on the
# routed wires.
read_corner_libraries {SS FF} $lib_dir/icg
read_db $build_dir/7_route/7_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# ROUTED PARASITICS
read_spef -corner ss $build_dir/7_route/7_route.spef
read_spef -corner ff $build_dir/7_route/7_route.spef
# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc sdc/shift.sdc
set_propagated_clock [all_clocks]

set report [open $out_dir/timing_shift_hold.rpt w]
puts $report "before repair"
puts $report [corner_slack ss min shift_clk]
puts $report [corner_slack ff min shift_clk]
flush $report

# HOLD REPAIR
keep_clock_tree
set state [layout_state]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
legalize_changed $state
global_route -end_incremental -congestion_report_file $out_dir/congestion_shift_hold.rpt
puts $report "after repair (extracted wires, incremental global routes on changed nets)"
puts $report [corner_slack ss min shift_clk]
puts $report [corner_slack ff min shift_clk]
close $report
puts [exec cat $out_dir/timing_shift_hold.rpt]

write_db $out_dir/7_shift_hold.odb
