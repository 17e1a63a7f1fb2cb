include = "signoff/tpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/tpf.v"
def = "build/flow/final/tpf.def"
gds = "build/flow/final/tpf.gds"

# POWER
# The feed points stand for the micro-bumps of the stacked die above the block,
# VDD and VSS in a checkerboard at a 43.2 um pitch. That is within the 40 to
# 50 um usual for micro-bumps, and is two M9 strap pitches, so every bump lands
# on a strap of its own net. Each bump feeds its strap at three points under
# a 16 um pad. No bump stands over the keep-out, where the TSV field lands.
[power]
sources.VDD = [
  ["M9", 12.96, 10.68], ["M9", 12.96, 17.68], ["M9", 12.96, 24.68],
  ["M9", 12.96, 97.08], ["M9", 12.96, 104.08], ["M9", 12.96, 111.08],
  ["M9", 56.16, 53.88], ["M9", 56.16, 60.88], ["M9", 56.16, 67.88],
  ["M9", 56.16, 140.28], ["M9", 56.16, 147.28], ["M9", 56.16, 154.28],
  ["M9", 99.36, 10.68], ["M9", 99.36, 17.68], ["M9", 99.36, 24.68],
  ["M9", 142.56, 53.88], ["M9", 142.56, 60.88], ["M9", 142.56, 67.88],
  ["M9", 142.56, 140.28], ["M9", 142.56, 147.28], ["M9", 142.56, 154.28],
  ["M9", 185.76, 10.68], ["M9", 185.76, 17.68], ["M9", 185.76, 24.68],
  ["M9", 185.76, 97.08], ["M9", 185.76, 104.08], ["M9", 185.76, 111.08]
]
sources.VSS = [
  ["M9", 7.56, 53.88], ["M9", 7.56, 60.88], ["M9", 7.56, 67.88],
  ["M9", 7.56, 140.28], ["M9", 7.56, 147.28], ["M9", 7.56, 154.28],
  ["M9", 50.76, 10.68], ["M9", 50.76, 17.68], ["M9", 50.76, 24.68],
  ["M9", 50.76, 97.08], ["M9", 50.76, 104.08], ["M9", 50.76, 111.08],
  ["M9", 93.96, 53.88], ["M9", 93.96, 60.88], ["M9", 93.96, 67.88],
  ["M9", 93.96, 140.28], ["M9", 93.96, 147.28], ["M9", 93.96, 154.28],
  ["M9", 137.16, 10.68], ["M9", 137.16, 17.68], ["M9", 137.16, 24.68],
  ["M9", 137.16, 97.08], ["M9", 137.16, 104.08], ["M9", 137.16, 111.08],
  ["M9", 180.36, 53.88], ["M9", 180.36, 60.88], ["M9", 180.36, 67.88],
  ["M9", 180.36, 140.28], ["M9", 180.36, 147.28], ["M9", 180.36, 154.28]
]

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
model = ["tb/tpf_bench_pkg.sv", "tb/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/tpf_bench_pkg.sv", "tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
