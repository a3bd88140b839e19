source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fillers.tcl]
source [file join $root flow $level clock.tcl]
source [file join $root flow $level route.tcl]
set ::clock_tree_built 1
load_stage grt_hold
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set route_arguments [list -output_drc [file join $build route_drc.rpt] \
  -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Each round of diodes needs another detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $build route_antennas.rpt]

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage route
