kind = "block"
kit = "asap7"
cells = 24000
related_clocks = [["core_clk", "ctl_clk"]]

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

# the 1.1 GHz grade, with ctl_clk at half of it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]
optional = true

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[goal]]
figure = "bench_slot_latency_cycles"
max = 7

[[goal]]
figure = "bench_link_cycles"
max = 192

[[goal]]
figure = "bench_refresh_cycles"
max = 320

# outline from the two-lane slices at their area goal, 8 um channels and the strip: die 406.08 x 289.44 um
[[goal]]
figure = "die_area_um2"
max = 117600

# power of the block at the virus load: eight two-lane slices at their goal and at most 4 mW in the top's own cells
[[goal]]
figure = "power_mw"
max = 192.0
