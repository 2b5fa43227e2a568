include = "signoff/bws_slice_2lane.limits.toml"
design = "designs/bws_slice_2lane.json"

[files]
synth = "build/bws_slice_2lane/synth/bws_slice.v"
def = "build/bws_slice_2lane/final.def"
gds = "build/bws_slice_2lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bws_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bws_slice_shift.sdc"]

# the SRAMs' views without internal and leakage power; the limits add each SRAM's 2 mW
[[macro]]
name = "fakeram_256x64"
model = ["tb/macro_models/fakeram_256x64.sv"]
lib = { slow = "build/macro_views/fakeram_256x64.lib", typical = "build/macro_views/fakeram_256x64.lib", fast = "build/macro_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro_models/fakeregfile_128x64.sv"]
lib = { slow = "build/macro_views/fakeregfile_128x64.lib", typical = "build/macro_views/fakeregfile_128x64.lib", fast = "build/macro_views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macro_models/fakeram7_128x64.sv"]
lib = { slow = "build/macro_views/fakeram7_128x64.lib", typical = "build/macro_views/fakeram7_128x64.lib", fast = "build/macro_views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macro_models/fakeram7_64x21.sv"]
lib = { slow = "build/macro_views/fakeram7_64x21.lib", typical = "build/macro_views/fakeram7_64x21.lib", fast = "build/macro_views/fakeram7_64x21.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# port budgets from the top floorplan: one cycle of flight from the top logic region
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 6

[[timing.port]]
name = "rb_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st_overrun"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "sc_start"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.55]

# shift: the tester's strobe points at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports carry no data in function mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# power from the window in which every lane and link runs together
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
