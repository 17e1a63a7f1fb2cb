# POWER
# The feed points stand for the micro-bumps of the stacked cache die above the
# block: the chip's bump field at a 43.2 um pitch, VDD and VSS in a
# checkerboard, with each copy of the block placed on that lattice. The sites
# are centred on the block, at x = 21.06 + 43.2 i and y = 17.5 + 43.2 j, VDD
# where i + j is even. The two sites over the keep-out, where the TSV field
# lands, carry no bump. A 16 um pad covers three M9 straps of its own net, and
# feeds each of them at three points 5 um apart (one bump to a line).
[power]
sources.VDD = [
  ["M9", 17.01, 12.5], ["M9", 17.01, 17.5], ["M9", 17.01, 22.5], ["M9", 22.41, 12.5], ["M9", 22.41, 17.5], ["M9", 22.41, 22.5], ["M9", 27.81, 12.5], ["M9", 27.81, 17.5], ["M9", 27.81, 22.5],
  ["M9", 17.01, 98.9], ["M9", 17.01, 103.9], ["M9", 17.01, 108.9], ["M9", 22.41, 98.9], ["M9", 22.41, 103.9], ["M9", 22.41, 108.9], ["M9", 27.81, 98.9], ["M9", 27.81, 103.9], ["M9", 27.81, 108.9],
  ["M9", 60.21, 55.7], ["M9", 60.21, 60.7], ["M9", 60.21, 65.7], ["M9", 65.61, 55.7], ["M9", 65.61, 60.7], ["M9", 65.61, 65.7], ["M9", 71.01, 55.7], ["M9", 71.01, 60.7], ["M9", 71.01, 65.7],
  ["M9", 60.21, 142.1], ["M9", 60.21, 147.1], ["M9", 60.21, 152.1], ["M9", 65.61, 142.1], ["M9", 65.61, 147.1], ["M9", 65.61, 152.1], ["M9", 71.01, 142.1], ["M9", 71.01, 147.1], ["M9", 71.01, 152.1],
  ["M9", 103.41, 12.5], ["M9", 103.41, 17.5], ["M9", 103.41, 22.5], ["M9", 108.81, 12.5], ["M9", 108.81, 17.5], ["M9", 108.81, 22.5], ["M9", 114.21, 12.5], ["M9", 114.21, 17.5], ["M9", 114.21, 22.5],
  ["M9", 146.61, 55.7], ["M9", 146.61, 60.7], ["M9", 146.61, 65.7], ["M9", 152.01, 55.7], ["M9", 152.01, 60.7], ["M9", 152.01, 65.7], ["M9", 157.41, 55.7], ["M9", 157.41, 60.7], ["M9", 157.41, 65.7],
  ["M9", 146.61, 142.1], ["M9", 146.61, 147.1], ["M9", 146.61, 152.1], ["M9", 152.01, 142.1], ["M9", 152.01, 147.1], ["M9", 152.01, 152.1], ["M9", 157.41, 142.1], ["M9", 157.41, 147.1], ["M9", 157.41, 152.1],
  ["M9", 189.81, 12.5], ["M9", 189.81, 17.5], ["M9", 189.81, 22.5], ["M9", 195.21, 12.5], ["M9", 195.21, 17.5], ["M9", 195.21, 22.5], ["M9", 200.61, 12.5], ["M9", 200.61, 17.5], ["M9", 200.61, 22.5],
  ["M9", 189.81, 98.9], ["M9", 189.81, 103.9], ["M9", 189.81, 108.9], ["M9", 195.21, 98.9], ["M9", 195.21, 103.9], ["M9", 195.21, 108.9], ["M9", 200.61, 98.9], ["M9", 200.61, 103.9], ["M9", 200.61, 108.9]
]
sources.VSS = [
  ["M9", 14.31, 55.7], ["M9", 14.31, 60.7], ["M9", 14.31, 65.7], ["M9", 19.71, 55.7], ["M9", 19.71, 60.7], ["M9", 19.71, 65.7], ["M9", 25.11, 55.7], ["M9", 25.11, 60.7], ["M9", 25.11, 65.7],
  ["M9", 14.31, 142.1], ["M9", 14.31, 147.1], ["M9", 14.31, 152.1], ["M9", 19.71, 142.1], ["M9", 19.71, 147.1], ["M9", 19.71, 152.1], ["M9", 25.11, 142.1], ["M9", 25.11, 147.1], ["M9", 25.11, 152.1],
  ["M9", 57.51, 12.5], ["M9", 57.51, 17.5], ["M9", 57.51, 22.5], ["M9", 62.91, 12.5], ["M9", 62.91, 17.5], ["M9", 62.91, 22.5], ["M9", 68.31, 12.5], ["M9", 68.31, 17.5], ["M9", 68.31, 22.5],
  ["M9", 100.71, 55.7], ["M9", 100.71, 60.7], ["M9", 100.71, 65.7], ["M9", 106.11, 55.7], ["M9", 106.11, 60.7], ["M9", 106.11, 65.7], ["M9", 111.51, 55.7], ["M9", 111.51, 60.7], ["M9", 111.51, 65.7],
  ["M9", 100.71, 142.1], ["M9", 100.71, 147.1], ["M9", 100.71, 152.1], ["M9", 106.11, 142.1], ["M9", 106.11, 147.1], ["M9", 106.11, 152.1], ["M9", 111.51, 142.1], ["M9", 111.51, 147.1], ["M9", 111.51, 152.1],
  ["M9", 143.91, 12.5], ["M9", 143.91, 17.5], ["M9", 143.91, 22.5], ["M9", 149.31, 12.5], ["M9", 149.31, 17.5], ["M9", 149.31, 22.5], ["M9", 154.71, 12.5], ["M9", 154.71, 17.5], ["M9", 154.71, 22.5],
  ["M9", 143.91, 98.9], ["M9", 143.91, 103.9], ["M9", 143.91, 108.9], ["M9", 149.31, 98.9], ["M9", 149.31, 103.9], ["M9", 149.31, 108.9], ["M9", 154.71, 98.9], ["M9", 154.71, 103.9], ["M9", 154.71, 108.9],
  ["M9", 187.11, 55.7], ["M9", 187.11, 60.7], ["M9", 187.11, 65.7], ["M9", 192.51, 55.7], ["M9", 192.51, 60.7], ["M9", 192.51, 65.7], ["M9", 197.91, 55.7], ["M9", 197.91, 60.7], ["M9", 197.91, 65.7],
  ["M9", 187.11, 142.1], ["M9", 187.11, 147.1], ["M9", 187.11, 152.1], ["M9", 192.51, 142.1], ["M9", 192.51, 147.1], ["M9", 192.51, 152.1], ["M9", 197.91, 142.1], ["M9", 197.91, 147.1], ["M9", 197.91, 152.1]
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]
vars = { TPF_GRADE = "$grade" }

[[mode]]
name = "mbist"
sdc = ["constraints/tpf_mbist.sdc"]
vars = { TPF_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]
vars = { TPF_GRADE = "$grade" }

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

# CLOCK OF THE GRADE
# period_ns at most 1.25 ns for the 800 MHz grade and 1.1111 ns for the 900 MHz one
[[goal]]
figure = "clock_period_of_grade"
value = "period_ns * $grade / 1000"
max = 1.0

# POWER OF THE GRADE
# power_mw at most 61 mW for the 800 MHz grade and 66 mW for the 900 MHz one,
# a quarter below release 1.2.1
[[goal]]
figure = "power_of_grade"
value = "power_mw / (61 + ($grade - 800) / 20)"
max = 1.0

