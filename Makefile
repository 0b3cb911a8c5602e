# tonatiuh_ibc build
DESIGN := tonatiuh_ibc
LANES ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_HOME ?= /opt/orfs/flow
export DESIGN LANES BUILD_DIR RTL_FILES FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/library.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Run a stage into its log, print its own summary lines, and show the log's end when it fails
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "== $(2)"
	@$(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { tail -40 $(BUILD_DIR)/logs/$(2).log; echo "$(2) failed, see $(BUILD_DIR)/logs/$(2).log"; exit 1; }
	@grep -E '^( +[0-9]+ +[0-9-]+ +[a-z_0-9]+ +(tonatiuh_ibc|\(top\))|  [^ ]+ +fakeram[^ ]* |Cells| *SLVT|Swapped|Macro|  [0-9]+ pins|Constraints|Supplies|Wrote|wns|tns|worst slack|Design area)' $(BUILD_DIR)/logs/$(2).log || true
endef

# Write a stage's key, the hashes of its inputs, and touch it only when they change
# A stage then reruns when the content of a script, setting or upstream result changes, not its time stamp.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: ci synth floorplan grid global-place place cts route gds ci-flow check-floorplan check-floorplan-faults FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
grid: $(BUILD_DIR)/3_grid.odb
global-place: $(BUILD_DIR)/4_global_place.odb
place: $(BUILD_DIR)/5_place.odb

# Synthesis
$(BUILD_DIR)/1_synth.key: flow/synth.tcl $(FLOW_COMMON) $(RTL_FILES) FORCE
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	$(call write_key,LANES=$(LANES) RTL_FILES=$(RTL_FILES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.key
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)

# Floorplan, macros, pins, taps and scan flops
$(BUILD_DIR)/2_floorplan.key: flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/1_synth.v FORCE
	$(call write_key)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.key
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# Power grid
$(BUILD_DIR)/3_grid.key: flow/grid.tcl $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call write_key)

$(BUILD_DIR)/3_grid.odb: $(BUILD_DIR)/3_grid.key
	$(call run_stage,$(OPENROAD) flow/grid.tcl,3_grid)

# Global placement
$(BUILD_DIR)/4_global_place.key: flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/3_grid.odb FORCE
	$(call write_key)

$(BUILD_DIR)/4_global_place.odb: $(BUILD_DIR)/4_global_place.key
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,4_global_place)

# Repair and detailed placement
$(BUILD_DIR)/5_place.key: flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/4_global_place.odb FORCE
	$(call write_key)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.key
	$(call run_stage,$(OPENROAD) flow/place.tcl,5_place)

# Later stages
cts route gds:
	@echo "make $@: the $@ stage is not written yet" >&2
	@exit 1

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/5_place.odb
	CHECK_DB=$(BUILD_DIR)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on each deliberate fault
check-floorplan-faults: $(BUILD_DIR)/4_global_place.odb
	@mkdir -p $(BUILD_DIR)/faults
	@for fault in tests/cases/floorplan_fault_*.tcl; do \
	  name=$$(basename $$fault .tcl); \
	  echo "== $$name"; \
	  FAULT_IN=$(BUILD_DIR)/4_global_place.odb FAULT_OUT=$(BUILD_DIR)/faults/$$name.odb \
	    $(OPENROAD) $$fault > $(BUILD_DIR)/faults/$$name.log 2>&1 || { tail -20 $(BUILD_DIR)/faults/$$name.log; exit 1; }; \
	  settings=$$(sed -n 's/^# settings: //p' $$fault); \
	  if CHECK_DB=$(BUILD_DIR)/faults/$$name.odb CHECK_SETTINGS=$${settings:-flow/settings.tcl} \
	      $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/faults/$$name.check.log 2>&1; then \
	    cat $(BUILD_DIR)/faults/$$name.check.log; echo "$$name: the check passed a faulty design"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# expect: //p' $$fault); \
	  grep -q "^FAIL $$expected" $(BUILD_DIR)/faults/$$name.check.log || { cat $(BUILD_DIR)/faults/$$name.check.log; echo "$$name: no FAIL $$expected"; exit 1; }; \
	  grep "^FAIL" $(BUILD_DIR)/faults/$$name.check.log; \
	done

# CI: the flow through global placement, its checks, and the floorplan check with its fault cases
ci-flow: $(BUILD_DIR)/4_global_place.odb check-floorplan-faults
	CHECK_DB=$(BUILD_DIR)/4_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The README's test command: model, cases, function checks, the flow through global placement, early sign-off
ci:
	bash scripts/ci.sh
