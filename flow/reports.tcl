source flow/settings.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $thread_count}]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set spef $::env(REPORT_SPEF)
set out_dir $::env(REPORT_DIR)
set prefix $out_dir/timing_${mode}_$corner
file mkdir $out_dir

# DESIGN
# The sequential cells come from the copies whose clock gates pass an edge
# with ENA or SE held at 1, without which shift mode leaves every gated
# register untimed.
suppress_message STA 1212
foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(VIEW_SEQ_DIR)/[file tail $lib]
  }
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# CONSTRAINTS
# The port budgets take their reference register when the SDC is read, so the
# SPEF is read before it. It is read again afterwards, since the timer keeps
# the reduced nets it built for the arrivals and misses the SDC's loads.
read_spef $spef
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# SLACK SUMMARY
set summary [open $prefix.rpt w]
puts $summary [format "%-6s %-5s %-6s %-24s %10s %12s %9s" mode corner check group "worst ps" "TNS ps" failing]
set rows 0
foreach path_delay {max min} {
  set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
  foreach group [lsort [sta::path_group_names]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $path_delay -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} continue
    puts $summary [format "%-6s %-5s %-6s %-24s %10.1f %12.1f %9d" $mode $corner $check $group $worst $total $failing]
    incr rows
  }
}
if {$rows == 0} {
  error "no timed path in mode $mode at $corner"
}

# CLOCK ARRIVAL
# Mean register arrival as the port budgets count it, and the register that
# the SDC took as its reference.
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "clock $clock reaches no register through a propagated tree"
  }
  puts $summary [format "%-6s %-5s clock  %-24s mean register arrival %7.1f ps" $mode $corner $clock $mean]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $summary [format "%-6s %-5s clock  %-24s reference pin %s" $mode $corner $clock $pin]
}
close $summary
puts [exec cat $prefix.rpt]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > ${prefix}_hold.rpt
