kind = "block"
kit = "asap7"
# twice the two-lane slice's first synthesis (14,239 cells at 1.0 GHz)
cells = 30000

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

# outline at 53% utilization with two lanes: release 2.2's slice of 11,622 um2 less two lanes of about 430 um2 of routed cells each gives about 9,900 um2 with the core still 110.16 um tall, and the bound leaves 8% for that estimate
[[goal]]
figure = "die_area_um2"
max = 10700

# power at the virus load: release 2.2's four-lane slice drew 26.550 mW, 14.0 mW of it in the SRAMs and 1.83 to 1.89 mW in each lane
[[goal]]
figure = "power_mw"
max = 23.5
