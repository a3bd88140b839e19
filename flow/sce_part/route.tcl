# GLOBAL ROUTE
set route_adjustment 0.2
# The macros block M1 to M4 in the south band, and nets from there to the
# east must go round them to the north. Three rounds of rip-up left 18,562
# overflows over the macros; thirty left none (trial of run P8).
set route_iterations 30
# Timing repair after global route. With the clock tree of clock leaves the
# partition reaches global route at about -86 ps, and repair there took it to
# -31 ps in its first three minutes (trial on run P11's global route). With
# the clustered tree of runs P8 to P10 it started from -255 ps and more and
# had not ended after 25 to 35 minutes, so it was off until then.
set route_repair_timing 1
# With SS and FF loaded, setup repair printed no row past its first in 12
# minutes (first try of run P11b), where the slow corner alone took 334 s.
# Hold at FF is left to the ECO stage.
set route_corners slow
# No net keeps a non-default rule inside the partition.
set ndr_nets {}

# DETAILED ROUTE
# The router's iterations count from 0, and it stops once none is left.
set route_end_iteration 30
# Two rounds of setup repair at global route (flow/scripts/grt.tcl).
set route_setup_rounds 2
