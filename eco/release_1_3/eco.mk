# Release 1.3 ECO: scan output gates on the release 1.2 database

ECO_BUILD ?= build/eco
ECO_SDC = $(ECO_BUILD)/constraints/pic.func.sdc
ECO_THREADS ?= 8
ECO_STAGE = THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_BUILD) SDC_FUNC=$(ECO_SDC) ECO_START=$(BUILD)/final.odb \
	ECO_CHAINS=$(BUILD)/4_scan_chains.txt openroad -no_init -threads $(ECO_THREADS) -exit

# The flow's targets run on the ECO's folder with its final files taken as
# they are, so that make never tries to build them there from a placement.
# They share the machine with the two sign-off runs, hence the few threads.
ECO_CHECK_THREADS ?= 3
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) THREADS=$(ECO_CHECK_THREADS) ROUTE_THREADS=$(ECO_CHECK_THREADS) \
	SDC_FUNC=$(ECO_SDC) BACKEND_SDC="$(ECO_SDC) constraints/pic.shift.sdc" $(addprefix -o $(ECO_BUILD)/,final.odb final.def final.v final.spef \
	final.gds 4_scan.odb 4_scan.v 4_scan_chains.txt)

.PHONY: eco-stage eco-gds

# The stage's rules apply to the release folder alone, not to the ECO
# folder's own sub-makes.
ifneq ($(BUILD),$(ECO_BUILD))

eco-stage: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Functional constraints
# With every scan_out held low in functional mode, the false path to those
# ports would match no path, so the ECO's copy of the constraints drops it.
$(ECO_BUILD)/stamps/eco_sdc.sum: FORCE
	$(call stamp,constraints/pic.func.sdc eco/pic.func.sdc.patch)

$(ECO_SDC): $(ECO_BUILD)/stamps/eco_sdc.sum
	@mkdir -p $(ECO_BUILD)/constraints
	cp constraints/pic.func.sdc $@.new
	patch --no-backup-if-mismatch --fuzz=0 --batch $@.new < eco/pic.func.sdc.patch
	mv $@.new $@

$(ECO_BUILD)/stamps/eco.sum: $(BUILD)/final.odb $(ECO_SDC) FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/4_scan_chains.txt $(BUILD)/reports/4_scan_order.txt \
		eco/scan_out.tcl flow/corners.tcl $(BACKEND_COMMON) $(ECO_SDC))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/eco.sum
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	cp $(BUILD)/4_scan_chains.txt $(ECO_BUILD)/4_scan_chains.txt
	cp $(BUILD)/reports/4_scan_order.txt $(ECO_BUILD)/reports/4_scan_order.txt
	@echo "== eco_scan_out"
	@start=$$(date +%s); \
	if $(ECO_STAGE) eco/scan_out.tcl > $(ECO_BUILD)/logs/eco_scan_out.log 2>&1; then \
		echo "eco_scan_out took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/eco_scan_out.log; \
	else \
		tail -40 $(ECO_BUILD)/logs/eco_scan_out.log; echo "eco_scan_out failed, see $(ECO_BUILD)/logs/eco_scan_out.log"; exit 1; \
	fi

$(ECO_BUILD)/stamps/eco_gds.sum: $(ECO_BUILD)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/final.def flow/stream.py flow/config.tcl flow/backend_config.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/eco_gds.sum
	@echo "== eco_stream"
	BUILD_DIR=$(ECO_BUILD) $(KLAYOUT_PYTHON) flow/stream.py > $(ECO_BUILD)/logs/eco_stream.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/eco_stream.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/eco_stream.log
endif

# routed picture and the ECO's region
.PHONY: eco-pictures
eco-pictures:
	BUILD_DIR=$(ECO_BUILD) openroad -no_init -threads $(THREADS) -exit scripts/routed_picture.tcl
	BUILD_DIR=$(ECO_BUILD) openroad -no_init -threads $(THREADS) -exit eco/picture.tcl
	@ls $(ECO_BUILD)/pictures/routed.png $(ECO_BUILD)/pictures/eco_region.png
