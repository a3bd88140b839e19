# GLOBAL ROUTE
set route_adjustment 0.2
set route_iterations 3
# Timing repair after global route took 25 minutes and moved setup only from
# -225 to -184 ps, so the partition's first pass leaves it out.
set route_repair_timing 0
# No net keeps a non-default rule inside the partition.
set ndr_nets {}

# DETAILED ROUTE
# The partition's first pass is cut off here, and what is left is listed.
set route_end_iteration 4
