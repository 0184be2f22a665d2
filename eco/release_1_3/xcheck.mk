# Four-state check with scan_out judged, on a patched copy of tests/xcheck

ECO_BUILD ?= build/eco
ECO_XCHECK_ROOT = $(abspath $(ECO_BUILD))/xcheck_patched
ECO_XCHECK = sh $(ECO_XCHECK_ROOT)/tests/xcheck/run.sh

.PHONY: eco-xcheck-copy eco-xcheck eco-xcheck-before

# patched copy
eco-xcheck-copy:
	rm -rf $(ECO_XCHECK_ROOT)
	mkdir -p $(ECO_XCHECK_ROOT)/tests
	cp -R tests/xcheck $(ECO_XCHECK_ROOT)/tests/
	patch -d $(ECO_XCHECK_ROOT) -p1 --no-backup-if-mismatch --fuzz=0 --batch < eco/xcheck_scan_out.patch \
		|| { echo "eco/xcheck_scan_out.patch does not apply to tests/xcheck"; exit 1; }

# ECO netlist
# The script changes to the copy's root, so the netlist is given by its
# absolute path. Each run has its own work folder inside the copy.
eco-xcheck: eco-xcheck-copy
	@echo "== eco-xcheck on $(abspath $(ECO_BUILD)/final.v)"
	@XCHECK_OUT=$(ECO_XCHECK_ROOT)/after $(ECO_XCHECK) $(abspath $(ECO_BUILD)/final.v)

# release netlist
# It must fail on scan_out and on nothing else. A missing netlist, a build
# error or a crash prints no scan_out verdict, so it fails this target too.
eco-xcheck-before: eco-xcheck-copy
	@echo "== eco-xcheck-before on $(abspath $(BUILD)/final.v)"
	@mkdir -p $(ECO_XCHECK_ROOT)/before
	@log=$(ECO_XCHECK_ROOT)/before/summary.txt; \
	if XCHECK_OUT=$(ECO_XCHECK_ROOT)/before $(ECO_XCHECK) $(abspath $(BUILD)/final.v) > $$log 2>&1; then \
		cat $$log; echo "eco-xcheck-before failed: the check passed on $(BUILD)/final.v"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q "^XCHECK FAIL scan_out" $$log && ! grep "^XCHECK" $$log | grep -qv "^XCHECK FAIL scan_out"; then \
		echo "eco-xcheck-before passed: $(BUILD)/final.v fails on scan_out alone"; \
	else \
		echo "eco-xcheck-before failed: the check did not fail on scan_out alone"; exit 1; \
	fi
