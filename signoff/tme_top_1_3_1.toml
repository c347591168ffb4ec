# Release 1.3.1: a metal-only ECO on the spares of the routed 1.3 top
include = ["signoff/tme_top.limits.toml", "signoff/tme_top.bumps.toml"]
name = "tme_top-1_3_1"
design = "designs/tme_top_1_3_1.json"
patience = 2

[files]
synth = "build/tme_top_1_3_1/1_synth.v"
def = "build/tme_top_1_3_1/6_final.def"
gds = "build/tme_top_1_3_1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_top.shift.sdc"]

# Reserved fields of the request words, which the top never reads
# (interface specification, request formats): bits 127 to 96 and 63 to 60
# of a network header, and bit 62 of a host post
[[allow]]
what = "unread_input"
names = [
  "nh_data[96]", "nh_data[97]", "nh_data[98]", "nh_data[99]", "nh_data[100]", "nh_data[101]", "nh_data[102]", "nh_data[103]",
  "nh_data[104]", "nh_data[105]", "nh_data[106]", "nh_data[107]", "nh_data[108]", "nh_data[109]", "nh_data[110]", "nh_data[111]",
  "nh_data[112]", "nh_data[113]", "nh_data[114]", "nh_data[115]", "nh_data[116]", "nh_data[117]", "nh_data[118]", "nh_data[119]",
  "nh_data[120]", "nh_data[121]", "nh_data[122]", "nh_data[123]", "nh_data[124]", "nh_data[125]", "nh_data[126]", "nh_data[127]",
  "nh_data[60]", "nh_data[61]", "nh_data[62]", "nh_data[63]",
  "hp_data[62]",
]
reason = "reserved request fields that the specification has the top ignore"

# The routed 1.3 top, from which the ECO starts. The patch rewires spares
# that are already placed and routes its nets on Metal2 to Metal4
# (specification, release 1.3.1). Metal1, the supply straps on M8 and M9
# with the vias below and between them, and the base layers keep their
# shapes, and no cell is added, moved or refilled.
[frozen]
start = "build/tme_top_1_3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "V7", "M8", "V8", "M9"]

# Targets of the patch (specification, release 1.3.1): no cell added,
# removed, resized or moved, and no net rerouted beyond the patch's own
# 7: the 2 new nets, the 2 that gain a spare's input, the ring reset net that
# loses the AOI21's B input, and the 2 tie nets that lose the spares' inputs
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

# Crossings between clk and ring_clk (specification, Clocks and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_request_q", "u_ring_node.status_acknowledge_q", "u_status.command_acknowledge_q", "u_status.config_request_q", "u_status.status_request_q", "u_status.core_running_q"]
reason = "request and acknowledge levels of the two ring handshakes, the config_request level and the core's running flag, each through tme_sync's two plain flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_data_q"]
reason = "command word held by the ring node from its request until the core's acknowledge; the core loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_data_q"]
reason = "status snapshot held by the core from its request until the handshake ends; the ring node loads it on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "core reset, both edges through tme_reset_sync's two plain flops in the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
modes = ["func"]
reason = "ring reset, both edges through tme_reset_sync's two plain flops in the ring_clk domain"

# Hardened matcher partition of release 1.2, from its own run
[[macro]]
name = "tme_matcher"
lef = "build/tme_matcher_1_2/views/tme_matcher.lef"
gds = "build/tme_matcher_1_2/6_final.gds"
lib = { slow = "build/tme_matcher_1_2/views/tme_matcher_SS.lib", typical = "build/tme_matcher_1_2/views/tme_matcher_TT.lib", fast = "build/tme_matcher_1_2/views/tme_matcher_FF.lib" }
report = "build/signoff/tme_matcher-1_2/report.json"

# SRAM models that replace the word on a write
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in layout; the RTL ties the top's own scan outputs low"
