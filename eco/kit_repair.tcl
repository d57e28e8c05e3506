source flow/settings.tcl
source flow/slack.tcl
source flow/legalize.tcl
source eco/kit.tcl
set_thread_count 2
set out_dir $::env(KIT_TRIAL_DIR)
set kit_dir $::env(KIT_UPDATE_DIR)

# DESIGN
read_corner_libraries
read_db $out_dir/kit_swap.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# UPDATED KIT
# The flow's own list would ban the swap targets, so the ECO's list is used
# with the flow's DFFHQx4, which has no scan twin.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat [kit_list $kit_dir/dont_use.txt] DFFHQx4*]

# The start's SPEF holds every kept wire. Rebuilt cells that lost a pin
# name (B of AOI211) leave a pin of that net unread, and nets the swaps
# made (ties, joined pins, decompositions) have no parasitics until routed.
read_spef -corner ss $::env(KIT_SPEF)
read_spef -corner ff $::env(KIT_SPEF)

set clocks {core_clk fab_clk}
set report [open $out_dir/timing_repair.rpt w]
puts $report "before repair"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

# REPAIRS
# Setup repair is bounded as in the flow's ECO stage. A cap on the repairs
# of each pass (-max_repairs_per_pass 1000) stopped the tool on an assertion
# in repairEndpoint in run 27, so it is left at the tool's default.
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
legalize_changed $state
global_connect

puts $report "after repair and legalization"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_repair.rpt]

write_db $out_dir/kit_repair.odb
