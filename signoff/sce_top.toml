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

# STRUCTURE
# Each constant follows from the interface (doc/interface.rst, Top ports) and
# the index record format (doc/spec.rst): keep is all ones, reads are INCR
# bursts of 16-byte beats at 32-byte aligned addresses below 2^38 (a 32-bit
# address in 32-byte units), and a read is 2 or at most 8 beats (a record,
# or up to four blocks of eight positions).
[[allow]]
what = "constant_output"
names = ["m_chain_tkeep", "m_idx_arsize", "m_idx_arburst",
         "m_idx_araddr[0]", "m_idx_araddr[1]", "m_idx_araddr[2]", "m_idx_araddr[3]", "m_idx_araddr[4]",
         "m_idx_araddr[38]", "m_idx_araddr[39]",
         "m_idx_arlen[0]", "m_idx_arlen[3]", "m_idx_arlen[4]", "m_idx_arlen[5]", "m_idx_arlen[6]", "m_idx_arlen[7]"]
reason = "fixed by the interface: keep all ones, INCR bursts of 16-byte beats, 32-byte aligned addresses below 2^38, odd lengths up to 7"

# The read stream's length field decides where each read ends, an APB access
# is word-aligned, and RRESP tells OKAY from an error by its upper bit.
[[allow]]
what = "unread_input"
names = ["s_read_tkeep", "s_read_tlast", "apb_paddr[0]", "apb_paddr[1]", "m_idx_rresp[0]"]
reason = "ignored by the interface: keep and last of the read stream, byte address bits 1:0, and RRESP bit 0 (EXOKAY is taken as OKAY)"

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
reason = "both reset pins reach no register but the reset synchronizers of their domains, and rst_n also gates the m_idx_arvalid and m_chain_tvalid output ports"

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

# BENCH RUNS
# The design's bench holds its limit of twelve runs, so these runs are a second bench of the
# same testbench: low anchors per access, bucket pairs of one cache row, rest lists across 4 KB
# pages, a header held while the staging table is full, and valids held through a reset.
[[extra_bench]]
top = "sce_top_tb"
files = ["tb/sce_top_tb.sv"]
plusargs = ["+test=sparse", "+test=bank_pairs", "+test=rest_pages", "+test=held_header",
            "+test=reset_valid"]

# POWER
# macro_mw is added to each instance's own power from its Liberty view. Every
# fakeram view gives 2.55 mW with its clock running at 900 MHz (1.345 pJ a
# clock edge and 128.9 uW of leakage), so a 256x256 draws the 7 mW and a
# 2048x39 the 6 mW of the IR estimate. A partition draws its own run's power.
[power]
macro_mw.fakeram7_256x256 = 4.45
macro_mw.fakeram7_2048x39 = 3.45
# BUMP SOURCES
# Written by make bump-sources (scripts/bump_sources.tcl) from the top's grid.
sources.VDD = [
  ["M9", 30.864, 7.160],
  ["M9", 30.864, 9.160],
  ["M9", 30.864, 11.160],
  ["M9", 30.864, 13.160],
  ["M9", 30.864, 15.160],
  ["M9", 30.864, 17.160],
  ["M9", 30.864, 19.160],
  ["M9", 30.864, 21.160],
  ["M9", 30.864, 23.160],
  ["M9", 30.864, 57.160],
  ["M9", 30.864, 59.160],
  ["M9", 30.864, 61.160],
  ["M9", 30.864, 63.160],
  ["M9", 30.864, 65.160],
  ["M9", 30.864, 67.160],
  ["M9", 30.864, 69.160],
  ["M9", 30.864, 71.160],
  ["M9", 30.864, 73.160],
  ["M9", 30.864, 107.160],
  ["M9", 30.864, 109.160],
  ["M9", 30.864, 111.160],
  ["M9", 30.864, 113.160],
  ["M9", 30.864, 115.160],
  ["M9", 30.864, 117.160],
  ["M9", 30.864, 119.160],
  ["M9", 30.864, 121.160],
  ["M9", 30.864, 123.160],
  ["M9", 30.864, 157.160],
  ["M9", 30.864, 159.160],
  ["M9", 30.864, 161.160],
  ["M9", 30.864, 163.160],
  ["M9", 30.864, 165.160],
  ["M9", 30.864, 167.160],
  ["M9", 30.864, 169.160],
  ["M9", 30.864, 171.160],
  ["M9", 30.864, 173.160],
  ["M9", 30.864, 207.160],
  ["M9", 30.864, 209.160],
  ["M9", 30.864, 211.160],
  ["M9", 30.864, 213.160],
  ["M9", 30.864, 215.160],
  ["M9", 30.864, 217.160],
  ["M9", 30.864, 219.160],
  ["M9", 30.864, 221.160],
  ["M9", 30.864, 223.160],
  ["M9", 30.864, 257.160],
  ["M9", 30.864, 259.160],
  ["M9", 30.864, 261.160],
  ["M9", 30.864, 263.160],
  ["M9", 30.864, 265.160],
  ["M9", 30.864, 267.160],
  ["M9", 30.864, 269.160],
  ["M9", 30.864, 271.160],
  ["M9", 30.864, 273.160],
  ["M9", 30.864, 307.160],
  ["M9", 30.864, 309.160],
  ["M9", 30.864, 311.160],
  ["M9", 30.864, 313.160],
  ["M9", 30.864, 315.160],
  ["M9", 30.864, 317.160],
  ["M9", 30.864, 319.160],
  ["M9", 30.864, 321.160],
  ["M9", 30.864, 323.160],
  ["M9", 80.864, 7.160],
  ["M9", 80.864, 9.160],
  ["M9", 80.864, 11.160],
  ["M9", 80.864, 13.160],
  ["M9", 80.864, 15.160],
  ["M9", 80.864, 17.160],
  ["M9", 80.864, 19.160],
  ["M9", 80.864, 21.160],
  ["M9", 80.864, 23.160],
  ["M9", 80.864, 57.160],
  ["M9", 80.864, 59.160],
  ["M9", 80.864, 61.160],
  ["M9", 80.864, 63.160],
  ["M9", 80.864, 65.160],
  ["M9", 80.864, 67.160],
  ["M9", 80.864, 69.160],
  ["M9", 80.864, 71.160],
  ["M9", 80.864, 73.160],
  ["M9", 80.864, 107.160],
  ["M9", 80.864, 109.160],
  ["M9", 80.864, 111.160],
  ["M9", 80.864, 113.160],
  ["M9", 80.864, 115.160],
  ["M9", 80.864, 117.160],
  ["M9", 80.864, 119.160],
  ["M9", 80.864, 121.160],
  ["M9", 80.864, 123.160],
  ["M9", 80.864, 157.160],
  ["M9", 80.864, 159.160],
  ["M9", 80.864, 161.160],
  ["M9", 80.864, 163.160],
  ["M9", 80.864, 165.160],
  ["M9", 80.864, 167.160],
  ["M9", 80.864, 169.160],
  ["M9", 80.864, 171.160],
  ["M9", 80.864, 173.160],
  ["M9", 80.864, 207.160],
  ["M9", 80.864, 209.160],
  ["M9", 80.864, 211.160],
  ["M9", 80.864, 213.160],
  ["M9", 80.864, 215.160],
  ["M9", 80.864, 217.160],
  ["M9", 80.864, 219.160],
  ["M9", 80.864, 221.160],
  ["M9", 80.864, 223.160],
  ["M9", 80.864, 257.160],
  ["M9", 80.864, 259.160],
  ["M9", 80.864, 261.160],
  ["M9", 80.864, 263.160],
  ["M9", 80.864, 265.160],
  ["M9", 80.864, 267.160],
  ["M9", 80.864, 269.160],
  ["M9", 80.864, 271.160],
  ["M9", 80.864, 273.160],
  ["M9", 80.864, 307.160],
  ["M9", 80.864, 309.160],
  ["M9", 80.864, 311.160],
  ["M9", 80.864, 313.160],
  ["M9", 80.864, 315.160],
  ["M9", 80.864, 317.160],
  ["M9", 80.864, 319.160],
  ["M9", 80.864, 321.160],
  ["M9", 80.864, 323.160],
  ["M9", 130.864, 7.160],
  ["M9", 130.864, 9.160],
  ["M9", 130.864, 11.160],
  ["M9", 130.864, 13.160],
  ["M9", 130.864, 15.160],
  ["M9", 130.864, 17.160],
  ["M9", 130.864, 19.160],
  ["M9", 130.864, 21.160],
  ["M9", 130.864, 23.160],
  ["M9", 130.864, 57.160],
  ["M9", 130.864, 59.160],
  ["M9", 130.864, 61.160],
  ["M9", 130.864, 63.160],
  ["M9", 130.864, 65.160],
  ["M9", 130.864, 67.160],
  ["M9", 130.864, 69.160],
  ["M9", 130.864, 71.160],
  ["M9", 130.864, 73.160],
  ["M9", 130.864, 107.160],
  ["M9", 130.864, 109.160],
  ["M9", 130.864, 111.160],
  ["M9", 130.864, 113.160],
  ["M9", 130.864, 115.160],
  ["M9", 130.864, 117.160],
  ["M9", 130.864, 119.160],
  ["M9", 130.864, 121.160],
  ["M9", 130.864, 123.160],
  ["M9", 130.864, 157.160],
  ["M9", 130.864, 159.160],
  ["M9", 130.864, 161.160],
  ["M9", 130.864, 163.160],
  ["M9", 130.864, 165.160],
  ["M9", 130.864, 167.160],
  ["M9", 130.864, 169.160],
  ["M9", 130.864, 171.160],
  ["M9", 130.864, 173.160],
  ["M9", 130.864, 207.160],
  ["M9", 130.864, 209.160],
  ["M9", 130.864, 211.160],
  ["M9", 130.864, 213.160],
  ["M9", 130.864, 215.160],
  ["M9", 130.864, 217.160],
  ["M9", 130.864, 219.160],
  ["M9", 130.864, 221.160],
  ["M9", 130.864, 223.160],
  ["M9", 130.864, 257.160],
  ["M9", 130.864, 259.160],
  ["M9", 130.864, 261.160],
  ["M9", 130.864, 263.160],
  ["M9", 130.864, 265.160],
  ["M9", 130.864, 267.160],
  ["M9", 130.864, 269.160],
  ["M9", 130.864, 271.160],
  ["M9", 130.864, 273.160],
  ["M9", 130.864, 307.160],
  ["M9", 130.864, 309.160],
  ["M9", 130.864, 311.160],
  ["M9", 130.864, 313.160],
  ["M9", 130.864, 315.160],
  ["M9", 130.864, 317.160],
  ["M9", 130.864, 319.160],
  ["M9", 130.864, 321.160],
  ["M9", 130.864, 323.160],
  ["M9", 180.864, 7.160],
  ["M9", 180.864, 9.160],
  ["M9", 180.864, 11.160],
  ["M9", 180.864, 13.160],
  ["M9", 180.864, 15.160],
  ["M9", 180.864, 17.160],
  ["M9", 180.864, 19.160],
  ["M9", 180.864, 21.160],
  ["M9", 180.864, 23.160],
  ["M9", 180.864, 57.160],
  ["M9", 180.864, 59.160],
  ["M9", 180.864, 61.160],
  ["M9", 180.864, 63.160],
  ["M9", 180.864, 65.160],
  ["M9", 180.864, 67.160],
  ["M9", 180.864, 69.160],
  ["M9", 180.864, 71.160],
  ["M9", 180.864, 73.160],
  ["M9", 180.864, 107.160],
  ["M9", 180.864, 109.160],
  ["M9", 180.864, 111.160],
  ["M9", 180.864, 113.160],
  ["M9", 180.864, 115.160],
  ["M9", 180.864, 117.160],
  ["M9", 180.864, 119.160],
  ["M9", 180.864, 121.160],
  ["M9", 180.864, 123.160],
  ["M9", 180.864, 157.160],
  ["M9", 180.864, 159.160],
  ["M9", 180.864, 161.160],
  ["M9", 180.864, 163.160],
  ["M9", 180.864, 165.160],
  ["M9", 180.864, 167.160],
  ["M9", 180.864, 169.160],
  ["M9", 180.864, 171.160],
  ["M9", 180.864, 173.160],
  ["M9", 180.864, 207.160],
  ["M9", 180.864, 209.160],
  ["M9", 180.864, 211.160],
  ["M9", 180.864, 213.160],
  ["M9", 180.864, 215.160],
  ["M9", 180.864, 217.160],
  ["M9", 180.864, 219.160],
  ["M9", 180.864, 221.160],
  ["M9", 180.864, 223.160],
  ["M9", 180.864, 257.160],
  ["M9", 180.864, 259.160],
  ["M9", 180.864, 261.160],
  ["M9", 180.864, 263.160],
  ["M9", 180.864, 265.160],
  ["M9", 180.864, 267.160],
  ["M9", 180.864, 269.160],
  ["M9", 180.864, 271.160],
  ["M9", 180.864, 273.160],
  ["M9", 180.864, 307.160],
  ["M9", 180.864, 309.160],
  ["M9", 180.864, 311.160],
  ["M9", 180.864, 313.160],
  ["M9", 180.864, 315.160],
  ["M9", 180.864, 317.160],
  ["M9", 180.864, 319.160],
  ["M9", 180.864, 321.160],
  ["M9", 180.864, 323.160],
  ["M9", 230.864, 7.160],
  ["M9", 230.864, 9.160],
  ["M9", 230.864, 11.160],
  ["M9", 230.864, 13.160],
  ["M9", 230.864, 15.160],
  ["M9", 230.864, 17.160],
  ["M9", 230.864, 19.160],
  ["M9", 230.864, 21.160],
  ["M9", 230.864, 23.160],
  ["M9", 230.864, 57.160],
  ["M9", 230.864, 59.160],
  ["M9", 230.864, 61.160],
  ["M9", 230.864, 63.160],
  ["M9", 230.864, 65.160],
  ["M9", 230.864, 67.160],
  ["M9", 230.864, 69.160],
  ["M9", 230.864, 71.160],
  ["M9", 230.864, 73.160],
  ["M9", 230.864, 107.160],
  ["M9", 230.864, 109.160],
  ["M9", 230.864, 111.160],
  ["M9", 230.864, 113.160],
  ["M9", 230.864, 115.160],
  ["M9", 230.864, 117.160],
  ["M9", 230.864, 119.160],
  ["M9", 230.864, 121.160],
  ["M9", 230.864, 123.160],
  ["M9", 230.864, 157.160],
  ["M9", 230.864, 159.160],
  ["M9", 230.864, 161.160],
  ["M9", 230.864, 163.160],
  ["M9", 230.864, 165.160],
  ["M9", 230.864, 167.160],
  ["M9", 230.864, 169.160],
  ["M9", 230.864, 171.160],
  ["M9", 230.864, 173.160],
  ["M9", 230.864, 207.160],
  ["M9", 230.864, 209.160],
  ["M9", 230.864, 211.160],
  ["M9", 230.864, 213.160],
  ["M9", 230.864, 215.160],
  ["M9", 230.864, 217.160],
  ["M9", 230.864, 219.160],
  ["M9", 230.864, 221.160],
  ["M9", 230.864, 223.160],
  ["M9", 230.864, 257.160],
  ["M9", 230.864, 259.160],
  ["M9", 230.864, 261.160],
  ["M9", 230.864, 263.160],
  ["M9", 230.864, 265.160],
  ["M9", 230.864, 267.160],
  ["M9", 230.864, 269.160],
  ["M9", 230.864, 271.160],
  ["M9", 230.864, 273.160],
  ["M9", 230.864, 307.160],
  ["M9", 230.864, 309.160],
  ["M9", 230.864, 311.160],
  ["M9", 230.864, 313.160],
  ["M9", 230.864, 315.160],
  ["M9", 230.864, 317.160],
  ["M9", 230.864, 319.160],
  ["M9", 230.864, 321.160],
  ["M9", 230.864, 323.160],
  ["M9", 280.864, 7.160],
  ["M9", 280.864, 9.160],
  ["M9", 280.864, 11.160],
  ["M9", 280.864, 13.160],
  ["M9", 280.864, 15.160],
  ["M9", 280.864, 17.160],
  ["M9", 280.864, 19.160],
  ["M9", 280.864, 21.160],
  ["M9", 280.864, 23.160],
  ["M9", 280.864, 57.160],
  ["M9", 280.864, 59.160],
  ["M9", 280.864, 61.160],
  ["M9", 280.864, 63.160],
  ["M9", 280.864, 65.160],
  ["M9", 280.864, 67.160],
  ["M9", 280.864, 69.160],
  ["M9", 280.864, 71.160],
  ["M9", 280.864, 73.160],
  ["M9", 280.864, 107.160],
  ["M9", 280.864, 109.160],
  ["M9", 280.864, 111.160],
  ["M9", 280.864, 113.160],
  ["M9", 280.864, 115.160],
  ["M9", 280.864, 117.160],
  ["M9", 280.864, 119.160],
  ["M9", 280.864, 121.160],
  ["M9", 280.864, 123.160],
  ["M9", 280.864, 157.160],
  ["M9", 280.864, 159.160],
  ["M9", 280.864, 161.160],
  ["M9", 280.864, 163.160],
  ["M9", 280.864, 165.160],
  ["M9", 280.864, 167.160],
  ["M9", 280.864, 169.160],
  ["M9", 280.864, 171.160],
  ["M9", 280.864, 173.160],
  ["M9", 280.864, 207.160],
  ["M9", 280.864, 209.160],
  ["M9", 280.864, 211.160],
  ["M9", 280.864, 213.160],
  ["M9", 280.864, 215.160],
  ["M9", 280.864, 217.160],
  ["M9", 280.864, 219.160],
  ["M9", 280.864, 221.160],
  ["M9", 280.864, 223.160],
  ["M9", 280.864, 257.160],
  ["M9", 280.864, 259.160],
  ["M9", 280.864, 261.160],
  ["M9", 280.864, 263.160],
  ["M9", 280.864, 265.160],
  ["M9", 280.864, 267.160],
  ["M9", 280.864, 269.160],
  ["M9", 280.864, 271.160],
  ["M9", 280.864, 273.160],
  ["M9", 280.864, 307.160],
  ["M9", 280.864, 309.160],
  ["M9", 280.864, 311.160],
  ["M9", 280.864, 313.160],
  ["M9", 280.864, 315.160],
  ["M9", 280.864, 317.160],
  ["M9", 280.864, 319.160],
  ["M9", 280.864, 321.160],
  ["M9", 280.864, 323.160],
  ["M9", 330.864, 7.160],
  ["M9", 330.864, 9.160],
  ["M9", 330.864, 11.160],
  ["M9", 330.864, 13.160],
  ["M9", 330.864, 15.160],
  ["M9", 330.864, 17.160],
  ["M9", 330.864, 19.160],
  ["M9", 330.864, 21.160],
  ["M9", 330.864, 23.160],
  ["M9", 330.864, 57.160],
  ["M9", 330.864, 59.160],
  ["M9", 330.864, 61.160],
  ["M9", 330.864, 63.160],
  ["M9", 330.864, 65.160],
  ["M9", 330.864, 67.160],
  ["M9", 330.864, 69.160],
  ["M9", 330.864, 71.160],
  ["M9", 330.864, 73.160],
  ["M9", 330.864, 107.160],
  ["M9", 330.864, 109.160],
  ["M9", 330.864, 111.160],
  ["M9", 330.864, 113.160],
  ["M9", 330.864, 115.160],
  ["M9", 330.864, 117.160],
  ["M9", 330.864, 119.160],
  ["M9", 330.864, 121.160],
  ["M9", 330.864, 123.160],
  ["M9", 330.864, 157.160],
  ["M9", 330.864, 159.160],
  ["M9", 330.864, 161.160],
  ["M9", 330.864, 163.160],
  ["M9", 330.864, 165.160],
  ["M9", 330.864, 167.160],
  ["M9", 330.864, 169.160],
  ["M9", 330.864, 171.160],
  ["M9", 330.864, 173.160],
  ["M9", 330.864, 207.160],
  ["M9", 330.864, 209.160],
  ["M9", 330.864, 211.160],
  ["M9", 330.864, 213.160],
  ["M9", 330.864, 215.160],
  ["M9", 330.864, 217.160],
  ["M9", 330.864, 219.160],
  ["M9", 330.864, 221.160],
  ["M9", 330.864, 223.160],
  ["M9", 330.864, 257.160],
  ["M9", 330.864, 259.160],
  ["M9", 330.864, 261.160],
  ["M9", 330.864, 263.160],
  ["M9", 330.864, 265.160],
  ["M9", 330.864, 267.160],
  ["M9", 330.864, 269.160],
  ["M9", 330.864, 271.160],
  ["M9", 330.864, 273.160],
  ["M9", 330.864, 307.160],
  ["M9", 330.864, 309.160],
  ["M9", 330.864, 311.160],
  ["M9", 330.864, 313.160],
  ["M9", 330.864, 315.160],
  ["M9", 330.864, 317.160],
  ["M9", 330.864, 319.160],
  ["M9", 330.864, 321.160],
  ["M9", 330.864, 323.160],
  ["M9", 380.864, 7.160],
  ["M9", 380.864, 9.160],
  ["M9", 380.864, 11.160],
  ["M9", 380.864, 13.160],
  ["M9", 380.864, 15.160],
  ["M9", 380.864, 17.160],
  ["M9", 380.864, 19.160],
  ["M9", 380.864, 21.160],
  ["M9", 380.864, 23.160],
  ["M9", 380.864, 57.160],
  ["M9", 380.864, 59.160],
  ["M9", 380.864, 61.160],
  ["M9", 380.864, 63.160],
  ["M9", 380.864, 65.160],
  ["M9", 380.864, 67.160],
  ["M9", 380.864, 69.160],
  ["M9", 380.864, 71.160],
  ["M9", 380.864, 73.160],
  ["M9", 380.864, 107.160],
  ["M9", 380.864, 109.160],
  ["M9", 380.864, 111.160],
  ["M9", 380.864, 113.160],
  ["M9", 380.864, 115.160],
  ["M9", 380.864, 117.160],
  ["M9", 380.864, 119.160],
  ["M9", 380.864, 121.160],
  ["M9", 380.864, 123.160],
  ["M9", 380.864, 157.160],
  ["M9", 380.864, 159.160],
  ["M9", 380.864, 161.160],
  ["M9", 380.864, 163.160],
  ["M9", 380.864, 165.160],
  ["M9", 380.864, 167.160],
  ["M9", 380.864, 169.160],
  ["M9", 380.864, 171.160],
  ["M9", 380.864, 173.160],
  ["M9", 380.864, 207.160],
  ["M9", 380.864, 209.160],
  ["M9", 380.864, 211.160],
  ["M9", 380.864, 213.160],
  ["M9", 380.864, 215.160],
  ["M9", 380.864, 217.160],
  ["M9", 380.864, 219.160],
  ["M9", 380.864, 221.160],
  ["M9", 380.864, 223.160],
  ["M9", 380.864, 257.160],
  ["M9", 380.864, 259.160],
  ["M9", 380.864, 261.160],
  ["M9", 380.864, 263.160],
  ["M9", 380.864, 265.160],
  ["M9", 380.864, 267.160],
  ["M9", 380.864, 269.160],
  ["M9", 380.864, 271.160],
  ["M9", 380.864, 273.160],
  ["M9", 380.864, 307.160],
  ["M9", 380.864, 309.160],
  ["M9", 380.864, 311.160],
  ["M9", 380.864, 313.160],
  ["M9", 380.864, 315.160],
  ["M9", 380.864, 317.160],
  ["M9", 380.864, 319.160],
  ["M9", 380.864, 321.160],
  ["M9", 380.864, 323.160],
  ["M9", 430.864, 7.160],
  ["M9", 430.864, 9.160],
  ["M9", 430.864, 11.160],
  ["M9", 430.864, 13.160],
  ["M9", 430.864, 15.160],
  ["M9", 430.864, 17.160],
  ["M9", 430.864, 19.160],
  ["M9", 430.864, 21.160],
  ["M9", 430.864, 23.160],
  ["M9", 430.864, 57.160],
  ["M9", 430.864, 59.160],
  ["M9", 430.864, 61.160],
  ["M9", 430.864, 63.160],
  ["M9", 430.864, 65.160],
  ["M9", 430.864, 67.160],
  ["M9", 430.864, 69.160],
  ["M9", 430.864, 71.160],
  ["M9", 430.864, 73.160],
  ["M9", 430.864, 107.160],
  ["M9", 430.864, 109.160],
  ["M9", 430.864, 111.160],
  ["M9", 430.864, 113.160],
  ["M9", 430.864, 115.160],
  ["M9", 430.864, 117.160],
  ["M9", 430.864, 119.160],
  ["M9", 430.864, 121.160],
  ["M9", 430.864, 123.160],
  ["M9", 430.864, 157.160],
  ["M9", 430.864, 159.160],
  ["M9", 430.864, 161.160],
  ["M9", 430.864, 163.160],
  ["M9", 430.864, 165.160],
  ["M9", 430.864, 167.160],
  ["M9", 430.864, 169.160],
  ["M9", 430.864, 171.160],
  ["M9", 430.864, 173.160],
  ["M9", 430.864, 207.160],
  ["M9", 430.864, 209.160],
  ["M9", 430.864, 211.160],
  ["M9", 430.864, 213.160],
  ["M9", 430.864, 215.160],
  ["M9", 430.864, 217.160],
  ["M9", 430.864, 219.160],
  ["M9", 430.864, 221.160],
  ["M9", 430.864, 223.160],
  ["M9", 430.864, 257.160],
  ["M9", 430.864, 259.160],
  ["M9", 430.864, 261.160],
  ["M9", 430.864, 263.160],
  ["M9", 430.864, 265.160],
  ["M9", 430.864, 267.160],
  ["M9", 430.864, 269.160],
  ["M9", 430.864, 271.160],
  ["M9", 430.864, 273.160],
  ["M9", 430.864, 307.160],
  ["M9", 430.864, 309.160],
  ["M9", 430.864, 311.160],
  ["M9", 430.864, 313.160],
  ["M9", 430.864, 315.160],
  ["M9", 430.864, 317.160],
  ["M9", 430.864, 319.160],
  ["M9", 430.864, 321.160],
  ["M9", 430.864, 323.160],
  ["M9", 480.864, 7.160],
  ["M9", 480.864, 9.160],
  ["M9", 480.864, 11.160],
  ["M9", 480.864, 13.160],
  ["M9", 480.864, 15.160],
  ["M9", 480.864, 17.160],
  ["M9", 480.864, 19.160],
  ["M9", 480.864, 21.160],
  ["M9", 480.864, 23.160],
  ["M9", 480.864, 57.160],
  ["M9", 480.864, 59.160],
  ["M9", 480.864, 61.160],
  ["M9", 480.864, 63.160],
  ["M9", 480.864, 65.160],
  ["M9", 480.864, 67.160],
  ["M9", 480.864, 69.160],
  ["M9", 480.864, 71.160],
  ["M9", 480.864, 73.160],
  ["M9", 480.864, 107.160],
  ["M9", 480.864, 109.160],
  ["M9", 480.864, 111.160],
  ["M9", 480.864, 113.160],
  ["M9", 480.864, 115.160],
  ["M9", 480.864, 117.160],
  ["M9", 480.864, 119.160],
  ["M9", 480.864, 121.160],
  ["M9", 480.864, 123.160],
  ["M9", 480.864, 157.160],
  ["M9", 480.864, 159.160],
  ["M9", 480.864, 161.160],
  ["M9", 480.864, 163.160],
  ["M9", 480.864, 165.160],
  ["M9", 480.864, 167.160],
  ["M9", 480.864, 169.160],
  ["M9", 480.864, 171.160],
  ["M9", 480.864, 173.160],
  ["M9", 480.864, 207.160],
  ["M9", 480.864, 209.160],
  ["M9", 480.864, 211.160],
  ["M9", 480.864, 213.160],
  ["M9", 480.864, 215.160],
  ["M9", 480.864, 217.160],
  ["M9", 480.864, 219.160],
  ["M9", 480.864, 221.160],
  ["M9", 480.864, 223.160],
  ["M9", 480.864, 257.160],
  ["M9", 480.864, 259.160],
  ["M9", 480.864, 261.160],
  ["M9", 480.864, 263.160],
  ["M9", 480.864, 265.160],
  ["M9", 480.864, 267.160],
  ["M9", 480.864, 269.160],
  ["M9", 480.864, 271.160],
  ["M9", 480.864, 273.160],
  ["M9", 480.864, 307.160],
  ["M9", 480.864, 309.160],
  ["M9", 480.864, 311.160],
  ["M9", 480.864, 313.160],
  ["M9", 480.864, 315.160],
  ["M9", 480.864, 317.160],
  ["M9", 480.864, 319.160],
  ["M9", 480.864, 321.160],
  ["M9", 480.864, 323.160]
]
sources.VSS = [
  ["M9", 5.864, 32.160],
  ["M9", 5.864, 34.160],
  ["M9", 5.864, 36.160],
  ["M9", 5.864, 38.160],
  ["M9", 5.864, 40.160],
  ["M9", 5.864, 42.160],
  ["M9", 5.864, 44.160],
  ["M9", 5.864, 46.160],
  ["M9", 5.864, 48.160],
  ["M9", 5.864, 82.160],
  ["M9", 5.864, 84.160],
  ["M9", 5.864, 86.160],
  ["M9", 5.864, 88.160],
  ["M9", 5.864, 90.160],
  ["M9", 5.864, 92.160],
  ["M9", 5.864, 94.160],
  ["M9", 5.864, 96.160],
  ["M9", 5.864, 98.160],
  ["M9", 5.864, 132.160],
  ["M9", 5.864, 134.160],
  ["M9", 5.864, 136.160],
  ["M9", 5.864, 138.160],
  ["M9", 5.864, 140.160],
  ["M9", 5.864, 142.160],
  ["M9", 5.864, 144.160],
  ["M9", 5.864, 146.160],
  ["M9", 5.864, 148.160],
  ["M9", 5.864, 182.160],
  ["M9", 5.864, 184.160],
  ["M9", 5.864, 186.160],
  ["M9", 5.864, 188.160],
  ["M9", 5.864, 190.160],
  ["M9", 5.864, 192.160],
  ["M9", 5.864, 194.160],
  ["M9", 5.864, 196.160],
  ["M9", 5.864, 198.160],
  ["M9", 5.864, 232.160],
  ["M9", 5.864, 234.160],
  ["M9", 5.864, 236.160],
  ["M9", 5.864, 238.160],
  ["M9", 5.864, 240.160],
  ["M9", 5.864, 242.160],
  ["M9", 5.864, 244.160],
  ["M9", 5.864, 246.160],
  ["M9", 5.864, 248.160],
  ["M9", 5.864, 282.160],
  ["M9", 5.864, 284.160],
  ["M9", 5.864, 286.160],
  ["M9", 5.864, 288.160],
  ["M9", 5.864, 290.160],
  ["M9", 5.864, 292.160],
  ["M9", 5.864, 294.160],
  ["M9", 5.864, 296.160],
  ["M9", 5.864, 298.160],
  ["M9", 5.864, 332.160],
  ["M9", 5.864, 334.160],
  ["M9", 5.864, 336.160],
  ["M9", 5.864, 338.160],
  ["M9", 5.864, 340.160],
  ["M9", 5.864, 342.160],
  ["M9", 5.864, 344.160],
  ["M9", 5.864, 346.160],
  ["M9", 5.864, 348.160],
  ["M9", 55.864, 32.160],
  ["M9", 55.864, 34.160],
  ["M9", 55.864, 36.160],
  ["M9", 55.864, 38.160],
  ["M9", 55.864, 40.160],
  ["M9", 55.864, 42.160],
  ["M9", 55.864, 44.160],
  ["M9", 55.864, 46.160],
  ["M9", 55.864, 48.160],
  ["M9", 55.864, 82.160],
  ["M9", 55.864, 84.160],
  ["M9", 55.864, 86.160],
  ["M9", 55.864, 88.160],
  ["M9", 55.864, 90.160],
  ["M9", 55.864, 92.160],
  ["M9", 55.864, 94.160],
  ["M9", 55.864, 96.160],
  ["M9", 55.864, 98.160],
  ["M9", 55.864, 132.160],
  ["M9", 55.864, 134.160],
  ["M9", 55.864, 136.160],
  ["M9", 55.864, 138.160],
  ["M9", 55.864, 140.160],
  ["M9", 55.864, 142.160],
  ["M9", 55.864, 144.160],
  ["M9", 55.864, 146.160],
  ["M9", 55.864, 148.160],
  ["M9", 55.864, 182.160],
  ["M9", 55.864, 184.160],
  ["M9", 55.864, 186.160],
  ["M9", 55.864, 188.160],
  ["M9", 55.864, 190.160],
  ["M9", 55.864, 192.160],
  ["M9", 55.864, 194.160],
  ["M9", 55.864, 196.160],
  ["M9", 55.864, 198.160],
  ["M9", 55.864, 232.160],
  ["M9", 55.864, 234.160],
  ["M9", 55.864, 236.160],
  ["M9", 55.864, 238.160],
  ["M9", 55.864, 240.160],
  ["M9", 55.864, 242.160],
  ["M9", 55.864, 244.160],
  ["M9", 55.864, 246.160],
  ["M9", 55.864, 248.160],
  ["M9", 55.864, 282.160],
  ["M9", 55.864, 284.160],
  ["M9", 55.864, 286.160],
  ["M9", 55.864, 288.160],
  ["M9", 55.864, 290.160],
  ["M9", 55.864, 292.160],
  ["M9", 55.864, 294.160],
  ["M9", 55.864, 296.160],
  ["M9", 55.864, 298.160],
  ["M9", 55.864, 332.160],
  ["M9", 55.864, 334.160],
  ["M9", 55.864, 336.160],
  ["M9", 55.864, 338.160],
  ["M9", 55.864, 340.160],
  ["M9", 55.864, 342.160],
  ["M9", 55.864, 344.160],
  ["M9", 55.864, 346.160],
  ["M9", 55.864, 348.160],
  ["M9", 105.864, 32.160],
  ["M9", 105.864, 34.160],
  ["M9", 105.864, 36.160],
  ["M9", 105.864, 38.160],
  ["M9", 105.864, 40.160],
  ["M9", 105.864, 42.160],
  ["M9", 105.864, 44.160],
  ["M9", 105.864, 46.160],
  ["M9", 105.864, 48.160],
  ["M9", 105.864, 82.160],
  ["M9", 105.864, 84.160],
  ["M9", 105.864, 86.160],
  ["M9", 105.864, 88.160],
  ["M9", 105.864, 90.160],
  ["M9", 105.864, 92.160],
  ["M9", 105.864, 94.160],
  ["M9", 105.864, 96.160],
  ["M9", 105.864, 98.160],
  ["M9", 105.864, 132.160],
  ["M9", 105.864, 134.160],
  ["M9", 105.864, 136.160],
  ["M9", 105.864, 138.160],
  ["M9", 105.864, 140.160],
  ["M9", 105.864, 142.160],
  ["M9", 105.864, 144.160],
  ["M9", 105.864, 146.160],
  ["M9", 105.864, 148.160],
  ["M9", 105.864, 182.160],
  ["M9", 105.864, 184.160],
  ["M9", 105.864, 186.160],
  ["M9", 105.864, 188.160],
  ["M9", 105.864, 190.160],
  ["M9", 105.864, 192.160],
  ["M9", 105.864, 194.160],
  ["M9", 105.864, 196.160],
  ["M9", 105.864, 198.160],
  ["M9", 105.864, 232.160],
  ["M9", 105.864, 234.160],
  ["M9", 105.864, 236.160],
  ["M9", 105.864, 238.160],
  ["M9", 105.864, 240.160],
  ["M9", 105.864, 242.160],
  ["M9", 105.864, 244.160],
  ["M9", 105.864, 246.160],
  ["M9", 105.864, 248.160],
  ["M9", 105.864, 282.160],
  ["M9", 105.864, 284.160],
  ["M9", 105.864, 286.160],
  ["M9", 105.864, 288.160],
  ["M9", 105.864, 290.160],
  ["M9", 105.864, 292.160],
  ["M9", 105.864, 294.160],
  ["M9", 105.864, 296.160],
  ["M9", 105.864, 298.160],
  ["M9", 105.864, 332.160],
  ["M9", 105.864, 334.160],
  ["M9", 105.864, 336.160],
  ["M9", 105.864, 338.160],
  ["M9", 105.864, 340.160],
  ["M9", 105.864, 342.160],
  ["M9", 105.864, 344.160],
  ["M9", 105.864, 346.160],
  ["M9", 105.864, 348.160],
  ["M9", 155.864, 32.160],
  ["M9", 155.864, 34.160],
  ["M9", 155.864, 36.160],
  ["M9", 155.864, 38.160],
  ["M9", 155.864, 40.160],
  ["M9", 155.864, 42.160],
  ["M9", 155.864, 44.160],
  ["M9", 155.864, 46.160],
  ["M9", 155.864, 48.160],
  ["M9", 155.864, 82.160],
  ["M9", 155.864, 84.160],
  ["M9", 155.864, 86.160],
  ["M9", 155.864, 88.160],
  ["M9", 155.864, 90.160],
  ["M9", 155.864, 92.160],
  ["M9", 155.864, 94.160],
  ["M9", 155.864, 96.160],
  ["M9", 155.864, 98.160],
  ["M9", 155.864, 132.160],
  ["M9", 155.864, 134.160],
  ["M9", 155.864, 136.160],
  ["M9", 155.864, 138.160],
  ["M9", 155.864, 140.160],
  ["M9", 155.864, 142.160],
  ["M9", 155.864, 144.160],
  ["M9", 155.864, 146.160],
  ["M9", 155.864, 148.160],
  ["M9", 155.864, 182.160],
  ["M9", 155.864, 184.160],
  ["M9", 155.864, 186.160],
  ["M9", 155.864, 188.160],
  ["M9", 155.864, 190.160],
  ["M9", 155.864, 192.160],
  ["M9", 155.864, 194.160],
  ["M9", 155.864, 196.160],
  ["M9", 155.864, 198.160],
  ["M9", 155.864, 232.160],
  ["M9", 155.864, 234.160],
  ["M9", 155.864, 236.160],
  ["M9", 155.864, 238.160],
  ["M9", 155.864, 240.160],
  ["M9", 155.864, 242.160],
  ["M9", 155.864, 244.160],
  ["M9", 155.864, 246.160],
  ["M9", 155.864, 248.160],
  ["M9", 155.864, 282.160],
  ["M9", 155.864, 284.160],
  ["M9", 155.864, 286.160],
  ["M9", 155.864, 288.160],
  ["M9", 155.864, 290.160],
  ["M9", 155.864, 292.160],
  ["M9", 155.864, 294.160],
  ["M9", 155.864, 296.160],
  ["M9", 155.864, 298.160],
  ["M9", 155.864, 332.160],
  ["M9", 155.864, 334.160],
  ["M9", 155.864, 336.160],
  ["M9", 155.864, 338.160],
  ["M9", 155.864, 340.160],
  ["M9", 155.864, 342.160],
  ["M9", 155.864, 344.160],
  ["M9", 155.864, 346.160],
  ["M9", 155.864, 348.160],
  ["M9", 205.864, 32.160],
  ["M9", 205.864, 34.160],
  ["M9", 205.864, 36.160],
  ["M9", 205.864, 38.160],
  ["M9", 205.864, 40.160],
  ["M9", 205.864, 42.160],
  ["M9", 205.864, 44.160],
  ["M9", 205.864, 46.160],
  ["M9", 205.864, 48.160],
  ["M9", 205.864, 82.160],
  ["M9", 205.864, 84.160],
  ["M9", 205.864, 86.160],
  ["M9", 205.864, 88.160],
  ["M9", 205.864, 90.160],
  ["M9", 205.864, 92.160],
  ["M9", 205.864, 94.160],
  ["M9", 205.864, 96.160],
  ["M9", 205.864, 98.160],
  ["M9", 205.864, 132.160],
  ["M9", 205.864, 134.160],
  ["M9", 205.864, 136.160],
  ["M9", 205.864, 138.160],
  ["M9", 205.864, 140.160],
  ["M9", 205.864, 142.160],
  ["M9", 205.864, 144.160],
  ["M9", 205.864, 146.160],
  ["M9", 205.864, 148.160],
  ["M9", 205.864, 182.160],
  ["M9", 205.864, 184.160],
  ["M9", 205.864, 186.160],
  ["M9", 205.864, 188.160],
  ["M9", 205.864, 190.160],
  ["M9", 205.864, 192.160],
  ["M9", 205.864, 194.160],
  ["M9", 205.864, 196.160],
  ["M9", 205.864, 198.160],
  ["M9", 205.864, 232.160],
  ["M9", 205.864, 234.160],
  ["M9", 205.864, 236.160],
  ["M9", 205.864, 238.160],
  ["M9", 205.864, 240.160],
  ["M9", 205.864, 242.160],
  ["M9", 205.864, 244.160],
  ["M9", 205.864, 246.160],
  ["M9", 205.864, 248.160],
  ["M9", 205.864, 282.160],
  ["M9", 205.864, 284.160],
  ["M9", 205.864, 286.160],
  ["M9", 205.864, 288.160],
  ["M9", 205.864, 290.160],
  ["M9", 205.864, 292.160],
  ["M9", 205.864, 294.160],
  ["M9", 205.864, 296.160],
  ["M9", 205.864, 298.160],
  ["M9", 205.864, 332.160],
  ["M9", 205.864, 334.160],
  ["M9", 205.864, 336.160],
  ["M9", 205.864, 338.160],
  ["M9", 205.864, 340.160],
  ["M9", 205.864, 342.160],
  ["M9", 205.864, 344.160],
  ["M9", 205.864, 346.160],
  ["M9", 205.864, 348.160],
  ["M9", 255.864, 32.160],
  ["M9", 255.864, 34.160],
  ["M9", 255.864, 36.160],
  ["M9", 255.864, 38.160],
  ["M9", 255.864, 40.160],
  ["M9", 255.864, 42.160],
  ["M9", 255.864, 44.160],
  ["M9", 255.864, 46.160],
  ["M9", 255.864, 48.160],
  ["M9", 255.864, 82.160],
  ["M9", 255.864, 84.160],
  ["M9", 255.864, 86.160],
  ["M9", 255.864, 88.160],
  ["M9", 255.864, 90.160],
  ["M9", 255.864, 92.160],
  ["M9", 255.864, 94.160],
  ["M9", 255.864, 96.160],
  ["M9", 255.864, 98.160],
  ["M9", 255.864, 132.160],
  ["M9", 255.864, 134.160],
  ["M9", 255.864, 136.160],
  ["M9", 255.864, 138.160],
  ["M9", 255.864, 140.160],
  ["M9", 255.864, 142.160],
  ["M9", 255.864, 144.160],
  ["M9", 255.864, 146.160],
  ["M9", 255.864, 148.160],
  ["M9", 255.864, 182.160],
  ["M9", 255.864, 184.160],
  ["M9", 255.864, 186.160],
  ["M9", 255.864, 188.160],
  ["M9", 255.864, 190.160],
  ["M9", 255.864, 192.160],
  ["M9", 255.864, 194.160],
  ["M9", 255.864, 196.160],
  ["M9", 255.864, 198.160],
  ["M9", 255.864, 232.160],
  ["M9", 255.864, 234.160],
  ["M9", 255.864, 236.160],
  ["M9", 255.864, 238.160],
  ["M9", 255.864, 240.160],
  ["M9", 255.864, 242.160],
  ["M9", 255.864, 244.160],
  ["M9", 255.864, 246.160],
  ["M9", 255.864, 248.160],
  ["M9", 255.864, 282.160],
  ["M9", 255.864, 284.160],
  ["M9", 255.864, 286.160],
  ["M9", 255.864, 288.160],
  ["M9", 255.864, 290.160],
  ["M9", 255.864, 292.160],
  ["M9", 255.864, 294.160],
  ["M9", 255.864, 296.160],
  ["M9", 255.864, 298.160],
  ["M9", 255.864, 332.160],
  ["M9", 255.864, 334.160],
  ["M9", 255.864, 336.160],
  ["M9", 255.864, 338.160],
  ["M9", 255.864, 340.160],
  ["M9", 255.864, 342.160],
  ["M9", 255.864, 344.160],
  ["M9", 255.864, 346.160],
  ["M9", 255.864, 348.160],
  ["M9", 305.864, 32.160],
  ["M9", 305.864, 34.160],
  ["M9", 305.864, 36.160],
  ["M9", 305.864, 38.160],
  ["M9", 305.864, 40.160],
  ["M9", 305.864, 42.160],
  ["M9", 305.864, 44.160],
  ["M9", 305.864, 46.160],
  ["M9", 305.864, 48.160],
  ["M9", 305.864, 82.160],
  ["M9", 305.864, 84.160],
  ["M9", 305.864, 86.160],
  ["M9", 305.864, 88.160],
  ["M9", 305.864, 90.160],
  ["M9", 305.864, 92.160],
  ["M9", 305.864, 94.160],
  ["M9", 305.864, 96.160],
  ["M9", 305.864, 98.160],
  ["M9", 305.864, 132.160],
  ["M9", 305.864, 134.160],
  ["M9", 305.864, 136.160],
  ["M9", 305.864, 138.160],
  ["M9", 305.864, 140.160],
  ["M9", 305.864, 142.160],
  ["M9", 305.864, 144.160],
  ["M9", 305.864, 146.160],
  ["M9", 305.864, 148.160],
  ["M9", 305.864, 182.160],
  ["M9", 305.864, 184.160],
  ["M9", 305.864, 186.160],
  ["M9", 305.864, 188.160],
  ["M9", 305.864, 190.160],
  ["M9", 305.864, 192.160],
  ["M9", 305.864, 194.160],
  ["M9", 305.864, 196.160],
  ["M9", 305.864, 198.160],
  ["M9", 305.864, 232.160],
  ["M9", 305.864, 234.160],
  ["M9", 305.864, 236.160],
  ["M9", 305.864, 238.160],
  ["M9", 305.864, 240.160],
  ["M9", 305.864, 242.160],
  ["M9", 305.864, 244.160],
  ["M9", 305.864, 246.160],
  ["M9", 305.864, 248.160],
  ["M9", 305.864, 282.160],
  ["M9", 305.864, 284.160],
  ["M9", 305.864, 286.160],
  ["M9", 305.864, 288.160],
  ["M9", 305.864, 290.160],
  ["M9", 305.864, 292.160],
  ["M9", 305.864, 294.160],
  ["M9", 305.864, 296.160],
  ["M9", 305.864, 298.160],
  ["M9", 305.864, 332.160],
  ["M9", 305.864, 334.160],
  ["M9", 305.864, 336.160],
  ["M9", 305.864, 338.160],
  ["M9", 305.864, 340.160],
  ["M9", 305.864, 342.160],
  ["M9", 305.864, 344.160],
  ["M9", 305.864, 346.160],
  ["M9", 305.864, 348.160],
  ["M9", 355.864, 32.160],
  ["M9", 355.864, 34.160],
  ["M9", 355.864, 36.160],
  ["M9", 355.864, 38.160],
  ["M9", 355.864, 40.160],
  ["M9", 355.864, 42.160],
  ["M9", 355.864, 44.160],
  ["M9", 355.864, 46.160],
  ["M9", 355.864, 48.160],
  ["M9", 355.864, 82.160],
  ["M9", 355.864, 84.160],
  ["M9", 355.864, 86.160],
  ["M9", 355.864, 88.160],
  ["M9", 355.864, 90.160],
  ["M9", 355.864, 92.160],
  ["M9", 355.864, 94.160],
  ["M9", 355.864, 96.160],
  ["M9", 355.864, 98.160],
  ["M9", 355.864, 132.160],
  ["M9", 355.864, 134.160],
  ["M9", 355.864, 136.160],
  ["M9", 355.864, 138.160],
  ["M9", 355.864, 140.160],
  ["M9", 355.864, 142.160],
  ["M9", 355.864, 144.160],
  ["M9", 355.864, 146.160],
  ["M9", 355.864, 148.160],
  ["M9", 355.864, 182.160],
  ["M9", 355.864, 184.160],
  ["M9", 355.864, 186.160],
  ["M9", 355.864, 188.160],
  ["M9", 355.864, 190.160],
  ["M9", 355.864, 192.160],
  ["M9", 355.864, 194.160],
  ["M9", 355.864, 196.160],
  ["M9", 355.864, 198.160],
  ["M9", 355.864, 232.160],
  ["M9", 355.864, 234.160],
  ["M9", 355.864, 236.160],
  ["M9", 355.864, 238.160],
  ["M9", 355.864, 240.160],
  ["M9", 355.864, 242.160],
  ["M9", 355.864, 244.160],
  ["M9", 355.864, 246.160],
  ["M9", 355.864, 248.160],
  ["M9", 355.864, 282.160],
  ["M9", 355.864, 284.160],
  ["M9", 355.864, 286.160],
  ["M9", 355.864, 288.160],
  ["M9", 355.864, 290.160],
  ["M9", 355.864, 292.160],
  ["M9", 355.864, 294.160],
  ["M9", 355.864, 296.160],
  ["M9", 355.864, 298.160],
  ["M9", 355.864, 332.160],
  ["M9", 355.864, 334.160],
  ["M9", 355.864, 336.160],
  ["M9", 355.864, 338.160],
  ["M9", 355.864, 340.160],
  ["M9", 355.864, 342.160],
  ["M9", 355.864, 344.160],
  ["M9", 355.864, 346.160],
  ["M9", 355.864, 348.160],
  ["M9", 405.864, 32.160],
  ["M9", 405.864, 34.160],
  ["M9", 405.864, 36.160],
  ["M9", 405.864, 38.160],
  ["M9", 405.864, 40.160],
  ["M9", 405.864, 42.160],
  ["M9", 405.864, 44.160],
  ["M9", 405.864, 46.160],
  ["M9", 405.864, 48.160],
  ["M9", 405.864, 82.160],
  ["M9", 405.864, 84.160],
  ["M9", 405.864, 86.160],
  ["M9", 405.864, 88.160],
  ["M9", 405.864, 90.160],
  ["M9", 405.864, 92.160],
  ["M9", 405.864, 94.160],
  ["M9", 405.864, 96.160],
  ["M9", 405.864, 98.160],
  ["M9", 405.864, 132.160],
  ["M9", 405.864, 134.160],
  ["M9", 405.864, 136.160],
  ["M9", 405.864, 138.160],
  ["M9", 405.864, 140.160],
  ["M9", 405.864, 142.160],
  ["M9", 405.864, 144.160],
  ["M9", 405.864, 146.160],
  ["M9", 405.864, 148.160],
  ["M9", 405.864, 182.160],
  ["M9", 405.864, 184.160],
  ["M9", 405.864, 186.160],
  ["M9", 405.864, 188.160],
  ["M9", 405.864, 190.160],
  ["M9", 405.864, 192.160],
  ["M9", 405.864, 194.160],
  ["M9", 405.864, 196.160],
  ["M9", 405.864, 198.160],
  ["M9", 405.864, 232.160],
  ["M9", 405.864, 234.160],
  ["M9", 405.864, 236.160],
  ["M9", 405.864, 238.160],
  ["M9", 405.864, 240.160],
  ["M9", 405.864, 242.160],
  ["M9", 405.864, 244.160],
  ["M9", 405.864, 246.160],
  ["M9", 405.864, 248.160],
  ["M9", 405.864, 282.160],
  ["M9", 405.864, 284.160],
  ["M9", 405.864, 286.160],
  ["M9", 405.864, 288.160],
  ["M9", 405.864, 290.160],
  ["M9", 405.864, 292.160],
  ["M9", 405.864, 294.160],
  ["M9", 405.864, 296.160],
  ["M9", 405.864, 298.160],
  ["M9", 405.864, 332.160],
  ["M9", 405.864, 334.160],
  ["M9", 405.864, 336.160],
  ["M9", 405.864, 338.160],
  ["M9", 405.864, 340.160],
  ["M9", 405.864, 342.160],
  ["M9", 405.864, 344.160],
  ["M9", 405.864, 346.160],
  ["M9", 405.864, 348.160],
  ["M9", 455.864, 32.160],
  ["M9", 455.864, 34.160],
  ["M9", 455.864, 36.160],
  ["M9", 455.864, 38.160],
  ["M9", 455.864, 40.160],
  ["M9", 455.864, 42.160],
  ["M9", 455.864, 44.160],
  ["M9", 455.864, 46.160],
  ["M9", 455.864, 48.160],
  ["M9", 455.864, 82.160],
  ["M9", 455.864, 84.160],
  ["M9", 455.864, 86.160],
  ["M9", 455.864, 88.160],
  ["M9", 455.864, 90.160],
  ["M9", 455.864, 92.160],
  ["M9", 455.864, 94.160],
  ["M9", 455.864, 96.160],
  ["M9", 455.864, 98.160],
  ["M9", 455.864, 132.160],
  ["M9", 455.864, 134.160],
  ["M9", 455.864, 136.160],
  ["M9", 455.864, 138.160],
  ["M9", 455.864, 140.160],
  ["M9", 455.864, 142.160],
  ["M9", 455.864, 144.160],
  ["M9", 455.864, 146.160],
  ["M9", 455.864, 148.160],
  ["M9", 455.864, 182.160],
  ["M9", 455.864, 184.160],
  ["M9", 455.864, 186.160],
  ["M9", 455.864, 188.160],
  ["M9", 455.864, 190.160],
  ["M9", 455.864, 192.160],
  ["M9", 455.864, 194.160],
  ["M9", 455.864, 196.160],
  ["M9", 455.864, 198.160],
  ["M9", 455.864, 232.160],
  ["M9", 455.864, 234.160],
  ["M9", 455.864, 236.160],
  ["M9", 455.864, 238.160],
  ["M9", 455.864, 240.160],
  ["M9", 455.864, 242.160],
  ["M9", 455.864, 244.160],
  ["M9", 455.864, 246.160],
  ["M9", 455.864, 248.160],
  ["M9", 455.864, 282.160],
  ["M9", 455.864, 284.160],
  ["M9", 455.864, 286.160],
  ["M9", 455.864, 288.160],
  ["M9", 455.864, 290.160],
  ["M9", 455.864, 292.160],
  ["M9", 455.864, 294.160],
  ["M9", 455.864, 296.160],
  ["M9", 455.864, 298.160],
  ["M9", 455.864, 332.160],
  ["M9", 455.864, 334.160],
  ["M9", 455.864, 336.160],
  ["M9", 455.864, 338.160],
  ["M9", 455.864, 340.160],
  ["M9", 455.864, 342.160],
  ["M9", 455.864, 344.160],
  ["M9", 455.864, 346.160],
  ["M9", 455.864, 348.160],
  ["M9", 505.864, 32.160],
  ["M9", 505.864, 34.160],
  ["M9", 505.864, 36.160],
  ["M9", 505.864, 38.160],
  ["M9", 505.864, 40.160],
  ["M9", 505.864, 42.160],
  ["M9", 505.864, 44.160],
  ["M9", 505.864, 46.160],
  ["M9", 505.864, 48.160],
  ["M9", 505.864, 82.160],
  ["M9", 505.864, 84.160],
  ["M9", 505.864, 86.160],
  ["M9", 505.864, 88.160],
  ["M9", 505.864, 90.160],
  ["M9", 505.864, 92.160],
  ["M9", 505.864, 94.160],
  ["M9", 505.864, 96.160],
  ["M9", 505.864, 98.160],
  ["M9", 505.864, 132.160],
  ["M9", 505.864, 134.160],
  ["M9", 505.864, 136.160],
  ["M9", 505.864, 138.160],
  ["M9", 505.864, 140.160],
  ["M9", 505.864, 142.160],
  ["M9", 505.864, 144.160],
  ["M9", 505.864, 146.160],
  ["M9", 505.864, 148.160],
  ["M9", 505.864, 182.160],
  ["M9", 505.864, 184.160],
  ["M9", 505.864, 186.160],
  ["M9", 505.864, 188.160],
  ["M9", 505.864, 190.160],
  ["M9", 505.864, 192.160],
  ["M9", 505.864, 194.160],
  ["M9", 505.864, 196.160],
  ["M9", 505.864, 198.160],
  ["M9", 505.864, 232.160],
  ["M9", 505.864, 234.160],
  ["M9", 505.864, 236.160],
  ["M9", 505.864, 238.160],
  ["M9", 505.864, 240.160],
  ["M9", 505.864, 242.160],
  ["M9", 505.864, 244.160],
  ["M9", 505.864, 246.160],
  ["M9", 505.864, 248.160],
  ["M9", 505.864, 282.160],
  ["M9", 505.864, 284.160],
  ["M9", 505.864, 286.160],
  ["M9", 505.864, 288.160],
  ["M9", 505.864, 290.160],
  ["M9", 505.864, 292.160],
  ["M9", 505.864, 294.160],
  ["M9", 505.864, 296.160],
  ["M9", 505.864, 298.160],
  ["M9", 505.864, 332.160],
  ["M9", 505.864, 334.160],
  ["M9", 505.864, 336.160],
  ["M9", 505.864, 338.160],
  ["M9", 505.864, 340.160],
  ["M9", 505.864, 342.160],
  ["M9", 505.864, 344.160],
  ["M9", 505.864, 346.160],
  ["M9", 505.864, 348.160]
]
