# Top-level sign-off: what follows the implementation
include = "signoff/lpa_top.limits.toml"
design = "designs/lpa_top.json"

[files]
synth = "build/lpa_top/synth/lpa_top.v"
def = "build/lpa_top/pnr/final.def"
gds = "build/lpa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpa_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpa_top.mbist.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "lpa_lane"
lef = "build/lpa_lane/pnr/abstract/lpa_lane.lef"
gds = "build/lpa_lane/final.gds"
lib = { slow = "build/lpa_lane/pnr/abstract/lpa_lane_ss_100C_1v60.lib", typical = "build/lpa_lane/pnr/abstract/lpa_lane_tt_025C_1v80.lib", fast = "build/lpa_lane/pnr/abstract/lpa_lane_ff_n40C_1v95.lib" }

# Scan outputs outside shift carry nothing that is sampled, and are timed with
# a budget like the data ports
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]

# Scan ports in shift, on the test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "outside reset pins, asserted asynchronously and released through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "outside pin, asynchronous to every clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees, so that shift keeps its hold margin"
