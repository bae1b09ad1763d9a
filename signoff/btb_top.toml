include = "signoff/btb_top.limits.toml"
design = "designs/btb_top.json"

[files]
synth = "build/btb_top/synth.v"
def = "build/btb_top/final.def"
gds = "build/btb_top/final.gds"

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

# PARTITIONS
# Hardened blocks: the abstract and a timing model at each corner, written
# from each routed partition on its extracted parasitics.
[[macro]]
name = "btb_slice"
lef = "build/btb_slice/btb_slice.lef"
gds = "build/btb_slice/final.gds"
report = "build/signoff_full/btb_slice/report.json"   # its whole run, as make signoff-runs writes it
lib = { slow = "build/btb_slice/btb_slice_SS.lib", typical = "build/btb_slice/btb_slice_TT.lib", fast = "build/btb_slice/btb_slice_FF.lib" }

[[macro]]
name = "btb_prefill"
lef = "build/btb_prefill/btb_prefill.lef"
gds = "build/btb_prefill/final.gds"
report = "build/signoff_full/btb_prefill/report.json"   # its whole run, as make signoff-runs writes it
lib = { slow = "build/btb_prefill/btb_prefill_SS.lib", typical = "build/btb_prefill/btb_prefill_TT.lib", fast = "build/btb_prefill/btb_prefill_FF.lib" }

[power]
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/btb_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/btb_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains, and until then scan_in is open and scan_out is tied low"

# ALLOWED
[[allow]]
what = "unread_input"
names = ["ret_tid", "ret_target"]
reason = "part of the retire interface for other units of the core"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]", "ctl_wstrb[1]", "ctl_wstrb[2]", "ctl_wstrb[3]"]
reason = "AXI4-Lite address bits 1:0 are ignored, and only byte 0 of BIST_CTRL is written"

[[allow]]
what = "unread_input"
names = ["ctl_wdata[1]", "ctl_wdata[2]", "ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "BIST_CTRL, the only writable register, has one bit"
