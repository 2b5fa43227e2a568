kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.0, fakeram7_128x64 = 2.0, fakeram7_64x21 = 2.0 }

# the 1.1 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_link_cycles"
max = 192

[[goal]]
figure = "bench_refresh_cycles"
max = 320

# outline at 53% utilization: core 103.68 x 110.16 um, die 105.84 x 114.48 um
[[goal]]
figure = "die_area_um2"
max = 12117

# power at the virus load: release 2.1 drew 28.616 mW, 14.11 mW of it in the SRAMs, and the own logic must come 10% lower
[[goal]]
figure = "power_mw"
max = 27.15
