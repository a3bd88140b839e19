source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
set_thread_count 4

set stage [expr {[info exists ::env(SCE_STAGE)] ? $::env(SCE_STAGE) : "place"}]
load_stage $stage

set output [file join $root build checks_sim $level.v]
write_verilog $output
puts "netlist: $output from $stage.odb"
