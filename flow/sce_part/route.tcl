# GLOBAL ROUTE
set route_adjustment 0.2
