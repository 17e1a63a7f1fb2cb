include = ["signoff/tpf.limits.toml", "signoff/tpf.common.toml"]
name = "tpf-eco-$grade"
design = "$design"

# RELEASE 1.2.1
# The metal-only change of release 1.2.1 on release 1.2's layout of the grade:
# signoff run signoff/tpf_eco.toml -D grade=900 -D design=build/eco/design_900.json
# The RTL and the testbench are the patched copies that make eco-sources writes.
[vars]
grade = "800"
design = "build/eco/design.json"
build = "build/$grade"

[files]
synth = "$build/eco/1_synth/tpf.v"
def = "$build/eco/final/tpf.def"
gds = "$build/eco/final/tpf.gds"

# Every cell of release 1.2 stays the same cell in the same place, fill and
# the clock tree included; only wires and vias change.
[frozen]
start = "$build/flow/final/tpf.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.2.1 re-spins metal masks only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF VIEWS
# make eco-handoff GRADE=N builds them from the changed layout; the LEF must
# stay release 1.2's.
[[rebuilt]]
committed = "views/tpf_$grade.lef"
built = "$build/eco/handoff/tpf_$grade.lef"

[[rebuilt]]
committed = "views/1.2.1/tpf_${grade}_*.lib"
built = "$build/eco/handoff/tpf_${grade}_*.lib"

[[rebuilt]]
committed = "views/1.2.1/tpf_${grade}_*.sdc"
built = "$build/eco/handoff/tpf_${grade}_*.sdc"

[[rebuilt]]
committed = "views/tpf_${grade}_scan_chains.txt"
built = "$build/eco/handoff/tpf_${grade}_scan_chains.txt"

[[rebuilt]]
committed = "views/1.2.1/tpf_${grade}_spares.txt"
built = "$build/eco/handoff/tpf_${grade}_spares.txt"
