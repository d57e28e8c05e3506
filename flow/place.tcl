source flow/settings.tcl
source flow/slack.tcl
set_thread_count $thread_count
set out_dir $build_dir/4_place
file mkdir $out_dir

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/3_pdn/3_pdn.odb
read_sdc sdc/func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports skips inputs under case analysis, and these two switch
# between the modes.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -buffer_name input_$port
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# Synthesis gives each constant one tie cell, and placement put the low tie
# of the state macros' spare write bits at the west edge, 400 um from its
# loads (5.2 ns of slew after the tree in run 10). Each load gets its own.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design_both_modes

# TIMING REPAIR
# A bounded pass on the worst endpoints. On run 15's placement it took 12 s,
# mostly Vt swaps, and brought WNS from -105.7 to -2.9 ps.
repair_timing -setup -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_percent

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt

proc clock_slack {clock} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  return [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

set report [open $out_dir/timing_summary.rpt w]
foreach clock {core_clk fab_clk} {
  puts $report [clock_slack $clock]
}
close $report
puts [exec cat $out_dir/timing_summary.rpt]
report_tns -digits 1
report_wns -digits 1

report_design_area
report_cell_usage -verbose -file $out_dir/cell_usage.rpt

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def

# DENSITY BY REGION
# Standard-cell area over the row area of each stretch of the strip, from
# the floorplan's own boundaries.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set bank_x [lsort -integer $bank_x]
set west_x0 [lindex $bank_x 0]
set regions [list \
  "west end" [$core xMin] $west_x0 \
  "west bank group" $west_x0 [lindex $bank_x 15] \
  "hub" [lindex $bank_x 15] [lindex $bank_x 16] \
  "east bank group" [lindex $bank_x 16] [$core xMax]]

set report [open $out_dir/density.rpt w]
puts $report [format "%-16s %9s %9s %9s %8s" region "x0 um" "x1 um" "cells" density]
foreach {name x0 x1} $regions {
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $x0 && $x < $x1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cell_count
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap > 0} {
      set row_area [expr {$row_area + double($overlap) * [$box dy]}]
    }
  }
  puts $report [format "%-16s %9.1f %9.1f %9d %7.1f%%" $name [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] $cell_count [expr {100 * $cell_area / $row_area}]]
}
close $report
puts [exec cat $out_dir/density.rpt]

# CONGESTION
# Global routing here only measures the channels, and its routes are not
# kept in the placement checkpoint. Its overflow passes are capped, since an
# unrepaired placement can keep them busy for an hour.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out_dir/congestion.rpt -verbose
