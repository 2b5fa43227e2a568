include = "signoff/bws_top.limits.toml"
design = "designs/bws_top.json"

[files]
synth = "build/bws_top/synth/bws_top.v"
def = "build/bws_top/final.def"
gds = "build/bws_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bws_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bws_top_shift.sdc"]

[[macro]]
name = "bws_slice"
lef = "build/bws_slice/views/bws_slice.lef"
gds = "build/bws_slice/final.gds"
lib = { slow = "build/bws_slice/views/bws_slice_slow.lib", typical = "build/bws_slice/views/bws_slice_typical.lib", fast = "build/bws_slice/views/bws_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macro_models/fakeram7_64x21.sv"]

# AXI protection bits carry nothing this slave uses
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "every access is served alike, so the protection attributes are not read"

# resets: both ports are asynchronous and enter synchronizers only
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage_n[0]"]
reason = "core reset synchronizer on core_clk, which takes assertion and release on the clock"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_rst_sync.stage_n[0]"]
reason = "control reset synchronizer on ctl_clk, which takes assertion and release on the clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "link_*"
load_ff = 6

# scan ports carry no data in function mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# shift: the tester's strobe points at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# power from the window in which every lane and link runs together
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
