source [file join [file dirname [info script]] common.tcl]
load_stage global_place

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the SRAMs' unused
# write-data bits all hang on the one for 0: a net across every macro,
# which the global router could only lay over them on M2 and M4. Each
# load gets its own tie cell beside it.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} { repair_tie_fanout $port }

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
