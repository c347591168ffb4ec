# Release 1.2: the matcher with spare clusters, inserted into the routed 1.0 matcher
include = "signoff/tme_matcher.limits.toml"
name = "tme_matcher-1_2"
design = "designs/tme_matcher.json"

[files]
synth = "build/tme_matcher/1_synth.v"
def = "build/tme_matcher_1_2/6_final.def"
gds = "build/tme_matcher_1_2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_matcher.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_matcher.shift.sdc"]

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
reason = "scan flops are swapped in and stitched by location in layout; the RTL ties the scan outputs low"

# Reserved fields of the request words, which the matcher never reads
# (interface specification, request formats): bits 127 to 96 and 63 to 60
# of a header, and the length and kind bits (127 to 96, 63 and 62) of a
# post, which only sends carry
[[allow]]
what = "unread_input"
names = [
  "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]",
  "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]",
  "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]",
  "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]",
  "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]",
  "post_data[96]", "post_data[97]", "post_data[98]", "post_data[99]", "post_data[100]", "post_data[101]", "post_data[102]", "post_data[103]",
  "post_data[104]", "post_data[105]", "post_data[106]", "post_data[107]", "post_data[108]", "post_data[109]", "post_data[110]", "post_data[111]",
  "post_data[112]", "post_data[113]", "post_data[114]", "post_data[115]", "post_data[116]", "post_data[117]", "post_data[118]", "post_data[119]",
  "post_data[120]", "post_data[121]", "post_data[122]", "post_data[123]", "post_data[124]", "post_data[125]", "post_data[126]", "post_data[127]",
  "post_data[62]", "post_data[63]",
]
reason = "reserved request fields that the specification has the matcher ignore"

# Partition pins: the project's own budgets, derived in the specification
# from the top's bus registers and the wire across the die
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The routed 1.0 matcher, from which the spare stage starts. The stage adds
# cells in free sites and moves or changes none. The clock tree item counts
# every added flop as a sink, tied clock or not.
[frozen]
start = "build/tme_matcher/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*_sdfhx1_r*"]
reason = "spare scan flops, two in each cluster, whose clock pin is tied low and which the clock tree item counts as new sinks"

# Targets of the spare stage (plan, release 1.2): 47 clusters of 26 cells,
# ties included, and at most twice the 188 new tie nets routed, the
# neighbours that the router takes up included
[[goal]]
figure = "cells_added"
min = 1222
max = 1222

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
max = 376
