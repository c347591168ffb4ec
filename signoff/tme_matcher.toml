include = "signoff/tme_matcher.limits.toml"
design = "designs/tme_matcher.json"

[files]
synth = "build/tme_matcher/1_synth.v"
def = "build/tme_matcher/6_final.def"
gds = "build/tme_matcher/6_final.gds"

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
