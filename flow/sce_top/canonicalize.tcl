# The netlist reader takes no parameters on an instance, and the partition
# is hardened with its defaults.
setparam -unset LANES t:sce_part
