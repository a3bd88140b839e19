# GLOBAL ROUTE
set route_adjustment 0.2
# No net keeps a non-default rule inside the partition.
set ndr_nets {}
