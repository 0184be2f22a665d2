# Clock tree, routing, fill, GDS and the hand-off views

BACKEND_COMMON = $(OPENROAD_COMMON) flow/backend_config.tcl
BACKEND_SDC = constraints/pic.func.sdc constraints/pic.shift.sdc
PLACED = $(if $(wildcard flow/scan.tcl),$(BUILD)/4_scan.odb,$(BUILD)/4_place.odb)
KLAYOUT_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
# The later stages run with their own thread count, 8 unless given.
ROUTE_THREADS ?= 8
OPENROAD_ROUTE = THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit

.PHONY: cts grt route eco last finish gds views check-clock check-gds backend routed-picture

backend: gds views check-clock check-gds

# clock tree
cts: $(BUILD)/5_cts.odb

$(BUILD)/stamps/cts.sum: $(PLACED) FORCE
	$(call stamp,$(PLACED) flow/cts.tcl flow/clock.tcl $(BACKEND_COMMON) constraints/pic.func.sdc)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts.sum
	$(call run_stage,5_cts,$(OPENROAD_ROUTE) flow/cts.tcl)

# global route
grt: $(BUILD)/6_grt.odb

$(BUILD)/stamps/grt.sum: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb flow/route.tcl flow/clock.tcl $(BACKEND_COMMON) constraints/pic.func.sdc)

$(BUILD)/6_grt.odb: $(BUILD)/stamps/grt.sum
	$(call run_stage,6_grt,ROUTE_STAGE=global $(OPENROAD_ROUTE) flow/route.tcl)

# detailed route
route: $(BUILD)/7_drt.odb

$(BUILD)/stamps/drt.sum: $(BUILD)/6_grt.odb FORCE
	$(call stamp,$(BUILD)/6_grt.odb flow/route.tcl flow/clock.tcl $(BACKEND_COMMON) constraints/pic.func.sdc)

$(BUILD)/7_drt.odb: $(BUILD)/stamps/drt.sum
	$(call run_stage,7_drt,ROUTE_STAGE=detailed $(OPENROAD_ROUTE) flow/route.tcl)

# ECO on the routed database
eco: $(BUILD)/8_eco.odb

$(BUILD)/stamps/eco.sum: $(BUILD)/7_drt.odb FORCE
	$(call stamp,$(BUILD)/7_drt.odb flow/eco.tcl flow/corners.tcl $(BACKEND_COMMON) constraints/pic.func.sdc)

$(BUILD)/8_eco.odb: $(BUILD)/stamps/eco.sum
	$(call run_stage,8_eco,$(OPENROAD_ROUTE) flow/eco.tcl)

# last electrical fixes, only the changed nets routed again
last: $(BUILD)/8_last.odb

$(BUILD)/stamps/last.sum: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(BUILD)/8_eco.odb flow/eco_last.tcl flow/corners.tcl $(BACKEND_COMMON) $(BACKEND_SDC))

$(BUILD)/8_last.odb: $(BUILD)/stamps/last.sum
	$(call run_stage,8_last,$(OPENROAD_ROUTE) flow/eco_last.tcl)

# fill, final database, netlist and DEF
finish: $(BUILD)/final.odb

$(BUILD)/stamps/finish.sum: $(BUILD)/8_last.odb FORCE
	$(call stamp,$(BUILD)/8_last.odb flow/finish.tcl flow/corners.tcl $(BACKEND_COMMON) constraints/pic.func.sdc)

$(BUILD)/final.odb: $(BUILD)/stamps/finish.sum
	$(call run_stage,9_finish,$(OPENROAD_ROUTE) flow/finish.tcl)

# GDS
gds: $(BUILD)/final.gds

$(BUILD)/stamps/gds.sum: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/stream.py flow/config.tcl flow/backend_config.tcl)

$(BUILD)/final.gds: $(BUILD)/stamps/gds.sum
	$(call run_stage,9_stream,$(KLAYOUT_PYTHON) flow/stream.py)

# LEF abstract and Liberty of the block, one session a corner
views: $(BUILD)/views/$(DESIGN_NAME).lef $(BUILD)/views/$(DESIGN_NAME)_slow.lib $(BUILD)/views/$(DESIGN_NAME)_fast.lib

$(BUILD)/stamps/views.sum: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb flow/views.tcl flow/corners.tcl $(BACKEND_COMMON) constraints/pic.func.sdc)

$(BUILD)/views/$(DESIGN_NAME).lef: $(BUILD)/stamps/views.sum
	$(call run_stage,10_abstract,VIEW=abstract $(OPENROAD_ROUTE) flow/views.tcl)

$(BUILD)/views/$(DESIGN_NAME)_%.lib: $(BUILD)/stamps/views.sum
	$(call run_stage,10_liberty_$*,VIEW=$* $(OPENROAD_ROUTE) flow/views.tcl)

# checks
check-clock: $(BUILD)/final.odb
	$(call run_stage,check_clock,$(OPENROAD_ROUTE) scripts/check_clock.tcl)
	@cat $(BUILD)/reports/check_clock.txt

check-gds: $(BUILD)/final.gds
	$(call run_stage,check_gds_tm2,$(KLAYOUT_PYTHON) scripts/check_gds_tm2.py $(BUILD)/final.gds)

# routed layout picture
routed-picture: $(BUILD)/final.odb
	$(call run_stage,routed_picture,$(OPENROAD_ROUTE) scripts/routed_picture.tcl)
