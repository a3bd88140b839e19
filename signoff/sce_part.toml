include = "signoff/sce_part.limits.toml"
design = "designs/sce_part.json"

[files]
synth = "build/flow/sce_part/synth.v"
odb = "build/flow/sce_part/final.odb"
gds = "build/flow/sce_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sce_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_part.sdc"]

# STRUCTURE
# The read length in the header governs the beat count (rtl/part/sce_part.sv,
# the note under RESET), so the partition reads neither flag; the top drives
# them as the interface defines them.
[[allow]]
what = "unread_input"
names = ["seq_hdr", "seq_last"]
reason = "the partition counts beats from the read length in the header and reads neither flag"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# MERGED REGISTERS
[[retimed]]
registers = ["u_hash.forward_mask[0]", "u_hash.forward_mask[2]"]
reason = "the RTL writes each pair of forward_mask bits with one value, and synthesis merges bits 0 and 2 into bits 1 and 3"

# PARTITION BUDGETS
# Every port is a flop on both sides, and the top keeps 650 ps of the period
# for its own flop and the wire along the spine.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# BENCH RUNS
# The design's bench holds its limit of twelve runs, so the anchor-rate run is
# a second bench of the same testbench. make bench-part-8-lanes runs it at 8 lanes.
[[extra_bench]]
top = "sce_part_tb"
files = ["tb/sce_part_tb.sv"]
plusargs = ["+test=anchor_rate"]

# POWER
# macro_mw is added to each instance's own power from its Liberty view. Every
# fakeram view gives 2.55 mW with its clock running at 900 MHz (1.345 pJ a
# clock edge and 128.9 uW of leakage), so a 256x128 draws the 4 mW of the IR
# estimate. A 256x32 keeps its Liberty figure, which is above its 1.5 mW.
[power]
macro_mw.fakeram_256x128 = 1.45
