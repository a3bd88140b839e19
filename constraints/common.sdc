# MODE
# The flow mode times the functional clocks with both test ports free.
if {$sce_mode ne "flow"} {
  # Scan is held off in the functional mode and held in shift in the shift mode.
  set_case_analysis [expr {$sce_mode eq "shift"}] [get_ports scan_en]
  # Test mode selects the reset bypass and the clock gates' test enable only in the shift mode.
  set_case_analysis [expr {$sce_mode eq "shift"}] [get_ports test_mode]
} else {
  # Both test ports reach every flop and change only between shift and
  # capture, so the flow gives their trees four core cycles, as in shift.
  set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode}]
  # The hold check stays at the launching edge.
  set_multicycle_path 3 -hold -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
# A timing model written with a port driver counts it into every arc.
if {![info exists ::sce_ideal_ports]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
