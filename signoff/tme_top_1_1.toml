# Release 1.1: the top after its functional ECO on the routed 1.0 database
include = ["signoff/tme_top.limits.toml", "signoff/tme_top.bumps.toml"]
name = "tme_top-1_1"
design = "designs/tme_top_1_1.json"
patience = 2

[files]
synth = "build/tme_top_1_1/1_synth.v"
def = "build/tme_top_1_1/6_final.def"
gds = "build/tme_top_1_1/6_final.gds"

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

# The routed 1.0 top, from which the ECO starts. Only the old compare cone
# may go: its gates and the hold buffers in front of the five changed
# registers (the ECO stage's change report lists the same names).
[frozen]
start = "build/tme_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_27489_", "_27490_", "_27491_", "_27492_", "_27493_", "_27494_", "_27495_", "_27496_", "_27497_", "_27498_",
  "_27499_", "_27500_", "_27501_", "_27502_", "_27503_", "_27504_", "_27505_", "_27506_", "_27507_", "_27508_",
  "_27509_", "_27510_", "_27511_", "_27512_", "_27513_", "_27514_", "_27515_", "_27516_", "_27517_", "_27518_",
  "_27519_", "_27520_", "_27521_", "_27522_", "_27523_", "_27524_", "_27525_", "_27526_", "_27527_", "_27528_",
  "_27529_", "_27530_", "_27531_", "_27532_", "_27533_", "_27534_", "_27535_", "_27536_", "_27537_", "_27538_",
  "_27539_", "_27540_", "_27541_", "_27542_", "_27543_", "_27668_", "hold30161", "hold34452", "hold35007", "hold37807",
  "hold38447",
]
reason = "gates and hold buffers of the 1.0 classification compare, between the threshold and port length registers and the five registers that it feeds, swept once those registers took the new cone"

# Targets of the ECO, from the resynthesized cone (plan, release 1.1): the
# cone's 87 gates are all that is added, the 61 cells of the old cone all
# that goes, no start cell moves, and at most twice the 160 nets whose pins
# the ECO changed are routed again, the neighbours that the router takes up
# included
[[goal]]
figure = "cells_added"
max = 87

[[goal]]
figure = "cells_removed"
max = 61

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 320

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

# Hardened matcher partition, from its own run
[[macro]]
name = "tme_matcher"
lef = "build/tme_matcher/views/tme_matcher.lef"
gds = "build/tme_matcher/6_final.gds"
lib = { slow = "build/tme_matcher/views/tme_matcher_SS.lib", typical = "build/tme_matcher/views/tme_matcher_TT.lib", fast = "build/tme_matcher/views/tme_matcher_FF.lib" }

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
