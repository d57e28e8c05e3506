source flow/settings.tcl
source flow/slack.tcl
source flow/legalize.tcl
source eco/kit.tcl
set_thread_count 3
set out_dir $build_dir/eco/3_repair
set kit_dir $::env(KIT_UPDATE_DIR)
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/eco/2_swap/eco_swap.odb

# UPDATED KIT
# The flow's own list would ban the swap targets, so the ECO's list is used
# with the flow's DFFHQx4, which has no scan twin.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat [kit_list $kit_dir/dont_use.txt] DFFHQx4*]

# The start's extraction holds every kept wire, and the swapped cells' pins
# are found again by name. Nets the swaps made (ties, joined pins, the
# decompositions' inner nets) have no parasitics until routed.
read_spef -corner ss $build_dir/eco/1_extract/eco_extract_SS.spef
read_spef -corner ff $build_dir/eco/1_extract/eco_extract_FF.spef
# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $build_dir/eco/2_swap/wire_loads.tcl

set clocks {core_clk fab_clk}
set report [open $out_dir/timing_repair.rpt w]
puts $report "before repair"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

# REPAIRS
# Setup repair is bounded as in the flow's ECO stage. A cap on the repairs
# of each pass (-max_repairs_per_pass 1000) stopped the tool on an assertion
# in repairEndpoint, so it is left at the tool's default.
keep_clock_tree
set state [layout_state]
set repair_start [clock seconds]
repair_design_both_modes
puts "repair_design [expr {[clock seconds] - $repair_start}] s"
set repair_start [clock seconds]
repair_timing -setup -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_percent
puts "repair_timing -setup [expr {[clock seconds] - $repair_start}] s"
set repair_start [clock seconds]
# Hold buffers are held to 4% of the instances, half the ECO's budget,
# where the tool's own bound is 20%.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4
puts "repair_timing -hold [expr {[clock seconds] - $repair_start}] s"

# LEGALIZATION
# Every cell that kept its master is locked, the clock tree among them.
legalize_changed $state
global_connect

puts $report "after repair and legalization"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_repair.rpt]

write_db $out_dir/eco_repair.odb
