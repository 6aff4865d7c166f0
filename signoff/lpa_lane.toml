# Lane partition sign-off: what follows the implementation
include = "signoff/lpa_lane.limits.toml"
design = "designs/lpa_lane.json"

[files]
synth = "build/lpa_lane/synth/lpa_lane.v"
def = "build/lpa_lane/pnr/final.def"
gds = "build/lpa_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpa_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

# Port budgets, derived from the top floorplan in the specification
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "mem_read_data*"
modes = ["func"]
input_ns = [0.2, 7.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "mem_read_data*"
modes = ["shift"]
input_ns = [0.2, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees, so that shift keeps its hold margin"
