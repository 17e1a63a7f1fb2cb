include tools/tools.mk

DESIGN_TOP := tpf
THREADS := 4
# Threads of the detailed router alone; 8 only where no other heavy job runs.
ROUTE_THREADS ?= 4
STREAM_COUNT ?=
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME

BUILD := build/flow
RTL_LIST := rtl/files.f
RTL_FILES := $(shell cat $(RTL_LIST))
FLOW_SDC := constraints/tpf_flow.sdc
# Every mode file sources the shared constraints, so the stamps read both.
FLOW_SDC_FILES := $(FLOW_SDC) constraints/tpf_common.sdc
FLOW_SETTINGS := flow/settings.tcl
FLOW_COMMON := flow/common.tcl $(FLOW_SETTINGS)

comma := ,
space := $(subst ,, )

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan macros pins power scan-swap global-place scan-stitch detail-place \
	placed-report picture check-floorplan check-floorplan-cases ci-flow equivalence synth-sweep clean-flow \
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
	$(call stamp,$(SYNTH_VERSION) STREAM_COUNT=$(STREAM_COUNT))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	FLOW_SETTINGS=$(FLOW_SETTINGS) RTL_FILES=$(RTL_LIST) SYNTH_SDC=$(FLOW_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	  SYNTH_OUT=$(SYNTH_DIR) STREAM_COUNT=$(STREAM_COUNT) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage starts from the database of the one before it and writes its
# own database and DEF.
LAYOUT_STAGES := 2_floorplan 3_macros 4_pins 5_power 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place \
	11_cts 12_repair 13_global_route 14_fill 15_detail_route 16_eco

define layout_stage
$(BUILD)/$(1)/inputs.sum: $(2) flow/$(3).tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) FORCE
	$$(call stamp,$(PNR_VERSION))

$(BUILD)/$(1)/$(DESIGN_TOP).odb: $(BUILD)/$(1)/inputs.sum
	STAGE_OUT=$(BUILD)/$(1) $(if $(filter %.odb,$(2)),STAGE_IN=$(2),FLOW_NETLIST=$(2)) FLOW_SDC=$(FLOW_SDC) \
	  ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/$(3).tcl > $(BUILD)/$(1)/stage.log 2>&1 || { tail -20 $(BUILD)/$(1)/stage.log; exit 1; }
endef

previous_database = $(BUILD)/$(word $(1),$(LAYOUT_STAGES))/$(DESIGN_TOP).odb
$(eval $(call layout_stage,2_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call layout_stage,3_macros,$(call previous_database,1),macros))
$(eval $(call layout_stage,4_pins,$(call previous_database,2),pins))
$(eval $(call layout_stage,5_power,$(call previous_database,3),power))
$(eval $(call layout_stage,6_scan_swap,$(call previous_database,4),scan_swap))
$(eval $(call layout_stage,7_global_place,$(call previous_database,5),global_place))
$(eval $(call layout_stage,8_scan_stitch,$(call previous_database,6),scan_stitch))
$(eval $(call layout_stage,9_detail_place,$(call previous_database,7),detail_place))

$(eval $(call layout_stage,11_cts,$(call previous_database,8),cts))
$(eval $(call layout_stage,12_repair,$(call previous_database,9),repair))
$(eval $(call layout_stage,13_global_route,$(call previous_database,10),global_route))
$(eval $(call layout_stage,14_fill,$(call previous_database,11),fill))
$(eval $(call layout_stage,15_detail_route,$(call previous_database,12),detail_route))
$(eval $(call layout_stage,16_eco,$(call previous_database,13),eco))
$(eval $(call layout_stage,final,$(call previous_database,14),final))

# The report stage changes nothing, so its timing report stands for it.
$(BUILD)/10_placed_report/inputs.sum: $(call previous_database,8) flow/placed_report.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/10_placed_report/timing.rpt: $(BUILD)/10_placed_report/inputs.sum
	STAGE_OUT=$(BUILD)/10_placed_report STAGE_IN=$(call previous_database,8) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR_RUN) flow/placed_report.tcl > $(BUILD)/10_placed_report/stage.log 2>&1 || { tail -20 $(BUILD)/10_placed_report/stage.log; exit 1; }

floorplan: $(BUILD)/2_floorplan/$(DESIGN_TOP).odb
macros: $(BUILD)/3_macros/$(DESIGN_TOP).odb
pins: $(BUILD)/4_pins/$(DESIGN_TOP).odb
power: $(BUILD)/5_power/$(DESIGN_TOP).odb
scan-swap: $(BUILD)/6_scan_swap/$(DESIGN_TOP).odb
global-place: $(BUILD)/7_global_place/$(DESIGN_TOP).odb
scan-stitch: $(BUILD)/8_scan_stitch/$(DESIGN_TOP).odb
detail-place: $(BUILD)/9_detail_place/$(DESIGN_TOP).odb
placed-report: $(BUILD)/10_placed_report/timing.rpt
cts: $(BUILD)/11_cts/$(DESIGN_TOP).odb
repair: $(BUILD)/12_repair/$(DESIGN_TOP).odb
global-route: $(BUILD)/13_global_route/$(DESIGN_TOP).odb
fill: $(BUILD)/14_fill/$(DESIGN_TOP).odb
detail-route: $(BUILD)/15_detail_route/$(DESIGN_TOP).odb
route: detail-route
eco: $(BUILD)/16_eco/$(DESIGN_TOP).odb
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
PLACED_DEF := $(BUILD)/9_detail_place/$(DESIGN_TOP).def
SCAN_DEF := $(BUILD)/6_scan_swap/$(DESIGN_TOP).def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS)

FLOORPLAN_DEF ?= $(PLACED_DEF)

check-floorplan: detail-place
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF) --scan-def $(SCAN_DEF)

# The check must fail on each case of tests/cases/floorplan, which are built
# from the placed DEF.
CASES := $(BUILD)/check_cases
RUN_CASES = $(PYTHON) scripts/run_cases.py --make '$(MAKE)'

check-floorplan-cases: detail-place
	@+$(RUN_CASES) --cases tests/cases/floorplan --out $(CASES) --source placed_def=$(PLACED_DEF)

ci-flow: detail-place check-floorplan

# The proof runs in the real folder behind build/, since the checker refuses
# a path through a link.
EQ_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equivalence
EQ_NETLIST := $(BUILD)/9_detail_place/$(DESIGN_TOP).v
EQ_LIBS = $(shell echo 'source $(FLOW_SETTINGS); puts [concat $$slow_libs $$macro_libs]' | tclsh)

equivalence: detail-place
	$(equivalence_run)

# PICTURE
# Drawn at a quarter micron a pixel, where single cells still show, then
# shrunk to a few colours.
runs/placed.png: $(BUILD)/9_detail_place/$(DESIGN_TOP).odb flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(BUILD)/placed_full.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	$(call picture_shrink,$(BUILD)/placed_full.png,$@)

picture: runs/placed.png

runs/routed.png: $(FINAL)/$(DESIGN_TOP).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL)/$(DESIGN_TOP).def PICTURE_PNG=$(BUILD)/routed_full.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
	$(call picture_shrink,$(BUILD)/routed_full.png,$@)

routed-picture: runs/routed.png

# SIGN-OFF
# Rebuilds the layout from the sources to GDS, then runs the sign-off command
# on the whole configuration and after it the project's own checks, the make
# targets listed in SIGNOFF_CHECKS. Both run even where the other fails, and
# the target fails if either does. It is not part of CI.
SIGNOFF_CHECKS ?= checks checks-cases
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) clean-flow
	$(MAKE) gds routed-picture
	@status=0; \
	signoff run signoff/tpf.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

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

clean-flow:
	rm -rf $(BUILD)

# PROJECT CHECKS
# Short checks of the targets that sign-off does not measure. Each prints one
# PASS or FAIL line and fails on anything it cannot read. They read the layout
# in CHECK_LAYOUT, the placed one by default (make checks CHECK_LAYOUT=...).
.PHONY: checks checks-cases check-scan check-xprop check-slvt check-collar check-port-skew check-gating check-filter

CHECK_DIR := build/checks
CHECK_RUN_DIR ?= $(CHECK_DIR)
CHECK_LAYOUT ?= $(BUILD)/9_detail_place
CHECK_NETLIST ?= $(CHECK_LAYOUT)/$(DESIGN_TOP).v
CHECK_DEF ?= $(CHECK_LAYOUT)/$(DESIGN_TOP).def
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=
CHECK_CHAIN_REPORT ?= $(BUILD)/8_scan_stitch/chains.rpt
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
	  --simulator '$(call gate_sim,check_bench)' --out $(CHECK_RUN_DIR)/scan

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

PROJECT_CHECKS := check-scan check-xprop check-slvt check-collar check-port-skew check-gating check-filter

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

checks-cases: $(CELL_TABLE)
	@+$(RUN_CASES) --cases tests/cases/checks --out $(CHECK_CASES) --cells $(CELL_TABLE) \
	  --source netlist=$(CHECK_NETLIST) --source placed_def=$(PLACED_DEF)

# CONTINUOUS INTEGRATION
# The steps run side by side on cores of their own, 15 at most: the three
# function runs of the sign-off command, and the flow through placement with
# its floorplan check, after which the floorplan cases, the equivalence proof
# and the early sign-off start together on the flow's cores. Every step runs
# even where another fails, but a step whose prerequisite failed counts as
# failed without running. Each step's log is build/ci/logs/STEP.log, and the
# end of a failed step's log is printed before the summary line.
.PHONY: ci ci-bench ci-coverage ci-mutants ci-early
CI_DIR := build/ci
CI_LOGS := $(CI_DIR)/logs
CI_STEPS := ci-bench ci-coverage ci-mutants ci-flow check-floorplan-cases equivalence ci-early

CI_THREADS_ci-bench := 2
CI_THREADS_ci-coverage := 1
CI_THREADS_ci-mutants := 8
CI_THREADS_ci-flow := 4
CI_THREADS_check-floorplan-cases := 1
CI_THREADS_equivalence := 2
CI_THREADS_ci-early := 1

ci-bench:
	signoff run signoff/tpf.toml --only lock,design,bench --out $(CI_DIR)/bench -j $(THREADS)

ci-coverage:
	signoff run signoff/tpf.toml --only coverage --out $(CI_DIR)/coverage -j $(THREADS)

ci-mutants:
	signoff run signoff/tpf.toml --only mutants --out $(CI_DIR)/mutants -j $(THREADS)

ci-early: detail-place
	signoff run signoff/tpf.toml --early $(PLACED_DEF) --out $(CI_DIR)/early -j $(THREADS)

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
