# Release 1.3.1's top: release 1.3's routed top with STATUS.DROPPED made from
# spare cells by a change in met1 to met3 alone
name = "lpa_top_eco"
include = ["signoff/lpa_top.limits.toml", "signoff/lpa_top.sources.toml"]
design = "eco/lpa_top_eco.json"

[files]
synth = "build/lpa_top_eco/synth/lpa_top.v"
def = "build/lpa_top_eco/pnr/final.def"
gds = "build/lpa_top_eco/final.gds"

# The start is release 1.3's final top as make rebuilds it; the ECO stage
# stops before any edit unless that rebuild's DEF and GDS, and the lane's,
# match the digests of release 1.3's release run. Every cell keeps its master
# and place, fill, taps and diodes included, and the layers that carry the
# grid and the long routes keep every shape. The clock tree keeps its cells and
# sinks: the spare flop that becomes the register was already on a leaf.
#
# Every pin that the change reaches needs an mcon via, and the check files each
# such via (L1M1_PR) under li1 as well as mcon. The via's li1 landing lies on
# the cell's own li1 pin, so the li1 mask does not change: the project's mask
# comparison of the two GDS files (flow/eco/mask_diff.py, make eco-masks)
# finds li1 and every layer but mcon, met1, via, met2, via2 and met3 the same.
# The exception names the 24 changed nets of the edit list, and no other net.
[frozen]
start = "build/lpa_top/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["li1", "via3", "met4", "via4", "met5"]
except = ["_02303_", "antenna_buffer_net9566", "eco_drop_any", "eco_drop_any_buffered", "eco_drop_far_buffered",
  "eco_dropped_next", "eco_dropped_next_n", "eco_dropped_read", "eco_dropped_read_buffered", "eco_drops_far_n",
  "eco_drops_other_n", "eco_drops_pair_n", "eco_drops_third_n", "eco_read_data_12", "net5508", "net6047",
  "net8503", "net981", "net985", "scan_spare11_flop_reset_q", "spare08_tie_lo", "spare09_tie_lo",
  "spare11_tie_lo", "spare14_tie_lo"]
reason = "new mcon vias on the changed nets' cell pins, which the check counts on li1; their li1 landings lie on the pins' own li1, and the li1 mask is unchanged (mask comparison of the GDS)"

# The ECO's own targets: no cell added, removed, moved or resized, and no net
# rerouted but those whose pins the final edit list changes (derived in the
# ECO's run record).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# The scan hops between the trees exist in the layout only, so their bounds are
# a second file of the modes on clk and hclk. The slew limit that the listed
# macro pins are held to is a file of every mode.
[[mode]]
name = "func"
sdc = ["constraints/lpa_top.func.sdc", "constraints/lpa_top/scan_hops.sdc", "constraints/lpa_top/macro_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpa_top.shift.sdc", "constraints/lpa_top/macro_pins.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpa_top.mbist.sdc", "constraints/lpa_top/scan_hops.sdc", "constraints/lpa_top/macro_pins.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lpa_top.capture.sdc", "constraints/lpa_top/macro_pins.sdc"]

# A capture cycle runs on the shift clock
[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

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

# Tester pins in shift and capture, on the test clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, "lpa_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, through each lane's scan_in pins, which the RTL ties low like scan_out; they matter only with scan_en at 1"

# The AHB-Lite front end leaves reset with the pin, so that the first transfer
# after the reset is answered
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.*"]
modes = ["func", "mbist"]
reason = "AHB-Lite releases HRESETn on an HCLK edge with no transfer under way, so the slave's state and response flops keep their reset values across the release"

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

# Register bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.hclk_up", "u_reg_bridge.acknowledge", "u_reg_bridge.clk_up"]
reason = "request and acknowledge of the bridge's handshake, and each half's up flag, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "held from the request until the acknowledge, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
reason = "held from the acknowledge until the next access, and taken only once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_burst", "ahb_prot", "frag_data[62]", "frag_data[63]", "frag_data[126]", "frag_data[127]"]
reason = "registers are whole words, the slave treats NONSEQ and SEQ alike and ignores burst and protection, and the two top bits of each fragment are padding"

# Macro pins that no driver brings within the macro's own slew limit
[[timing.macro_pin]]
name = ["u_stack*.u_mem_*.u_sram.u_macro/addr0*", "u_stack*.u_mem_*.u_sram.u_macro/addr1*", "u_stack*.u_mem_*.u_sram.u_macro/wmask0*"]
reason = "the macro's typical view limits these pins to 0.04 ns, the end of its characterized table, over which its setup and hold are flat; a 16x inverter beside each pin, fed by a buffer beside it, gives 0.044 to 0.049 ns at ss, at most 0.034 ns at tt and 0.028 ns at ff (run T3)"
