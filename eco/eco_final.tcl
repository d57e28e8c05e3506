source flow/settings.tcl
source flow/slack.tcl

# The flow's final stage on the routed ECO database, with the updated kit's
# extraction rules.
set_thread_count 3
set out_dir $build_dir/eco/5_final
set kit_dir $::env(KIT_UPDATE_DIR)
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/eco/4_route/eco_route.odb

# FILL
# global_connect skips dont-touch cells, so the clock tree's flags are
# cleared first: the final database and its views carry none.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}
filler_placement $fill_cells
global_connect

# NET NAMES
# A tie cell of the swaps and its net share a name, which Verilog cannot
# hold (Yosys stops on the netlist), so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from instances"

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out_dir/antenna.rpt

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $out_dir/eco_final.odb
write_def $out_dir/eco_final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/eco_final.v

# PARASITICS
# The updated rules are one set, so every corner reads the same extraction,
# each from a file of its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out_dir/eco_final_$corner.spef
}
read_spef -corner ss $out_dir/eco_final_SS.spef
read_spef -corner ff $out_dir/eco_final_FF.spef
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
write_sdc -no_timestamp $out_dir/eco_final.sdc
write_abstract_lef -bloat_occupied_layers $out_dir/eco_final.lef
