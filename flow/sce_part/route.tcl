# GLOBAL ROUTE
set route_adjustment 0.2
set route_iterations 3
# No net keeps a non-default rule inside the partition.
set ndr_nets {}

# DETAILED ROUTE
# The partition's first pass is cut off here, and what is left is listed.
set route_end_iteration 20
