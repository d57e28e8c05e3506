source flow/settings.tcl
source flow/slack.tcl

# The flow's ECO routing with the updated kit, from the repaired ECO
# database, and with only the nets of changed cells routed again.
set_thread_count 8
set out_dir $build_dir/eco/4_route
set kit_dir $::env(KIT_UPDATE_DIR)
file mkdir $out_dir

# DESIGN
read_corner_libraries
read_db $build_dir/eco/3_repair/eco_repair.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set clocks {core_clk fab_clk}
set report [open $out_dir/timing_eco_route.rpt w]

# SUPPLIES
global_connect

# CHANGED NETS
# A net keeps its wires only if every cell on it kept its place and its
# master's pin shapes. A Vt swap keeps the shapes, so its wires stay. A cell
# that kept its shapes but has a pin on another net, such as the load of a
# new buffer, sends only the nets of that pin to be routed again.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc same_shapes {old new} {
  global shape_cache
  foreach name [list $old $new] {
    if {![info exists shape_cache($name)]} {
      set shape_cache($name) [master_shapes [[ord::get_db] findMaster $name]]
    }
  }
  return [expr {$shape_cache($old) eq $shape_cache($new)}]
}

proc pin_nets {pins} {
  set nets {}
  foreach item [split $pins ,] {
    dict set nets {*}[split $item =]
  }
  return $nets
}

set start {}
set file [open $build_dir/eco/2_swap/start_cells.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name master x y orient pins
  dict set start $name [list $master $x $y $orient $pins]
}
close $file

set changed_nets {}
set changed_cells 0
set rewired_cells 0
set kept_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  set pins [join $pins ,]
  set new_nets [pin_nets $pins]
  if {![dict exists $start $name]} {
    incr changed_cells
    dict for {pin net_name} $new_nets {
      dict set changed_nets $net_name 1
    }
    continue
  }
  lassign [dict get $start $name] old_master x y orient old_pins
  dict unset start $name
  set old_nets [pin_nets $old_pins]
  set same_place [expr {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
  if {$same_place && ($old_master eq [$master getName] || [same_shapes $old_master [$master getName]])} {
    incr kept_swaps [expr {$old_master ne [$master getName]}]
    if {$pins ne $old_pins} {
      incr rewired_cells
      foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
        set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
        set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
        if {$old_net ne $new_net} {
          dict set changed_nets $old_net 1
          dict set changed_nets $new_net 1
        }
      }
    }
    continue
  }
  incr changed_cells
  foreach net_name [concat [dict values $old_nets] [dict values $new_nets]] {
    dict set changed_nets $net_name 1
  }
}

# The cells left in the start list were removed.
dict for {name entry} $start {
  foreach net_name [dict values [pin_nets [lindex $entry 4]]] {
    dict set changed_nets $net_name 1
  }
}

set destroyed 0
set clock_nets {}
dict for {net_name flag} $changed_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net_name
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts $report "$changed_cells changed, added or moved cells, [dict size $start] removed, $rewired_cells with pins on other nets,\
  $kept_swaps Vt swaps in place"
puts $report "$destroyed wires removed, [llength $clock_nets] of them on clock nets, $unwired nets without wires"
foreach net_name $clock_nets {
  puts $report "clock net routed again: $net_name"
}
flush $report

# SCAN NETS
# Kept wires at scan pins stopped the router with DRT-1231 (a pin without
# access point) at the start of its first and its third iteration, and each
# restart costs pin access and the first iteration again. As in the flow's
# ECO routing, every net on an SE or SI pin is routed again from the start.
set scan_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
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
# A fresh global route gives every net guides that reach its pins. Existing
# wires are kept.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose

# DETAILED ROUTING OF THE CHANGED NETS
# A kept wire that meets a pin without access point stops the router
# (DRT-1231), which may name several pins at once. Their nets' wires are
# then removed and the router started again, at most ten times.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $eco_route_iterations -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $log]
  if {$attempts > 10 || $pins eq {}} {
    error "detailed routing failed: $message"
  }
  foreach item $pins {
    set pin [lindex [regexp -inline {Pin (\S+) does} $item] 1]
    set net [[$block findITerm $pin] getNet]
    puts $report "pin $pin without access point: wire of [$net getName] removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  flush $report
}
unset log
set violations [drt::detailed_route_num_drvs]
puts $report "detailed route DRC count $violations"
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/eco_route.odb

# ROUTED TIMING ON THE UPDATED RULES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/eco_route.spef
read_spef -corner ss $out_dir/eco_route.spef
read_spef -corner ff $out_dir/eco_route.spef
puts $report "after routing the changed nets (own extraction, updated rules)"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_eco_route.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
