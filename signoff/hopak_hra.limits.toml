# Hopak-HRA sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned about 80,000 cells; this ceiling is twice that
cells = 160000

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at the workload's peak power
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS, FUNCTIONAL MODE
# Hairpin input and its credit return, to the lookup result stage across the notch
[[timing.port]]
name = ["hp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# New traffic from the parser
[[timing.port]]
name = ["nt_*"]
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]

# Merged output into the lookup pipeline
[[timing.port]]
name = ["mo_*"]
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

# AHB-Lite and BIST status on the fabric clock; hp_* is bound above
[[timing.port]]
name = ["h*", "bist_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# SCAN AND TEST PORTS, EVERY MODE
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# PORT BUDGETS, SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY
# Saturated runs (flows spread, one heavy flow): every cycle of the window carries a segment, half of them recirculated
[[goal]]
figure = "bench_min_merged_segments_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_recirculated_share"
min = 0.5

# Uncontended hairpin: first segment in to first segment out, in core cycles
[[goal]]
figure = "bench_max_uncontended_hairpin_latency_cycles"
max = 14

# OUTLINE
# Frozen with the RTL: the 1.6:1 box of the L at 63% starting utilization, 409.10 x 255.96 um
[[goal]]
figure = "die_area_um2"
max = 104720
