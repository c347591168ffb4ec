# Joist-TME top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                    # twice the top's own estimate of 14,000 cells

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

[timing]
max_delay_ns = 1.1428            # crossings and asynchronous inputs: one core period

# Core clock, 875 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.030]

# Register ring clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Transport engine abuts: network header in, send header out
[[timing.port]]
name = ["nh_*", "sh_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# Host queue block beyond the transport engine: host post in, completion out
[[timing.port]]
name = ["hp_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
load_ff = 10.0

# Register ring, on its own clock
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode, held to the host-side budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

# Scan shift: every timed port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.8                # 2.5% per rail, shared: 1.8% at the top, 0.7% in the matcher

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One header and one post per cycle while searches resolve in the first row
[[goal]]
figure = "bench_hit_rate_pct"
min = 100

# First-row hit, header in to completion out
[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Outline fixed at RTL freeze: 712.422 x 449.01 um, 1.59:1 with the long
# edge south, from eight matchers at 52% utilization and 12 um channels
[[goal]]
figure = "die_area_um2"
min = 316700
max = 320000
