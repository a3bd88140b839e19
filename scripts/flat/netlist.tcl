source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
set_thread_count 4
set stage $::env(SCE_STAGE)
set out_dir $::env(FLAT_OUT)
load_stage $stage slow

# NETLIST AND ESTIMATED PARASITICS
# Placement estimates stand in for extraction until the routed SPEF exists.
write_verilog [file join $out_dir $level.v]
estimate_parasitics -placement -spef_file [file join $out_dir $level.spef]
