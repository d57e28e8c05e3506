source flow/settings.tcl
source flow/slack.tcl

# Detailed routing of the whole design peaked at 30.0 GB with 8 threads
# (run 23) and this routing at 29.7 GB with 12 (run 24).
set_thread_count 12
set stage $::env(STAGE)
set out_dir $build_dir/$stage
file mkdir $out_dir

# DESIGN
# A repaired routed database. Nets that the repairs left alone keep their
# wires, clock nets included; the incremental global router removed the
# wires of the changed nets.
read_corner_libraries
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set clocks {core_clk fab_clk}

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
set report [open $out_dir/timing_$stage.rpt w]
puts $report "$unwired nets without wires"
flush $report

# SUPPLIES
# The repairs' cells come without supply connections.
global_connect

# SCAN NETS
# Kept wires at scan flops' scan pins stop the router with DRT-1231 (a pin
# without access point), although pin access finds a preferred access point
# for every such pin: at SE pins in a first trial, and at an SI pin 60% into
# the third iteration of run 23, after which a restart costs the whole pin
# access and first iteration again. Every net on an SE or SI pin is therefore
# routed again from the start.
set scan_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      odb::dbWire_destroy $wire
      incr scan_nets
      break
    }
  }
}
puts $report "$scan_nets nets on scan pins routed again"
flush $report

# GLOBAL ROUTING
# A fresh global route gives every net guides that reach its pins. The
# incremental global router of the ECO session, started from a database,
# left 27,543 nets whose guides missed a pin. Existing wires are kept.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose

# DETAILED ROUTING OF THE CHANGED NETS
# A design that has wires is routed incrementally: the first three
# iterations route only the nets without wires, and the later ones repair
# violations wherever they are. A kept wire that meets a pin without access
# point stops the router (DRT-1231); that net's wire is then removed and the
# router started again, at most ten times.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $eco_route_iterations -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  if {$attempts > 10 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error "detailed routing failed: $message"
  }
  set net [[$block findITerm $pin] getNet]
  puts $report "pin $pin without access point: wire of [$net getName] removed"
  flush $report
  odb::dbWire_destroy [$net getWire]
}
unset log
set violations [drt::detailed_route_num_drvs]
puts $report "detailed route DRC count $violations"
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/$stage.odb

# ROUTED TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner ss $out_dir/routed.spef
read_spef -corner ff $out_dir/routed.spef
puts $report "after routing the changed nets (own extraction)"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_$stage.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
