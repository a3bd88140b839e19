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
