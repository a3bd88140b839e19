# GLOBAL ROUTE
set route_adjustment 0.2
set route_iterations 3
set route_repair_timing 1
# The trunk from the clk pin to the first branches keeps its double width and spacing.
set ndr_nets {clk clknet_0_clk clknet_1_*_clk}

# DETAILED ROUTE
# Cut off for the first pass; what is left is listed.
set route_end_iteration 10
