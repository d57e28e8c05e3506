source flow/settings.tcl
source flow/slack.tcl
set_thread_count $thread_count
set out_dir $build_dir/6_cts
file mkdir $out_dir

# CLOCK TREE PARAMETERS
set leaf_buffer BUFx5_ASAP7_75t_L      ;# drives a leaf of free registers
set sram_buffer BUFx24_ASAP7_75t_L     ;# beside each SRAM's clock pins
set gate_masters {2 ICGx1_ASAP7_75t_L 5 ICGx2_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L} ;# largest cluster for each gate copy
set bank_master fakeram_256x64         ;# the record banks, whose groups bound the regions
set hub_parts 4                        ;# regions the hub is cut into
set tree_fanout 12                     ;# most loads on a cell above the leaves
set region_fanout 8                    ;# most loads on a region's end cell
set tree_diameters {60.0 120.0 240.0}  ;# um, widest group at each level above the leaves
set trunk_inverter INVx13_ASAP7_75t_L  ;# trunk and branch repeaters
set trunk_spacing 100.0                ;# um between trunk repeaters
set macro_clearance 6.0                ;# um from a state macro's side to a branch's turn
set macro_lead 60.0                    ;# ps, SRAM clock pins ahead of the registers' mean
set balance_tolerance 6.0              ;# ps
set balance_rounds 4                   ;# timing updates for each level of the balance
set delay_step 25.0                    ;# ps, a delay buffer at SS before it is measured
# Sizes the balance may swap a cell between, slowest first.
set size_ladders {
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
   BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  {INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}
}

# DESIGN
# Setup is repaired at SS and hold at FF, so both corners are loaded.
read_corner_libraries
read_db $build_dir/5_scan/5_scan.odb
read_sdc sdc/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {core_clk fab_clk}

# TREE CELLS
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc sink_of {iterm} {
  return [list $iterm {*}[pin_point $iterm]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The cell's centre goes to the point, kept inside the core. Detailed
# placement legalizes it later.
proc put_cell {inst x y} {
  set master [$inst getMaster]
  set core [$::block getCoreArea]
  set left [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc place_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create clock tree cell $name ($master_name)"
  }
  put_cell $inst $x $y
  lappend ::tree_cells $inst
  return $inst
}

# A net named as its driver reads back from SPEF with every internal node
# taken for a pin of that cell (STA-1652), so the net takes a suffix.
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_out]
  if {$net eq "NULL"} {
    error "cannot create clock net $name"
  }
  $net setSigType CLOCK
  return $net
}

proc attach {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# CLUSTERS
# Points {iterm x y} are halved across their longer side, with the halves'
# counts in proportion to the clusters each will hold, until every part has
# at most size points and spans at most the diameter (x plus y extent).
proc split_points {points size diameter} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count == 1 || ($count <= $size && $width + $height <= $diameter)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $size $diameter] \
    [split_points [lrange $sorted $first end] $size $diameter]]
}

# Each group of sinks gets a driver of its own at its centre. The drivers'
# inputs are the sinks of the level above.
proc drive_groups {groups master prefix} {
  set sinks {}
  set index 0
  foreach group $groups {
    set buffer [place_cell $master ${prefix}_$index {*}[centre $group]]
    set net [clock_net ${prefix}_$index]
    [$buffer findITerm Y] connect $net
    attach $group $net
    lappend sinks [sink_of [$buffer findITerm A]]
    incr index
  }
  return $sinks
}

# The SRAM buffers join at the second level, so their clock pins lead the
# registers by about a leaf's delay.
proc build_levels {leaves macros prefix} {
  set sinks $leaves
  set level 2
  while {1} {
    if {$level == 3} {
      set sinks [concat $sinks $macros]
      set macros {}
    }
    if {$level >= 3 && [llength $sinks] <= $::region_fanout} {
      break
    }
    if {[llength $sinks]} {
      set diameter [lindex $::tree_diameters [expr {min($level - 2, [llength $::tree_diameters] - 1)}]]
      set groups [split_in_bays $sinks $::tree_fanout $diameter]
      if {[llength $groups] == [llength $sinks] && $level - 1 > [llength $::tree_diameters]} {
        error "$prefix: [llength $sinks] clock sinks do not merge within $diameter um"
      }
      set master [expr {$level == 2 ? $::clock_buffer : $::clock_root_buffer}]
      set sinks [drive_groups $groups $master ${prefix}_level$level]
    }
    incr level
  }
  return $sinks
}

# Inverters along a path of straight legs through the points, every spacing
# or less, from its start to its end, as many as the parity asks (0 even, 1
# odd, empty for any). The first cell can be a buffer instead, which the
# parity leaves out.
proc repeat_wire {points parity prefix {first_master ""}} {
  set legs {}
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $length $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set inverters [expr {$first_master eq "" ? $count + 1 : $count}]
  if {$parity ne "" && $inverters % 2 != $parity} {
    incr count
    incr inverters
  }
  set input ""
  set net ""
  for {set step 0} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    lassign [lindex $points 0] x y
    foreach leg $legs {
      lassign $leg from to start size
      if {$distance >= $start && $size > 0} {
        set fraction [expr {min(1.0, ($distance - $start) / $size)}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
      }
    }
    set master [expr {$step == 0 && $first_master ne "" ? $first_master : $::trunk_inverter}]
    set cell [place_cell $master ${prefix}_$step $x $y]
    if {$net eq ""} {
      set input [$cell findITerm A]
    } else {
      [$cell findITerm A] connect $net
    }
    set net [clock_net ${prefix}_$step]
    [$cell findITerm Y] connect $net
  }
  return [list $input $net $inverters $cell]
}

# STATE MACROS
# The state macros stand flush south across the core's middle. Below their
# top the spaces between them are bays, joined only through the rows above
# the macros, so a net with pins in two bays detours over a macro: in run 29
# a level-3 net of the hub with 88.5 um of pins was routed over 206.9 um.
set state_boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $state_macros [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend state_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
if {![llength $state_boxes]} {
  error "no $state_macros macros found"
}
set state_west [tcl::mathfunc::min {*}[lmap box $state_boxes {lindex $box 0}]]
set state_east [tcl::mathfunc::max {*}[lmap box $state_boxes {lindex $box 2}]]
set state_top [tcl::mathfunc::max {*}[lmap box $state_boxes {lindex $box 3}]]
set lane [expr {($state_top + [[$block getCoreArea] yMax] / double($dbu)) / 2.0}]

# Points {iterm x y} below the macros' top are in the bay of the macros west
# of them, and those above them in bay "above".
proc bay_of {point} {
  lassign $point iterm x y
  if {$y >= $::state_top && $x > $::state_west - $::macro_clearance && $x < $::state_east + $::macro_clearance} {
    return above
  }
  set bay 0
  foreach box $::state_boxes {
    if {$x > [lindex $box 2]} {
      incr bay
    }
  }
  return $bay
}

proc split_in_bays {points size diameter} {
  set bays {}
  foreach point $points {
    dict lappend bays [bay_of $point] $point
  }
  set groups {}
  foreach part [dict values $bays] {
    lappend groups {*}[split_points $part $size $diameter]
  }
  return $groups
}

# A branch runs along the core's middle and then to its region's end. Where
# the middle crosses the state macros, the branch climbs into the lane above
# them before the first and comes back after the last. Over the macros M1 to
# M4 are blocked and M5 to M7 carry their straps, and in run 29 such branches
# were routed round them (58.8 um of pins, 161.9 um routed, 47 ps of wire
# against 13.5 ps estimated).
proc branch_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {max($x0, $x1) < $::state_west || min($x0, $x1) > $::state_east} {
    return [list $from [list $x1 $y0] $to]
  }
  set sign [expr {$x1 >= $x0 ? 1 : -1}]
  set before [expr {$sign > 0 ? $::state_west - $::macro_clearance : $::state_east + $::macro_clearance}]
  set after [expr {$sign > 0 ? $::state_east + $::macro_clearance : $::state_west - $::macro_clearance}]
  set points [list $from [list $before $y0] [list $before $::lane]]
  if {$sign * ($x1 - $after) > 0 && ($x1 < $::state_west || $x1 > $::east_start - $::macro_clearance)} {
    lappend points [list $after $::lane] [list $after $y0] [list $x1 $y0]
  } else {
    lappend points [list $x1 $::lane]
  }
  lappend points $to
  return $points
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# REGIONS
# The strip is cut at the bank groups' edges: the west end, the west bank
# group, the hub in equal parts, and the east bank group.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set west_banks {}
set east_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
    lappend west_banks [$box xMin] [$box xMax]
  } else {
    lappend east_banks [$box xMin] [$box xMax]
  }
}
if {![llength $west_banks] || ![llength $east_banks]} {
  error "no $bank_master banks found on both sides of the strip"
}
set west_start [expr {[tcl::mathfunc::min {*}$west_banks] / double($dbu)}]
set west_stop [expr {[tcl::mathfunc::max {*}$west_banks] / double($dbu)}]
set east_start [expr {[tcl::mathfunc::min {*}$east_banks] / double($dbu)}]
set regions [list west_end $west_start west_banks $west_stop]
set hub_width [expr {($east_start - $west_stop) / $hub_parts}]
for {set part 1} {$part <= $hub_parts} {incr part} {
  lappend regions hub$part [expr {$west_stop + $part * $hub_width}]
}
lappend regions east_banks [expr {$core_right + 1.0}]
puts "clock regions (east edge, um): $regions"

proc region_of {x} {
  foreach {name east} $::regions {
    if {$x < $east} {
      return $name
    }
  }
  return [lindex $::regions end-1]
}

# CLOCK TREE
# Each clock gets a tree of our own, and the tree builder is not used. It put
# the clock gates on a tree of their own, apart from their registers, and
# every gate's enable lost about 100 ps of its cycle to that.
#
# Free registers are clustered into leaves of the leaf size and diameter,
# each with a buffer at its centre. A clock gate is copied once for each such
# cluster of its own registers, and each copy sits at its cluster's centre on
# the gate's enable and test enable, so a gated register sees as many levels
# as a free one. Each SRAM gets a buffer beside its clock pins.
#
# Above the leaves each region gets a tree of its own, built bottom-up from
# groups of at most the fanout within each level's diameter, up to at most
# the region fanout. No cluster or group joins two bays. The trunk runs from
# a root buffer at the clock pin down to the core's middle and along it to
# the tree's centre, the point from which the farthest register region is
# nearest along its branch, and from there a branch goes to each region's end
# cell, which drives the region's top level. An end cell whose loads stand in
# more than one bay is placed in the lane above the state macros. Trunk and
# branches are inverters, since a buffer's two stages cost about 15 ps more
# for each repeater, and each branch has as many as keep its registers
# upright.
proc gate_master {count} {
  foreach {largest master} $::gate_masters {
    if {$count <= $largest} {
      return $master
    }
  }
  return [lindex $::gate_masters end]
}

proc build_clock_tree {clock} {
  set port [$::block findBTerm $clock]
  set root_net [$port getNet]
  set registers {}
  set gates {}
  set macro_pins {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend macro_pins [$inst getName] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [sink_of $iterm]
    } else {
      error "$clock drives [$inst getName]/[[$iterm getMTerm] getName], which is no register, gate or SRAM clock pin"
    }
  }

  # FREE REGISTER LEAVES
  set leaves [drive_groups [split_in_bays $registers $::sink_cluster_size $::sink_cluster_diameter] \
    $::leaf_buffer ${clock}_leaf]
  set free_leaves [llength $leaves]

  # GATE COPIES
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
        error "clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
      }
      lappend points [sink_of $iterm]
    }
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set index 0
    foreach cluster [split_in_bays $points $::sink_cluster_size $::sink_cluster_diameter] {
      set master [gate_master [llength $cluster]]
      lassign [centre $cluster] x y
      if {$index == 0} {
        set copy $gate
        $copy swapMaster [[ord::get_db] findMaster $master]
        put_cell $copy $x $y
        set net $gated_net
      } else {
        set copy [place_cell $master [$gate getName]_copy_$index $x $y]
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test_enable
        set net [clock_net [$gated_net getName]_copy_$index]
        [$copy findITerm GCLK] connect $net
      }
      attach $cluster $net
      lappend leaves [sink_of [$copy findITerm CLK]]
      incr index
    }
    incr copies $index
  }

  # SRAM CLOCK BUFFERS
  set index 0
  dict for {macro_name iterms} $macro_pins {
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    lassign [pin_point [lindex $iterms 0]] x y
    set gap [expr {$::macro_halo + 1.0 + [[[ord::get_db] findMaster $::sram_buffer] getWidth] / 2.0 / $::dbu}]
    if {$x - [$macro_box xMin] / double($::dbu) < [$macro_box xMax] / double($::dbu) - $x} {
      set x [expr {[$macro_box xMin] / double($::dbu) - $gap}]
    } else {
      set x [expr {[$macro_box xMax] / double($::dbu) + $gap}]
    }
    set buffer [place_cell $::sram_buffer ${clock}_macro_$index $x $y]
    set net [clock_net ${clock}_macro_$index]
    [$buffer findITerm Y] connect $net
    attach [lmap iterm $iterms {sink_of $iterm}] $net
    lappend leaves [sink_of [$buffer findITerm A]]
    incr index
  }
  puts "$clock: [llength $registers] free registers in $free_leaves leaves, [llength $gates] clock gates\
    as $copies copies, $index SRAM clock buffers"

  # REGION TREES
  set by_region {}
  foreach leaf $leaves {
    set kind [expr {[string match *_macro_* [[[lindex $leaf 0] getInst] getName]] ? "macros" : "leaves"}]
    dict lappend by_region [region_of [lindex $leaf 1]] $kind $leaf
  }
  set tops {}
  set end_points {}
  set register_tops {}
  foreach {region east} $::regions {
    if {![dict exists $by_region $region]} {
      continue
    }
    set leaf_sinks {}
    set macro_sinks {}
    foreach {kind leaf} [dict get $by_region $region] {
      if {$kind eq "macros"} {
        lappend macro_sinks $leaf
      } else {
        lappend leaf_sinks $leaf
      }
    }
    set top_sinks [build_levels $leaf_sinks $macro_sinks ${clock}_$region]
    dict set tops $region $top_sinks
    set end [centre $top_sinks]
    set bays {}
    foreach sink $top_sinks {
      set bay [bay_of $sink]
      if {$bay ne "above" && [lsearch -exact $bays $bay] < 0} {
        lappend bays $bay
      }
    }
    if {[llength $bays] > 1} {
      set end [list [lindex $end 0] $::lane]
    }
    dict set end_points $region $end
    if {[llength $leaf_sinks]} {
      lappend register_tops $end
    }
  }

  # TRUNK AND BRANCHES
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]]
  set ends {}
  if {[dict size $tops] == 1} {
    set top_sinks [lindex [dict values $tops] 0]
    set centre [centre $top_sinks]
    lassign [repeat_wire [list $pin [list [lindex $pin 0] [lindex $centre 1]] $centre] 0 ${clock}_trunk \
      $::clock_root_buffer] trunk_input trunk_net inverters end
    $trunk_input connect $root_net
    attach $top_sinks $trunk_net
    dict set ends [lindex [dict keys $tops] 0] $end
  } else {
    set xs [lmap point $register_tops {lindex $point 0}]
    set centre ""
    set longest ""
    for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {set x [expr {$x + 1.0}]} {
      set reach [tcl::mathfunc::max {*}[lmap point $register_tops {path_length [branch_path [list $x $::core_middle] $point]}]]
      if {$longest eq "" || $reach < $longest} {
        set longest $reach
        set centre [list $x $::core_middle]
      }
    }
    lassign [repeat_wire [list $pin [list [lindex $pin 0] [lindex $centre 1]] $centre] "" ${clock}_trunk \
      $::clock_root_buffer] trunk_input trunk_net inverters
    $trunk_input connect $root_net

    dict for {region top_sinks} $tops {
      lassign [repeat_wire [branch_path $centre [dict get $end_points $region]] [expr {$inverters % 2}] \
        ${clock}_${region}_branch] branch_input branch_net branch_inverters end
      $branch_input connect $trunk_net
      attach $top_sinks $branch_net
      dict set ends $region $end
    }
  }
  puts [format "%s: trunk from (%.1f, %.1f) to the centre at (%.1f, %.1f) um, %d region trees" $clock \
    {*}$pin {*}$centre [dict size $tops]]
  return $ends
}

set tree_cells {}
set region_roots {}
foreach clock $clocks {
  dict set region_roots $clock [build_clock_tree $clock]
}
global_connect
puts "[llength $tree_cells] clock tree cells placed"

# Legalized now, so that the balance is measured on the final places.
detailed_placement
set_propagated_clock [all_clocks]

# TREE ROUTES
# The balance is measured on global routes of the whole design, with the
# routing stage's layers and adjustments. On placement parasitics run 29's
# tree had 58.1 ps of skew and on global routes 101.8 ps, because the routes
# of its branches and of some region groups detoured round the state macros.
# Each timing update of the balance first routes the nets that its changes
# touched.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $out_dir/congestion_tree.rpt
global_route -start_incremental

proc update_tree_timing {} {
  global_route -end_incremental -congestion_report_file $::out_dir/congestion_balance.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# BALANCE
proc tree_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc tree_children {inst} {
  set children {}
  set net [[tree_output $inst] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

# Registers and SRAM clock pins below a cell of the tree.
proc tree_loads {inst} {
  set registers {}
  set macro_pins {}
  set queue [list $inst]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [[tree_output [lindex $queue $i]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend macro_pins [$load getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^(BUF|ICG|INV)} [$master getName]]} {
        lappend queue $load
      } else {
        lappend registers [$load getName]
      }
    }
  }
  return [list $registers $macro_pins]
}

# The late arrival at SS orders the branches as the sign-off's midpoint
# does, and it needs no full timing update.
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc node_arrival {clock loads} {
  lassign $loads registers macro_pins
  set sum 0.0
  if {[llength $registers]} {
    foreach name $registers {
      set sum [expr {$sum + [pin_arrival $name/CLK]}]
    }
    return [expr {$sum / [llength $registers]}]
  }
  foreach pin $macro_pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $macro_pins]}]
}

set delay_index 0
proc delay_ahead {inst count} {
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [pin_point $input] x y
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_$::delay_index
    incr ::delay_index
    set buffer [place_cell $::fabric_delay_buffer $name $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_net $name]
    [$buffer findITerm Y] connect $net
  }
  $input disconnect
  $input connect $net
}

proc delay_remove {inst count} {
  set input [clock_input $inst]
  for {set step 0} {$step < $count} {incr step} {
    set net [$input getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match clock_delay_* [$buffer getName]]} {
      error "no delay buffer left ahead of [$inst getName]"
    }
    set feed [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $feed
    set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# One size up (faster) or down; 0 when the ladder ends there.
proc resize {inst direction} {
  set master [[$inst getMaster] getName]
  foreach ladder $::size_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index < 0} {
      continue
    }
    set next [lindex $ladder [expr {$index + $direction}]]
    if {$next eq "" || $index + $direction < 0} {
      return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    return 1
  }
  return 0
}

# Each group is a clock and sibling cells of its tree. The target is the
# latest mean arrival of a sibling's registers, among those without delay
# buffers, and a sibling that drives only SRAMs aims at the lead before it.
# A sibling further off than half a delay step gets delay buffers ahead of it
# or loses some, and one further off than the tolerance is resized a step, or
# the delay buffer next to it is.
# A sibling's delay step is the estimate at first and then what its last
# change gave. Delay changes turn back once at most, sizes never.
proc balance_groups {groups label} {
  set loads {}
  foreach group $groups {
    foreach node [lindex $group 1] {
      dict set loads [$node getName] [tree_loads $node]
    }
  }
  set steps {}
  set added {}
  set previous {}
  set previous_sign {}
  set reversed {}
  set turned {}
  for {set round 0} {$round <= $::balance_rounds} {incr round} {
    update_tree_timing
    set delays 0
    set resized 0
    set widest 0.0
    foreach group $groups {
      lassign $group clock nodes
      set means {}
      set timed {}
      set free {}
      foreach node $nodes {
        set name [$node getName]
        set mean [node_arrival $clock [dict get $loads $name]]
        dict set means $name $mean
        if {[llength [lindex [dict get $loads $name] 0]]} {
          lappend timed $mean
          if {![dict exists $added $name]} {
            lappend free $mean
          }
        }
      }
      set lead $::macro_lead
      if {![llength $timed]} {
        set timed [dict values $means]
        set lead 0.0
      }
      set target [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : $timed}]]
      set widest [expr {max($widest, [tcl::mathfunc::max {*}$timed] - [tcl::mathfunc::min {*}$timed])}]
      if {$round == $::balance_rounds} {
        continue
      }
      foreach node $nodes {
        set name [$node getName]
        set mean [dict get $means $name]
        if {[dict exists $previous $name]} {
          lassign [dict get $previous $name] before count
          if {abs($mean - $before) > 1.0} {
            dict set steps $name [expr {($mean - $before) / $count}]
          }
          dict unset previous $name
        }
        set aim $target
        if {![llength [lindex [dict get $loads $name] 0]]} {
          set aim [expr {$target - $lead}]
        }
        set lag [expr {$aim - $mean}]
        if {abs($lag) <= $::balance_tolerance} {
          continue
        }
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::delay_step}]
        set have [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        set count [expr {max(int(round($lag / $step)), -$have)}]
        if {$count != 0 && [dict exists $previous_sign $name] && [dict get $previous_sign $name] * $count < 0} {
          if {[dict exists $reversed $name]} {
            set count 0
          }
          dict set reversed $name 1
        }
        if {$count > 0} {
          delay_ahead $node $count
        } elseif {$count < 0} {
          delay_remove $node [expr {-$count}]
        } else {
          set direction [expr {$lag > 0 ? -1 : 1}]
          if {[dict exists $turned $name] && [dict get $turned $name] != $direction} {
            continue
          }
          set cell $node
          if {$have > 0} {
            set cell [[[[clock_input $node] getNet] getFirstOutput] getInst]
          }
          if {[resize $cell $direction]} {
            dict set turned $name $direction
            incr resized
          }
          continue
        }
        if {$have + $count > 0} {
          dict set added $name [expr {$have + $count}]
        } else {
          dict unset added $name
        }
        dict set previous $name [list $mean $count]
        dict set previous_sign $name [expr {$count > 0 ? 1 : -1}]
        incr delays [expr {abs($count)}]
      }
    }
    puts [format "%s balance, round %d: widest register spread in a group %.1f ps, %d delay buffers changed, %d cells resized" \
      $label $round $widest $delays $resized]
    if {!$delays && !$resized} {
      break
    }
  }
}

# Siblings are balanced from the lowest level above the leaves up, each
# level's cells against the others below their parent, and then the regions
# of each clock. The leaves are not balanced: their drivers are sized for
# their loads, and a leaf's spread is smaller than a delay step.
set depths {}
dict for {clock ends} $region_roots {
  dict for {region end} $ends {
    set level [list $end]
    set depth 0
    while {[llength $level]} {
      set next {}
      foreach parent $level {
        set children [tree_children $parent]
        set inner 0
        foreach child $children {
          if {[llength [tree_children $child]]} {
            set inner 1
          }
        }
        if {[llength $children] > 1 && $inner} {
          dict lappend depths $depth [list $clock $children]
        }
        lappend next {*}$children
      }
      set level $next
      incr depth
    }
  }
}
foreach depth [lsort -integer -decreasing [dict keys $depths]] {
  balance_groups [dict get $depths $depth] "level $depth"
}

set groups {}
dict for {clock ends} $region_roots {
  if {[dict size $ends] > 1} {
    lappend groups [list $clock [dict values $ends]]
  }
}
balance_groups $groups "region"

# TREE REPORTS
proc tree_levels {iterm} {
  set levels 0
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    incr levels
    set iterm [clock_input [$driver getInst]]
  }
  return $levels
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Clock arrivals by region, midway between the early and late edge at each
# corner, with the levels from the clock pin.
proc report_clock_regions {file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set out [open $file w]
  set means {}
  foreach clock $::clocks {
    set rows {}
    dict for {pin corners} [dict get $latencies $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set region [region_of [expr {[lindex [$inst getLocation] 0] / double($::dbu)}]]
      foreach corner {ss ff} {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        dict lappend rows $region,$corner $time
        dict lappend rows all,$corner $time
      }
      set levels [tree_levels [$inst findITerm CLK]]
      dict lappend rows $region,levels $levels
      dict lappend rows all,levels $levels
    }
    puts $out "$clock register clock pins (ps)"
    puts $out [format "%-12s %9s %8s %8s %8s %8s %8s %8s %8s %8s %7s" region registers "SS min" "SS mean" "SS max" \
      "SS skew" "FF min" "FF mean" "FF max" "FF skew" levels]
    foreach region [concat [dict keys $::regions] all] {
      if {![dict exists $rows $region,ss]} {
        continue
      }
      set line [format "%-12s %9d" $region [llength [dict get $rows $region,ss]]]
      foreach corner {ss ff} {
        lassign [spread [dict get $rows $region,$corner]] low mean high
        append line [format " %8.1f %8.1f %8.1f %8.1f" $low $mean $high [expr {$high - $low}]]
        dict set means $clock $corner $mean
      }
      lassign [spread [dict get $rows $region,levels]] low mean high
      puts $out "$line [format %7s $low-$high]"
    }

    set gate_times {}
    foreach inst [$::block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
      if {[dict exists $arrivals $clock]} {
        foreach corner {ss ff} {
          dict lappend gate_times $corner [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        }
      }
    }
    if {[dict size $gate_times]} {
      foreach corner {ss ff} {
        lassign [spread [dict get $gate_times $corner]] low mean high
        puts $out [format "%s clock gates' clock pins at %s: %d, %.1f to %.1f ps, mean %.1f ps (registers' mean %.1f ps)" \
          $clock [string toupper $corner] [llength [dict get $gate_times $corner]] $low $high $mean \
          [dict get $means $clock $corner]]
      }
    }
    puts $out ""
  }

  set offsets {}
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "is_clock"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner {ss ff} {
      dict lappend offsets $corner [expr {[sta::time_sta_ui [dict get $arrivals core_clk $corner]] \
        - [dict get $means core_clk $corner]}]
    }
  }
  foreach corner {ss ff} {
    lassign [spread [dict get $offsets $corner]] low mean high
    puts $out [format "SRAM clock pins at %s: %d, %.1f to %.1f ps from the core_clk registers' mean" \
      [string toupper $corner] [llength [dict get $offsets $corner]] $low $high]
  }
  close $out
}

# FABRIC CLOCK LATENCY
# In shift mode one clock drives both trees, so every fabric-to-core path sees
# the difference of their insertion delays as hold skew (-246 ps in the first
# full pass). Delay buffers ahead of the fabric tree's root buffer bring its
# mean arrival at SS to the core tree's, within half a buffer.
set fabric_root [[lindex [[[$block findBTerm fab_clk] getNet] getITerms] 0] getInst]
set fabric_delay_buffers 0
set step $delay_step
for {set round 0} {$round <= $balance_rounds} {incr round} {
  update_tree_timing
  set lag [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival fab_clk ss]}]
  if {[info exists last_lag] && abs($last_lag - $lag) > 1.0} {
    set step [expr {($last_lag - $lag) / $count}]
  }
  set count [expr {max(int(round($lag / $step)), -$fabric_delay_buffers)}]
  if {$count == 0 || $round == $balance_rounds} {
    break
  }
  if {$count > 0} {
    delay_ahead $fabric_root $count
  } else {
    delay_remove $fabric_root [expr {-$count}]
  }
  incr fabric_delay_buffers $count
  set last_lag $lag
}
puts [format "fab_clk delayed by %d buffers, core_clk mean arrival %.1f ps after fab_clk's" \
  $fabric_delay_buffers $lag]

# The delay buffers stand on the pins they delay until they are legalized.
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_balance.rpt
estimate_parasitics -global_routing
report_clock_regions $out_dir/clock_regions_global_route.rpt
puts [exec cat $out_dir/clock_regions_global_route.rpt]
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_regions $out_dir/clock_regions.rpt
puts [exec cat $out_dir/clock_regions.rpt]
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 > $out_dir/clock_skew_$corner.rpt
  report_clock_latency -clocks $clocks -scenes $corner -digits 1 > $out_dir/clock_latency_$corner.rpt
}
report_check_types -max_slew -scenes ss -violators > $out_dir/slew_after_tree.rpt

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the
# SDC measures once the tree is built.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $out_dir/timing_before_repair.rpt w]
puts $report [corner_slack ss max $clocks]
puts $report [corner_slack ff min $clocks]
close $report
puts [exec cat $out_dir/timing_before_repair.rpt]

# The repairs leave the tree alone, since a resized or swapped tree buffer
# undoes the balance. Clock gates stay free, because a dont-touch gate's
# enable input could not be buffered (RSZ-3006).
foreach inst $tree_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# TIMING REPAIR
# The tree's buffers and the moves since placement leave slews to mend first.
repair_design_both_modes

# Setup repair is bounded, since the placed netlist misses setup by far more
# than sizing and buffering can recover.
repair_timing -setup -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_timing_reports $out_dir $clocks
report_design_area
report_cell_usage -verbose -file $out_dir/cell_usage.rpt

write_db $out_dir/6_cts.odb
