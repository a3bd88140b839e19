source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow $level route.tcl]
set ::clock_tree_built 1
# Repair here sees the corners that the level names (route.tcl). A level
# with a fast-corner hold stage (clock.tcl) starts from its database.
load_stage [expr {$hold_fast_stage ? "hold" : "cts"}] $route_corners
set_propagated_clock [all_clocks]

# NON-DEFAULT RULES
# The global router drops a congested net's rule and starts over, one net a
# round, which took longer than the routing itself. Only the trunk keeps it.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set keep 0
  foreach pattern $ndr_nets { if {[string match $pattern [$net getName]]} { set keep 1 } }
  if {!$keep} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule taken off $cleared nets"

# GLOBAL ROUTE
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
pin_access
# The rounds of rip-up are set per level (route.tcl): in the partition,
# nets from the macros' south band go round them to the north, and only
# enough rounds find those detours.
global_route -allow_congestion -congestion_iterations $route_iterations -verbose \
  -congestion_report_file [file join $build grt_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Against the global routes' parasitics, with the level's route_slew_margin
# (settings.tcl) where it names one.
set margin [expr {[info exists route_slew_margin] ? $route_slew_margin : $slew_margin}]
repair_design -slew_margin $margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [file join $build grt_congestion_design.rpt]
# Setup repair runs again on the routes that the first round's incremental
# route laid (route_setup_rounds, route.tcl). On R4's global route database a
# second round took the partition from -24.8 ps (TNS -254 ps) to -14.0 ps
# (TNS -110 ps) in 354 s on 4 threads, with 240 buffers, 119 resized cells and
# 22 clones.
set rounds [expr {[info exists route_setup_rounds] ? $route_setup_rounds : 1}]
for {set round 1} {$route_repair_timing && $round <= $rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  if {$round == $rounds} { repair_timing -hold -hold_margin $hold_margin }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $build grt_congestion_timing_$round.rpt]
  estimate_parasitics -global_routing
  puts "grt: after setup round $round"
  report_worst_slack -max
  report_tns
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage grt
