# GLOBAL ROUTE
set route_adjustment 0.2
set route_iterations 3
set route_repair_timing 1
# With the fast corner loaded too, hold repair at the top found 9,707
# endpoints and had taken TNS only from -31.6 to -26.4 ns after 40 minutes
# (first try of run T6), so it was stopped. The top repairs at SS alone.
set route_corners slow
# The trunk from the clk pin to the H legs keeps its double spacing.
set ndr_nets {clk clknet_trunk_* clknet_leg_*}

# DETAILED ROUTE
# The router's iterations count from 0, and it stops once none is left.
# Run T5 ended with none after seven.
set route_end_iteration 30
# Two rounds of setup repair at global route (flow/scripts/grt.tcl).
set route_setup_rounds 2

# ECO (flow/scripts/eco_buffer.tcl)
# Small synthesis buffers on failing setup paths at SS are sized up where
# their output net has a load pin over 60 ps of slew: closure run R7's last
# path ran through eight BUFx2 and BUFx3 at 75 to 145 ps.
set eco_size_master BUFx6f_ASAP7_75t_L
set eco_size_from {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set eco_size_slew 0.06
# Register data pins under 5 ps of hold at FF alone get BUFx2 cells, one for
# each 6 ps of the miss, where setup at SS keeps 40 ps. Flat timing read FF
# hold about 1 ps worse than the top alone in R7 (-3.9 against -2.9 ps).
set eco_hold_master BUFx2_ASAP7_75t_L
set eco_hold_target 5.0
set eco_hold_step 6.0
set eco_hold_setup_margin 40.0
