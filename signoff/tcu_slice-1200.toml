# Made by flow/grade_configs.py from signoff/tcu_slice.toml at the 1200 MHz grade's 833 ps.
include = "signoff/tcu_slice-1200.limits.toml"
name = "tcu_slice-1200"
design = "designs/tcu_slice-1200.json"

[files]
synth = "build/tcu_slice/synth/synth.v"
def = "build/tcu_slice/final/final.def"
gds = "build/tcu_slice/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SLICE BENCH
# The core reset is released with cap_run high, which the top never does, so that a
# synchronizer that releases the capture early shows in the first record captured.
[[extra_bench]]
top = "tcu_slice_reset_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/tcu_slice_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/tcu_slice_func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tcu_slice_shift.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

# PORT BUDGETS
# One set for all four placed slices, counted from the slice's mean clock arrival. The
# top adds only its port buffers and wire ahead of the core_clk inputs.

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [-0.015, 0.480]

[[timing.port]]
name = "ts_value*"
modes = ["func"]
input_ns = [-0.015, 0.400]

[[timing.port]]
name = "cap_run"
modes = ["func"]
input_ns = [-0.015, 0.400]

[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [-0.015, 0.400]
output_ns = [-0.015, 0.440]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.010, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the slice's own two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released in shift, so the raw resets reach only the clear pins of the synchronizers and no scan flop"

[[crossing]]
scheme = "other"
from = ["src_valid", "src_record", "ts_value", "cap_run", "drn_cmd_valid", "drn_cmd_buffer", "drn_cmd_queue",
        "drn_credit", "ring_in_data", "ring_in_valid", "ring_in_sof"]
modes = ["shift"]
reason = "functional inputs, which carry no data in shift: scan_en is high through the shift, so every scan flop takes its scan input, and the constraints leave it free only so that the timer passes the clock through the clock gates"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "ring node request to core_clk, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.alive"]
reason = "acknowledge of the four-phase handshake, and the flag that the core_clk side is out of reset, back to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_write_data"]
reason = "copy of the request fields, loaded as the request rises and held until the acknowledge has returned, because the next launch waits for the handshake to return to idle, and taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_status", "u_ring_node.response_data"]
reason = "response fields, loaded with the acknowledge's rise and held until the next request, which waits for the acknowledge to fall; taken in ring_clk on the synchronized acknowledge"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The specification sets the drop limit at the slow corner's 0.63 V, where a macro's fixed
# power draws the most current.
[power]
corner = "SS"

# GOALS
# At 833 ps the goal keeps release 1.2's energy a cycle for all but the macros' fixed power:
# 26 + 32 x 943/833 = 62.2 mW.
[[goal]]
figure = "power_mw"
max = 62.2
