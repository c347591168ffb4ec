# Joist-TME matcher partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                    # twice the matcher's estimate of 22,000 cells

# Closed at SS (0.63 V, 100 C); hold also at FF
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Core clock, 875 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.7                # 2.5% per rail, shared: 0.7% in the matcher, 1.8% at the top

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power at full load
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# Outline fixed at RTL freeze: 168.966 x 186.03 um, whose core holds the
# placed cells and the ten SRAMs at the specification's 52% utilization
[[goal]]
figure = "die_area_um2"
min = 31100
max = 31450
