source flow/settings.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $thread_count}]
set out_dir $build_dir/8_final
set corner $::env(VIEW_CORNER)

# The final stage's database and files unless another database is named,
# as for the hand-off views of each level.
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$out_dir/8_final.odb"}]
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$out_dir/8_final_$corner.spef"}]
set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$out_dir/8_final_$corner.lib"}]
set slew_report [file rootname $view_lib]_clock_slew.rpt
if {![info exists ::env(VIEW_LIB)]} {
  set slew_report $out_dir/clock_slew_$corner.rpt
}

# DESIGN
# One corner is loaded, since with several the fast view takes the slow
# clock-to-output. With VIEW_SEQ_DIR the sequential cells come from the
# copies there, whose clock gates pass an edge with ENA or SE held at 1.
suppress_message STA 1212
foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] {
  if {[info exists ::env(VIEW_SEQ_DIR)] && [string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(VIEW_SEQ_DIR)/[file tail $lib]
  }
  read_liberty $lib
}
read_db $view_db

# SDC OF ONE MODE
# A session with VIEW_SDC set writes that mode's constraints as the
# database reads them, with the port budgets' reference registers, and
# nothing else. The SPEF comes first, since the SDC picks those registers
# from the clock arrivals when it is read.
if {[info exists ::env(VIEW_SDC)]} {
  read_spef $view_spef
  set ::clock_tree_built 1
  read_sdc sdc/$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(VIEW_SDC)

  # write_sdc gives the macros' derates in an order that changes from run to
  # run, so they are sorted to let the kept copy be rebuilt exactly.
  set stream [open $::env(VIEW_SDC)]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set derates [lsearch -all -inline -glob $lines "set_timing_derate -cell_delay *"]
  set first [lsearch -glob $lines "set_timing_derate -cell_delay *"]
  set last [expr {$first + [llength $derates] - 1}]
  if {$first >= 0 && [lsearch -glob [lrange $lines $last+1 end] "set_timing_derate -cell_delay *"] >= 0} {
    error "the macros' derates in $::env(VIEW_SDC) are not one block"
  }
  if {$first >= 0} {
    set lines [lreplace $lines $first $last {*}[lsort $derates]]
  }
  set stream [open $::env(VIEW_SDC) w]
  puts $stream [join $lines \n]
  close $stream
  exit
}

# The outside driver is left out of the views, since write_timing_model
# counts the clock port's driving cell into every arc.
proc set_driving_cell {args} {}
read_spef $view_spef
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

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
set report [open $slew_report w]
puts $report [format "%s: worst clock pin slew %.1f ps at %s over %d pins" $corner $worst_slew $worst_pin \
  [llength $clock_pins]]
close $report
puts [exec cat $slew_report]

# TIMING VIEW
# The clock tree's latency is in the view, so the source latency is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_lib
