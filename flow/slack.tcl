# Worst and total slack of each clock at one corner, in ps, one line a clock.
proc corner_slack {corner path_delay clocks} {
  set lines {}
  foreach clock $clocks {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $corner -path_delay $path_delay -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [$path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-3s %-6s %-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $corner $check $clock \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }
  return [join $lines \n]
}

# Liberty of each corner, slow and fast unless named, as corners of the same
# name in lower case. The macros have only a typical view, which stands in
# at every corner. A session that times shift mode reads the flops and clock
# gates from copies whose clock-gate arcs carry no when condition (see
# icg_liberty.sed), since with scan_en held at 1 the timer drops the kit's
# first clock-to-output arc and leaves every gated register untimed.
proc read_corner_libraries {{corners {SS FF}} {seq_dir ""}} {
  global vt_tags macro_libs lib_dir
  define_corners {*}[string tolower $corners]
  suppress_message STA 1212
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] {
      if {$seq_dir ne ""} {
        set lib [string map [list $lib_dir/asap7sc7p5t_SEQ_ $seq_dir/asap7sc7p5t_SEQ_] $lib]
      }
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# Slack summary, clock skew and latency, and the worst paths of a stage.
proc stage_timing_reports {out_dir clocks} {
  set report [open $out_dir/timing_summary.rpt w]
  puts $report [corner_slack ss max $clocks]
  puts $report [corner_slack ff max $clocks]
  puts $report [corner_slack ss min $clocks]
  puts $report [corner_slack ff min $clocks]
  close $report
  puts [exec cat $out_dir/timing_summary.rpt]

  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -clocks $clocks -scenes $corner -digits 1
  }
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out_dir/setup_paths.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt
}

# Design repair with the mode ports free. The repair skips nets that case
# analysis holds constant, and scan_en and test_mode reach every scan flop,
# clock gate and reset gate, so their trees are repaired with the case lifted.
proc repair_design_both_modes {{wire_length ""}} {
  global max_fanout max_wire_length
  if {$wire_length eq ""} {
    set wire_length $max_wire_length
  }
  set_max_fanout $max_fanout [current_design]
  set mode_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $mode_ports
  repair_design -max_wire_length $wire_length
  set_case_analysis 0 $mode_ports
}
