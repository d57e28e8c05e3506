source flow/settings.tcl
source flow/slack.tcl
source flow/legalize.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/7_eco
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/7_shift_hold/7_shift_hold.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# ROUTED PARASITICS
# The repairs below judge the design on its extracted wires, as sign-off
# does, and not on the estimates that the tree and the router worked from.
read_spef -corner ss $build_dir/7_shift_hold/7_shift_hold.spef
read_spef -corner ff $build_dir/7_shift_hold/7_shift_hold.spef
# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

set clocks {core_clk fab_clk}
set report [open $out_dir/timing_eco.rpt w]
puts $report "before repair"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

keep_clock_tree
set state [layout_state]

# REPAIRS
# Slew and capacitance first, then setup at SS and hold at FF with the routed
# clock arrivals. Setup repair is bounded as in the clock tree stage. The
# incremental global router gives the new and changed nets their parasitics
# while the repairs run.
global_route -start_incremental
repair_design_both_modes
repair_timing -setup -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

legalize_changed $state
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
puts $report "after repair (extracted wires, incremental global routes on changed nets)"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_eco.rpt]

# The repaired database keeps the old wires of unchanged nets; the next stage
# routes the changed nets.
write_db $out_dir/7_eco.odb
