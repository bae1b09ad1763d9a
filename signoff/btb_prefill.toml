include = "signoff/btb_prefill.limits.toml"
design = "designs/btb_prefill.json"

[files]
synth = "build/btb_prefill/synth.v"
def = "build/btb_prefill/final.def"
gds = "build/btb_prefill/final.gds"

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
