source flow/settings.tcl
source flow/slack.tcl
source flow/legalize.tcl
source eco/kit.tcl
set_thread_count 3
set out_dir $build_dir/eco/2_swap
set kit_dir $::env(KIT_UPDATE_DIR)
file mkdir $out_dir

# DESIGN
# The signed-off database has fillers. They go before any cell moves, and
# the final step places them again.
read_corner_libraries
read_db $::env(ECO_START_DB)
remove_fillers

# START LAYOUT
# Every standard cell's master, place and nets before the swaps. The routing
# step removes the wires of nets whose cells changed against this list.
set block [ord::get_db_block]
set start_list [open $out_dir/start_cells.txt w]
puts $start_list "# made by eco/eco_swap.tcl: instance, master, x, y, orientation, pin=net"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$master isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  puts $start_list [list [$inst getName] [$master getName] $x $y [$inst getOrient] [join $pins ,]]
}
close $start_list

# UPDATED KIT
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef -corner ss $build_dir/eco/1_extract/eco_extract_SS.spef
read_spef -corner ff $build_dir/eco/1_extract/eco_extract_FF.spef
# After the parasitics, as in sign-off: the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

set banned [kit_list $kit_dir/banned_cells.txt]
set eco_dont_use [kit_list $kit_dir/dont_use.txt]
set_dont_use $eco_dont_use

set clocks {core_clk fab_clk}
set report [open $out_dir/timing_swap.rpt w]
puts $report "before swaps"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

# REPLACEMENTS
# Each family of banned cells has its forms in the order tried. A pin map
# names the old pin that drives each new pin, or 0 or 1 for a tied pin. A
# decomposed form is a gate and an inverter, with the map on the gate.
set families {
  INV    {{same INV {A A}}}
  BUF    {{same BUF {A A}}}
  HB     {{same BUF {A A}}}
  XOR2   {{same XOR2 {A A B B}}}
  XNOR2  {{same XNOR2 {A A B B}}}
  AOI22  {{joined AOI32 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2}}
          {tied AOI221 {A1 A1 A2 A2 B1 B1 B2 B2 C 0}}
          {decomposed {AO22 INV} {A1 A1 A2 A2 B1 B1 B2 B2}}}
  OAI22  {{joined OAI32 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2}}
          {tied OAI221 {A1 A1 A2 A2 B1 B1 B2 B2 C 1}}
          {decomposed {OA22 INV} {A1 A1 A2 A2 B1 B1 B2 B2}}}
  AOI211 {{joined AOI221 {A1 A1 A2 A2 B1 B B2 B C C}}}
  OAI211 {{joined OAI221 {A1 A1 A2 A2 B1 B B2 B C C}}}
  AOI31  {{joined AOI32 {A1 A1 A2 A2 A3 A3 B1 B B2 B}}}
  OAI31  {{joined OAI32 {A1 A1 A2 A2 A3 A3 B1 B B2 B}}}
}

# Inverters and buffers go to x2 to x4. Larger drives load the driver more
# than they gain here, and repair_timing can still size up.
set swap_drives {2 4}
set decomposed_drive 2

proc cell_parts {name} {
  if {![regexp {^([A-Z0-9]+?)x(\d*)(?:p(\d+))?([a-z]*)_ASAP7_75t_(L|R|SL)$} $name -> base whole fraction tail vt]} {
    error "cannot read the cell name $name"
  }
  set drive [expr {double("[expr {$whole eq "" ? 0 : $whole}].[expr {$fraction eq "" ? 0 : $fraction}]")}]
  return [list $base $drive $vt]
}

proc family_of {base} {
  if {[regexp {^HB\d$} $base]} {
    return HB
  }
  return $base
}

proc allowed {name} {
  global banned eco_dont_use
  if {$name in $banned || [[ord::get_db] findMaster $name] eq "NULL"} {
    return 0
  }
  foreach pattern $eco_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Allowed cells of a base name in one Vt, smallest drive first.
proc drives_of {base vt {low 0} {high 1000}} {
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    lassign [cell_parts $name] cell_base drive
    if {$cell_base eq $base && $drive >= $low && $drive <= $high && [allowed $name] \
        && [lsearch -index 1 $found $name] < 0} {
      lappend found [list $drive $name]
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

# Candidates for one banned master in the given Vts, in the order the plan
# names them, so the first is the default. A banned Vt is skipped.
proc candidates {master vts} {
  global families swap_drives decomposed_drive candidate_cache
  if {[info exists candidate_cache($master,$vts)]} {
    return $candidate_cache($master,$vts)
  }
  lassign [cell_parts $master] base drive vt
  set family [family_of $base]
  if {![dict exists $families $family]} {
    error "no replacement for $master"
  }
  set found {}
  foreach form [dict get $families $family] {
    lassign $form kind bases map
    foreach cell_vt $vts {
      if {$kind eq "decomposed"} {
        lassign $bases gate_base inverter_base
        set gate [lindex [drives_of $gate_base $cell_vt $decomposed_drive $decomposed_drive] 0]
        set inverter [lindex [drives_of $inverter_base $cell_vt $decomposed_drive $decomposed_drive] 0]
        if {$gate ne "" && $inverter ne ""} {
          lappend found [list $kind [list $gate $inverter] $map]
        }
        continue
      }
      set cells [expr {$kind eq "same" && $bases in {INV BUF} \
        ? [drives_of $bases $cell_vt {*}$swap_drives] : [drives_of $bases $cell_vt]}]
      foreach cell $cells {
        lappend found [list $kind [list $cell] $map]
      }
    }
  }
  if {$found eq {}} {
    error "no allowed replacement for $master in $vts"
  }
  set candidate_cache($master,$vts) $found
  return $found
}

# The cell keeps its own Vt. A hold-critical cell may also go to RVT and a
# setup-critical RVT cell to LVT. SLVT stays with cells that were SLVT, and
# an SLVT XOR or XNOR goes to LVT or RVT.
proc cell_vts {master setup_critical hold_critical} {
  set vt [lindex [cell_parts $master] 2]
  set vts [list $vt]
  if {$hold_critical && $vt ne "R"} {
    lappend vts R
  }
  if {$setup_critical && $vt eq "R"} {
    lappend vts L
  }
  if {[regexp {^X(N)?OR2$} [lindex [cell_parts $master] 0]] && $vt eq "SL"} {
    set vts {L R}
  }
  return $vts
}

# EDITS
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# The banned instance is rebuilt under its own name on the nets it had. A
# tied pin is left open here, since a tie cell is shared by nearby pins and
# is placed once every swap is known. A rebuilt driver is no node of its
# output net's extracted network, which STA then times with no wire at all,
# so the net gets its extracted wire capacitance as a lumped load.
proc rebuild {name candidate} {
  global original wire_caps
  set block [ord::get_db_block]
  lassign [dict get $original $name] nets location orient
  lassign $candidate kind cells map
  remove_inverter $name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster [lindex $cells 0]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin source} $map {
    if {$source ni {0 1}} {
      [$inst findITerm $pin] connect [dict get $nets $source]
    }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set driver $inst
  if {$kind eq "decomposed"} {
    set inner [odb::dbNet_create $block ${name}_inverted]
    [$inst findITerm Y] connect $inner
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 1]] ${name}_inverter]
    [$driver findITerm A] connect $inner
    $driver setOrient $orient
    $driver setLocation [expr {[lindex $location 0] + [$master getWidth]}] [lindex $location 1]
    $driver setPlacementStatus PLACED
  }
  # A few banned cells drive nothing, and stay so.
  if {[dict exists $nets Y]} {
    set output [dict get $nets Y]
    [$driver findITerm Y] connect $output
    set_load [sta::capacitance_sta_ui [dict get $wire_caps $name]] [sta::find_net [$output getName]]
  }
}

proc remove_inverter {name} {
  set block [ord::get_db_block]
  set inverter [$block findInst ${name}_inverter]
  if {$inverter ne "NULL"} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy [$block findNet ${name}_inverted]
  }
}

# Only the Vt or drive differs when the pins are the same, so the master is
# swapped in place. Every other change rebuilds the instance.
proc apply_candidate {name candidate} {
  global applied
  set block [ord::get_db_block]
  lassign $candidate kind cells map
  if {[dict exists $applied $name]} {
    lassign [dict get $applied $name] old_kind old_cells old_map
    if {$kind eq $old_kind && $kind ne "decomposed" && $map eq $old_map} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $cells 0]]
      dict set applied $name $candidate
      return
    }
  } elseif {$kind eq "same"} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $cells 0]]
    dict set applied $name $candidate
    return
  }
  rebuild $name $candidate
  dict set applied $name $candidate
}

# Setup and hold slack at the cell's output, worst over both corners, which
# is SS for setup and FF for hold here. Hold is skipped where it has room.
proc output_slacks {name {hold 1}} {
  set block [ord::get_db_block]
  set driver [expr {[$block findInst ${name}_inverter] ne "NULL" ? "${name}_inverter" : $name}]
  set pin [sta::find_pin $driver/Y]
  return [list [get_property $pin slack_max] [expr {$hold ? [get_property $pin slack_min] : 1e30}]]
}

# BANNED INSTANCES
set original {}
set start_slacks {}
set wire_caps {}
set clock_cells 0
set unloaded 0
set slow_scene [sta::find_scene ss]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    set name [$inst getName]
    set nets [signal_nets $inst]
    dict set original $name [list $nets [$inst getLocation] [$inst getOrient] $master]
    dict set start_slacks $name [output_slacks $name]
    if {[dict exists $nets Y]} {
      dict set wire_caps $name [[sta::find_net [[dict get $nets Y] getName]] wire_capacitance $slow_scene max]
      incr clock_cells [expr {[[dict get $nets Y] getSigType] eq "CLOCK"}]
    } else {
      dict set wire_caps $name 0.0
      incr unloaded
    }
  }
}
puts "[dict size $original] banned instances, $clock_cells of them on clock nets, $unloaded with no output net"
flush stdout

# A swap of an inverter or buffer to x2 or more only speeds the cell, and
# an AOI or OAI swap to its five-input form costs a few tens of ps at
# most, so cells with more setup slack than this and more hold slack than
# the hold limit take the plan's default without being timed. The others
# are timed candidate by candidate, the most critical first, at about a
# second each (4,766 cells in 72 minutes in run 27).
set timed_setup_slack 50.0         ;# ps at SS, for the AOI and OAI families
set faster_families {INV BUF HB XOR2 XNOR2}   ;# timed below zero setup slack only
set timed_hold_slack 10.0          ;# ps at FF
set checked_hold_slack 30.0        ;# ps, hold is timed below this
set state [layout_state]
set applied {}
set timed {}
dict for {name entry} $original {
  set master [lindex $entry 3]
  set family [family_of [lindex [cell_parts $master] 0]]
  set setup_limit [expr {$family in $faster_families ? 0.0 : $timed_setup_slack}]
  lassign [dict get $start_slacks $name] setup hold
  if {$setup < $setup_limit || $hold < $timed_hold_slack} {
    lappend timed [list $name $setup]
  } else {
    apply_candidate $name [lindex [candidates $master [cell_vts $master 0 0]] 0]
  }
}
puts "[expr {[dict size $original] - [llength $timed]}] swapped to the default, [llength $timed] to be timed"
flush stdout

# TIMED SWAPS
# The best setup slack among candidates that leave hold no worse than it was
# (or at zero or above) wins. Tied and decomposed forms cost an added
# instance, so they are tried only while no single cell meets setup.
set start_time [clock seconds]
set count 0
foreach item [lsort -real -index 1 $timed] {
  set name [lindex $item 0]
  set master [lindex [dict get $original $name] 3]
  lassign [dict get $start_slacks $name] setup_before hold_before
  set hold_floor [expr {min($hold_before, 0.0)}]
  set check_hold [expr {$hold_before < $checked_hold_slack}]
  set best {}
  set best_hold {}
  foreach candidate [candidates $master [cell_vts $master [expr {$setup_before < 0.0}] $check_hold]] {
    set kind [lindex $candidate 0]
    if {$kind in {tied decomposed} && $best ne {} && [lindex $best 1] >= 0.0} {
      continue
    }
    apply_candidate $name $candidate
    lassign [output_slacks $name $check_hold] setup hold
    if {$hold >= $hold_floor && ($best eq {} || $setup > [lindex $best 1])} {
      set best [list $candidate $setup]
    }
    if {$best_hold eq {} || $hold > [lindex $best_hold 1]} {
      set best_hold [list $candidate $hold]
    }
  }
  set choice [lindex [expr {$best ne {} ? $best : $best_hold}] 0]
  if {[dict get $applied $name] ne $choice} {
    apply_candidate $name $choice
  }
  incr count
  if {$count % 250 == 0} {
    puts "$count of [llength $timed] timed swaps, [expr {[clock seconds] - $start_time}] s"
    flush stdout
  }
}
puts "[llength $timed] timed swaps, [expr {[clock seconds] - $start_time}] s"

# TIES
# Tied pins within one bin share a tie cell, placed at their mean position.
set tie_bin 20.0                   ;# um
set units [$block getDbUnitsPerMicron]
set bins {}
dict for {name candidate} $applied {
  lassign $candidate kind cells map
  if {$kind ne "tied"} {
    continue
  }
  set location [lindex [dict get $original $name] 1]
  foreach {pin source} $map {
    if {$source in {0 1}} {
      set key [list $source [expr {int([lindex $location 0] / ($tie_bin * $units))}] \
        [expr {int([lindex $location 1] / ($tie_bin * $units))}]]
      dict lappend bins $key [list $name $pin $location]
    }
  }
}
set tie_of {}
set tie_count 0
dict for {key pins} $bins {
  set value [lindex $key 0]
  lassign [expr {$value ? $tie_high : $tie_low}] tie_cell tie_pin
  set tie_name kit_tie_[expr {$value ? "high" : "low"}]_$tie_count
  incr tie_count
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] $tie_name]
  set net [odb::dbNet_create $block $tie_name]
  [$tie findITerm $tie_pin] connect $net
  set x 0
  set y 0
  foreach entry $pins {
    lassign $entry name pin location
    [[$block findInst $name] findITerm $pin] connect $net
    dict set tie_of $name $tie_name
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  $tie setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $tie setPlacementStatus PLACED
}
puts "$tie_count tie cells for [dict size $tie_of] tied swaps"

# The rebuilt and added cells have no supply connections yet.
global_connect

# SWAP LIST
set swap_list [open $out_dir/swaps.txt w]
puts $swap_list "# made by eco/eco_swap.tcl: instance, old master, new master, form, pins (new=old), added instance"
set forms {}
dict for {name entry} $original {
  lassign [dict get $applied $name] kind cells map
  set added -
  if {$kind eq "decomposed"} {
    set added ${name}_inverter
  } elseif {$kind eq "tied"} {
    set added [dict get $tie_of $name]
  }
  set pins [join [lmap {pin source} $map {string cat $pin = $source}] ,]
  puts $swap_list "$name [lindex $entry 3] [join $cells +] $kind $pins $added"
  dict incr forms "[family_of [lindex [cell_parts [lindex $entry 3]] 0]] $kind"
}
close $swap_list
dict for {form count} $forms {
  puts "swaps $form: $count"
}

# The repair step reads the extraction again, where a decomposed cell's
# inverter is no node of the output net, so those nets keep a lumped load.
set loads [open $out_dir/wire_loads.tcl w]
puts $loads "# made by eco/eco_swap.tcl: extracted wire capacitance of the decomposed cells' output nets"
dict for {name entry} $original {
  if {[lindex [dict get $applied $name] 0] eq "decomposed" && [dict exists [lindex $entry 0] Y]} {
    set net_name [[dict get [lindex $entry 0] Y] getName]
    puts $loads "set_load [sta::capacitance_sta_ui [dict get $wire_caps $name]] \[sta::find_net {$net_name}\]"
  }
}
close $loads

puts $report "after swaps, before legalization"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
flush $report

# LEGALIZATION
legalize_changed $state
puts $report "after legalization"
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_swap.rpt]

write_db $out_dir/eco_swap.odb
