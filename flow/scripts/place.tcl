source [file join [file dirname [info script]] common.tcl]
load_stage global_place

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
# At the top, repair can put a repeater over a partition, far from any row.
if {[info exists max_displacement]} {
  detailed_placement -max_displacement $max_displacement
} else {
  detailed_placement
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place
