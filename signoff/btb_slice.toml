include = "signoff/btb_slice.limits.toml"
design = "designs/btb_slice.json"

[files]
synth = "build/btb_slice/synth.v"
def = "build/btb_slice/final.def"
gds = "build/btb_slice/final.gds"

# MACROS
# The SRAMs' slow and fast views are derived from the kit's typical one
# (make sram-views), so their figures at SS and FF are estimates.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
lib = { slow = "build/sram_views/fakeram_256x64_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
lib = { slow = "build/sram_views/fakeram_256x128_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]
lib = { slow = "build/sram_views/fakeram7_256x32_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "build/sram_views/fakeram7_256x32_FF.lib" }

[power]
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/btb_slice.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/btb_slice.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_slice.shift.sdc"]

# PORT BUDGETS
# Every pin meets the top's steering or BIST logic within cycle D, which
# leaves the slice 150 ps from an output register to its pin and 120 ps from
# a pin to an input register, after 27 ps of uncertainty.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.03, 0.7539]
output_ns = [0.0, 0.7239]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains, and until then scan_in is open and scan_out is tied low"

# ALLOWED
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice's own logic has no test mode; its clock gates take scan_en"
