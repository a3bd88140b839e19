include = "signoff/sce_top.limits.toml"
design = "designs/sce_top.json"
patience = 4

[files]
synth = "build/flow/sce_top/synth.v"
odb = "build/flow/sce_top/final.odb"
gds = "build/flow/sce_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "sce_part"
lef = "build/flow/sce_part/sce_part.lef"
gds = "build/flow/sce_part/final.gds"
lib = { slow = "build/flow/sce_part/sce_part_slow.lib", typical = "build/flow/sce_part/sce_part_typical.lib", fast = "build/flow/sce_part/sce_part_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both reset pins reach only the reset synchronizers of their domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_handshake.acknowledge", "u_reset.u_apb_sync.stage2"]
reason = "four-phase request and acknowledge of the register handshake, and the APB reset seen by the core side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*", "u_handshake.response_*"]
reason = "handshake data is held from the request until the acknowledge returns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
