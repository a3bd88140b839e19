source [file join [file dirname [info script]] common.tcl]
source [file join $root flow $level clock.tcl]
# HOLD AT THE FAST CORNER
# Hold repair with FF alone loaded, in a session of its own, on the clock-tree
# database. With SS and FF loaded together, repair at global route printed
# no row in 12 minutes (run P11b), and on the routed database it made no move
# in ten minutes (flow/README.rst). On P11b's clock-tree database with FF
# alone it took the partition from -22.2 ps (TNS -3,203 ps, 10,417
# endpoints) to +0.7 ps with 10,603 buffers in 138 s on 3 threads
# (runs/r1_release_attempt.rst). Setup at SS is repaired again at global
# route, which loads SS alone.
set ::clock_tree_built 1
load_stage cts fast
# The tree's wires are estimated on its own layer, as the tree stage built
# them (flow/scripts/cts.tcl), not on the platform's default clock RC.
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
# A level may raise the resizer's buffer limit (hold_buffer_percent). At
# the limit the resizer stops with RSZ-0060, which ends the repair here and
# leaves the buffers it placed; the logs and sign-off show what is left.
set buffer_options {}
if {[info exists hold_buffer_percent]} { set buffer_options [list -max_buffer_percent $hold_buffer_percent] }
if {[catch {repair_timing -hold -hold_margin $hold_margin {*}$buffer_options} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "hold: stopped at the buffer limit: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max
save_stage hold
