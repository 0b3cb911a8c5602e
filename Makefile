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
	@grep -E '^( +[0-9]+ +[0-9-]+ +[a-z_0-9]+ +(tonatiuh_ibc|\(top\))|  [^ ]+ +fakeram[^ ]* |Cells| *SLVT|Swapped|Scan|Macro|  [0-9]+ pins|Constraints|Supplies|Clock|Crossing|Corner|Before|Hold|Routing|Wrote|wns|tns|worst slack|Design area)' $(BUILD_DIR)/logs/$(2).log || true
endef

# Write a stage's key, the hashes of its inputs, and touch it only when they change
# A stage then reruns when the content of a script, setting or upstream result changes, not its time stamp.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: ci eco signoff check-final scan-shift reset-x reset-x-fault synth floorplan grid global-place scan place cts global-route route fill final gds handoff clock-report check-scan layout-picture ci-flow check-floorplan check-floorplan-faults FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
grid: $(BUILD_DIR)/3_grid.odb
global-place: $(BUILD_DIR)/4_global_place.odb
scan: $(BUILD_DIR)/4_1_scan.odb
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

# Scan chains stitched by location
$(BUILD_DIR)/4_1_scan.key: flow/scan_stitch.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/4_global_place.odb FORCE
	$(call write_key)

$(BUILD_DIR)/4_1_scan.odb: $(BUILD_DIR)/4_1_scan.key
	$(call run_stage,$(OPENROAD) flow/scan_stitch.tcl,4_1_scan)

# Repair and detailed placement
$(BUILD_DIR)/5_place.key: flow/place.tcl flow/mirror.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/4_1_scan.odb FORCE
	$(call write_key)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.key
	$(call run_stage,$(OPENROAD) flow/place.tcl,5_place)
	$(call run_stage,MIRROR_STAGE=5_place $(OPENROAD) flow/mirror.tcl,5_place_mirror)

# Clock trees, balanced between the clocks, with timing repair at both corners
CORNER_COMMON := flow/corners.tcl $(FLOW_COMMON) $(CONSTRAINTS)

$(BUILD_DIR)/5_1_cts.key: flow/cts.tcl flow/scan_regroup.tcl flow/mirror.tcl scripts/clock_report.tcl $(CORNER_COMMON) $(BUILD_DIR)/5_place.odb FORCE
	$(call write_key)

$(BUILD_DIR)/5_1_cts.odb: $(BUILD_DIR)/5_1_cts.key
	$(call run_stage,$(OPENROAD) flow/cts.tcl,5_1_cts)
	$(call run_stage,MIRROR_STAGE=5_1_cts $(OPENROAD) flow/mirror.tcl,5_1_cts_mirror)

# Global route with repair on its parasitics
$(BUILD_DIR)/5_2_global_route.key: flow/global_route.tcl $(CORNER_COMMON) $(BUILD_DIR)/5_1_cts.odb FORCE
	$(call write_key)

$(BUILD_DIR)/5_2_global_route.odb: $(BUILD_DIR)/5_2_global_route.key
	$(call run_stage,$(OPENROAD) flow/global_route.tcl,5_2_global_route)

# Detailed route
$(BUILD_DIR)/5_3_route.key: flow/route.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_2_global_route.odb FORCE
	$(call write_key)

$(BUILD_DIR)/5_3_route.odb: $(BUILD_DIR)/5_3_route.key
	$(call run_stage,$(OPENROAD) flow/route.tcl,5_3_route)

# Parasitic extraction
$(BUILD_DIR)/5_3_route.spef.key: flow/extract.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_3_route.odb FORCE
	$(call write_key)

$(BUILD_DIR)/5_3_route.spef: $(BUILD_DIR)/5_3_route.spef.key
	$(call run_stage,$(OPENROAD) flow/extract.tcl,5_3_extract)

# Hold fixes by flavour swap, and filler cells
$(BUILD_DIR)/5_4_fill.key: flow/fill.tcl $(CORNER_COMMON) $(BUILD_DIR)/5_3_route.odb $(BUILD_DIR)/5_3_route.spef FORCE
	$(call write_key)

$(BUILD_DIR)/5_4_fill.odb: $(BUILD_DIR)/5_4_fill.key
	$(call run_stage,$(OPENROAD) flow/fill.tcl,5_4_fill)

# Final database and DEF, and extracted timing
$(BUILD_DIR)/6_final.key: flow/final.tcl scripts/clock_report.tcl $(CORNER_COMMON) $(BUILD_DIR)/5_4_fill.odb \
    $(BUILD_DIR)/5_3_route.spef FORCE
	$(call write_key)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.key
	$(call run_stage,$(OPENROAD) flow/final.tcl,6_final)

# GDS, the final DEF merged with the platform's cell layouts
# The layer technology is written into the build, because its LEF paths count from the DEF's folder.
FLAVOR_TAGS := L R SL
GDS_FILES = $(foreach tag,$(FLAVOR_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Each GDS follows its database's content through a key, since the ECO's sub-makes take the database as made (-o)
# and a GDS judged by dates alone stayed that of an earlier run.
GDS_STAGES := 6_final 7_eco 7_1_hold 8_geometry 9_spares
$(foreach stage,$(GDS_STAGES),$(BUILD_DIR)/$(stage).gds.key): $(BUILD_DIR)/%.gds.key: $(BUILD_DIR)/%.odb FORCE
	$(call write_key)

$(foreach stage,$(GDS_STAGES),$(BUILD_DIR)/$(stage).gds): $(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.gds.key
	@echo "== $*.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(foreach tag,$(FLAVOR_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
	  > $(BUILD_DIR)/logs/$*_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/$*.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(BUILD_DIR)/$*.tmp.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/logs/$*_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/$*_gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(BUILD_DIR)/logs/$*_gds.log || true
	@mv $(BUILD_DIR)/$*.tmp.gds $@
	@echo "Wrote $@"

cts: $(BUILD_DIR)/5_1_cts.odb
global-route: $(BUILD_DIR)/5_2_global_route.odb
route: $(BUILD_DIR)/5_3_route.odb
fill: $(BUILD_DIR)/5_4_fill.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# The database that sign-off and the hand-off views read: the final one after the ECO and its hold swaps
FINAL_STAGE ?= 7_1_hold

# Hand-off views: layout, abstract, netlists, extracted wires, constraints, and a setup and a hold
# timing model a corner
# Each corner's models are written in a session that holds its corner alone, because with both loaded
# the fast models take the slow clock-to-output.
HANDOFF_CORNERS := slow fast
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold,$(BUILD_DIR)/handoff/$(DESIGN)_$(corner)_$(check).lib))

handoff: $(BUILD_DIR)/handoff/$(DESIGN).lef $(HANDOFF_MODELS)

# The final and ECO stages write the SPEF beside their database, so this rule only checks that it is there
$(BUILD_DIR)/6_final.spef $(BUILD_DIR)/7_eco.spef $(BUILD_DIR)/7_1_hold.spef $(BUILD_DIR)/8_geometry.spef $(BUILD_DIR)/9_spares.spef: $(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.odb
	@test -f $@

$(BUILD_DIR)/handoff.key: flow/handoff.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/$(FINAL_STAGE).odb \
    $(BUILD_DIR)/$(FINAL_STAGE).gds $(BUILD_DIR)/$(FINAL_STAGE).spef FORCE
	$(call write_key,HANDOFF_STAGE=$(FINAL_STAGE))

$(BUILD_DIR)/handoff/$(DESIGN).lef: $(BUILD_DIR)/handoff.key
	$(call run_stage,HANDOFF_STAGE=$(FINAL_STAGE) $(OPENROAD) flow/handoff.tcl,handoff)

$(HANDOFF_CORNERS:%=$(BUILD_DIR)/handoff_%.key): $(BUILD_DIR)/handoff_%.key: flow/handoff_model.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
    $(BUILD_DIR)/$(FINAL_STAGE).odb $(BUILD_DIR)/$(FINAL_STAGE).spef FORCE
	$(call write_key,HANDOFF_CORNER=$* HANDOFF_STAGE=$(FINAL_STAGE))

# One session writes both models of its corner
$(BUILD_DIR)/handoff/$(DESIGN)_%_setup.lib $(BUILD_DIR)/handoff/$(DESIGN)_%_hold.lib: $(BUILD_DIR)/handoff_%.key
	$(call run_stage,HANDOFF_CORNER=$* HANDOFF_STAGE=$(FINAL_STAGE) $(OPENROAD) flow/handoff_model.tcl,handoff_$*)

# Check every arc of the models against flat timing of the final database, a session a corner
.PHONY: check-models check-models-fault
MODEL_CHECK = HANDOFF_STAGE=$(FINAL_STAGE) timeout 1800 $(OPENROAD) scripts/check_models.tcl

check-models: $(HANDOFF_MODELS)
	@mkdir -p $(BUILD_DIR)/logs
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  echo "== check_models $$corner"; \
	  MODEL_CORNER=$$corner $(MODEL_CHECK) 2>&1 | tee $(BUILD_DIR)/logs/check_models_$$corner.log || status=1; \
	done; exit $$status

# Shift the fast hold model's rec_ready arc by 5 ps in a copy, and expect the check to fail on that arc alone
MODEL_FAULT_DIR = $(BUILD_DIR)/faults/models
check-models-fault: $(HANDOFF_MODELS)
	rm -rf $(MODEL_FAULT_DIR)
	mkdir -p $(MODEL_FAULT_DIR)
	cp $(HANDOFF_MODELS) $(MODEL_FAULT_DIR)/
	tclsh tests/cases/model_fault_shift.tcl $(MODEL_FAULT_DIR)/$(DESIGN)_fast_hold.lib rec_ready 5
	! MODEL_CORNER=fast MODEL_DIR=$(MODEL_FAULT_DIR) MODEL_REPORT=$(MODEL_FAULT_DIR)/check_models_fast.txt \
	  $(MODEL_CHECK) > $(MODEL_FAULT_DIR)/check_models_fast.log 2>&1
	grep -E '^(FAIL|PASS)' $(MODEL_FAULT_DIR)/check_models_fast.log
	grep -qE '^FAIL hold +clock_to_output_min +rec_ready +clk +rise +rise ' $(MODEL_FAULT_DIR)/check_models_fast.log
	grep -q '^FAIL check_models fast: 1 faults' $(MODEL_FAULT_DIR)/check_models_fast.log
	@echo "check-models-fault: the check failed on the shifted rec_ready arc, as it must"

# Clock report on any stage database, such as make clock-report CLOCK_DB=5_3_route.odb
CLOCK_DB ?= $(FINAL_STAGE).odb
clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(BUILD_DIR)/reports/clock_$(basename $(CLOCK_DB)).txt $(OPENROAD) scripts/clock_report.tcl

# List the worst setup endpoints at SS in func and capture on the final database
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(BUILD_DIR)/reports
	@for mode in func capture; do \
	  PATHS_STAGE=$(FINAL_STAGE) PATHS_MODE=$$mode $(OPENROAD) scripts/worst_paths.tcl > $(BUILD_DIR)/reports/worst_paths_$$mode.txt 2>&1 \
	    || { tail -20 $(BUILD_DIR)/reports/worst_paths_$$mode.txt; exit 1; }; \
	  grep -A100 '^Mode ' $(BUILD_DIR)/reports/worst_paths_$$mode.txt; \
	done

# Trace the scan chains on a stage database against the stitching report, or the regrouped one from the tree on
SCAN_DB ?= $(FINAL_STAGE).odb
SCAN_REPORT ?= $(if $(filter 4_% 5_place%,$(SCAN_DB)),scan_chains.txt,scan_chains_cts.txt)
check-scan: $(BUILD_DIR)/$(SCAN_DB)
	CHECK_DB=$(SCAN_DB) SCAN_REPORT=$(SCAN_REPORT) $(OPENROAD) tests/cases/scan_chain_trace.tcl

# Layout picture from the final DEF, or from the placed database before there is one
# Set PICTURE_SPARES to a spare list to mark its clusters.
PICTURE_DEF ?= $(if $(wildcard $(BUILD_DIR)/$(FINAL_STAGE).def),$(BUILD_DIR)/$(FINAL_STAGE).def,$(BUILD_DIR)/5_place.def)
layout-picture: $(PICTURE_DEF)
	klayout -zz -rd layout=$(PICTURE_DEF) -rd picture=runs/layout.png $(if $(PICTURE_SPARES),-rd spares=$(PICTURE_SPARES)) -r scripts/layout_picture.py

$(BUILD_DIR)/5_place.def: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) <(echo 'read_db $<; write_def $@') > $(BUILD_DIR)/logs/5_place_def.log 2>&1

# Four-state reset check in Icarus, and its fault case, which must fail
reset-x:
	bash scripts/reset_x.sh rtl build/reset_x

reset-x-fault:
	rm -rf build/reset_x_fault
	mkdir -p build/reset_x_fault
	cp -r rtl build/reset_x_fault/
	patch -s -p1 -d build/reset_x_fault < tests/cases/reset_x_fault.patch
	! bash scripts/reset_x.sh build/reset_x_fault/rtl build/reset_x_fault
	@echo "reset-x-fault: the check failed on the patched RTL, as it must"

# Unit activity of the power-virus run against the specification's ceilings, with a probe bound into the design
VIRUS_DIR ?= build/virus_activity
.PHONY: virus-activity virus-activity-fault

virus-activity:
	bash scripts/virus_activity.sh tb/activity_probe.sv $(VIRUS_DIR)

# The check on a ceiling table without a unit, on a log without a counter or with a garbled line, and on a
# probe that takes the SAD check's bank decode for accesses; every one must fail
VIRUS_FAULT_DIR ?= $(VIRUS_DIR)_fault
virus-activity-fault: virus-activity
	rm -rf $(VIRUS_FAULT_DIR)
	mkdir -p $(VIRUS_FAULT_DIR)
	sed '/^palette table write /d' doc/specification.rst > $(VIRUS_FAULT_DIR)/specification.rst
	! python3 scripts/virus_activity.py --log $(VIRUS_DIR)/workload.log --spec $(VIRUS_FAULT_DIR)/specification.rst \
	  > $(VIRUS_FAULT_DIR)/no_ceiling.log
	grep "^FAIL the specification gives no ceiling for 'palette table write'" $(VIRUS_FAULT_DIR)/no_ceiling.log
	grep -v '^ACTIVITY bank_3 ' $(VIRUS_DIR)/workload.log > $(VIRUS_FAULT_DIR)/no_counter.txt
	! python3 scripts/virus_activity.py --log $(VIRUS_FAULT_DIR)/no_counter.txt > $(VIRUS_FAULT_DIR)/no_counter.log
	grep '^FAIL counter bank_3 is missing' $(VIRUS_FAULT_DIR)/no_counter.log
	sed 's/^ACTIVITY lane_2 \([0-9]*\) /ACTIVITY lane_2 \1x /' $(VIRUS_DIR)/workload.log > $(VIRUS_FAULT_DIR)/garbled.txt
	! python3 scripts/virus_activity.py --log $(VIRUS_FAULT_DIR)/garbled.txt > $(VIRUS_FAULT_DIR)/garbled.log
	grep "^FAIL can't read 'ACTIVITY lane_2 " $(VIRUS_FAULT_DIR)/garbled.log
	cp tb/activity_probe.sv $(VIRUS_FAULT_DIR)/activity_probe.sv
	patch -s $(VIRUS_FAULT_DIR)/activity_probe.sv < tests/cases/activity_probe_fault.patch
	! bash scripts/virus_activity.sh $(VIRUS_FAULT_DIR)/activity_probe.sv $(VIRUS_FAULT_DIR) > $(VIRUS_FAULT_DIR)/probe.log 2>&1
	grep -A8 '^unit ' $(VIRUS_FAULT_DIR)/probe.log
	grep '^FAIL luma bank: .* is over its ceiling' $(VIRUS_FAULT_DIR)/probe.log
	@echo "virus-activity-fault: the check failed on each fault, as it must"

# The same check on the final netlist, and its fault case, in which vec_valid's flop loses its reset
RESET_X_FINAL_DIR ?= build/reset_x_final
.PHONY: reset-x-final reset-x-final-fault

reset-x-final: $(BUILD_DIR)/$(FINAL_STAGE).odb
	bash scripts/reset_x.sh $(BUILD_DIR)/$(FINAL_STAGE).odb $(RESET_X_FINAL_DIR)

reset-x-final-fault: $(BUILD_DIR)/$(FINAL_STAGE).odb
	rm -rf $(RESET_X_FINAL_DIR)_fault
	bash scripts/sim_netlist.sh $(BUILD_DIR)/$(FINAL_STAGE).odb $(RESET_X_FINAL_DIR)_fault
	python3 tests/cases/reset_x_final_fault.py $(RESET_X_FINAL_DIR)_fault/netlist.v u_vec_egress.vec_valid u_core_reset.rst
	! bash scripts/reset_x.sh $(RESET_X_FINAL_DIR)_fault/netlist.v $(RESET_X_FINAL_DIR)_fault
	grep -q '^RESET X FAIL' $(RESET_X_FINAL_DIR)_fault/reset_x.log
	@echo "reset-x-final-fault: the check failed on the netlist without vec_valid's reset, as it must"

# Equivalence proofs of the surviving mutants at LANES=8, then their fault case, which must fail
# The proofs take one to two hours on one thread, so CI leaves them out.
MUTANT_EQUIV_DIR ?= build/mutant_equiv
.PHONY: mutant-equiv mutant-equiv-fault

mutant-equiv:
	bash formal/mutant_equiv.sh $(MUTANT_EQUIV_DIR)
	$(MAKE) mutant-equiv-fault

mutant-equiv-fault:
	! bash formal/mutant_equiv.sh $(MUTANT_EQUIV_DIR)_fault tests/cases/mutant_equiv_fault.txt
	@echo "mutant-equiv-fault: the check failed on the non-equivalent change, as it must"

# Bounded runs of source_path_check and pop_clear_check on RTL that breaks one of their rules, in which
# the assertion of that rule must fail, about half an hour on one thread
.PHONY: formal-bad-inputs

formal-bad-inputs:
	MUTANT_EQUIV_BMC=80 bash formal/mutant_equiv.sh $(MUTANT_EQUIV_DIR)_bad tests/cases/formal_bad_inputs.txt

# Revision 1.2's hand-made mutants of its changed lines, proved on the patched copy, then the mutant that a
# bench case answers, which must fail its proof
.PHONY: mutant-equiv-geometry mutant-equiv-geometry-fault

mutant-equiv-geometry:
	$(MAKE) eco-source ECO_GEOMETRY_DIR=build/eco_geometry
	bash formal/mutant_equiv.sh $(MUTANT_EQUIV_DIR)_geometry formal/mutants_geometry.txt
	$(MAKE) mutant-equiv-geometry-fault

mutant-equiv-geometry-fault:
	! bash formal/mutant_equiv.sh $(MUTANT_EQUIV_DIR)_geometry_fault tests/cases/mutant_equiv_geometry_fault.txt
	@echo "mutant-equiv-geometry-fault: the check failed on mutant 18, as it must"

# ECO on the routed database: slew, setup and hold repair with incremental routing, flavour swaps for
# the hold misses that its routing leaves, then the GDS
eco: $(BUILD_DIR)/7_1_hold.gds

$(BUILD_DIR)/7_eco.key: flow/eco.tcl scripts/clock_report.tcl $(CORNER_COMMON) $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef FORCE
	$(call write_key)

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_eco.key
	$(call run_stage,$(OPENROAD) flow/eco.tcl,7_eco)

$(BUILD_DIR)/7_1_hold.key: flow/eco_hold.tcl flow/hold_swap.tcl $(CORNER_COMMON) $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.spef FORCE
	$(call write_key)

$(BUILD_DIR)/7_1_hold.odb: $(BUILD_DIR)/7_1_hold.key
	$(call run_stage,$(OPENROAD) flow/eco_hold.tcl,7_1_hold)

# Scan shift through every chain of the final netlist
SCAN_SHIFT_DIR ?= build/scan_shift
scan-shift: $(BUILD_DIR)/$(FINAL_STAGE).odb
	bash scripts/scan_shift.sh $(BUILD_DIR)/$(FINAL_STAGE).odb $(BUILD_DIR)/reports/scan_chains_cts.txt $(SCAN_SHIFT_DIR)

# Utilization, SLVT share and the other floorplan targets, and the clock tree targets, on the final database
check-final: $(BUILD_DIR)/$(FINAL_STAGE).odb
	CHECK_DB=$(BUILD_DIR)/$(FINAL_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl
	tclsh scripts/check_clocks.tcl $(BUILD_DIR)/reports/eco_clock.txt
	CHECK_DB=$(BUILD_DIR)/$(FINAL_STAGE).odb $(OPENROAD) scripts/check_clock_taps.tcl

# Show that the SRAM clock tap check fails on an SRAM moved onto the clock gates' tree
.PHONY: check-clock-taps-fault
check-clock-taps-fault: $(BUILD_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(BUILD_DIR)/faults
	FAULT_IN=$< FAULT_OUT=$(BUILD_DIR)/faults/clock_fault_gate_tap.odb \
	  $(OPENROAD) tests/cases/clock_fault_gate_tap.tcl > $(BUILD_DIR)/faults/clock_fault_gate_tap.log 2>&1
	if CHECK_DB=$(BUILD_DIR)/faults/clock_fault_gate_tap.odb $(OPENROAD) scripts/check_clock_taps.tcl \
	    > $(BUILD_DIR)/faults/clock_fault_gate_tap.check.log 2>&1; then \
	  cat $(BUILD_DIR)/faults/clock_fault_gate_tap.check.log; echo "check-clock-taps-fault: the check passed a faulty design"; exit 1; \
	fi
	grep '^FAIL u_table_0.u_macro ' $(BUILD_DIR)/faults/clock_fault_gate_tap.check.log
	@echo "check-clock-taps-fault: the check failed on the moved SRAM, as it must"

# Everything from a clean checkout: release 1.1 to its final database, then side by side its views, checks and
# sign-off, revision 1.2's ECO with its own views, checks and sign-off, and release 1.3's ECO on revision 1.2's
# database with its own
# Release 1.3's held routes wait until revision 1.2's sign-off has ended (build/signoff_geometry.running).
# Each side's sign-off takes six threads, and the ECO's routing its eight, within the machine's fifteen cores.
# The ECO's held routes and rule checks wait while release 1.1's sign-off runs (build/signoff_release.running),
# since each of them and the sign-off's routing check need some 20 to 25 GB.
# The final database is taken as made in the two sides, so that they do not both check its stages' keys.
signoff: $(BUILD_DIR)/7_1_hold.odb
	rm -f build/signoff_release.running
	touch build/signoff_geometry.running
	$(MAKE) -k -j 3 --output-sync=recurse -o $(BUILD_DIR)/7_1_hold.odb -o $(BUILD_DIR)/7_1_hold.spef \
	  signoff-release signoff-geometry signoff-spares

# Release 1.1: the flow to the ECO's GDS, the hand-off views, the project's own checks on the final netlist, and
# the whole sign-off with its figures recorded
# A failing check of the project's own does not stop the sign-off run, and the target fails at the end.
signoff-release: $(BUILD_DIR)/$(FINAL_STAGE).gds handoff
	@status=0; \
	$(MAKE) -k scan-shift reset-x reset-x-fault reset-x-final reset-x-final-fault check-final check-clock-taps-fault check-models check-models-fault \
	  || status=1; \
	touch build/signoff_release.running; \
	signoff run signoff/tonatiuh_ibc.toml -j 6 --record || status=1; \
	rm -f build/signoff_release.running; \
	$(MAKE) handoff-reports || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed, see above"; fi; \
	exit $$status

# Hand-off reports: the sign-off run's IR, timing, clock and power reports, and the folder's manifest
.PHONY: handoff-reports handoff-reports-fault
HANDOFF_REPORTS_ARGS = --database $(BUILD_DIR)/$(FINAL_STAGE).odb --clock-report $(BUILD_DIR)/reports/eco_clock.txt \
  --logs $(BUILD_DIR)/logs --models $(notdir $(HANDOFF_MODELS))

SIGNOFF_NAME ?= $(DESIGN)
handoff-reports:
	python3 scripts/handoff_reports.py --signoff build/signoff/$(SIGNOFF_NAME) --handoff $(BUILD_DIR)/handoff $(HANDOFF_REPORTS_ARGS) \
	  $(HANDOFF_EXTRA)

# The same on links to the sign-off folder without the VSS drop report, which must fail
HANDOFF_FAULT_DIR ?= build/handoff_reports_fault
handoff-reports-fault:
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/signoff/ir $(HANDOFF_FAULT_DIR)/handoff
	ln -s $(abspath $(filter-out %/ir,$(wildcard build/signoff/$(DESIGN)/*))) $(HANDOFF_FAULT_DIR)/signoff/
	ln -s $(abspath $(filter-out %/VSS.log,$(wildcard build/signoff/$(DESIGN)/ir/*))) $(HANDOFF_FAULT_DIR)/signoff/ir/
	ln -s $(abspath $(wildcard $(BUILD_DIR)/handoff/$(DESIGN)*)) $(HANDOFF_FAULT_DIR)/handoff/
	! python3 scripts/handoff_reports.py --signoff $(HANDOFF_FAULT_DIR)/signoff --handoff $(HANDOFF_FAULT_DIR)/handoff \
	  $(HANDOFF_REPORTS_ARGS) > $(HANDOFF_FAULT_DIR)/run.log 2>&1
	cat $(HANDOFF_FAULT_DIR)/run.log
	grep -q '^  missing $(HANDOFF_FAULT_DIR)/signoff/ir/VSS.log$$' $(HANDOFF_FAULT_DIR)/run.log
	@echo "handoff-reports-fault: the reports failed on the sign-off folder without ir/VSS.log, as they must"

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

# The README's test command: model, cases, function checks, reset check, the flow through global placement, early sign-off
ci:
	bash scripts/ci.sh

# Revision 1.2: the released RTL, bench and model with the frame-geometry patches, in a copy under build/
# A patch that does not apply exactly, with no fuzz, stops the target.
ECO_GEOMETRY_DIR ?= build/eco_geometry
ECO_GEOMETRY_PATCHES := eco/geometry_rtl.patch eco/geometry_tb.patch
.PHONY: eco-source
ECO_GEOMETRY_INPUTS := design.json eco/geometry_design.py $(ECO_GEOMETRY_PATCHES) $(RTL_FILES) \
  $(wildcard tb/*.sv tb/models/* tb/cells/* model/*.py tests/cases/*)

eco-source: $(ECO_GEOMETRY_DIR)/design.json

$(ECO_GEOMETRY_DIR)/source.key: $(ECO_GEOMETRY_INPUTS) FORCE
	$(call write_key)

$(ECO_GEOMETRY_DIR)/design.json: $(ECO_GEOMETRY_DIR)/source.key
	rm -rf $(ECO_GEOMETRY_DIR)/src $(ECO_GEOMETRY_DIR)/design.json
	mkdir -p $(ECO_GEOMETRY_DIR)/src/tests
	cp -r rtl tb model $(ECO_GEOMETRY_DIR)/src/
	cp -r tests/cases $(ECO_GEOMETRY_DIR)/src/tests/
	@for patch in $(ECO_GEOMETRY_PATCHES); do \
	  echo "== $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_GEOMETRY_DIR)/src < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/geometry_design.py design.json $(ECO_GEOMETRY_DIR)/src > $(ECO_GEOMETRY_DIR)/design.json.new
	mv $(ECO_GEOMETRY_DIR)/design.json.new $(ECO_GEOMETRY_DIR)/design.json

# Revision 1.2's ECO on the release 1.1 database
# The patched RTL is synthesized with the release's script, the cones that changed are copied into the routed
# database by eco/geometry.tcl, and the result has its own build folder, views, checks and sign-off.
# The sub-makes that build its views and checks set BUILD_DIR to its folder, where these rules replace the
# release's synthesis rule.
RELEASE_DIR := build/$(DESIGN)
GEOMETRY_DIR := build/$(DESIGN)_geometry
GEOMETRY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_GEOMETRY_DIR)/design.json"))["files"]))' 2>/dev/null)
LOGIC_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE,$(foreach flavor,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)))
ECO_LEFS = $(foreach tag,$(FLAVOR_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

define run_geometry_stage
	@mkdir -p $(GEOMETRY_DIR)/logs $(GEOMETRY_DIR)/reports
	@echo "== $(2)"
	@$(1) > $(GEOMETRY_DIR)/logs/$(2).log 2>&1 || { tail -40 $(GEOMETRY_DIR)/logs/$(2).log; echo "$(2) failed, see $(GEOMETRY_DIR)/logs/$(2).log"; exit 1; }
	@grep -E '^(Patch|ECO|Scan|Repair|Change|Corner|Release|Revision|After|prediction|the moves|[0-9]+ (cone|of|released)|Wrote)' $(GEOMETRY_DIR)/logs/$(2).log || true
endef

.PHONY: eco-geometry signoff-release signoff-geometry reset-x-geometry

# Synthesis of the patched RTL, with the release's script and settings
$(GEOMETRY_DIR)/1_synth.key: flow/synth.tcl $(FLOW_COMMON) $(ECO_GEOMETRY_DIR)/design.json FORCE
	$(call write_key,LANES=$(LANES) $(shell cat $(GEOMETRY_RTL) 2>/dev/null | sha256sum))

$(GEOMETRY_DIR)/1_synth.v: $(GEOMETRY_DIR)/1_synth.key
	$(call run_geometry_stage,BUILD_DIR=$(GEOMETRY_DIR) RTL_FILES="$(GEOMETRY_RTL)" yosys -c flow/synth.tcl,1_synth)

# The cones whose function changed, proved against the release's synthesis, and the prediction of the change
$(GEOMETRY_DIR)/eco_patch.key: eco/netlist_diff.py eco/database_nets.tcl eco/geometry_renames.txt $(RELEASE_DIR)/1_synth.v \
    $(GEOMETRY_DIR)/1_synth.v $(RELEASE_DIR)/7_1_hold.odb FORCE
	$(call write_key)

$(GEOMETRY_DIR)/eco_patch.tcl: $(GEOMETRY_DIR)/eco_patch.key
	$(call run_geometry_stage,ECO_DATABASE=$(RELEASE_DIR)/7_1_hold.odb ECO_NETS=$(GEOMETRY_DIR)/database_nets.txt \
	  $(OPENROAD) eco/database_nets.tcl && python3 eco/netlist_diff.py $(RELEASE_DIR)/1_synth.v $(GEOMETRY_DIR)/1_synth.v $@.tmp \
	  --lef $(ECO_LEFS) --liberty $(LOGIC_LIBERTY) --work $(GEOMETRY_DIR)/equiv --database-nets $(GEOMETRY_DIR)/database_nets.txt \
	  --renames eco/geometry_renames.txt --rectify && mv $@.tmp $@,eco_patch)

# The ECO on the routed database, a database each: the patch, placement, repair and global route; the detailed
# route of the changed nets and their extraction; timing repair on the extracted wires, hold swaps and fill
$(GEOMETRY_DIR)/8_0_geometry_grt.key: eco/geometry.tcl eco/geometry_common.tcl eco/spef_without.py $(CORNER_COMMON) \
    $(GEOMETRY_DIR)/eco_patch.tcl $(RELEASE_DIR)/7_1_hold.odb $(RELEASE_DIR)/7_1_hold.spef \
    $(RELEASE_DIR)/reports/scan_chains_cts.txt FORCE
	$(call write_key)

$(GEOMETRY_DIR)/8_0_geometry_grt.odb: $(GEOMETRY_DIR)/8_0_geometry_grt.key
	$(call run_geometry_stage,BUILD_DIR=$(GEOMETRY_DIR) RELEASE_DIR=$(RELEASE_DIR) ECO_PATCH=$(GEOMETRY_DIR)/eco_patch.tcl \
	  $(OPENROAD) eco/geometry.tcl,8_0_geometry_grt)

$(GEOMETRY_DIR)/8_1_geometry_route.key: eco/geometry_route.tcl eco/geometry_held.tcl eco/geometry_held_route.tcl \
    eco/geometry_extract.tcl eco/geometry_check.tcl eco/held_wires.py eco/routing_markers.py $(CORNER_COMMON) $(GEOMETRY_DIR)/8_0_geometry_grt.odb $(RELEASE_DIR)/7_1_hold.odb FORCE
	$(call write_key)

$(GEOMETRY_DIR)/8_1_geometry_route.odb: $(GEOMETRY_DIR)/8_1_geometry_route.key
	$(call run_geometry_stage,BUILD_DIR=$(GEOMETRY_DIR) RELEASE_DIR=$(RELEASE_DIR) $(OPENROAD) eco/geometry_route.tcl,8_1_geometry_route)

$(GEOMETRY_DIR)/8_geometry.key: eco/geometry_repair.tcl eco/geometry_common.tcl eco/geometry_held.tcl \
    eco/geometry_held_route.tcl eco/geometry_extract.tcl eco/geometry_check.tcl eco/held_wires.py \
    eco/routing_markers.py flow/hold_swap.tcl scripts/clock_report.tcl \
    $(CORNER_COMMON) $(GEOMETRY_DIR)/8_1_geometry_route.odb $(RELEASE_DIR)/7_1_hold.odb FORCE
	$(call write_key)

$(GEOMETRY_DIR)/8_geometry.odb: $(GEOMETRY_DIR)/8_geometry.key
	$(call run_geometry_stage,BUILD_DIR=$(GEOMETRY_DIR) RELEASE_DIR=$(RELEASE_DIR) $(OPENROAD) eco/geometry_repair.tcl,8_geometry)

# Revision 1.2's database, GDS and hand-off views
GEOMETRY_MAKE = $(MAKE) BUILD_DIR=$(GEOMETRY_DIR) FINAL_STAGE=8_geometry -o $(GEOMETRY_DIR)/8_geometry.odb

eco-geometry: $(GEOMETRY_DIR)/8_geometry.odb
	$(GEOMETRY_MAKE) $(GEOMETRY_DIR)/8_geometry.gds handoff

reset-x-geometry: $(ECO_GEOMETRY_DIR)/design.json
	bash scripts/reset_x.sh $(ECO_GEOMETRY_DIR)/src/rtl build/reset_x_geometry

# Revision 1.2's project checks and sign-off; a failing check does not stop the rest, and the target fails at the end
signoff-geometry: eco-geometry
	@status=0; \
	$(GEOMETRY_MAKE) -k RESET_X_FINAL_DIR=build/reset_x_final_geometry SCAN_SHIFT_DIR=build/scan_shift_geometry \
	  reset-x-geometry scan-shift reset-x-final check-final check-models || status=1; \
	signoff run signoff/$(DESIGN)_geometry.toml -j 6 --record || status=1; \
	rm -f build/signoff_geometry.running; \
	$(GEOMETRY_MAKE) SIGNOFF_NAME=$(DESIGN)_geometry handoff-reports || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-geometry: a check failed, see above"; fi; \
	exit $$status

# Release 1.3: spare clusters added by an ECO on revision 1.2's final database, in a build folder of its own
# Revision 1.2's stages and inputs stay as they are; this stage only reads its final database.
SPARES_DIR := build/$(DESIGN)_spares

define run_spares_stage
	@mkdir -p $(SPARES_DIR)/logs $(SPARES_DIR)/reports
	@echo "== $(2)"
	@$(1) > $(SPARES_DIR)/logs/$(2).log 2>&1 || { tail -40 $(SPARES_DIR)/logs/$(2).log; echo "$(2) failed, see $(SPARES_DIR)/logs/$(2).log"; exit 1; }
	@grep -E '^(Revision|Release|Keep-outs|Clusters|Spares|Fillers|Tie nets|ECO|Change|Corner|Wrote)' $(SPARES_DIR)/logs/$(2).log || true
endef

.PHONY: eco-spares

# Cluster placement, fillers taken out under them, tie nets and their global route
$(SPARES_DIR)/9_0_spares_place.key: eco/spares.tcl eco/spares_settings.tcl $(FLOW_COMMON) $(GEOMETRY_DIR)/8_geometry.odb FORCE
	$(call write_key)

$(SPARES_DIR)/9_0_spares_place.odb: $(SPARES_DIR)/9_0_spares_place.key
	$(call run_spares_stage,BUILD_DIR=$(SPARES_DIR) GEOMETRY_DIR=$(GEOMETRY_DIR) $(OPENROAD) eco/spares.tcl,9_0_spares_place)

# Detailed route of the tie nets around held wires, fill, extraction and the count of the change
$(SPARES_DIR)/9_spares.key: eco/spares_route.tcl eco/spares_settings.tcl eco/geometry_held.tcl eco/geometry_held_route.tcl \
    eco/geometry_extract.tcl eco/geometry_check.tcl eco/held_wires.py eco/routing_markers.py flow/hold_swap.tcl \
    scripts/clock_report.tcl $(CORNER_COMMON) $(SPARES_DIR)/9_0_spares_place.odb $(GEOMETRY_DIR)/8_geometry.odb FORCE
	$(call write_key)

$(SPARES_DIR)/9_spares.odb: $(SPARES_DIR)/9_spares.key
	$(call run_spares_stage,BUILD_DIR=$(SPARES_DIR) GEOMETRY_DIR=$(GEOMETRY_DIR) $(OPENROAD) eco/spares_route.tcl,9_spares)

# Release 1.3's database, GDS, hand-off views and its list of spare cells
SPARES_MAKE = $(MAKE) BUILD_DIR=$(SPARES_DIR) FINAL_STAGE=9_spares -o $(SPARES_DIR)/9_spares.odb
.PHONY: signoff-spares

eco-spares: $(SPARES_DIR)/9_spares.odb
	$(SPARES_MAKE) $(SPARES_DIR)/9_spares.gds handoff
	SPARE_DB=$(SPARES_DIR)/9_spares.odb SPARE_LIST_OUT=$(SPARES_DIR)/reports/spare_cells.txt $(OPENROAD) scripts/spare_list.tcl
	cp $(SPARES_DIR)/reports/spare_cells.txt $(SPARES_DIR)/handoff/$(DESIGN)_spare_cells.txt

# Release 1.3's project checks and sign-off; a failing check does not stop the rest, and the target fails at the end
# Its route waits for revision 1.2's sign-off to end (build/signoff_geometry.running, which make signoff sets
# at its start), since that sign-off's routing check and the held route each need some 20 to 25 GB.
signoff-spares: eco-spares
	@status=0; \
	$(SPARES_MAKE) -k RESET_X_FINAL_DIR=build/reset_x_final_spares SCAN_SHIFT_DIR=build/scan_shift_spares \
	  scan-shift reset-x-final check-final check-models || status=1; \
	$(MAKE) -k check-spares check-spares-faults spares-fix-case spares-fix-case-fault || status=1; \
	signoff run signoff/$(DESIGN)_spares.toml -j 6 --record || status=1; \
	$(SPARES_MAKE) SIGNOFF_NAME=$(DESIGN)_spares HANDOFF_EXTRA="--extra $(DESIGN)_spare_cells.txt scripts/spare_list.tcl" \
	  handoff-reports || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-spares: a check failed, see above"; fi; \
	exit $$status

# Release 1.3 spare cells: their list, the floorplan check with the spare rules, and the spare fault cases
# A fault case marked "# list: fault" is checked against the list of its own database, because the stage would
# have listed its fault. The others are checked against the release's list. Every case must fail its own rule
# and no other, but for a rule that its "# also:" line names, so the cases run on a database that passes the
# check.
SPARES_DB ?= build/$(DESIGN)_spares/9_spares.odb
SPARE_LIST ?= build/$(DESIGN)_spares/reports/spare_cells.txt
SPARES_FAULT_DIR ?= build/spares_faults
.PHONY: spare-list check-spares check-spares-faults

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(SPARES_DB) scripts/spare_list.tcl eco/spares_settings.tcl
	@mkdir -p $(@D)
	SPARE_DB=$(SPARES_DB) SPARE_LIST_OUT=$@ $(OPENROAD) scripts/spare_list.tcl

check-spares: $(SPARES_DB) $(SPARE_LIST)
	CHECK_DB=$(SPARES_DB) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_floorplan.tcl

check-spares-faults: $(SPARES_DB) $(SPARE_LIST)
	@mkdir -p $(SPARES_FAULT_DIR)
	@for fault in tests/cases/spare_fault_*.tcl; do \
	  name=$$(basename $$fault .tcl); \
	  log=$(SPARES_FAULT_DIR)/$$name; \
	  echo "== $$name"; \
	  FAULT_IN=$(SPARES_DB) FAULT_OUT=$$log.odb $(OPENROAD) $$fault > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
	  list=$(SPARE_LIST); \
	  if grep -q '^# list: fault' $$fault; then \
	    list=$$log.txt; \
	    SPARE_DB=$$log.odb SPARE_LIST_OUT=$$list $(OPENROAD) scripts/spare_list.tcl >> $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
	  fi; \
	  if CHECK_DB=$$log.odb SPARE_LIST=$$list $(OPENROAD) scripts/check_floorplan.tcl > $$log.check.log 2>&1; then \
	    cat $$log.check.log; echo "$$name: the check passed a faulty design"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# expect: //p' $$fault); \
	  grep -q "^FAIL $$expected" $$log.check.log || { cat $$log.check.log; echo "$$name: no FAIL $$expected"; exit 1; }; \
	  grep "^FAIL" $$log.check.log; \
	  also=$$(sed -n 's/^# also: //p' $$fault); \
	  if grep "^FAIL" $$log.check.log | grep -v "^FAIL $$expected" | { [ -n "$$also" ] && grep -v "^FAIL $$also" || cat; } | grep -q .; then \
	    echo "$$name: other rules failed too"; exit 1; \
	  fi; \
	  rm -f $$log.odb; \
	done
	@echo "check-spares-faults: every case failed its own rule and no other"

# Spare fix case for the metal-only fix after release 1.3: the FRAME_SIZE and FRAME_START range check mapped
# onto the spare mix, its taps on revision 1.2, and the spares within reach on release 1.3
SPARES_FIX_DIR ?= build/spares_fix_case
SPARES_FIX_RELEASE_DIR ?= build/$(DESIGN)_spares
SPARES_FIX_LIST ?= $(SPARES_FIX_RELEASE_DIR)/reports/spare_cells.txt
SPARES_FIX_DB ?= $(SPARES_FIX_RELEASE_DIR)/9_spares.odb
SPARES_FIX_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARES_FIX_LIBERTY = $(SPARES_FIX_DIR)/spares_SS.lib
SPARES_FIX_LINES = ^(Liberty|Assign|Mapped|Equivalence|Splice|Simulation|FAIL|Revision|Connections|Taps|Release|Spares|Reach|Wire|Logic|  cluster|  kind|  [A-Z][A-Za-z0-9]+ +[0-9]+ +[0-9]+  [A-Z]+$$)

define run_spares_fix_step
	@echo "== $(2)"
	@$(1) > $(SPARES_FIX_DIR)/$(2).log 2>&1 || { tail -30 $(SPARES_FIX_DIR)/$(2).log; echo "$(2) failed, see $(SPARES_FIX_DIR)/$(2).log"; exit 1; }
	@grep -E '$(SPARES_FIX_LINES)' $(SPARES_FIX_DIR)/$(2).log || true
endef

.PHONY: spares-fix-case spares-fix-case-fault

spares-fix-case:
	@mkdir -p $(SPARES_FIX_DIR)
	$(call run_spares_fix_step,python3 eco/spares_liberty.py --settings eco/spares_settings.tcl --lib-dir $(SPARES_FIX_LIB_DIR) \
	  --out $(SPARES_FIX_LIBERTY),spares_liberty)
	$(call run_spares_fix_step,SPARES_FIX_DIR=$(SPARES_FIX_DIR) SPARES_LIBERTY=$(SPARES_FIX_LIBERTY) yosys -c eco/spares_fix_map.tcl,spares_fix_map)
	$(call run_spares_fix_step,python3 eco/spares_fix_sim.py --netlist $(GEOMETRY_DIR)/handoff/$(DESIGN).v \
	  --mapped $(SPARES_FIX_DIR)/spares_fix_case_mapped.v --connections eco/spares_fix_case.txt --lib-dir $(SPARES_FIX_LIB_DIR),spares_fix_sim)
	$(call run_spares_fix_step,BUILD_DIR=$(SPARES_FIX_DIR) SPARES_FIX_DIR=$(SPARES_FIX_DIR) SPARES_FIX_BASE_DB=$(GEOMETRY_DIR)/8_geometry.odb \
	  SPARES_FIX_BASE_SPEF=$(GEOMETRY_DIR)/8_geometry.spef SPARES_FIX_CONNECTIONS=eco/spares_fix_case.txt $(OPENROAD) eco/spares_fix_taps.tcl,spares_fix_taps)
	$(call run_spares_fix_step,python3 eco/spares_liberty.py --settings eco/spares_settings.tcl --lib-dir $(SPARES_FIX_LIB_DIR) \
	  --out $(SPARES_FIX_LIBERTY) --drive $(SPARES_FIX_DIR)/spares_drive.txt --taps $(SPARES_FIX_DIR)/spares_fix_taps.txt,spares_drive)
	$(call run_spares_fix_step,SPARES_FIX_DIR=$(SPARES_FIX_DIR) SPARES_FIX_DB=$(SPARES_FIX_DB) SPARES_FIX_LIST=$(SPARES_FIX_LIST) \
	  $(OPENROAD) eco/spares_fix_reach.tcl,spares_fix_reach)
	$(call run_spares_fix_step,python3 eco/spares_fix_assign.py --mapped $(SPARES_FIX_DIR)/spares_fix_case_mapped.v \
	  --taps $(SPARES_FIX_DIR)/spares_fix_taps.txt --reach $(SPARES_FIX_DIR)/spares_fix_reach.txt \
	  --spares $(SPARES_FIX_DIR)/spares_fix_reach_spares.txt --drive $(SPARES_FIX_DIR)/spares_drive.txt \
	  --set-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --out $(SPARES_FIX_DIR)/spares_fix_assignment.txt \
	  --used $(SPARES_FIX_DIR)/spares_fix_used.txt,spares_fix_assign)
	$(call run_spares_fix_step,SPARES_FIX_DIR=$(SPARES_FIX_DIR) SPARES_LIBERTY=$(SPARES_FIX_LIBERTY) \
	  $(if $(SPARES_FIX_INTERNAL_UM),SPARES_FIX_INTERNAL_UM=$(SPARES_FIX_INTERNAL_UM)) sta -no_init -exit eco/spares_fix_logic.tcl,spares_fix_logic)
	@echo "spares-fix-case: the spares within reach of release 1.3 hold the fix, and it keeps positive slack at SS"

# The reach on a spare list without NOR2xp33, the simulation with one moved load left out, the taps with a
# misspelt net, and the timing with every net inside the fix 60 um long; every one must fail
SPARES_FIX_FAULT_DIR ?= $(SPARES_FIX_DIR)_fault
spares-fix-case-fault: spares-fix-case
	rm -rf $(SPARES_FIX_FAULT_DIR)
	mkdir -p $(SPARES_FIX_FAULT_DIR)
	cp $(SPARES_FIX_DIR)/spares_fix_case_counts.txt $(SPARES_FIX_DIR)/spares_fix_taps.txt $(SPARES_FIX_DIR)/spares_drive.txt $(SPARES_FIX_FAULT_DIR)/
	awk '$$2 !~ /^NOR2xp33_/' $(SPARES_FIX_LIST) > $(SPARES_FIX_FAULT_DIR)/spare_cells.txt
	! SPARES_FIX_DIR=$(SPARES_FIX_FAULT_DIR) SPARES_FIX_DB=$(SPARES_FIX_DB) SPARES_FIX_LIST=$(SPARES_FIX_FAULT_DIR)/spare_cells.txt \
	  $(OPENROAD) eco/spares_fix_reach.tcl > $(SPARES_FIX_FAULT_DIR)/no_nor2.log 2>&1
	grep -E '^  (kind|[A-Z])' $(SPARES_FIX_FAULT_DIR)/no_nor2.log
	grep -qE '^  NOR2xp33 +[0-9]+ +0  FAIL' $(SPARES_FIX_FAULT_DIR)/no_nor2.log
	grep -q 'NOR2xp33: [0-9]* mapped, 0 in reach' $(SPARES_FIX_FAULT_DIR)/no_nor2.log
	sed 's| _065269_/A1||' eco/spares_fix_case.txt > $(SPARES_FIX_FAULT_DIR)/load_left.txt
	! python3 eco/spares_fix_sim.py --netlist $(GEOMETRY_DIR)/handoff/$(DESIGN).v --mapped $(SPARES_FIX_DIR)/spares_fix_case_mapped.v \
	  --connections $(SPARES_FIX_FAULT_DIR)/load_left.txt --lib-dir $(SPARES_FIX_LIB_DIR) > $(SPARES_FIX_FAULT_DIR)/load_left.log 2>&1
	grep '^FAIL' $(SPARES_FIX_FAULT_DIR)/load_left.log
	grep -q '^FAIL cfg\[15\]' $(SPARES_FIX_FAULT_DIR)/load_left.log
	sed 's|^input  size_select            _000490_|input  size_select            _000490x_|' eco/spares_fix_case.txt > $(SPARES_FIX_FAULT_DIR)/misspelt.txt
	! BUILD_DIR=$(SPARES_FIX_FAULT_DIR) SPARES_FIX_DIR=$(SPARES_FIX_FAULT_DIR) SPARES_FIX_BASE_DB=$(GEOMETRY_DIR)/8_geometry.odb \
	  SPARES_FIX_BASE_SPEF=$(GEOMETRY_DIR)/8_geometry.spef SPARES_FIX_CONNECTIONS=$(SPARES_FIX_FAULT_DIR)/misspelt.txt \
	  $(OPENROAD) eco/spares_fix_taps.tcl > $(SPARES_FIX_FAULT_DIR)/misspelt.log 2>&1
	grep 'no net _000490x_' $(SPARES_FIX_FAULT_DIR)/misspelt.log
	! SPARES_FIX_DIR=$(SPARES_FIX_DIR) SPARES_LIBERTY=$(SPARES_FIX_LIBERTY) SPARES_FIX_INTERNAL_UM=60 \
	  sta -no_init -exit eco/spares_fix_logic.tcl > $(SPARES_FIX_FAULT_DIR)/long_nets.log 2>&1
	grep -E '^Logic: the joined' $(SPARES_FIX_FAULT_DIR)/long_nets.log
	grep -q 'spare fix timing FAIL' $(SPARES_FIX_FAULT_DIR)/long_nets.log
	@echo "spares-fix-case-fault: the checks failed on each fault, as they must"
