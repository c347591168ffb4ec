include = "signoff/tme_top.limits.toml"
design = "designs/tme_top.json"

[files]
synth = "build/tme_top/1_synth.v"
def = "build/tme_top/6_final.def"
gds = "build/tme_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_top.shift.sdc"]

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
