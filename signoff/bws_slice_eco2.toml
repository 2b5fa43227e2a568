include = "signoff/bws_slice.limits.toml"
design = "designs/bws_slice_eco2.json"

# release 2.0's routed slice with the gain ceiling made on its spare gates by metal only;
# equivalence and the rtl check compare it with the patched RTL
[files]
synth = "build/eco2/bws_slice/synth/bws_slice.v"
def = "build/eco2/bws_slice/final.def"
gds = "build/eco2/bws_slice/final.gds"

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

# metal only: spare gates already in place take the change, and M5, V5 and M6 stay as drawn
[frozen]
start = "build/bws_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M5", "V5", "M6"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Four links with 11 nets each: the five gain nets g4 to g0 that the gates tap or cut, the five nets that the
# gates drive, and the group's tie net, which loses the inputs now in use.
[[goal]]
figure = "nets_rerouted"
max = 44
