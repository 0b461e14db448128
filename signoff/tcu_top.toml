include = "signoff/tcu_top.limits.toml"
design = "designs/tcu_top.json"

# The slice's views; CI's early run points this at the placed slice's views
[vars]
slice_views = "build/tcu_top/abstract"

[files]
synth = "build/tcu_top/synth/synth.v"
def = "build/tcu_top/final/final.def"
gds = "build/tcu_top/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "tcu_slice"
lef = "$slice_views/tcu_slice.lef"
gds = "$slice_views/tcu_slice.gds"
lib = { slow = "$slice_views/tcu_slice_SS.lib", typical = "$slice_views/tcu_slice_TT.lib", fast = "$slice_views/tcu_slice_FF.lib" }

# POWER
# The block is fed from bumps on a 50 um grid for each rail, the VDD and VSS columns
# 25 um apart. Each bump feeds the M9 strap of its net nearest to it.
[power]
sources.VDD = [
  ["M9", 29.2, 25.0], ["M9", 29.2, 75.0], ["M9", 29.2, 125.0], ["M9", 29.2, 175.0], ["M9", 29.2, 225.0],
  ["M9", 72.4, 25.0], ["M9", 72.4, 75.0], ["M9", 72.4, 125.0], ["M9", 72.4, 175.0], ["M9", 72.4, 225.0],
  ["M9", 126.4, 25.0], ["M9", 126.4, 75.0], ["M9", 126.4, 125.0], ["M9", 126.4, 175.0], ["M9", 126.4, 225.0],
  ["M9", 169.6, 25.0], ["M9", 169.6, 75.0], ["M9", 169.6, 125.0], ["M9", 169.6, 175.0], ["M9", 169.6, 225.0],
  ["M9", 223.6, 25.0], ["M9", 223.6, 75.0], ["M9", 223.6, 125.0], ["M9", 223.6, 175.0], ["M9", 223.6, 225.0],
]
sources.VSS = [
  ["M9", 47.2, 25.0], ["M9", 47.2, 75.0], ["M9", 47.2, 125.0], ["M9", 47.2, 175.0], ["M9", 47.2, 225.0],
  ["M9", 101.2, 25.0], ["M9", 101.2, 75.0], ["M9", 101.2, 125.0], ["M9", 101.2, 175.0], ["M9", 101.2, 225.0],
  ["M9", 155.2, 25.0], ["M9", 155.2, 75.0], ["M9", 155.2, 125.0], ["M9", 155.2, 175.0], ["M9", 155.2, 225.0],
  ["M9", 198.4, 25.0], ["M9", 198.4, 75.0], ["M9", 198.4, 125.0], ["M9", 198.4, 175.0], ["M9", 198.4, 225.0],
  ["M9", 252.4, 25.0], ["M9", 252.4, 75.0], ["M9", 252.4, 125.0], ["M9", 252.4, 175.0], ["M9", 252.4, 225.0],
]

[[mode]]
name = "func"
sdc = ["constraints/tcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_top_shift.sdc"]

# CROSSINGS

# The slice pins are those of a hardened block, so this level sees no flip-flop behind
# them. Each slice takes both resets into its own two-stage synchronizers and holds its
# scan inputs off its flops with scan_en at 0, and the slice's own run checks both.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice_*.core_rst_n", "u_slice_*.ring_rst_n"]
modes = ["func"]
reason = "reaches the slice's own two-stage reset synchronizer in each domain, behind the pin of the hardened slice"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan data into the slice's chains, which the slice's scan muxes hold off its flops while scan_en is 0 in func"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain of the top and of each slice"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset released in shift, so the raw resets reach only the clear pins of the synchronizers and no scan flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.request"]
reason = "ring node request to core_clk, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.acknowledge", "u_regs.u_ring_node.alive"]
reason = "acknowledge of the four-phase handshake, and the flag that the core_clk side is out of reset, back to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.opcode_write", "u_regs.u_ring_node.address", "u_regs.u_ring_node.write_data"]
reason = "request fields, which change only with bytes 1 to 6 of a later frame, at least 15 ring cycles after the request rises, and are taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.response_status", "u_regs.u_ring_node.response_data"]
reason = "response fields, loaded with the acknowledge's rise and held until the next request, which waits for the acknowledge to fall; taken in ring_clk on the synchronized acknowledge"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"
