include = "signoff/tpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/tpf.v"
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

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pf_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]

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
