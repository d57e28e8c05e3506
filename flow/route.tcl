source flow/settings.tcl
source flow/slack.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/7_route
file mkdir $out_dir

# DESIGN
# The global-route stage's database, whose guides the router follows.
read_corner_libraries
read_db $build_dir/7_groute/7_groute.odb
if {![grt::have_routes]} {
  error "the global-route stage's database has no global routes"
}
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTING
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route DRC count $violations"

check_antennas -report_file $out_dir/antenna.rpt
report_design_area

# The routed database is written with its violations, so the later stages and
# sign-off can judge it. The count is kept beside it for the run record.
set report [open $out_dir/drc_count.rpt w]
puts $report "detailed route DRC count $violations"
close $report
write_db $out_dir/7_route.odb
