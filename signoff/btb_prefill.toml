include = "signoff/btb_prefill.limits.toml"
design = "designs/btb_prefill.json"

[files]
synth = "build/btb_prefill/synth.v"
def = "build/btb_prefill/final.def"
gds = "build/btb_prefill/final.gds"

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
sdc = ["constraints/btb_prefill.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/btb_prefill.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_prefill.shift.sdc"]

# PORT BUDGETS
# Fill and retire inputs arrive through the top's port buffer rows, which take
# 45 ps beyond the core's own 450 and 495 ps. Every other pin meets a slice or
# the top's logic with the slice's split of cycle D.
[[timing.port]]
name = "fill_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_valid"
modes = ["func", "bist"]
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_pc"
modes = ["func", "bist"]
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_type"
modes = ["func", "bist"]
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_taken"
modes = ["func", "bist"]
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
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
reason = "the prefill's own logic has no test mode; its clock gates take scan_en"

[[allow]]
what = "unread_input"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "fill_addr[5]", "ret_pc[0]", "ret_pc[1]", "ret_pc[42]", "ret_pc[43]"]
reason = "the line offset of a fill and the low two bits of each retired pc are ignored"

[[allow]]
what = "unread_input"
names = ["fill_data[21]", "fill_data[53]", "fill_data[85]", "fill_data[117]", "fill_data[149]", "fill_data[181]", "fill_data[213]", "fill_data[245]", "fill_data[277]", "fill_data[309]", "fill_data[341]", "fill_data[373]", "fill_data[405]", "fill_data[437]", "fill_data[469]", "fill_data[501]"]
reason = "bit 21 of a slot is bit 1 of a jal offset, and targets are kept from bit 2 up"
