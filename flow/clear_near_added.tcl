source flow/settings.tcl

set out_dir $build_dir/$::env(STAGE)
file mkdir $out_dir
read_db $::env(CLEAR_DB)
set block [ord::get_db_block]

# CELLS ADDED SINCE THE START
# Both stops of run 35's second round (DRT-1231) were at register D pins
# within 3 um of a hold buffer that the round had added, on nets that the
# round left alone and whose wires end on the pins' stored access points.
# Every kept wire on a cell that close to an added cell is therefore removed
# before routing, not after a stop that costs pin access and two iterations.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CLEAR_START_DB)
set start_block [[$start_db getChip] getBlock]
set added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [$start_block findInst [$inst getName]] ne "NULL"} {
    continue
  }
  lappend added [$inst getBBox]
}
odb::dbDatabase_destroy $start_db
if {[llength $added] == 0} {
  error "no cell was added since $::env(CLEAR_START_DB)"
}

set radius [ord::microns_to_dbu 3.0]
set windows {}
foreach box $added {
  lappend windows [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
    [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
}

set near_cells 0
set cleared 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr near_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}

set report [open $out_dir/cleared.rpt w]
puts $report "[llength $added] cells added since $::env(CLEAR_START_DB)"
puts $report "$near_cells cells within 3 um of them, $cleared kept wires on their pins removed"
close $report
puts [exec cat $out_dir/cleared.rpt]
write_db $out_dir/$::env(STAGE).odb
