include = "signoff/btb_top.limits.toml"
design = "designs/btb_top.json"

[files]
synth = "build/btb_top/synth.v"
def = "build/btb_top/final.def"
gds = "build/btb_top/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[power]
workload = "test=workload"
