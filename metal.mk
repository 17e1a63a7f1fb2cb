# METAL-ONLY CHANGES
# A metal-only change is compared with its reference layout, usually a
# released one, mask by mask and net by net, and its used spares are held to
# the floorplan check. The rules read the files of FINAL as they stand and
# build no layout stage.
.PHONY: compare-layout compare-masks compare-nets check-metal-floorplan check-metal-cases \
	metal-case-spare metal-case-wire metal-case-shape metal-run-same

METAL_DIR ?= $(BUILD_ROOT)/metal
METAL_GDS ?= $(FINAL)/$(DESIGN_TOP).gds
METAL_DEF ?= $(FINAL)/$(DESIGN_TOP).def
REFERENCE ?=
SPARES_USED ?=

# Inputs that must exist
define metal_inputs
	@for file in $(1); do test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
endef

define metal_reference
	@test -n "$(REFERENCE)" || { echo "FAIL  no reference layout, give REFERENCE=DIR"; exit 1; }
	$(call metal_inputs,$(REFERENCE)/$(DESIGN_TOP).$(1) $(2))
	@mkdir -p $(METAL_DIR)
endef

compare-masks:
	$(call metal_reference,gds,$(METAL_GDS))
	$(PYTHON) scripts/compare_layers.py --start $(REFERENCE)/$(DESIGN_TOP).gds --result $(METAL_GDS) \
	  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(METAL_DIR)/masks.tsv

compare-nets:
	$(call metal_reference,def,$(METAL_DEF))
	$(PYTHON) scripts/compare_nets.py --start $(REFERENCE)/$(DESIGN_TOP).def --result $(METAL_DEF) \
	  --out $(METAL_DIR)/nets.tsv

compare-layout: compare-masks compare-nets

# USED SPARES
# SPARES_USED is the list that the change's layout stage writes, in the form
# set spare_used {NAME ...}.
check-metal-floorplan:
	@test -n "$(SPARES_USED)" || { echo "FAIL  no list of used spares, give SPARES_USED=FILE"; exit 1; }
	$(CHECK_FLOORPLAN) --def $(METAL_DEF) --scan-def $(SCAN_DEF) --open-items $(FLOORPLAN_OPEN_ITEMS) --used $(SPARES_USED)

# METAL CASES
# Each case is written from the final layout of the grade. A spare NAND2 is
# rewired into the logic next to it and must pass the floorplan check with
# its used list. The check must fail where the list leaves it out and where
# one of its inputs is back on its tie. A wire moved on one net and a shape
# moved on one mask must be found, and nothing else. The layout compared
# with itself must give no change.
METAL_CASES = $(METAL_DIR)/cases
METAL_CASE_SPARE = $(call flow_setting,spare_prefix)c00_nand1
METAL_CASE_MASK := M4
METAL_CASE_GDS_LAYER := 40/0
METAL_FINAL_DEF = $(FINAL)/$(DESIGN_TOP).def
METAL_FINAL_GDS = $(FINAL)/$(DESIGN_TOP).gds

metal-case-spare:
	$(call metal_inputs,$(METAL_FINAL_DEF) $(SCAN_DEF))
	@mkdir -p $(METAL_CASES) $(CHECK_CASES)
	@$(PYTHON) tests/cases/metal/spare_inserted.py $(METAL_FINAL_DEF) $(METAL_CASE_SPARE) \
	  $(METAL_CASES)/spare_inserted.def $(METAL_CASES)/spare_inserted.tcl
	@if ! $(MAKE) --no-print-directory check-metal-floorplan METAL_DEF=$(METAL_CASES)/spare_inserted.def \
	    SPARES_USED=$(METAL_CASES)/spare_inserted.tcl > $(METAL_CASES)/spare_inserted.log 2>&1; then \
	  echo "check-metal-floorplan failed on the rewired spare, see $(METAL_CASES)/spare_inserted.log"; exit 1; \
	elif ! grep -q '^PASS  used spares have every input driven by logic' $(METAL_CASES)/spare_inserted.log; then \
	  echo "check-metal-floorplan did not check the used spare, see $(METAL_CASES)/spare_inserted.log"; exit 1; \
	fi
	@echo "check-metal-floorplan passed on the rewired spare as it must: $$(grep -m1 '^PASS  used spares' \
	  $(METAL_CASES)/spare_inserted.log)"
	@sed 's/ *$(METAL_CASE_SPARE)\b//' $(METAL_CASES)/spare_inserted.tcl > $(METAL_CASES)/used_one_left_out.tcl
	@! cmp -s $(METAL_CASES)/spare_inserted.tcl $(METAL_CASES)/used_one_left_out.tcl
	$(call expect_failure,check-metal-floorplan,used_one_left_out,METAL_DEF=$(METAL_CASES)/spare_inserted.def \
	  SPARES_USED=$(METAL_CASES)/used_one_left_out.tcl,spare outputs drive nothing but)
	@$(PYTHON) tests/cases/metal/used_input_on_tie.py $(METAL_CASES)/spare_inserted.def \
	  $(METAL_CASES)/spare_inserted.tcl $(METAL_CASES)/used_input_on_tie.def
	$(call expect_failure,check-metal-floorplan,used_input_on_tie,METAL_DEF=$(METAL_CASES)/used_input_on_tie.def \
	  SPARES_USED=$(METAL_CASES)/spare_inserted.tcl,which no logic drives)

metal-case-wire:
	$(call metal_inputs,$(METAL_FINAL_DEF))
	@rm -rf $(METAL_CASES)/wire_moved
	@mkdir -p $(METAL_CASES)
	@$(PYTHON) tests/cases/metal/wire_moved.py $(METAL_FINAL_DEF) $(METAL_CASES)/wire_moved.def \
	  > $(METAL_CASES)/wire_moved.net
	@$(MAKE) --no-print-directory compare-nets REFERENCE=$(FINAL) METAL_DEF=$(METAL_CASES)/wire_moved.def \
	  METAL_DIR=$(METAL_CASES)/wire_moved > $(METAL_CASES)/wire_moved.log 2>&1 \
	  || { echo "compare-nets failed on the moved wire, see $(METAL_CASES)/wire_moved.log"; exit 1; }
	@NET="$$(cat $(METAL_CASES)/wire_moved.net)" awk -F'\t' '$$1 == "nets rerouted" { count = $$2 } \
	  $$1 == "nets with their pins but new wires" { listed = $$3 } \
	  END { exit !(count == 1 && listed == ENVIRON["NET"]) }' $(METAL_CASES)/wire_moved/nets.tsv \
	  || { echo "compare-nets does not list $$(cat $(METAL_CASES)/wire_moved.net) alone, see $(METAL_CASES)/wire_moved/nets.tsv"; \
	    exit 1; }
	@echo "compare-nets lists the moved wire's net alone as it must: $$(cat $(METAL_CASES)/wire_moved.net)"

metal-case-shape:
	$(call metal_inputs,$(METAL_FINAL_GDS))
	@rm -rf $(METAL_CASES)/shape_moved
	@mkdir -p $(METAL_CASES)
	@$(PYTHON) tests/cases/metal/shape_moved.py $(METAL_FINAL_GDS) $(METAL_CASE_GDS_LAYER) \
	  $(METAL_CASES)/shape_moved.gds > $(METAL_CASES)/shape_moved.log
	@$(MAKE) --no-print-directory compare-masks REFERENCE=$(FINAL) METAL_GDS=$(METAL_CASES)/shape_moved.gds \
	  METAL_DIR=$(METAL_CASES)/shape_moved >> $(METAL_CASES)/shape_moved.log 2>&1 \
	  || { echo "compare-masks failed on the moved shape, see $(METAL_CASES)/shape_moved.log"; exit 1; }
	@grep -qx 'masks changed: $(METAL_CASE_MASK)' $(METAL_CASES)/shape_moved/masks.tsv \
	  && grep -qx 'cells other than vias added, removed or moved: 0' $(METAL_CASES)/shape_moved/masks.tsv \
	  || { echo "compare-masks does not list $(METAL_CASE_MASK) alone, see $(METAL_CASES)/shape_moved/masks.tsv"; exit 1; }
	@echo "compare-masks lists the moved shape's mask alone as it must: $(METAL_CASE_MASK)"

# Not a case but a run that must find nothing.
metal-run-same:
	@rm -rf $(METAL_CASES)/same
	@mkdir -p $(METAL_CASES)
	@$(MAKE) --no-print-directory compare-layout REFERENCE=$(FINAL) METAL_DIR=$(METAL_CASES)/same \
	  > $(METAL_CASES)/same.log 2>&1 \
	  || { echo "compare-layout failed on the final layout against itself, see $(METAL_CASES)/same.log"; exit 1; }
	@grep -qx 'masks changed: none' $(METAL_CASES)/same/masks.tsv \
	  && grep -qxP 'nets rerouted\t0' $(METAL_CASES)/same/nets.tsv \
	  && grep -qxP 'special nets unchanged\tyes' $(METAL_CASES)/same/nets.tsv \
	  || { echo "compare-layout finds changes in the final layout against itself, see $(METAL_CASES)/same"; exit 1; }
	@echo "compare-layout finds no changed mask and no changed net in the final layout against itself"

check-metal-cases: metal-case-spare metal-case-wire metal-case-shape metal-run-same
