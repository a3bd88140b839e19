# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# A pair beside each macro and partition where the rails would run over 2 um
# to the nearest pair (flow/scripts/rail_ends.tcl).
source [file join $root flow scripts rail_ends.tcl]
rail_end_stripes core 0.12 0.072 5.4 0.3 2.0 0.5 0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITIONS
# The partition's supply pins are its M5 straps, reached from the M6 straps above.
# The core grid keeps pdn_partition_halo um from a partition, less than the
# rows' halo: with the rows' own 2.16 um, the M5 stripes in the channel between
# the north and south rows stopped short of the channel's outer rails, which
# were fed only from the spine, 220 um away (run R3: 15.8 mV, 2.26% against
# 2.25%, at y = 176.31 um).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $hard_blocks \
  -halo [list $pdn_partition_halo $pdn_partition_halo $pdn_partition_halo $pdn_partition_halo]
add_pdn_connect -grid partition -layers {M5 M6}
