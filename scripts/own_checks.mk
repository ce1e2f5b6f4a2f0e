OWN_CHECKS_DIR := build/checks/$(OUTLINE)
OWN_FINAL := $(BUILD_DIR)/$(OUTLINE)/6_final
OWN_SPEF ?= $(OWN_FINAL).spef
OWN_SPEF_SS ?= $(OWN_SPEF)
OWN_SPEF_TT ?= $(OWN_SPEF)
OWN_SPEF_FF ?= $(OWN_SPEF)
OWN_JOBS ?= 4

.PHONY: own-checks own-checks-faults

# every check runs, and the target fails at the end if any of them failed
own-checks:
	@mkdir -p $(OWN_CHECKS_DIR)
	@failed=""; \
	$(PYTHON) scripts/check_vt_share.py --def $(OWN_FINAL).def > $(OWN_CHECKS_DIR)/vt_share.log 2>&1 \
		|| failed="$$failed vt-share"; cat $(OWN_CHECKS_DIR)/vt_share.log; \
	$(PYTHON) scripts/check_utilization.py --def $(OWN_FINAL).def --outline $(OUTLINE) > $(OWN_CHECKS_DIR)/utilization.log 2>&1 \
		|| failed="$$failed utilization"; cat $(OWN_CHECKS_DIR)/utilization.log; \
	$(PYTHON) scripts/check_clock_tree.py --odb $(OWN_FINAL).odb --spef ss=$(OWN_SPEF_SS) --spef tt=$(OWN_SPEF_TT) \
		--spef ff=$(OWN_SPEF_FF) --out $(OWN_CHECKS_DIR)/clock --jobs $(OWN_JOBS) > $(OWN_CHECKS_DIR)/clock_tree.log 2>&1 \
		|| failed="$$failed clock-tree"; cat $(OWN_CHECKS_DIR)/clock_tree.log; \
	$(PYTHON) scripts/idle_power.py --netlist $(OWN_FINAL).v --odb $(OWN_FINAL).odb --spef $(OWN_SPEF_SS) \
		--out $(OWN_CHECKS_DIR)/power --jobs $(OWN_JOBS) > $(OWN_CHECKS_DIR)/idle_power.log 2>&1 \
		|| failed="$$failed idle-power"; cat $(OWN_CHECKS_DIR)/idle_power.log; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all four checks passed on $(OWN_FINAL)"

# each check must reject its fault input with the expected message
own-checks-faults:
	@mkdir -p build/checks/faults
	@if $(PYTHON) scripts/check_vt_share.py --def tests/faults/vt_slvt_excess.def > build/checks/faults/vt_share.log 2>&1; then \
		echo "own-checks-faults: check_vt_share.py passed a faulty input"; exit 1; fi
	@grep -q "^FAIL  SLVT share 30.0% of 10 standard cells, limit 25%" build/checks/faults/vt_share.log \
		|| { cat build/checks/faults/vt_share.log; echo "own-checks-faults: check_vt_share.py gave another failure"; exit 1; }
	@if $(PYTHON) scripts/check_utilization.py --def tests/faults/util_final_low.def --outline final \
		> build/checks/faults/utilization.log 2>&1; then \
		echo "own-checks-faults: check_utilization.py passed a faulty input"; exit 1; fi
	@grep -q "^FAIL  utilization 33.3% of the final core" build/checks/faults/utilization.log \
		|| { cat build/checks/faults/utilization.log; echo "own-checks-faults: check_utilization.py gave another failure"; exit 1; }
	@if $(PYTHON) scripts/check_clock_tree.py --reports tests/faults/clock_macro_hold.tsv \
		> build/checks/faults/clock_tree.log 2>&1; then \
		echo "own-checks-faults: check_clock_tree.py passed a faulty input"; exit 1; fi
	@grep -q "^FAIL  ff func: hold at the macro inputs fails on 1 macro: u_pipe.u_region.g_way\[1\].u_ram.u_macro -3.0 ps at" \
		build/checks/faults/clock_tree.log && [ $$(grep -c "^FAIL" build/checks/faults/clock_tree.log) -eq 1 ] \
		|| { cat build/checks/faults/clock_tree.log; echo "own-checks-faults: check_clock_tree.py gave another failure"; exit 1; }
	@if $(PYTHON) scripts/idle_power.py --figures tests/faults/power_idle_over.txt > build/checks/faults/idle_power.log 2>&1; then \
		echo "own-checks-faults: idle_power.py passed a faulty input"; exit 1; fi
	@grep -q "^FAIL  idle standard-cell power 1.1000 mW is 18.3% of full load 6.0000 mW, limit 15%" build/checks/faults/idle_power.log \
		|| { cat build/checks/faults/idle_power.log; echo "own-checks-faults: idle_power.py gave another failure"; exit 1; }
	@grep -h "^FAIL" build/checks/faults/vt_share.log build/checks/faults/utilization.log \
		build/checks/faults/clock_tree.log build/checks/faults/idle_power.log
	@echo "own-checks-faults: each of the four checks rejects its fault input as expected"
