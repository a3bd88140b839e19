source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow $level route.tcl]
# HOLD AT THE FAST CORNER AFTER GLOBAL ROUTE
# Setup repair at global route (grt.tcl, slow corner alone) shortens paths
# that the hold stage had repaired at FF: it moves a register's heavy loads
# behind a new buffer, and the register's own next path gets faster. In run
# R4 the clock-to-output of u_anchor.write_data[46] fell from 59.2 ps (13.9 fF)
# at the hold stage to 40.2 ps (4.1 fF) at global route, and the write data
# into store macro 3 went from +11.2 ps of hold at FF to -12.9 ps there and
# -18.8 ps at sign-off (17 SRAM write-data pins). This stage repairs hold again
# with FF alone loaded, on the global routes' parasitics, and routes the new
# buffers' nets in the global router's incremental mode.
set ::clock_tree_built 1
load_stage grt fast
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
set buffer_options {}
if {[info exists hold_buffer_percent]} { set buffer_options [list -max_buffer_percent $hold_buffer_percent] }
if {[catch {repair_timing -hold -hold_margin $route_hold_margin {*}$buffer_options} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "grt_hold: stopped at the buffer limit: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $build grt_hold_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
report_worst_slack -max
save_stage grt_hold
