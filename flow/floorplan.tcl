source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/2_floorplan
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
read_verilog $build_dir/1_synth/1_synth.v
link_design $design
read_sdc sdc/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc area_of {kind} {
  global block
  set total 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] == ($kind eq "macros")} {
      set total [expr {$total + [master_area [$inst getMaster]]}]
    }
  }
  return $total
}

set synth_cell_area [area_of cells]
set macro_area [area_of macros]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en and SI
# on its own QN until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  incr scan_count
}

# OUTLINE
# Utilization is standard-cell and macro area over core area. The core was
# sized from the netlist with its scan flops at 48% and fixed at RTL freeze,
# so later netlists keep it and only report the size they would give.
set cell_area [area_of cells]
set core_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set derived_height [expr {round(sqrt($core_area / $aspect_ratio) / $outline_grid) * $outline_grid}]
set derived_width [expr {round($core_area / $derived_height / 0.432) * 0.432}]
puts [format "this netlist at %.0f%% would give a core of %.3f x %.3f um" $target_utilization $derived_width $derived_height]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

puts [format "synthesized cell area %.1f um2, with scan flops %.1f um2 (%d flops)" $synth_cell_area $cell_area $scan_count]
puts [format "macro area %.1f um2" $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Macros are found by master and ordered by the first index in their
# instance name (bank, state macro or deadline macro number).
proc macros_of {master} {
  global block
  set indexed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      error "no index in macro name [$inst getName]"
    }
    lappend indexed [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]
}

proc snap {value} {
  return [expr {round($value / 0.108) * 0.108}]
}

# place_macro rounds a macro's origin up to the next one that puts its pins
# on the M4 tracks (48 nm apart), so a north macro is asked for 47 nm lower.
set north_y [expr {$core_uy - 0.047}]
set south_y $core_ly

set banks [macros_of fakeram_256x64]
set state_macros [macros_of fakeram_256x128]
set deadline_macros [macros_of fakeregfile_64x64]
if {[llength $banks] != 16 || [llength $state_macros] != 4 || [llength $deadline_macros] != 4} {
  error "expected 16 record, 4 state and 4 deadline macros"
}

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set state_master [[ord::get_db] findMaster fakeram_256x128]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
set deadline_master [[ord::get_db] findMaster fakeregfile_64x64]
set deadline_width [expr {[$deadline_master getWidth] / double($dbu)}]
set deadline_height [expr {[$deadline_master getHeight] / double($dbu)}]

# Each bank group is two rows of two mirrored pairs. An MY bank and an R0
# bank face their pins across a shared channel for both arbiters and engines.
# Pairs stand back to back at twice the halo, so no row is left between them.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set group_width [expr {2 * $pair_width + 2 * $macro_halo}]
set west_group_x [expr {$core_lx + $west_end_width}]
set east_group_x [expr {$core_ux - $group_width}]

# Banks 0 to 7 go west and 8 to 15 east, so bank bit 3 picks the group.
# Allocation rotates over all banks and walkers read them alike, so no bank
# gains from sitting nearer the hub.
foreach bank $banks {
  regexp {\[([0-9]+)\\?\]} $bank -> index
  set group_x [expr {$index < 8 ? $west_group_x : $east_group_x}]
  set column [expr {$index % 4}]
  set pair [expr {$column / 2}]
  set x [expr {$group_x + $pair * ($pair_width + 2 * $macro_halo)}]
  if {$column % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $bank_width + $bank_channel}]
  }
  set y [expr {($index % 8) < 4 ? $north_y - $bank_height : $south_y}]
  place_macro -macro_name $bank -location [list [snap $x] $y] -orientation $orientation
}

# The four state macros stand flush south as two mirrored pairs in the middle
# of the hub, with the pipeline in their channels and between the pairs.
set hub_x0 [expr {$west_group_x + $group_width}]
set hub_x1 $east_group_x
set hub_center [expr {($hub_x0 + $hub_x1) / 2}]
set state_center [expr {$hub_center + $state_offset}]
set state_pair_width [expr {2 * $state_width + $state_channel}]
set state_x [list \
  [expr {$state_center - $state_pair_gap / 2 - $state_pair_width}] \
  [expr {$state_center - $state_pair_gap / 2 - $state_width}] \
  [expr {$state_center + $state_pair_gap / 2}] \
  [expr {$state_center + $state_pair_gap / 2 + $state_width + $state_channel}]]
foreach macro $state_macros x $state_x orientation {MY R0 MY R0} {
  place_macro -macro_name $macro -location [list [snap $x] $south_y] -orientation $orientation
}

# The deadline macros sit at the west end in two columns facing a channel,
# one north and one south in each, with their backs to the west bank group.
set deadline_x1 [expr {$west_group_x - 2 * $macro_halo - $deadline_width}]
set deadline_x0 [expr {$deadline_x1 - $deadline_channel - $deadline_width}]
foreach macro $deadline_macros x [list $deadline_x0 $deadline_x0 $deadline_x1 $deadline_x1] \
    y [list [expr {$north_y - $deadline_height}] $south_y [expr {$north_y - $deadline_height}] $south_y] \
    orientation {MY MY R0 R0} {
  place_macro -macro_name $macro -location [list [snap $x] $y] -orientation $orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PLACEMENT BLOCKAGES
# The crossbar trunk runs between the bank rows, so that channel is kept
# free of logic. The blockages are soft, since repair buffers may still go
# there, and a partial one would fail the placement check on its taps.
foreach group_x [list $west_group_x $east_group_x] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($group_x * $dbu)}] [expr {round(($core_ly + $bank_height + $macro_halo) * $dbu)}] \
    [expr {round(($group_x + $group_width) * $dbu)}] [expr {round(($core_uy - $bank_height - $macro_halo) * $dbu)}]]
  $blockage setSoft
}

# PINS
# Each interface sits on its edge over the unit that uses it: the send path
# and request FIFO under the north edge, the ack dispatcher
# west of the state macros on the south edge, beside the walkers that it
# serves, and AHB, clocks, resets and scan on the west.
set send_region [format "top:%.2f-%.2f" [expr {$hub_x0 + 10}] [expr {$hub_center - 5}]]
set request_region [format "top:%.2f-%.2f" [expr {$hub_center + 5}] [expr {$hub_x1 - 10}]]
set ack_x1 [expr {[lindex $state_x 0] - 2 * $macro_halo - $ack_pin_clearance}]
set ack_region [format "bottom:%.2f-%.2f" [expr {$ack_x1 - $ack_pin_span}] $ack_x1]
set regions [dict create snd_* $send_region lrq_* $request_region ack_* $ack_region]

foreach {pattern edge} $pin_edges {
  set region [expr {[dict exists $regions $pattern] ? [dict get $regions $pattern] : "$edge:*"}]
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

# TAPS
# Rows are cut at the macro halo, which is the keep-out around every macro.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORTS
set report [open $out_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_lx $core_ly]
puts $report [format "synthesized cell area %.1f um2, with scan flops %.1f um2, %d scan flops" \
  $synth_cell_area $cell_area $scan_count]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "utilization %.2f%% (cells and macros over core, taps excluded)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "hub %.2f to %.2f um, west group at %.2f, east group at %.2f" \
  $hub_x0 $hub_x1 $west_group_x $east_group_x]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-56s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report
puts [exec cat $out_dir/floorplan.rpt]

write_db $out_dir/2_floorplan.odb
