source flow/settings.tcl

# The flow's Liberty views, written from the ECO's final database.
set_thread_count 3
set out_dir $build_dir/eco/5_final
set corner $::env(VIEW_CORNER)

# DESIGN
# One corner is loaded, since with several the fast view takes the slow
# clock-to-output.
suppress_message STA 1212
foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/eco_final.odb

# The outside driver is left out of the views, since write_timing_model
# counts the clock port's driving cell into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/eco_final_$corner.spef

# CLOCK PIN SLEW
set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "is_clock"]]
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set report [open $out_dir/clock_slew_$corner.rpt w]
puts $report [format "%s: worst clock pin slew %.1f ps at %s over %d pins" $corner $worst_slew $worst_pin \
  [llength $clock_pins]]
close $report
puts [exec cat $out_dir/clock_slew_$corner.rpt]

# TIMING VIEW
# The clock tree's latency is in the view, so the source latency is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/eco_final_$corner.lib
