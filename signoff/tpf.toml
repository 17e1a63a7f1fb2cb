include = "signoff/tpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tpf.v"
def = "build/flow/final/tpf.def"
gds = "build/flow/final/tpf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tpf_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
