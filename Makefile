include tools/tools.mk

DESIGN_TOP := tpf
THREADS := 4
# Threads of the detailed router alone; 8 only where no other heavy job runs.
ROUTE_THREADS ?= 4
STREAM_COUNT ?=
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME

# SPEED GRADE
# One tree builds the block at two grades, each in a folder of its own. Every
# tool session reads the grade from TPF_GRADE, and the constraints take the
# clock period from it.
GRADES := 800 900
GRADE ?= 800
ifneq ($(words $(filter $(GRADES),$(GRADE))) $(words $(GRADE)),1 1)
$(error GRADE is '$(GRADE)', but the grades are $(GRADES))
endif
export TPF_GRADE := $(GRADE)
DESIGN_JSON := $(if $(filter 800,$(GRADE)),design.json,design_$(GRADE).json)

BUILD_ROOT := build/$(GRADE)
BUILD := $(BUILD_ROOT)/flow
RTL_LIST := rtl/files.f
RTL_FILES := $(shell cat $(RTL_LIST))
FLOW_SDC := constraints/tpf_flow.sdc
# Every mode file sources the shared constraints, so the stamps read both.
FLOW_SDC_FILES := $(FLOW_SDC) constraints/tpf_common.sdc constraints/tpf_grade.sdc
FLOW_SETTINGS := flow/settings.tcl
# The settings source the generated list of spare-cell places.
FLOW_SETTINGS_FILES := $(FLOW_SETTINGS) flow/spare_places.tcl
FLOW_COMMON := flow/common.tcl $(FLOW_SETTINGS_FILES)

comma := ,
space := $(subst ,, )

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan macros pins power spares spare-plan spare-budget spares-picture scan-swap \
	global-place scan-stitch detail-place placed-report picture check-floorplan check-floorplan-cases ci-flow equivalence synth-sweep clean-flow \
	cts repair global-route fill detail-route route eco final gds routed-picture signoff

# CONTENT STAMPS
# Each stage has a stamp that holds the digest of its inputs' content and is
# rewritten only when that changes, so a stage reruns on new content alone.
# The digest goes through a file of the shell's own, since CI checks the
# stamps from several makes at once.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/inputs.sum: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FILES) FORCE
	$(call stamp,$(SYNTH_VERSION) STREAM_COUNT=$(STREAM_COUNT) GRADE=$(GRADE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	FLOW_SETTINGS=$(FLOW_SETTINGS) RTL_FILES=$(RTL_LIST) SYNTH_SDC=$(FLOW_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	  SYNTH_OUT=$(SYNTH_DIR) STREAM_COUNT=$(STREAM_COUNT) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage starts from the database of the one before it and writes its
# own database and DEF.
LAYOUT_STAGES := 2_floorplan 3_macros 4_pins 5_power 6_spares 7_scan_swap 8_global_place 9_scan_stitch 10_detail_place \
	12_cts 13_repair 14_global_route 15_fill 16_detail_route 17_eco 18_eco

define layout_stage
$(BUILD)/$(1)/inputs.sum: $(2) flow/$(3).tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) FORCE
	$$(call stamp,$(PNR_VERSION) GRADE=$(GRADE))

$(BUILD)/$(1)/$(DESIGN_TOP).odb: $(BUILD)/$(1)/inputs.sum
	STAGE_OUT=$(BUILD)/$(1) $(if $(filter %.odb,$(2)),STAGE_IN=$(2),FLOW_NETLIST=$(2)) FLOW_SDC=$(FLOW_SDC) \
	  ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/$(3).tcl > $(BUILD)/$(1)/stage.log 2>&1 || { tail -20 $(BUILD)/$(1)/stage.log; exit 1; }
endef

# The ECO script runs twice. A round repairs by estimates on the nets that it
# reroutes, so the second round, on the extracted wires of the first, mends
# what that left; on a clean database it copies it.
previous_database = $(BUILD)/$(word $(1),$(LAYOUT_STAGES))/$(DESIGN_TOP).odb
$(eval $(call layout_stage,2_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call layout_stage,3_macros,$(call previous_database,1),macros))
$(eval $(call layout_stage,4_pins,$(call previous_database,2),pins))
$(eval $(call layout_stage,5_power,$(call previous_database,3),power))
$(eval $(call layout_stage,6_spares,$(call previous_database,4),spares))
$(eval $(call layout_stage,7_scan_swap,$(call previous_database,5),scan_swap))
$(eval $(call layout_stage,8_global_place,$(call previous_database,6),global_place))
$(eval $(call layout_stage,9_scan_stitch,$(call previous_database,7),scan_stitch))
$(eval $(call layout_stage,10_detail_place,$(call previous_database,8),detail_place))

$(eval $(call layout_stage,12_cts,$(call previous_database,9),cts))
$(eval $(call layout_stage,13_repair,$(call previous_database,10),repair))
$(eval $(call layout_stage,14_global_route,$(call previous_database,11),global_route))
$(eval $(call layout_stage,15_fill,$(call previous_database,12),fill))
$(eval $(call layout_stage,16_detail_route,$(call previous_database,13),detail_route))
$(eval $(call layout_stage,17_eco,$(call previous_database,14),eco))
$(eval $(call layout_stage,18_eco,$(call previous_database,15),eco))
$(eval $(call layout_stage,final,$(call previous_database,16),final))

# The report stage changes nothing, so its timing report stands for it.
$(BUILD)/11_placed_report/inputs.sum: $(call previous_database,9) flow/placed_report.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) FORCE
	$(call stamp,$(PNR_VERSION) GRADE=$(GRADE))

$(BUILD)/11_placed_report/timing.rpt: $(BUILD)/11_placed_report/inputs.sum
	STAGE_OUT=$(BUILD)/11_placed_report STAGE_IN=$(call previous_database,9) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR_RUN) flow/placed_report.tcl > $(BUILD)/11_placed_report/stage.log 2>&1 || { tail -20 $(BUILD)/11_placed_report/stage.log; exit 1; }

floorplan: $(BUILD)/2_floorplan/$(DESIGN_TOP).odb
macros: $(BUILD)/3_macros/$(DESIGN_TOP).odb
pins: $(BUILD)/4_pins/$(DESIGN_TOP).odb
power: $(BUILD)/5_power/$(DESIGN_TOP).odb
spares: $(BUILD)/6_spares/$(DESIGN_TOP).odb
scan-swap: $(BUILD)/7_scan_swap/$(DESIGN_TOP).odb
global-place: $(BUILD)/8_global_place/$(DESIGN_TOP).odb
scan-stitch: $(BUILD)/9_scan_stitch/$(DESIGN_TOP).odb
detail-place: $(BUILD)/10_detail_place/$(DESIGN_TOP).odb
placed-report: $(BUILD)/11_placed_report/timing.rpt
cts: $(BUILD)/12_cts/$(DESIGN_TOP).odb
repair: $(BUILD)/13_repair/$(DESIGN_TOP).odb
global-route: $(BUILD)/14_global_route/$(DESIGN_TOP).odb
fill: $(BUILD)/15_fill/$(DESIGN_TOP).odb
detail-route: $(BUILD)/16_detail_route/$(DESIGN_TOP).odb
route: detail-route
eco: $(BUILD)/18_eco/$(DESIGN_TOP).odb
final: $(BUILD)/final/$(DESIGN_TOP).odb

# GDS
# KLayout merges the final DEF with the cells' layouts. Its technology file is
# a run-time copy of the platform's, whose LEF paths count from the DEF's
# folder. The macros ship no layout and stay empty boxes.
FINAL := $(BUILD)/final
FINAL_GDS := $(FINAL)/$(DESIGN_TOP).gds
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

$(FINAL_GDS): $(FINAL)/$(DESIGN_TOP).odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL)/klayout.lyt --reference-dir $(FINAL) \
	  --lef-files $(call flow_setting,tech_lef cell_lefs macro_lefs)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL)/$(DESIGN_TOP).def \
	  -rd in_files="$(call flow_setting,cell_gds)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(FINAL)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }

gds: $(FINAL_GDS)

# CHECKS
PLACED_DEF := $(BUILD)/10_detail_place/$(DESIGN_TOP).def
SCAN_DEF := $(BUILD)/7_scan_swap/$(DESIGN_TOP).def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS)

FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_OPEN_ITEMS ?= signoff/pending

check-floorplan: detail-place
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF) --scan-def $(SCAN_DEF) --open-items $(FLOORPLAN_OPEN_ITEMS)

# The check must fail on each case of tests/cases/floorplan, which are built
# from the placed DEF.
CASES := $(BUILD)/check_cases
RUN_CASES = $(PYTHON) scripts/run_cases.py --make '$(MAKE)'

check-floorplan-cases: detail-place
	@+$(RUN_CASES) --cases tests/cases/floorplan --out $(CASES) --source placed_def=$(PLACED_DEF) \
	  --source open_items=signoff/pending

ci-flow: detail-place check-floorplan

# The proof runs in the real folder behind build/, since the checker refuses
# a path through a link.
EQ_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equivalence
EQ_NETLIST := $(BUILD)/10_detail_place/$(DESIGN_TOP).v
EQ_LIBS = $(shell echo 'source $(FLOW_SETTINGS); puts [concat $$slow_libs $$macro_libs]' | tclsh)

equivalence: detail-place
	$(equivalence_run)

# RTL AGAINST THE RELEASE
# The current RTL must behave at the ports cycle for cycle as the RTL of a
# release, which is taken from the repository's history. The equivalence
# checker tries first, on the release's reference and a synthesis of the
# current RTL. Where it decides nothing, both RTLs run side by side in one
# simulation on random stimulus, the released modules renamed by a prefix,
# and every output is compared on every cycle.
# Release 1.2.1, whose RTL with CTRL.late_hold was first committed in rtl/ at b8308db
HISTORY_COMMIT ?= b8308db
HISTORY_RELEASE ?= 1.2.1
# Releases 1.4 and 1.5 repair the age of index entries, the budget give-back and
# the victim after an idle free, which changes the ports in those cases. The
# released RTL takes the same repairs (the RTL part of those changes, with the
# set-age table of release 1.5 in place of the age sweep), so that every other
# difference still shows.
HISTORY_PATCH ?= tests/history/repairs.diff
HISTORY_RTL ?= $(RTL_LIST)
HISTORY_OUT ?= build/history
# The macros' clock pins pass clock gates that the released RTL does not
# have, and the proof compares macros at their pins, so it can only find those
# 20 pins different. The comparison is by simulation alone.
HISTORY_PROOF ?= 0
HISTORY_SEEDS ?= 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16
HISTORY_BIST_SEEDS ?= 3,6,9,12,15
HISTORY_CYCLES ?= 300000
HISTORY_BENCH := tests/history/tpf_read_timing.sv tests/history/tpf_history_tb.sv
CHECK_HISTORY = $(PYTHON) scripts/check_rtl_history.py

.PHONY: check-rtl-history check-rtl-history-cases

# The cell models' rule stands further down, so they are made on the way.
check-rtl-history:
	@$(MAKE) --no-print-directory $(CELL_TABLE)
	@rm -rf $(HISTORY_OUT)
	@mkdir -p $(HISTORY_OUT)/synth
	@$(CHECK_HISTORY) prepare --release $(HISTORY_RELEASE) --commit $(HISTORY_COMMIT) --rtl $(HISTORY_RTL) \
	  $(addprefix --patch ,$(HISTORY_PATCH)) \
	  --prefix released_ $(addprefix --model ,$(CHECK_MACRO_MODELS) $(CELL_MODELS)) $(addprefix --bench ,$(HISTORY_BENCH)) \
	  --out $(HISTORY_OUT)
	@if [ "$(HISTORY_PROOF)" != 1 ]; then \
	  echo off > $(HISTORY_OUT)/proof.status; \
	elif FLOW_SETTINGS=$(FLOW_SETTINGS) RTL_FILES=$(HISTORY_RTL) SYNTH_SDC=$(FLOW_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	    SYNTH_OUT=$(HISTORY_OUT)/synth STREAM_COUNT= $(SYNTH_RUN) > $(HISTORY_OUT)/proof.log 2>&1; then \
	  start=$$(date +%s); \
	  $(call history_proof,$$(realpath -m $(HISTORY_OUT))) >> $(HISTORY_OUT)/proof.log 2>&1; \
	  echo $$? $$(($$(date +%s) - start)) > $(HISTORY_OUT)/proof.status; \
	else \
	  echo synthesis > $(HISTORY_OUT)/proof.status; \
	fi
	@$(CHECK_HISTORY) judge --release $(HISTORY_RELEASE) --proof-status $(HISTORY_OUT)/proof.status \
	  --proof-log $(HISTORY_OUT)/proof.log --simulator '$(call history_sim,tpf_history_tb)' --seeds $(HISTORY_SEEDS) \
	  --bist-seeds $(HISTORY_BIST_SEEDS) --cycles $(HISTORY_CYCLES) --jobs $(THREADS) --out $(HISTORY_OUT)

# The check must fail on each case of tests/cases/history, an edit of one
# file in a copy of the current RTL, and name the port that differs. The
# first case runs the whole check. The second, a credit given back a cycle
# late, shows only under traffic, so it runs the simulation alone. The last
# two take a log bank's and an index bank's read data an edge late, which the
# read-timing checker must stop before any port differs.
HISTORY_CASES := build/history_cases
HISTORY_CASE_REASON := differs from release $(HISTORY_RELEASE) at the ports: (pf_valid at cycle|the equivalence checker)
HISTORY_LATE_REASON := SRAM read data taken late: seed [0-9]+: macro [0-9]+
history_case_args = HISTORY_RTL=$(HISTORY_CASES)/$(1)/rtl/files.f HISTORY_OUT=$(HISTORY_CASES)/$(1)/check

define history_case
	@rm -rf $(HISTORY_CASES)/$(1)
	@mkdir -p $(HISTORY_CASES)/$(1)
	@cp -r rtl $(HISTORY_CASES)/$(1)/
	@sed -i -f tests/cases/history/$(1).sed $(HISTORY_CASES)/$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(HISTORY_CASES)/$(1)/rtl/$(2) || { echo "the case $(1) leaves rtl/$(2) unchanged"; exit 1; }
endef

check-rtl-history-cases:
	@mkdir -p $(CHECK_CASES)
	$(call history_case,one_cycle,tpf_filter.sv)
	$(call history_case,late_credit,tpf_issue.sv)
	$(call history_case,late_grant,tpf_log.sv)
	$(call history_case,late_compare,tpf_record.sv)
	$(call expect_failure,check-rtl-history,history_one_cycle,$(call history_case_args,one_cycle),$(HISTORY_CASE_REASON))
	$(call expect_failure,check-rtl-history,history_late_credit,$(call history_case_args,late_credit) HISTORY_PROOF=0,$(HISTORY_CASE_REASON))
	$(call expect_failure,check-rtl-history,history_late_grant,$(call history_case_args,late_grant) HISTORY_PROOF=0,$(HISTORY_LATE_REASON) \(log bank\))
	$(call expect_failure,check-rtl-history,history_late_compare,$(call history_case_args,late_compare) HISTORY_PROOF=0,$(HISTORY_LATE_REASON) \(index bank\))

# BENCH CASES
# The bench must fail on the RTL without CTRL.late_hold, which answers a write
# of CTRL bit 1 with error 5, and on each fault that a sed script of
# tests/cases/bench plants in a copy of the RTL. The last five scripts take
# back the set ages in the index lookup and the check for an older way that
# has wrapped, hold trig_ready low for one slot in every 32 triggers, and take
# back the budget return's mask of a new allocation and the early victim of an
# idle free. A case runs the bench through the sign-off
# command on a design description of its own, with only the run that it needs,
# and that run's log must give the case's reason.
BENCH_CASES := $(BUILD_ROOT)/bench_cases

# The description with the case's RTL and one run of the test alone, from a
# random start state: case, test.
define bench_case_design
	@$(PYTHON) -c 'import json; \
	  design = json.load(open("$(DESIGN_JSON)")); \
	  design["files"] = [path.replace("rtl/", "$(BENCH_CASES)/$(1)/rtl/", 1) for path in design["files"]]; \
	  tests = [word for run in design["bench"]["plusargs"] for word in run.split() if word == "+then=$(2)"]; \
	  tests or exit("no run of $(2) in $(DESIGN_JSON)"); \
	  design["bench"]["plusargs"] = ["+test=$(2) +verilator+rand+reset+2 +verilator+seed+15"]; \
	  json.dump(design, open("$(BENCH_CASES)/$(1)/design.json", "w"), indent=2)'
endef

# Case, file that its sed script edits, run, reason.
define bench_case
	@rm -rf $(BENCH_CASES)/$(1) $(BENCH_CASES)/$(1).log
	@mkdir -p $(BENCH_CASES)/$(1)
	@cp -r rtl $(BENCH_CASES)/$(1)/rtl
	@sed -i -f tests/cases/bench/$(1).sed $(BENCH_CASES)/$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(BENCH_CASES)/$(1)/rtl/$(2) || { echo "the case $(1) leaves $(2) unchanged"; exit 1; }
	$(call bench_case_design,$(1),$(3))
	@if signoff run signoff/tpf.toml -D grade=$(GRADE) -D design=$(BENCH_CASES)/$(1)/design.json --only bench \
	    --out $(BENCH_CASES)/$(1)/signoff -j $(THREADS) > $(BENCH_CASES)/$(1).log 2>&1; then \
	  echo "the bench passed on the case $(1)"; exit 1; \
	elif ! grep -Eqs '^ERROR .*$(4)' $(BENCH_CASES)/$(1)/signoff/bench/run.*.log; then \
	  echo "the bench failed on $(1) without the reason '$(4)', see $(BENCH_CASES)/$(1).log"; exit 1; \
	else \
	  echo "the bench failed on $(1) as it must: $$(grep -Ehm1 '^ERROR .*$(4)' $(BENCH_CASES)/$(1)/signoff/bench/run.*.log)"; \
	fi
endef

.PHONY: check-bench-cases
check-bench-cases:
	$(call bench_case,no_late_hold,tpf_cfg.sv,late_hold,CTRL request 40000002 with data 00000002: response 85000000)
	$(call bench_case,rst_n_kept,tpf_cfg.sv,late_hold_resets,CTRL read 000003 in the first cycle after rst_n)
	$(call bench_case,late_by_one,tpf_degree.sv,late_hold,cycle after the CTRL data beat that set late_hold to 1: stream [0-9]+ sent 5 requests)
	$(call bench_case,set_age_ignored,tpf_record.sv,sweep,a stale index entry hit)
	$(call bench_case,wrap_ignored,tpf_record.sv,wrapped,a wrapped index entry hit)
	$(call bench_case,slot_taken,tpf_record.sv,trigger_rate,slots with trig_ready held low)
	$(call bench_case,return_to_owner,tpf_issue.sv,budget,Z sent 6 requests at initial degree 5)
	$(call bench_case,victim_before_free,tpf_stream_ctrl.sv,idle_free,the new stream took stream 1)


# POWER BREAKDOWN
# The power of a sign-off run by cell kind, unit and macro, reconciled with the
# run's own figures. POWER_COMPARE names a second run to print beside it.
.PHONY: power-breakdown check-power-breakdown-cases

POWER_RUN ?= build/signoff/tpf-$(GRADE)
POWER_COMPARE ?=
POWER_CASES = $(CHECK_CASES)/power

power-breakdown:
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --limits signoff/tpf.limits.toml \
	  $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

# A case is the run's report and instance table through one sed script, with a
# link to its activity. The unchanged run must pass first.
define power_case
	@rm -rf $(POWER_CASES)/$(1) && mkdir -p $(POWER_CASES)/$(1)/power $(POWER_CASES)/$(1)/activity
	@ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_CASES)/$(1)/activity/activity.tcl
	@sed -f tests/cases/power/$(1).sed $(POWER_RUN)/report.json > $(POWER_CASES)/$(1)/report.json
	@sed -f tests/cases/power/$(1).sed $(POWER_RUN)/power/instances.tsv > $(POWER_CASES)/$(1)/power/instances.tsv
endef

check-power-breakdown-cases:
	@mkdir -p $(POWER_CASES)
	@$(MAKE) --no-print-directory power-breakdown > $(POWER_CASES)/unchanged.log 2>&1 \
	  || { echo "power-breakdown fails on $(POWER_RUN), see $(POWER_CASES)/unchanged.log"; exit 1; }
	$(call power_case,dropped_macro)
	$(call power_case,dropped_flop)
	$(call power_case,no_clock_figure)
	$(call power_case,unknown_macro)
	$(call expect_failure,power-breakdown,power_dropped_macro,POWER_RUN=$(POWER_CASES)/dropped_macro,macro_power_mw is)
	$(call expect_failure,power-breakdown,power_dropped_flop,POWER_RUN=$(POWER_CASES)/dropped_flop,placed_cells is)
	$(call expect_failure,power-breakdown,power_no_clock_figure,POWER_RUN=$(POWER_CASES)/no_clock_figure,no figure clock_power_mw)
	$(call expect_failure,power-breakdown,power_unknown_macro,POWER_RUN=$(POWER_CASES)/unknown_macro,not classified)
	$(call expect_failure,power-breakdown,power_missing,POWER_RUN=$(POWER_CASES)/missing,is missing)

# PICTURE
# Drawn at a quarter micron a pixel, where single cells still show, then
# shrunk to a few colours. The pictures in runs/ are the 800 MHz grade's, and
# another grade's stay in its build folder.
PICTURE_DIR := $(if $(filter 800,$(GRADE)),runs,$(BUILD_ROOT))

$(PICTURE_DIR)/placed.png: $(BUILD)/10_detail_place/$(DESIGN_TOP).odb flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(BUILD)/placed_full.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	$(call picture_shrink,$(BUILD)/placed_full.png,$@)

picture: $(PICTURE_DIR)/placed.png

$(PICTURE_DIR)/routed.png: $(FINAL)/$(DESIGN_TOP).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL)/$(DESIGN_TOP).def PICTURE_PNG=$(BUILD)/routed_full.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
	$(call picture_shrink,$(BUILD)/routed_full.png,$@)

routed-picture: $(PICTURE_DIR)/routed.png

# The placed layout with the spare clusters marked.
$(PICTURE_DIR)/spares.png: $(BUILD)/10_detail_place/$(DESIGN_TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/10_detail_place/$(DESIGN_TOP).def PICTURE_PNG=$(BUILD)/spares_full.png PICTURE_RESOLUTION=0.25 \
	  PICTURE_MARK_SPARES=1 $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/spares_picture.log 2>&1
	$(call picture_shrink,$(BUILD)/spares_full.png,$@)

spares-picture: $(PICTURE_DIR)/spares.png

# SIGN-OFF
# Rebuilds the layout of the grade from the sources to GDS, then runs the
# sign-off command on the whole configuration and after it the project's own
# checks, the make targets listed in SIGNOFF_CHECKS. Both run even where the
# other fails, and the target fails if either does. The hand-off views are
# built first, since sign-off compares the committed ones with them.
# SIGNOFF_ARGS passes options such as --record. It is not part of CI.
# The RTL is the same at every grade, so its comparison with the released RTL
# runs with the 800 MHz grade alone.
SIGNOFF_CHECKS ?= checks checks-cases check-band-cases check-views check-views-cases \
	power-breakdown check-power-breakdown-cases check-metal-cases \
	$(if $(filter 800,$(GRADE)),check-rtl-history check-rtl-history-cases)
SIGNOFF_JOBS ?= 4
# SIGNOFF_CLEAN=0 keeps the stages that a build of the same flow inputs left,
# which the content stamps redo where an input changed.
SIGNOFF_CLEAN ?= 1
SIGNOFF_ARGS ?=
SIGNOFF_GRADE := -D grade=$(GRADE) -D design=$(DESIGN_JSON)

signoff:
	$(if $(filter 1,$(SIGNOFF_CLEAN)),$(MAKE) clean-flow)
	$(MAKE) gds routed-picture handoff
	@status=0; \
	signoff run signoff/tpf.toml $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# HAND-OFF VIEWS
# Every view for chip integration, built from the final layout into one
# folder with a manifest of sizes and digests. The GDS, netlist and SPEF are
# copies of the signed-off files. The small views are also committed in
# views/, and sign-off checks that they equal the ones built here.
.PHONY: handoff views check-views check-views-cases

HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(BUILD_ROOT)/handoff_work
# The files carry the grade in their names; the cell inside stays tpf.
VIEW_NAME := $(DESIGN_TOP)_$(GRADE)
HANDOFF_MODES := func mbist shift
HANDOFF_DB := $(FINAL)/$(DESIGN_TOP).odb
corner_ss := slow
corner_ff := fast
corner_name_ss := SS
corner_name_ff := FF

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(VIEW_NAME),.gds .v _ss.spef _ff.spef .lef _ss.lib _ff.lib _scan_chains.txt _spares.txt \
	$(foreach mode,$(HANDOFF_MODES),_$(mode)_ss.sdc _$(mode)_ff.sdc))

$(HANDOFF)/$(VIEW_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(VIEW_NAME).v: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(FINAL)/$(DESIGN_TOP).v $@

# The hand-off parasitics are extracted from the final DEF as sign-off
# extracts them, so that a top reads the signed-off wires.
$(HANDOFF_WORK)/$(DESIGN_TOP).spef: $(HANDOFF_DB) flow/handoff_spef.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	HANDOFF_DEF=$(FINAL)/$(DESIGN_TOP).def HANDOFF_SPEF=$@ \
	  $(EXTRACT_RUN) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }

$(HANDOFF)/$(VIEW_NAME)_%.spef: $(HANDOFF_WORK)/$(DESIGN_TOP).spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(VIEW_NAME).lef: $(HANDOFF_DB) flow/handoff_lef.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ \
	  $(PNR_RUN) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }

# The timing models come from the layout's own constraints without the port
# drivers, one corner a session, with the derates in their arcs. Each model is
# then timed on the functional hand-off SDC of its corner, and an arc that
# reads better than flat timing at its port is raised by the difference.
$(HANDOFF_WORK)/model.sdc: $(FLOW_SDC_FILES)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/$(DESIGN_TOP)_common.sdc > $(@D)/$(DESIGN_TOP)_common.sdc
	cp constraints/$(DESIGN_TOP)_grade.sdc $(@D)/
	grep -v '^set_driving_cell' $(FLOW_SDC) > $@

$(HANDOFF_WORK)/$(VIEW_NAME)_%.lib: $(HANDOFF_DB) $(HANDOFF)/$(VIEW_NAME)_%.spef $(HANDOFF_WORK)/model.sdc \
	  flow/handoff_model.tcl $(FLOW_SETTINGS)
	HANDOFF_CORNER=$(corner_$*) HANDOFF_CORNER_NAME=$(corner_name_$*) HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF)/$(VIEW_NAME)_$*.spef HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_LIB=$@ \
	  $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

$(HANDOFF)/$(VIEW_NAME)_%.lib: $(HANDOFF_WORK)/$(VIEW_NAME)_%.lib $(HANDOFF)/$(VIEW_NAME)_func_%.sdc \
	  $(HANDOFF)/$(VIEW_NAME).v scripts/model_margin.py scripts/time_ports.tcl flow/port_slacks.tcl
	$(PYTHON) scripts/model_margin.py --top $(DESIGN_TOP) --model $< --netlist $(HANDOFF)/$(VIEW_NAME).v \
	  --sdc $(HANDOFF)/$(VIEW_NAME)_func_$*.sdc --flat $(HANDOFF_WORK)/func_$*_timer.sdc.figures --corner $(corner_$*) \
	  --settings $(FLOW_SETTINGS) --timer '$(PNR_RUN)' --timer-script scripts/time_ports.tcl --work $(HANDOFF_WORK) \
	  --out $@

# Each mode's constraints are read behind the built tree at one corner and
# written back by the timer, with the budgets' reference pin turned into
# values that time every port as before.
define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2)_timer.sdc: constraints/$(DESIGN_TOP)_$(1).sdc constraints/$(DESIGN_TOP)_common.sdc \
	  constraints/$(DESIGN_TOP)_grade.sdc $(HANDOFF_DB) \
	  $(HANDOFF)/$(VIEW_NAME)_$(2).spef flow/handoff_sdc.tcl flow/port_slacks.tcl $(FLOW_SETTINGS)
	@mkdir -p $$(@D)
	HANDOFF_CORNER=$(corner_$(2)) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF)/$(VIEW_NAME)_$(2).spef \
	  HANDOFF_MODE_SDC=$$< HANDOFF_RAW_SDC=$$@ \
	  $$(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }

$(HANDOFF)/$(VIEW_NAME)_$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2)_timer.sdc scripts/handoff_sdc.py
	$$(PYTHON) scripts/handoff_sdc.py --raw $$< --source constraints/$(DESIGN_TOP)_$(1).sdc \
	  --figures $$<.figures --mode $(1) --corner $(corner_name_$(2)) --grade $(GRADE) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(eval $(call handoff_sdc,$(mode),$(corner)))))

# The cell table's rule stands further down, so it is made on the way.
$(HANDOFF)/$(VIEW_NAME)_scan_chains.txt: $(HANDOFF_DB) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory $(CELL_TABLE)
	$(PYTHON) scripts/scan_chains.py --netlist $(FINAL)/$(DESIGN_TOP).v --cells $(CELL_TABLE) \
	  --chains $(call flow_setting,scan_chain_count) --spare-prefix $(call flow_setting,spare_prefix) --out $@

# The spare cells, for a later metal-only change. A changed layout's list
# marks the spares that it uses.
SPARE_LIST_ARGS ?=
$(HANDOFF)/$(VIEW_NAME)_spares.txt: $(HANDOFF_DB) scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py --def $(FINAL)/$(DESIGN_TOP).def --prefix $(call flow_setting,spare_prefix) \
	  --grade $(GRADE) $(SPARE_LIST_ARGS) --out $@

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES)
	@{ printf 'file\tbytes\tsha256\n'; \
	  for file in $(sort $(notdir $^)); do \
	    printf '%s\t%s\t%s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1); \
	  done; } > $@.new && mv $@.new $@
	@cat $@

handoff: $(HANDOFF)/MANIFEST.tsv

# The committed copies of the small views are renewed from the built ones.
COMMITTED_VIEWS := $(filter %.lef %.lib %.sdc %_scan_chains.txt %_spares.txt,$(HANDOFF_FILES))

views: handoff
	cp $(COMMITTED_VIEWS) views/

# VIEW CHECKS
# The views must agree with the final DEF and netlist, the SS model must fit
# the functional budgets, and every hand-off SDC must read into the timer on
# the final netlist and SPEF of its corner with no message. They read the
# built views unless VIEW_DIR or a single file is given.
VIEW_DIR ?= $(HANDOFF)
VIEW_LEF ?= $(VIEW_DIR)/$(VIEW_NAME).lef
VIEW_LIB_SS ?= $(VIEW_DIR)/$(VIEW_NAME)_ss.lib
VIEW_LIB_FF ?= $(VIEW_DIR)/$(VIEW_NAME)_ff.lib
VIEW_BUDGET_SDC ?= $(VIEW_DIR)/$(VIEW_NAME)_func_ss.sdc
VIEW_SDCS ?= $(foreach mode,$(HANDOFF_MODES),SS:$(mode)=$(VIEW_DIR)/$(VIEW_NAME)_$(mode)_ss.sdc \
	FF:$(mode)=$(VIEW_DIR)/$(VIEW_NAME)_$(mode)_ff.sdc)
VIEW_MODEL_SDCS ?= SS=$(VIEW_DIR)/$(VIEW_NAME)_func_ss.sdc FF=$(VIEW_DIR)/$(VIEW_NAME)_func_ff.sdc
VIEW_CASES := tests/cases/views

check-views: handoff
	@$(PYTHON) scripts/check_views.py --top $(DESIGN_TOP) --lef $(VIEW_LEF) --def $(FINAL)/$(DESIGN_TOP).def \
	  --netlist $(HANDOFF)/$(VIEW_NAME).v --lib-ss $(VIEW_LIB_SS) --lib-ff $(VIEW_LIB_FF) \
	  --budget-sdc $(VIEW_BUDGET_SDC) $(addprefix --sdc ,$(VIEW_SDCS)) $(addprefix --model-sdc ,$(VIEW_MODEL_SDCS)) \
	  --constraints constraints \
	  --spef-ss $(HANDOFF)/$(VIEW_NAME)_ss.spef --spef-ff $(HANDOFF)/$(VIEW_NAME)_ff.spef \
	  --settings $(FLOW_SETTINGS) --timer '$(PNR_RUN)' --timer-script scripts/time_ports.tcl \
	  --read-script scripts/check_views_read.tcl --out $(CHECK_RUN_DIR)/views

# Each case spoils one view, from a file or an edit kept in tests/cases/views,
# and reads the functional SDC at SS beside it to keep the runs short. The
# late input passes the margin of cfg_req_data[24] at its grade by about 10 ps.
VIEW_LATE_INPUT_800 := 250
VIEW_LATE_INPUT_900 := 160

check-views-cases: handoff
	@mkdir -p $(CHECK_CASES)
	@sed -f $(VIEW_CASES)/moved_pin.sed $(HANDOFF)/$(VIEW_NAME).lef > $(CHECK_CASES)/moved_pin.lef
	@sed -f $(VIEW_CASES)/dropped_hold.sed $(HANDOFF)/$(VIEW_NAME)_ss.lib > $(CHECK_CASES)/dropped_hold.lib
	@awk -f $(VIEW_CASES)/short_period.awk $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc > $(CHECK_CASES)/short_period.sdc
	@head -c 200000 $(HANDOFF)/$(VIEW_NAME)_ff.lib > $(CHECK_CASES)/cut_short.lib
	@sed -f $(VIEW_CASES)/shifted_budget.sed $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc > $(CHECK_CASES)/shifted_budget.sdc
	@awk -f $(VIEW_CASES)/optimistic_setup.awk $(HANDOFF)/$(VIEW_NAME)_ss.lib > $(CHECK_CASES)/optimistic_setup.lib
	@awk -v raise=$(VIEW_LATE_INPUT_$(GRADE)) -f $(VIEW_CASES)/late_input.awk $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc \
	  > $(CHECK_CASES)/late_input.sdc
	@sed -f $(VIEW_CASES)/no_clock_driver.sed $(HANDOFF)/$(VIEW_NAME)_func_ss.sdc > $(CHECK_CASES)/no_clock_driver.sdc
	$(call expect_failure,check-views,moved_pin,VIEW_LEF=$(CHECK_CASES)/moved_pin.lef \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),pin trig_valid has other shapes)
	$(call expect_failure,check-views,dropped_hold,VIEW_LIB_SS=$(CHECK_CASES)/dropped_hold.lib \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),trig_valid has no hold rising arc)
	$(call expect_failure,check-views,cut_short,VIEW_LIB_FF=$(CHECK_CASES)/cut_short.lib \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),(unread text|ends early))
	$(call expect_failure,check-views,short_period,VIEW_BUDGET_SDC=$(CHECK_CASES)/short_period.sdc \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),ports miss their budgets)
	$(call expect_failure,check-views,late_input,VIEW_BUDGET_SDC=$(CHECK_CASES)/late_input.sdc \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),input cfg_req_data\[24\] misses its budget)
	$(call expect_failure,check-views,no_clock_driver,VIEW_BUDGET_SDC=$(CHECK_CASES)/no_clock_driver.sdc \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),sets no driving cell on clk)
	$(call expect_failure,check-views,shifted_budget,VIEW_SDCS=SS:func=$(CHECK_CASES)/shifted_budget.sdc,\
	  trig_ready setup differs from flat timing)
	$(call expect_failure,check-views,optimistic_setup,VIEW_LIB_SS=$(CHECK_CASES)/optimistic_setup.lib \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),model reads better than flat timing)
	$(call expect_failure,check-views,unmatched_port,VIEW_SDCS=SS:func=$(VIEW_CASES)/unmatched_port.sdc,trig_vaild)
	$(call expect_failure,check-views,sourced_file,VIEW_SDCS=SS:func=constraints/$(DESIGN_TOP)_func.sdc,sources a file)
	$(call expect_failure,check-views,missing_lef,VIEW_LEF=$(CHECK_CASES)/missing.lef \
	  VIEW_SDCS=SS:func=$(VIEW_BUDGET_SDC),No such file)

# STREAM COUNT SWEEP
# Flat and hierarchical synthesis at each candidate count; the hierarchical
# run gives the cells of each unit.
SWEEP_COUNTS := 12 16 20 24

synth-sweep:
	@mkdir -p $(BUILD)/sweep
	@rm -f $(BUILD)/sweep/cells.new
	@for count in $(SWEEP_COUNTS); do \
	  for hierarchy in 0 1; do \
	    out=$(BUILD)/sweep/$$count-$$hierarchy; mkdir -p $$out; \
	    FLOW_SETTINGS=$(FLOW_SETTINGS) RTL_FILES=$(RTL_LIST) SYNTH_SDC=$(FLOW_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	      SYNTH_OUT=$$out STREAM_COUNT=$$count SYNTH_HIERARCHY=$$hierarchy $(SYNTH_RUN) > $$out/synth.log 2>&1 || exit 1; \
	  done; \
	  printf '%s\t%s\n' $$count "$$(awk '$$1 == "cells" {print $$2}' $(BUILD)/sweep/$$count-0/vt_share.rpt)" \
	    >> $(BUILD)/sweep/cells.new; \
	done
	@mv $(BUILD)/sweep/cells.new $(BUILD)/sweep/cells.tsv
	@cat $(BUILD)/sweep/cells.tsv

# CELLS PER UNIT
# Synthesis of the grade with every module kept gives the cells of each unit,
# and the flat netlist of the flow gives its registers. An earlier release is
# counted with RTL_LIST set to its file list and BUILD to a folder of its own.
.PHONY: synth-units
UNITS_DIR := $(BUILD)/units

synth-units: $(SYNTH_NETLIST)
	@mkdir -p $(UNITS_DIR)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) RTL_FILES=$(RTL_LIST) SYNTH_SDC=$(FLOW_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	  SYNTH_OUT=$(UNITS_DIR) STREAM_COUNT=$(STREAM_COUNT) SYNTH_HIERARCHY=1 $(SYNTH_RUN) > $(UNITS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@awk '!/^#/ && $$2 == "kept" { unit = $$1; sub(/\..*/, "", unit); sub(/\[[0-9]+\]$$/, "", unit); \
	  if (unit == $$1) unit = "$(DESIGN_TOP) (top)"; count[unit]++; total++ } \
	  END { print "unit\tregisters"; for (unit in count) print unit "\t" count[unit] | "sort"; close("sort"); \
	  print "total\t" total }' $(SYNTH_DIR)/registers.tsv > $(UNITS_DIR)/unit_registers.tsv
	@cat $(UNITS_DIR)/unit_cells.tsv $(UNITS_DIR)/unit_registers.tsv

# SPARE CELLS
# The plan of the spare-cell clusters is generated from the DEF of the power
# stage (rows, macros and halos) and committed. That stage's stamp reads the
# plan too, so the target takes the DEF as it stands and builds nothing. A
# placed DEF of an earlier layout names the units near each cluster. The
# reach budget gives what a detour through a spare gate costs by distance,
# and the setup slack that the register inputs of the routed layout of this
# grade have to spare.
SPARE_PLAN_REACH := 22.5
SPARE_PLAN_CHANNEL_REACH := 33.0
SPARE_PLAN_PLACED ?=

spare-plan:
	$(PYTHON) scripts/plan_spares.py --floorplan $(BUILD)/5_power/$(DESIGN_TOP).def \
	  $(addprefix --lef ,$(call flow_setting,cell_lefs macro_lefs)) --halo $(call flow_setting,pair_halo) \
	  --reach $(SPARE_PLAN_REACH) --far-reach $(SPARE_PLAN_CHANNEL_REACH) \
	  --cluster-width $(call flow_setting,spare_cluster_width) --cluster-rows $(shell echo 'source $(FLOW_SETTINGS); puts [llength $$spare_rows]' | tclsh) \
	  $(if $(SPARE_PLAN_PLACED),--placed $(SPARE_PLAN_PLACED)) --out flow/spare_places.tcl

SPARE_BUDGET_DIR = $(BUILD_ROOT)/spare_budget
spare-budget:
	@mkdir -p $(SPARE_BUDGET_DIR)
	@rm -f $(SPARE_BUDGET_DIR)/detour.tsv $(SPARE_BUDGET_DIR)/slack.tsv
	@FLOW_SETTINGS=$(FLOW_SETTINGS) WORK=$(SPARE_BUDGET_DIR) OUT=$(SPARE_BUDGET_DIR)/detour.tsv REACHES="0 10 20 25 30 35 40" \
	  sta -no_splash -exit scripts/spare_detour.tcl > $(SPARE_BUDGET_DIR)/detour.log 2>&1
	@FLOW_SETTINGS=$(FLOW_SETTINGS) NETLIST=$(FINAL)/$(DESIGN_TOP).v SPEF=$(FINAL)/$(DESIGN_TOP)_slow.spef \
	  SDC=constraints/tpf_func.sdc OUT=$(SPARE_BUDGET_DIR)/slack.tsv THRESHOLDS="50 75 100 115 125 150 175 200" \
	  sta -no_splash -exit scripts/endpoint_slack.tcl > $(SPARE_BUDGET_DIR)/slack.log 2>&1
	@grep -q '^40' $(SPARE_BUDGET_DIR)/detour.tsv && grep -q '^all' $(SPARE_BUDGET_DIR)/slack.tsv
	@cat $(SPARE_BUDGET_DIR)/detour.tsv $(SPARE_BUDGET_DIR)/slack.tsv

clean-flow:
	rm -rf $(BUILD)

# PROJECT CHECKS
# Short checks of the targets that sign-off does not measure. Each prints one
# PASS or FAIL line and fails on anything it cannot read. They read the layout
# in CHECK_LAYOUT, the final one by default (make checks CHECK_LAYOUT=...),
# since the chains are stitched again once the clock tree stands.
.PHONY: checks checks-cases check-scan check-xprop check-slvt check-collar check-port-skew check-gating check-filter

CHECK_DIR := $(BUILD_ROOT)/checks
CHECK_RUN_DIR ?= $(CHECK_DIR)
CHECK_LAYOUT ?= $(BUILD)/final
CHECK_NETLIST ?= $(CHECK_LAYOUT)/$(DESIGN_TOP).v
CHECK_DEF ?= $(CHECK_LAYOUT)/$(DESIGN_TOP).def
CHECK_SPEF_SS ?= $(wildcard $(dir $(CHECK_DEF))$(DESIGN_TOP)_slow.spef)
CHECK_SPEF_FF ?= $(wildcard $(dir $(CHECK_DEF))$(DESIGN_TOP)_fast.spef)
CHECK_CHAIN_REPORT ?= $(BUILD)/12_cts/chains.rpt
CHECK_SDC := constraints/tpf_func.sdc
CHECK_MACRO_MODELS := tb/tpf_bench_pkg.sv tb/fakeram7_256x34.sv tb/fakeram_256x64.sv
PYTHON := python3
flow_setting = $(shell echo 'source $(FLOW_SETTINGS); puts [concat $(foreach name,$(1),$$$(name))]' | tclsh)

# Cell pin table and simulation models, written from the libraries.
CELL_DIR := $(CHECK_DIR)/cells
CELL_TABLE := $(CELL_DIR)/cells.json
CELL_MODELS := $(CELL_DIR)/cells.v
CHECK_LIBS = $(call flow_setting,slow_libs macro_libs)
CHECK_CELL_LEFS = $(call flow_setting,cell_lefs)

$(CELL_DIR)/inputs.sum: scripts/liberty_cells.py $(FLOW_SETTINGS) FORCE
	$(call stamp,$(CHECK_LIBS) $(CHECK_CELL_LEFS))

$(CELL_TABLE): $(CELL_DIR)/inputs.sum
	@$(PYTHON) scripts/liberty_cells.py $(addprefix --lib ,$(CHECK_LIBS)) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --table $@ --models $(CELL_MODELS)

NETLIST_CHECK = $(PYTHON) scripts/$(1) --netlist $(CHECK_NETLIST) --cells $(CELL_TABLE)

check-scan: $(CELL_TABLE)
	@$(call NETLIST_CHECK,check_scan.py) --models $(CELL_MODELS) $(addprefix --macro-model ,$(CHECK_MACRO_MODELS)) \
	  --chains $(call flow_setting,scan_chain_count) $(if $(CHECK_CHAIN_REPORT),--chain-report $(CHECK_CHAIN_REPORT)) \
	  --spare-prefix $(call flow_setting,spare_prefix) --simulator '$(call gate_sim,check_bench)' --out $(CHECK_RUN_DIR)/scan

# The resets are held low for the specification's minimum of three cycles.
# They reach every control output through two registers, the port register
# and the output register, so the outputs must be known from cycle 2 on. 600
# cycles cover the index clear after reset and the rise of trig_ready.
check-xprop: $(CELL_TABLE)
	@$(call NETLIST_CHECK,check_xprop.py) --models $(CELL_MODELS) $(addprefix --macro-model ,$(CHECK_MACRO_MODELS)) \
	  --resets rst_n,pf_rst_n,cfg_rst_n --outputs trig_ready,pf_valid,cfg_req_ready,cfg_rsp_valid \
	  --reset-cycles 3 --known-from 2 --cycles 600 \
	  --simulator '$(call gate_sim,check_bench)' --out $(CHECK_RUN_DIR)/xprop

check-slvt: $(CELL_TABLE)
	@$(call NETLIST_CHECK,check_slvt.py) --limit $(call flow_setting,slvt_share_limit)

check-collar: $(CELL_TABLE)
	@$(call NETLIST_CHECK,check_collar.py) --select u_mbist.bist_active_q --macros 20

check-gating: $(CELL_TABLE)
	@$(call NETLIST_CHECK,check_structure.py) --label "stream clock gates" gating \
	  --units 'g_stream[*].u_stream' --free rst_local_n

check-filter: $(CELL_TABLE)
	@$(call NETLIST_CHECK,check_structure.py) --label "filter decision in one cycle" one-cycle \
	  --decision u_filter.pf_valid_q 'u_issue.issue_valid_q=1' 'u_issue.issue_address_q=34' \
	  'u_filter.entry_valid_q=32' 'u_filter.g_entry[*].address_q=1088'

# The spread of the port registers' clock arrivals may be 5% of the period.
check-port-skew:
	@mkdir -p $(CHECK_RUN_DIR)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF) CHECK_SKEW_SHARE=0.05 \
	  CHECK_TEST_PORTS='scan_en scan_in scan_out' CHECK_REPORT=$(CHECK_RUN_DIR)/port_skew.tsv \
	  timeout 900 $(PNR_RUN) scripts/check_port_skew.tcl > $(CHECK_RUN_DIR)/port_skew.log 2>&1; \
	  status=$$?; \
	  grep -h '^[A-Z]*  port register clock skew: ' $(CHECK_RUN_DIR)/port_skew.log \
	    || echo "FAIL  port register clock skew: no verdict (exit $$status), see $(CHECK_RUN_DIR)/port_skew.log"; \
	  test $$status -eq 0 && grep -q '^PASS  port register clock skew: ' $(CHECK_RUN_DIR)/port_skew.log

PROJECT_CHECKS := check-scan check-xprop check-slvt check-collar check-port-skew check-gating check-filter check-band

checks:
	@failed=0; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "PROJECT CHECKS FAILED: $$failed of $(words $(PROJECT_CHECKS))"; exit 1; fi; \
	echo "PROJECT CHECKS PASSED"

# CHECK CASES
# Every check must fail on each case of tests/cases/checks, a netlist or
# layout with one planted fault, for the reason that the case gives. The
# cases are written from the checked netlist and the placed DEF.
CHECK_CASES := $(CHECK_DIR)/cases

# The band and view cases are written here: check, case folder, make
# arguments, reason the failure must give.
define expect_failure
	@if $(MAKE) --no-print-directory $(1) CHECK_RUN_DIR=$(CHECK_CASES)/$(2) $(3) > $(CHECK_CASES)/$(2).log 2>&1; then \
	  echo "$(1) passed on the bad case $(2)"; exit 1; \
	elif ! grep -Eq '^FAIL .*$(4)' $(CHECK_CASES)/$(2).log; then \
	  echo "$(1) failed on $(2) without the reason '$(4)', see $(CHECK_CASES)/$(2).log"; exit 1; \
	else \
	  echo "$(1) failed on $(2) as it must: $$(grep -Em1 '^FAIL .*$(4)' $(CHECK_CASES)/$(2).log)"; \
	fi
endef

checks-cases: $(CELL_TABLE)
	@+$(RUN_CASES) --cases tests/cases/checks --out $(CHECK_CASES) --cells $(CELL_TABLE) \
	  --source netlist=$(CHECK_NETLIST) --source placed_def=$(PLACED_DEF)

# STREAM BAND DENSITY
# Local density of the band between the log rows, in bins of about 10 um,
# against the specification's 65%, and where the stream registers are placed.
# The heat map goes beside the check's other output.
.PHONY: check-band check-band-cases

BAND_DENSITY_LIMIT := 0.65
CHECK_BAND = $(PYTHON) scripts/check_band_density.py --settings $(FLOW_SETTINGS) \
	$(addprefix --lef ,$(CHECK_CELL_LEFS) $(call flow_setting,macro_lefs)) --limit $(BAND_DENSITY_LIMIT) --bin 10

check-band:
	@$(CHECK_BAND) --def $(CHECK_DEF) --heat-map $(CHECK_RUN_DIR)/band_density.png

# The check must fail on the cells of one stream stacked in one bin, on a DEF
# with no keep-out or no stream cells, on a DEF cut short and on a missing one.
# The stacked case runs at a limit above the densest bin of the DEF it is made
# from, which must pass there first, so that only the stacked cells can trip it.
BAND_CASE_LIMIT := 0.85

check-band-cases:
	@mkdir -p $(CHECK_CASES)
	@$(MAKE) --no-print-directory check-band BAND_DENSITY_LIMIT=$(BAND_CASE_LIMIT) CHECK_RUN_DIR=$(CHECK_CASES)/band_unchanged \
	  > $(CHECK_CASES)/band_unchanged.log 2>&1 \
	  || { echo "check-band fails on the unchanged DEF at $(BAND_CASE_LIMIT), see $(CHECK_CASES)/band_unchanged.log"; exit 1; }
	@awk -f tests/cases/band_packed.awk $(CHECK_DEF) $(CHECK_DEF) > $(CHECK_CASES)/band_packed.def
	@awk -f tests/cases/band_no_keepout.awk $(CHECK_DEF) > $(CHECK_CASES)/band_no_keepout.def
	@sed -f tests/cases/band_no_streams.sed $(CHECK_DEF) > $(CHECK_CASES)/band_no_streams.def
	@head -c 5000000 $(CHECK_DEF) > $(CHECK_CASES)/band_cut_short.def
	$(call expect_failure,check-band,band_packed,CHECK_DEF=$(CHECK_CASES)/band_packed.def BAND_DENSITY_LIMIT=$(BAND_CASE_LIMIT),over the limit)
	$(call expect_failure,check-band,band_no_keepout,CHECK_DEF=$(CHECK_CASES)/band_no_keepout.def,no keep-out)
	$(call expect_failure,check-band,band_no_streams,CHECK_DEF=$(CHECK_CASES)/band_no_streams.def,no stream cells)
	$(call expect_failure,check-band,band_cut_short,CHECK_DEF=$(CHECK_CASES)/band_cut_short.def,ends early)
	$(call expect_failure,check-band,band_missing,CHECK_DEF=$(CHECK_CASES)/band_missing.def,is missing)

# GRADE DESCRIPTIONS
# Each grade's design description must equal the 800 MHz one but for the
# clock period, which must be the one that the constraints give the grade.
# The cases spoil the 900 MHz description once outside the clock entry and
# once in its target.
.PHONY: check-design-grades check-design-grades-cases

DESIGN_GRADES ?= 900=design_900.json

check-design-grades:
	@$(PYTHON) scripts/check_design_grades.py --constraints constraints/tpf_grade.sdc --reference 800=design.json \
	  $(addprefix --grade ,$(DESIGN_GRADES))

check-design-grades-cases:
	@mkdir -p $(CHECK_CASES)
	@sed -f tests/cases/design/longer_bench.sed design_900.json > $(CHECK_CASES)/longer_bench.json
	@sed -f tests/cases/design/slow_target.sed design_900.json > $(CHECK_CASES)/slow_target.json
	$(call expect_failure,check-design-grades,longer_bench,DESIGN_GRADES=900=$(CHECK_CASES)/longer_bench.json,\
	  outside the clock period)
	$(call expect_failure,check-design-grades,slow_target,DESIGN_GRADES=900=$(CHECK_CASES)/slow_target.json,\
	  target_ns is 1.25)
	$(call expect_failure,check-design-grades,missing,DESIGN_GRADES=900=$(CHECK_CASES)/missing.json,No such file)

# CONTINUOUS INTEGRATION
# The steps run side by side on cores of their own, 15 at most: the four
# function runs of the sign-off command, the bench cases of CTRL.late_hold,
# and the flow through placement with
# its floorplan check, after which the floorplan cases, the equivalence proof
# and the early sign-off start together on the flow's cores. Every step runs
# even where another fails, but a step whose prerequisite failed counts as
# failed without running. Each step's log is $(CI_LOGS)/STEP.log, and the end
# of a failed step's log is printed before the summary line. The layout steps
# build the grade of GRADE, 800 unless given, and ci-bench-900 runs the
# testbench at the 900 MHz period beside them.
.PHONY: ci ci-bench ci-bench-900 ci-coverage ci-mutants ci-early
CI_DIR := $(BUILD_ROOT)/ci
CI_LOGS := $(CI_DIR)/logs
CI_STEPS := ci-bench ci-bench-900 ci-coverage ci-mutants ci-flow check-floorplan-cases equivalence ci-early \
	check-bench-cases

CI_THREADS_ci-bench := 1
CI_THREADS_ci-bench-900 := 1
CI_THREADS_ci-coverage := 1
CI_THREADS_ci-mutants := 7
CI_THREADS_ci-flow := 4
CI_THREADS_check-floorplan-cases := 1
CI_THREADS_equivalence := 2
CI_THREADS_ci-early := 1
CI_THREADS_check-bench-cases := 1

ci-bench:
	signoff run signoff/tpf.toml $(SIGNOFF_GRADE) --only lock,design,bench --out $(CI_DIR)/bench -j $(THREADS)

ci-bench-900: check-design-grades check-design-grades-cases
	signoff run signoff/tpf.toml -D grade=900 -D design=design_900.json --only design,bench --out $(CI_DIR)/bench_900 \
	  -j $(THREADS)

ci-coverage:
	signoff run signoff/tpf.toml $(SIGNOFF_GRADE) --only coverage --out $(CI_DIR)/coverage -j $(THREADS)

ci-mutants:
	signoff run signoff/tpf.toml $(SIGNOFF_GRADE) --only mutants --out $(CI_DIR)/mutants -j $(THREADS)

ci-early: detail-place
	signoff run signoff/tpf.toml $(SIGNOFF_GRADE) --early $(PLACED_DEF) --out $(CI_DIR)/early -j $(THREADS)

CI_RUNS := $(addprefix $(CI_LOGS)/,$(addsuffix .status,$(CI_STEPS)))
$(CI_LOGS)/check-floorplan-cases.status $(CI_LOGS)/equivalence.status $(CI_LOGS)/ci-early.status: \
	$(CI_LOGS)/ci-flow.status

$(CI_RUNS): $(CI_LOGS)/%.status:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* THREADS=$(CI_THREADS_$*) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ]; then echo "PASS  $* ($$seconds s)"; echo $$seconds > $@; \
	else echo "FAIL  $* ($$seconds s)"; exit 1; fi

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_RUNS) 2> $(CI_LOGS)/make.log; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.status ]; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  if [ -f $(CI_LOGS)/$$step.log ]; then \
	    echo "== last lines of $(CI_LOGS)/$$step.log"; tail -20 $(CI_LOGS)/$$step.log; \
	  else \
	    echo "FAIL  $$step (not run, since a step that it needs failed)"; \
	  fi; \
	done; \
	echo "wall time $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include metal.mk
