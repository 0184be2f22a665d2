# Hand-off set for the modem top, its checks and their planted faults

HANDOFF = $(BUILD)/handoff
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v .pg.v .slow.spef .typ.spef .fast.spef \
	.func.sdc .shift.sdc .slow.lib .fast.lib)
SIGNOFF_REPORT ?= build/signoff/full/report.json

.PHONY: handoff handoff-check handoff-faults handoff-derates pin-table

handoff: $(BUILD)/stamps/handoff.done

$(BUILD)/stamps/handoff.sum: $(BUILD)/final.odb $(BUILD)/final.gds views FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.spef \
		$(BUILD)/views/$(DESIGN_NAME)_slow.lib $(BUILD)/views/$(DESIGN_NAME)_fast.lib \
		flow/handoff.tcl flow/handoff_lef.py flow/handoff_sdc.tcl flow/corners.tcl $(BACKEND_COMMON) $(BACKEND_SDC))

# The folder is emptied first, so that it holds the set and nothing else.
$(BUILD)/stamps/handoff.done: $(BUILD)/stamps/handoff.sum
	@rm -rf $(HANDOFF)
	$(call run_stage,11_handoff,$(OPENROAD_ROUTE) flow/handoff.tcl)
	$(call run_stage,11_handoff_sdc,$(OPENROAD_ROUTE) flow/handoff_sdc.tcl)
	cp $(BUILD)/views/$(DESIGN_NAME)_slow.lib $(HANDOFF)/$(DESIGN_NAME).slow.lib
	cp $(BUILD)/views/$(DESIGN_NAME)_fast.lib $(HANDOFF)/$(DESIGN_NAME).fast.lib
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "HANDOFF FAIL: $$file is missing"; exit 1; }; done
	@test $$(ls $(HANDOFF) | wc -l) -eq $(words $(HANDOFF_FILES)) || { echo "HANDOFF FAIL: $(HANDOFF) holds other files"; ls $(HANDOFF); exit 1; }
	@cd $(HANDOFF) && sha256sum * > ../handoff.sha256
	@touch $@
	@echo "hand-off set in $(HANDOFF), sums in $(BUILD)/handoff.sha256"

# The read-back compares with the sign-off run's report, so it follows a
# whole sign-off run.
handoff-check: handoff
	@failed=""; \
	$(KLAYOUT_PYTHON) scripts/check_handoff_lef.py $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).gds \
		--def $(BUILD)/final.def || failed="$$failed lef"; \
	PIN_TABLE_CHECK=1 $(OPENROAD) scripts/pin_table.tcl || failed="$$failed pin-table"; \
	SIGNOFF_REPORT=$(SIGNOFF_REPORT) sta -no_init -threads $(THREADS) -exit scripts/check_handoff_readback.tcl || failed="$$failed readback"; \
	sta -no_init -threads $(THREADS) -exit scripts/check_handoff_liberty.tcl || failed="$$failed liberty"; \
	if [ -n "$$failed" ]; then echo "make handoff-check failed:$$failed"; exit 1; fi

# Flat timing with and without the SDC's derates, which the models leave
# out, and with the kit's cell Liberty revision 0.1.4 against the 0.1.3
# that the models are written with
handoff-derates: handoff
	DERATED=1 sta -no_init -threads $(THREADS) -exit scripts/check_handoff_liberty.tcl
	NEWER_REVISION=1 sta -no_init -threads $(THREADS) -exit scripts/check_handoff_liberty.tcl

handoff-faults: handoff
	@BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) sh flow/handoff_faults.sh

# doc/pins.rst from the final database
pin-table: $(BUILD)/final.odb
	$(OPENROAD) scripts/pin_table.tcl
