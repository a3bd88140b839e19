# CLOCK TREE
set clock_layer M5
set clock_layers M4-M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 60
# Flat timing reads hold inside a block a few ps worse than the block alone,
# and the SRAMs need about 50 ps of hold at every corner.
set setup_margin 10
set hold_margin 15
