source flow/settings.tcl
source flow/slack.tcl
set_thread_count $thread_count
set out_dir $build_dir/6_cts
file mkdir $out_dir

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
set clocks {core_clk fab_clk}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them far
# from their flops. Their clock pins are taken off before the tree is built
# and put back on the register tree below.
set macro_clock_pins {}
foreach cell [get_cells -filter "is_memory" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName] $pin]
    $iterm disconnect
  }
}
puts "[llength $macro_clock_pins] macro clock pins taken off the clock nets"

# CLOCK TREE
# No non-default rule on the tree's wires, since repair_timing on such a
# tree can stop with ODB-0445.
# The gated branches are balanced by levels against the free ones, which
# were 300 ps apart at FF after routing in the first full pass.
# Leaves are kept small: with the builder's own choice (20 sinks within 50 um)
# the far clock pins of run 10 saw up to 176 ps of slew at SS, and sign-off
# holds clock pins to 60 ps at TT.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -balance_levels -repair_clock_nets -apply_ndr none

# WIDE LEAVES
# The leaf clustering bounds only the register tree's own leaves. In run 15
# the gated trees and the deeper levels kept 324 clock nets whose sinks spread
# over more than 40 um, up to 225 um, and sign-off read up to 279 ps of slew
# at TT on 590 register clock pins, against 60 ps (run 18); the walkers'
# gated trees also kept leaves of up to 22 registers, and leaf buffers 80 um
# from their registers. On each clock net whose register clock pins and
# driver spread wider than the bound, or whose register clock pins number
# more than the leaf size, those pins are split into clusters of the leaf
# size and diameter, and each cluster gets a clock buffer of its own at its
# centre, so every register on such a net sees one more level and its own
# short leaf wire.
proc cluster_pins {pins diameter size} {
  # pins: list of {iterm x y}; first fit, in order of x
  set clusters {}
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin iterm x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] members x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $members] < $size && ($nx1 - $nx0) + ($ny1 - $ny0) <= $diameter} {
        lset clusters $i [list [concat $members [list $iterm]] $nx0 $ny0 $nx1 $ny1]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list [list $iterm] $x $y $x $y]
    }
  }
  return $clusters
}

proc split_wide_clock_leaves {block registers buffer_name span diameter size} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![dict exists $registers [[$iterm getInst] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $pins] < 2} {
      continue
    }
    # The driver counts into the spread: the tree builder leaves some leaf
    # buffers 80 um from a tight group of registers.
    set box [[$net getFirstOutput] getBBox]
    set xs [concat [lmap pin $pins {lindex $pin 1}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set ys [concat [lmap pin $pins {lindex $pin 2}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent <= $span && [llength $pins] <= $size} {
      continue
    }
    foreach cluster [cluster_pins $pins $diameter $size] {
      lassign $cluster members x0 y0 x1 y1
      set buffer [odb::dbInst_create $block $master clock_leaf_buffer_$buffers]
      set leaf [odb::dbNet_create $block clock_leaf_$buffers]
      $leaf setSigType CLOCK
      $buffer setLocation [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf
      }
      incr buffers
    }
    incr nets
  }
  return [list $nets $buffers]
}

# MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the input of the nearest leaf buffer of the register tree, so it is clocked
# with the registers around it. Hung straight on the leaves, two banks to a
# buffer and fed from leaves 100 to 150 um away, the east banks were clocked
# up to 180 ps after the mean register in the first full pass.
proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach load [$output getITerms] {
        if {[dict exists $::register_insts [[$load getInst] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend nets $output
    }
  }
  return $leaves
}

proc distance {inst iterm} {
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set dx [expr {([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2}]
  return [expr {abs($dx) + abs($dy)}]
}

# Clock gates hang on the same tree and macros are left out, so only flops
# make a leaf.
set register_insts {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set register_insts [$inst getName] 1
  }
}

lassign [split_wide_clock_leaves $block $register_insts $clock_buffer $clock_leaf_span \
  $sink_cluster_diameter $sink_cluster_size] split_nets split_buffers
puts "$split_nets clock nets wider than $clock_leaf_span um split, $split_buffers leaf buffers added"
global_connect

set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set index 0
dict for {macro_name entries} $macro_pins {
  lassign [lindex $entries 0] iterm net_name
  set ranked [lsort -integer -index 0 [lmap leaf [leaf_buffers [$block findNet $net_name]] {
    list [distance $leaf $iterm] $leaf
  }]]
  if {![llength $ranked]} {
    error "no leaf buffer on the $net_name tree for $macro_name"
  }
  lassign [lindex $ranked 0] length nearest

  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  $clock_net setSigType CLOCK
  $buffer setLocation $buffer_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  dict set macro_buffers $macro_name [list $buffer [lmap entry $entries {lindex $entry 2}] \
    [expr {double($length) / $dbu}] [$nearest getName]]
  incr index
}
global_connect

# EARLY MACRO CLOCKS
# A macro clocked after the registers' mean arrival at SS has its buffer fed
# one level further up the tree, round by round. The record banks' read data
# then leaves earlier into the walkers' chase, and the SRAM input hold eases.
proc macro_clock_arrival {pins} {
  sta::worst_slack_cmd max
  set latest -1e9
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk ss]} {
      error "no core_clk arrival at [sta::get_full_name $pin]"
    }
    set latest [expr {max($latest, [sta::time_sta_ui [dict get $arrivals core_clk ss]])}]
  }
  return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk ss]
set macro_levels {}
set settled {}
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  set raised {}
  dict for {macro_name entry} $macro_buffers {
    lassign $entry buffer pins
    if {[dict exists $settled $macro_name]} {
      continue
    }
    set arrival [macro_clock_arrival $pins]
    set feed [[$buffer findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$arrival <= $register_mean || $driver eq "NULL"} {
      dict set settled $macro_name 1
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    dict set raised $macro_name [list $feed $arrival]
  }
  if {![dict size $raised]} {
    break
  }
  estimate_parasitics -placement

  # A raise that brings the clock no earlier, because the wire to the higher
  # level outweighs the level, is taken back.
  set reverted 0
  dict for {macro_name before} $raised {
    lassign [dict get $macro_buffers $macro_name] buffer pins
    lassign $before feed arrival
    if {[macro_clock_arrival $pins] < $arrival} {
      dict incr macro_levels $macro_name
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    dict set settled $macro_name 1
    incr reverted
  }
  if {$reverted} {
    estimate_parasitics -placement
  }
}

# LATE MACROS
# The east bank group holds no flops, so its macros' nearest leaves are 100 to
# 160 um away and the feed wire alone makes them late. Such a macro is fed
# from the first tree level whose output leads the registers' mean by the
# wire's allowance, through repeaters placed along the feed wire. A second
# pass takes the macros that the first pass's new loads made late.
set refed {}
set feed_index 0
for {set pass 0} {$pass < $macro_feed_passes} {incr pass} {
  dict for {macro_name entry} $macro_buffers {
    lassign $entry buffer pins
    if {$macro_name in $refed || [macro_clock_arrival $pins] <= $register_mean + $macro_clock_tolerance} {
      continue
    }
    set net [[$buffer findITerm A] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set driver_arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$driver_pin vertices] 0] rise] core_clk ss]]
      if {$driver_arrival <= $register_mean - $macro_feed_lead} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
      continue
    }

    # Repeaters every reach along the feed wire, from the tree level to the
    # macro's own buffer.
    set from [[$driver getInst] getLocation]
    set to [$buffer getLocation]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set repeaters [expr {int($length / ($clock_wire_reach * $dbu))}]
    set feed $net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set repeater [odb::dbInst_create $block $buffer_master macro_feed_buffer_$feed_index]
      set repeated [odb::dbNet_create $block macro_feed_$feed_index]
      $repeated setSigType CLOCK
      $repeater setLocation [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $repeated
      set feed $repeated
      incr feed_index
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    lappend refed $macro_name
  }
  global_connect
  estimate_parasitics -placement
}

puts "[llength $refed] late macros fed from higher in the tree: $refed"

set report [open $out_dir/macro_clocks.rpt w]
puts $report [format "registers' mean core_clk arrival at SS %.1f ps" $register_mean]
dict for {macro_name entry} $macro_buffers {
  lassign $entry buffer pins length leaf
  set levels [expr {[dict exists $macro_levels $macro_name] ? [dict get $macro_levels $macro_name] : 0}]
  set refeed [expr {$macro_name in $refed ? "refed" : ""}]
  puts $report [format "%-48s %-24s %6.1f um from %-32s raised %d %-5s arrival %6.1f ps" $macro_name \
    [$buffer getName] $length $leaf $levels $refeed [macro_clock_arrival $pins]]
}
close $report

# TREE REPORTS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 > $out_dir/clock_skew_$corner.rpt
  report_clock_latency -clocks $clocks -scenes $corner -digits 1 > $out_dir/clock_latency_$corner.rpt
}
report_check_types -max_slew -scenes ss -violators > $out_dir/slew_after_tree.rpt

# FABRIC CLOCK LATENCY
# In shift mode one clock drives both trees, so every fabric-to-core path sees
# the difference of their insertion delays as hold skew (-246 ps in the first
# full pass). Buffers at the fabric tree's root bring its mean arrival at SS
# to the core tree's, one at a time, until the two means lie within half a buffer.
set port_net [[$block findBTerm fab_clk] getNet]
set port_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set delay_x [expr {[$port_box xMax] / double($dbu) + 3.0}]
set delay_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set fabric_delay_buffers 0
set lag [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival fab_clk ss]}]
while {$lag > $fabric_delay_step / 2} {
  insert_buffer -net [$port_net getName] -buffer_cell $fabric_delay_buffer \
    -location [list $delay_x $delay_y] -buffer_name fabric_clock_delay_$fabric_delay_buffers
  incr fabric_delay_buffers
  estimate_parasitics -placement
  set new_lag [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival fab_clk ss]}]
  if {$new_lag >= $lag} {
    error "a delay buffer on fab_clk did not reduce its lag behind core_clk ($lag ps, then $new_lag ps)"
  }
  set lag $new_lag
}
puts [format "fab_clk delayed by %d buffers, core_clk mean arrival %.1f ps after fab_clk's" \
  $fabric_delay_buffers $lag]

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
