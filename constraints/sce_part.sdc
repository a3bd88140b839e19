if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set sce_mode $SIGNOFF_MODE
if {$sce_mode ni {func shift flow}} { error "SIGNOFF_MODE must be func, shift or flow, not $sce_mode" }

# CLOCKS
set clk_period [expr {$sce_mode eq "shift" ? 5000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# Every port is a flop at both ends. The top spends 650 ps on its own
# clock-to-output, its wire to the partition edge and the margin. That
# leaves 1111 - 650 = 461 ps, about 41% of the period, for the input
# buffer, the wire inside and the setup of the partition's flop, and the
# same for an output against the top's capture flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {$sce_mode eq "shift" ? 2000 : 650}]
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
