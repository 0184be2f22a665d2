# Boxtel-PIC build

THREADS ?= 4
PYTHON ?= python3
BUILD ?= build/pic
SIGNOFF ?= signoff
DESIGN_NAME = pic

DESIGN_FIELD = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))' $(1))
RTL_FILES ?= $(call DESIGN_FIELD,files)
RTL_INCLUDE ?= $(call DESIGN_FIELD,inc)

export BUILD_DIR = $(BUILD)
export THREADS
export RTL_FILES
export RTL_INCLUDE

FLOW_COMMON = flow/config.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/lib.tcl
OPENROAD = openroad -no_init -threads $(THREADS) -exit

.PHONY: all flow synth floorplan pdn place check-floorplan early pictures flow-ci flow-faults final-faults clean-flow FORCE \
	cases check-cases model-test unit-test bench-signoff ci xcheck signoff worst-paths \
	check-liberty sram-read power-breakdown area-breakdown xcheck-fault
all: flow

flow: place

# Content stamps
# Each stage depends on a stamp holding the sha256 of its inputs and settings.
# The stamp is rewritten only when that sum changes, so a stage reruns when
# the content of an input changes, never for a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stage runner, with its log and run time
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
		echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log; \
	else \
		tail -40 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/stamps/synth.sum: FORCE
	$(call stamp,design.json $(RTL_FILES) $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDE))) flow/synth.tcl $(FLOW_COMMON),$(RTL_FILES) $(RTL_INCLUDE))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sum
	@mkdir -p $(BUILD)/reports
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@tail -4 $(BUILD)/reports/1_synth_stat.txt

# floorplan, with scan flops and ties
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(OPENROAD_COMMON) constraints/pic.func.sdc)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sum
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/stamps/pdn.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(OPENROAD_COMMON) constraints/pic.func.sdc)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn.sum
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# placement
place: $(BUILD)/4_place.odb

$(BUILD)/stamps/place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/place.tcl $(OPENROAD_COMMON) constraints/pic.func.sdc)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place.sum
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

# checks
check-floorplan: $(BUILD)/4_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@cat $(BUILD)/reports/check_floorplan.txt

# The constraints are judged on the placed database with its chains stitched,
# so that the scan ports' delays and exceptions meet real paths.
early: $(BUILD)/4_scan.odb
	$(SIGNOFF) run signoff/pic.toml --early $(BUILD)/4_scan.odb -j $(THREADS) --out build/signoff/early

# Placed layout by unit and cell density, with timing and band excerpts
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
pictures: $(BUILD)/4_place.odb
	$(call run_stage,pictures,$(OPENROAD) scripts/layout_pictures.tcl)
	$(KLAYOUT_PYTHON) scripts/layout_pictures.py $(BUILD)/pictures/cells.txt \
		$(BUILD)/pictures/placed_units.png $(BUILD)/pictures/placed_density.png

flow-ci: check-floorplan check-scan early

# Fault injection
# Each fault is planted in a copy under build/faults and the stage that must
# catch it is expected to fail.
FAULTS = unconstrained unmatched macro supply floorplan pin_halo pin_order utilization
flow-faults: $(BUILD)/3_pdn.odb $(BUILD)/4_place.odb
	@BUILD=$(BUILD) THREADS=$(THREADS) sh flow/faults.sh $(FAULTS)

# The same for the checks of the final layout and netlist
FINAL_FAULTS = clock_slew sram_lead xcheck xcheck_scan_out top_metal2 register_file
final-faults: $(BUILD)/final.gds
	@BUILD=$(BUILD) THREADS=$(THREADS) sh flow/faults.sh $(FINAL_FAULTS)

clean-flow:
	rm -rf $(BUILD)

# Verification
# The bench runs, coverage and mutants are judged by signoff, each call with
# its own output folder because a run empties it.
cases:
	$(PYTHON) tests/gen_cases.py

check-cases:
	$(PYTHON) tests/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

unit-test:
	sh tests/unit/run_pilot_rf.sh
	sh tests/unit/run_engine.sh
	sh tests/unit/run_bank_sched.sh
	sh tests/unit/run_cancel.sh

bench-signoff:
	$(SIGNOFF) run signoff/pic.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Continuous integration
ci: model-test check-cases unit-test bench-signoff flow-ci xcheck xcheck-fault

# Clock tree, routing and streaming
-include flow/backend.mk
-include flow/scan.mk
-include flow/handoff.mk

# Four-state check (Icarus)
# The synthesized netlist ties scan_out low, so only the stitched one shows
# the scan_mode gates at work.
xcheck: $(BUILD)/1_synth.v $(BUILD)/4_scan.v
	XCHECK_OUT=$(BUILD)/xcheck/synth sh tests/xcheck/run.sh $(BUILD)/1_synth.v
	XCHECK_OUT=$(BUILD)/xcheck/scan sh tests/xcheck/run.sh $(BUILD)/4_scan.v

# The same check must fail on a copy of the stitched netlist with one
# scan_out gate bypassed.
xcheck-fault: $(BUILD)/4_scan.v
	@BUILD=$(BUILD) THREADS=$(THREADS) sh flow/faults.sh xcheck_scan_out

# Whole sign-off
# Rebuilds the layout and signs it off, while the project's own checks of
# the final layout and netlist run beside it on their own threads. The
# checks that read the sign-off run's parasitics or report follow it. Each
# check runs even when an earlier one fails, and the target fails if any
# did. signoff/pic.toml judges build/pic, so BUILD must stay at its default.
SIGNOFF_FLAGS ?=
CHECK_THREADS ?= 3
SIGNOFF_THREADS ?= $(shell echo $$(( $(THREADS) > $(CHECK_THREADS) ? $(THREADS) - $(CHECK_THREADS) : 1 )))
CHECK_MAKE = $(MAKE) THREADS=$(CHECK_THREADS) ROUTE_THREADS=$(CHECK_THREADS)
signoff: $(BUILD)/final.gds
	@mkdir -p build/signoff
	@failed=""; \
	echo "== signoff pic, log build/signoff/pic.log"; \
	$(SIGNOFF) run signoff/pic.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full \
		> build/signoff/pic.log 2>&1 & full=$$!; \
	$(CHECK_MAKE) views handoff || failed="$$failed handoff"; \
	$(CHECK_MAKE) check-gds || failed="$$failed check-gds"; \
	$(CHECK_MAKE) check-clock || failed="$$failed check-clock"; \
	THREADS=$(CHECK_THREADS) CHECK_DB=$(BUILD)/final.odb openroad -no_init -threads $(CHECK_THREADS) -exit \
		scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	$(CHECK_MAKE) check-scan SCAN_NETLIST=$(BUILD)/final.v || failed="$$failed check-scan"; \
	XCHECK_OUT=$(BUILD)/xcheck/final sh tests/xcheck/run.sh $(BUILD)/final.v || failed="$$failed xcheck"; \
	$(CHECK_MAKE) sram-read || failed="$$failed sram-read"; \
	$(CHECK_MAKE) final-faults || failed="$$failed final-faults"; \
	wait $$full || failed="$$failed signoff-pic"; \
	tail -3 build/signoff/pic.log; \
	$(CHECK_MAKE) check-liberty PARASITICS_DIR=build/signoff/full/parasitics || failed="$$failed check-liberty"; \
	$(CHECK_MAKE) handoff-check SIGNOFF_REPORT=build/signoff/full/report.json || failed="$$failed handoff-check"; \
	$(CHECK_MAKE) handoff-faults SIGNOFF_REPORT=build/signoff/full/report.json || failed="$$failed handoff-faults"; \
	$(CHECK_MAKE) handoff-derates || failed="$$failed handoff-derates"; \
	$(CHECK_MAKE) power-breakdown || failed="$$failed power-breakdown"; \
	$(CHECK_MAKE) area-breakdown || failed="$$failed area-breakdown"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# Timing of the final layout at the kit's cell Liberty revision 0.1.4, on
# the sign-off run's parasitics, in both modes at slow and fast
PARASITICS_DIR ?= build/signoff/full/parasitics
check-liberty: $(BUILD)/final.odb
	PARASITICS_DIR=$(PARASITICS_DIR) $(OPENROAD) scripts/check_liberty_revision.tcl

# SRAM read registers: distance, delay and slack from each macro's A_DOUT
sram-read: $(BUILD)/final.odb
	$(OPENROAD) scripts/sram_read_report.tcl

# Power by kind, unit, clock level and register group from the sign-off
# run's instance table, and the cells that each stage added
POWER_DIR = $(BUILD)/power
POWER_STAGES = 2_floorplan 4_place 4_scan 5_cts 6_grt 7_drt 8_eco 8_last final
power-breakdown: $(BUILD)/final.odb
	@mkdir -p $(POWER_DIR)
	@for stage in $(POWER_STAGES); do \
		POWER_DB=$(BUILD)/$$stage.odb POWER_CELLS=$(POWER_DIR)/cells_$$stage.tsv $(OPENROAD) scripts/power_cells.tcl \
			> $(POWER_DIR)/cells_$$stage.log 2>&1 || { tail -5 $(POWER_DIR)/cells_$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/power_breakdown.py power $(POWER_DIR)/cells_final.tsv $(SIGNOFF_RUN) $(POWER_DIR) \
		--clock-report $(BUILD)/reports/check_clock.txt
	$(PYTHON) scripts/power_breakdown.py stages $(POWER_DIR) $(BUILD)/1_synth.v \
		$(foreach stage,$(POWER_STAGES),$(stage)=$(POWER_DIR)/cells_$(stage).tsv)

# Cell area by kind and by the stage that added it, from the cell tables of
# power-breakdown
CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
area-breakdown:
	$(PYTHON) scripts/power_breakdown.py area $(POWER_DIR) $(CELL_LEF) $(BUILD)/1_synth.v \
		$(foreach stage,$(POWER_STAGES),$(stage)=$(POWER_DIR)/cells_$(stage).tsv)

# Worst setup and hold paths of the last whole sign-off run
SIGNOFF_RUN ?= build/signoff/full
worst-paths:
	@$(PYTHON) scripts/worst_paths.py $(SIGNOFF_RUN) 3
