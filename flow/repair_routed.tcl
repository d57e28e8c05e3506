source flow/settings.tcl
source flow/slack.tcl
source flow/legalize.tcl
set_thread_count $route_thread_count
set stage $::env(STAGE)
set mode $::env(REPAIR_MODE)
set out_dir $build_dir/$stage
file mkdir $out_dir

# DESIGN
# A routed database with its changed nets routed, repaired again on its own
# extraction. TT joins SS and FF, since run 25 missed func hold at TT by
# more than at FF (-14.0 against -4.5 ps at SS).
read_corner_libraries {SS TT FF} $lib_dir/icg
read_db $::env(REPAIR_DB)

# ROUTED PARASITICS
# Nets that an earlier stage of this round changed have no wires and no
# parasitics here, so their hold is judged without wire delay. The SPEF is
# read before the SDC, as sign-off reads it, because the port delays count
# from the register nearest the mean clock arrival, which the SDC finds when
# it is read.
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}

set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set clocks [expr {$mode eq "func" ? {core_clk fab_clk} : {shift_clk}}]
proc slack_lines {} {
  global mode clocks
  set lines {}
  if {$mode eq "func"} {
    lappend lines [corner_slack ss max $clocks]
  }
  foreach corner {ss tt ff} {
    lappend lines [corner_slack $corner min $clocks]
  }
  return [join $lines \n]
}
set report [open $out_dir/timing_$stage.rpt w]
puts $report "before repair"
puts $report [slack_lines]
flush $report

# REPAIRS
# The setup margin covers part of what the routing of the changed nets
# costs: in run 25 the first round's routing took setup from -116.7 to
# -257.5 ps, most of it on the repaired nets themselves, which the router
# took around kept wires.
set routed_setup_margin 20          ;# ps
keep_clock_tree
set state [layout_state]
global_route -start_incremental
if {$mode eq "func"} {
  repair_design_both_modes
  repair_timing -setup -setup_margin $routed_setup_margin -max_passes $setup_repair_passes \
    -repair_tns $setup_repair_tns_percent -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

legalize_changed $state
global_route -end_incremental -congestion_report_file $out_dir/congestion_$stage.rpt
puts $report "after repair (extracted wires, incremental global routes on changed nets)"
puts $report [slack_lines]
close $report
puts [exec cat $out_dir/timing_$stage.rpt]

write_db $out_dir/$stage.odb
