source flow/settings.tcl
source flow/slack.tcl

set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $route_thread_count}]
set stage $::env(STAGE)
set name [expr {[info exists ::env(ROUTE_NAME)] ? $::env(ROUTE_NAME) : $stage}]
set out_dir $build_dir/$stage
file mkdir $out_dir

# The kit-update ECO routes with the updated kit's RC and extraction rules.
set rc_dir [expr {[info exists ::env(ROUTE_RC_DIR)] ? $::env(ROUTE_RC_DIR) : $platform_dir}]

# DESIGN
# A repaired routed database. Nets that the repairs left alone keep their
# wires, clock nets included; the incremental global router removed the
# wires of the changed nets.
read_corner_libraries
read_db $::env(ROUTE_DB)

source $rc_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set clocks {core_clk fab_clk}
set report [open $out_dir/timing_$name.rpt w]

# CHANGED NETS
# The flow's repairs leave the changed nets without wires. The kit-update
# ECO keeps every wire, so its changed nets are found against the start's
# cell list (ROUTE_START_CELLS). A net keeps its wires only if every cell on
# it kept its place and its master's pin shapes. A Vt swap keeps the shapes,
# so its wires stay. A cell that kept its shapes but has a pin on another
# net, such as the load of a new buffer, sends only the nets of that pin to
# be routed again.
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
  foreach master_name [list $old $new] {
    if {![info exists shape_cache($master_name)]} {
      set shape_cache($master_name) [master_shapes [[ord::get_db] findMaster $master_name]]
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

if {[info exists ::env(ROUTE_START_CELLS)]} {
  set start {}
  set file [open $::env(ROUTE_START_CELLS)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line cell master x y orient pins
    dict set start $cell [list $master $x $y $orient $pins]
  }
  close $file
  if {[dict size $start] == 0} {
    error "$::env(ROUTE_START_CELLS) lists no cells"
  }

  set changed_nets {}
  set changed_cells 0
  set rewired_cells 0
  set kept_swaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$master isBlock]} {
      continue
    }
    set cell [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
      }
    }
    set pins [join $pins ,]
    set new_nets [pin_nets $pins]
    if {![dict exists $start $cell]} {
      incr changed_cells
      dict for {pin net_name} $new_nets {
        dict set changed_nets $net_name 1
      }
      continue
    }
    lassign [dict get $start $cell] old_master x y orient old_pins
    dict unset start $cell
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
  dict for {cell entry} $start {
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
  puts $report "$changed_cells changed, added or moved cells, [dict size $start] removed, $rewired_cells with pins on\
    other nets, $kept_swaps Vt swaps in place"
  puts $report "$destroyed wires removed, [llength $clock_nets] of them on clock nets"
  foreach net_name $clock_nets {
    puts $report "clock net routed again: $net_name"
  }
  flush $report
}

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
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

# KEPT WIRES AT PINS
# A kept wire that ends on a pin in a gcell without any of that pin's access
# points stops the router with DRT-1231 once a worker holds the wire's end
# and none of the access points. eco/pin_ends.py lists such nets from the
# start's stored access points (ROUTE_PIN_ENDS), and their wires are removed
# before the first iteration rather than after a stop.
if {[info exists ::env(ROUTE_PIN_ENDS)]} {
  set pin_end_nets 0
  set file [open $::env(ROUTE_PIN_ENDS)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    set net [$block findNet [lindex [split $line " "] 0]]
    if {$net eq "NULL"} {
      error "$::env(ROUTE_PIN_ENDS) names net [lindex [split $line " "] 0], which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr pin_end_nets
    }
  }
  close $file
  puts $report "$pin_end_nets kept wires ending on a pin in a gcell without access point routed again"
  flush $report
}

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
# point stops the router (DRT-1231), which may name several pins at once.
# Their nets' wires are then removed and the router started again, at most
# ten times.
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
write_db $out_dir/$name.odb

# ROUTED TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner ss $out_dir/routed.spef
read_spef -corner ff $out_dir/routed.spef
# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
puts $report "after routing the changed nets (own extraction)"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_$name.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
