include = ["signoff/tpf.limits.toml", "signoff/tpf.common.toml"]
name = "tpf-$grade"
design = "$design"

# SPEED GRADES
# One configuration serves both grades: signoff run signoff/tpf.toml -D grade=900 -D design=design_900.json
[vars]
grade = "800"
design = "design.json"
build = "build/$grade"

[files]
synth = "$build/flow/1_synth/tpf.v"
def = "$build/flow/final/tpf.def"
gds = "$build/flow/final/tpf.gds"

# HAND-OFF VIEWS
# make handoff GRADE=N builds them from the final layout of that grade; views/ holds the committed copies.
[[rebuilt]]
committed = "views/tpf_$grade.lef"
built = "$build/handoff/tpf_$grade.lef"

[[rebuilt]]
committed = "views/tpf_${grade}_*.lib"
built = "$build/handoff/tpf_${grade}_*.lib"

[[rebuilt]]
committed = "views/tpf_${grade}_*.sdc"
built = "$build/handoff/tpf_${grade}_*.sdc"

[[rebuilt]]
committed = "views/tpf_${grade}_scan_chains.txt"
built = "$build/handoff/tpf_${grade}_scan_chains.txt"

[[rebuilt]]
committed = "views/tpf_${grade}_spares.txt"
built = "$build/handoff/tpf_${grade}_spares.txt"
