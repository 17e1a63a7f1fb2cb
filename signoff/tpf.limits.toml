kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "trig_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "rpt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pf_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]

[[goal]]
figure = "bench_prefetch_issue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_trigger_accept_per_kcycle"
min = 500

[[goal]]
figure = "bench_first_prefetch_cycles"
max = 10

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

[[goal]]
figure = "die_area_um2"
max = 35240

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
