source flow/settings.tcl
source flow/slack.tcl
set_thread_count $thread_count
set out_dir $build_dir/8_final
file mkdir $out_dir

# DESIGN
read_corner_libraries
# The ECO database with its changed nets routed, or the routing stage's
# with ECO=0 (see the Makefile).
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/7_eco_route/7_eco_route.odb"}]

# FILL
# The ECO keeps the clock tree dont-touch, and global_connect skips such
# cells, so the flags are cleared first: the final database and its views
# carry none.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out_dir/antenna.rpt

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/8_final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# extraction, each from a file of its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out_dir/8_final_$corner.spef
}
read_spef -corner ss $out_dir/8_final_SS.spef
read_spef -corner ff $out_dir/8_final_FF.spef
# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# TIMING
set clocks {core_clk fab_clk}
stage_timing_reports $out_dir $clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area
report_cell_usage -verbose -file $out_dir/cell_usage.rpt

# HAND-OFF VIEWS
write_sdc -no_timestamp $out_dir/8_final.sdc
write_abstract_lef -bloat_occupied_layers $out_dir/8_final.lef
