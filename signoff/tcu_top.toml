include = "signoff/tcu_top.limits.toml"
design = "designs/tcu_top.json"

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

[[mode]]
name = "func"
sdc = ["constraints/tcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_top_shift.sdc"]

# CROSSINGS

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
