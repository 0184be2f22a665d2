# Scan chains and the shift simulation

.PHONY: scan check-scan check-scan-fault

# stitching on the placed database
scan: $(BUILD)/4_scan.odb

$(BUILD)/stamps/scan.sum: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/scan.tcl $(OPENROAD_COMMON) constraints/pic.func.sdc)

$(BUILD)/4_scan.odb: $(BUILD)/stamps/scan.sum
	$(call run_stage,4_scan,$(OPENROAD) flow/scan.tcl)
	@cat $(BUILD)/4_scan_chains.txt

$(BUILD)/4_scan.v $(BUILD)/4_scan_chains.txt: $(BUILD)/4_scan.odb ;

# shift simulation
# The report is written only when every chain passes, so a failed run never
# leaves a stale pass behind.
SCAN_NETLIST ?= $(BUILD)/4_scan.v
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --chains $(BUILD)/4_scan_chains.txt \
	--order $(BUILD)/reports/4_scan_order.txt --threads $(THREADS)

check-scan: $(BUILD)/reports/scan_shift.txt
	@cat $<

$(BUILD)/stamps/scan_shift.sum: $(SCAN_NETLIST) $(BUILD)/4_scan_chains.txt FORCE
	$(call stamp,$(SCAN_NETLIST) $(BUILD)/4_scan_chains.txt $(wildcard scripts/scan_shift*),$(SCAN_NETLIST))

$(BUILD)/reports/scan_shift.txt: $(BUILD)/stamps/scan_shift.sum
	@rm -f $@
	$(call run_stage,scan_shift,$(SCAN_SHIFT) --work $(BUILD)/scan_shift)
	@mkdir -p $(dir $@)
	@cp $(BUILD)/logs/scan_shift.log $@

# The same simulation on a copy with chain 3 broken in its middle must fail
# on chain 3 alone.
SCAN_FAULT_CHAIN = 3
check-scan-fault: $(SCAN_NETLIST) $(BUILD)/4_scan_chains.txt
	@mkdir -p $(BUILD)/logs
	@log=$(BUILD)/logs/scan_shift_fault.log; \
	if $(SCAN_SHIFT) --work $(BUILD)/scan_shift_fault --break-chain $(SCAN_FAULT_CHAIN) > $$log 2>&1; then \
		cat $$log; echo "check-scan-fault: the broken chain passed"; exit 1; \
	fi; \
	cat $$log; \
	if [ "$$(grep -c '^FAIL   chain $(SCAN_FAULT_CHAIN) ' $$log)" = 1 ] && [ "$$(grep -c '^PASS   chain ' $$log)" = 7 ]; then \
		echo "check-scan-fault: chain $(SCAN_FAULT_CHAIN) caught, the other chains pass"; \
	else \
		echo "check-scan-fault: expected chain $(SCAN_FAULT_CHAIN) alone to fail"; exit 1; \
	fi
