# Every cell's master, taken before an ECO's edits.
proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# New and resized cells are legalized with every other cell locked.
# Unlocked, legalization nudged all 144,028 cells of run 10, and every net
# would have been routed again.
proc legalize_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] \
        && [dict get $cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The repairs on a routed database leave the clock tree alone. In run 24 the
# setup repair swapped clock buffers to SLVT, the swapped cells' nets lost
# their wires, and routed again they ran two to three times as long
# (clknet_1_1_1_core_clk from 62 to 182 um), which cost 149 ps of hold at FF.
# Clock gates stay free, since a dont-touch cell's enable input could not be
# buffered (RSZ-3006), and the kit's clock gates are all on the dont-use list.
proc keep_clock_tree {} {
  # global_connect skips dont-touch cells (ODB-0383), and the fabric clock's
  # delay buffers come from the tree stage without supplies, so they are
  # connected first (26 supply pins left open in run 25).
  global_connect
  set nets 0
  set cells 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock_only 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ([$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK")} {
          set clock_only 0
        }
      }
      $inst setDoNotTouch $clock_only
      incr cells $clock_only
    }
  }
  puts "clock tree kept: $nets nets, $cells buffers"
}
