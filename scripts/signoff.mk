SHELL := /bin/bash

CHECKS_MK := $(realpath $(lastword $(MAKEFILE_LIST)))
CHECKS_PROJECT := $(realpath $(dir $(CHECKS_MK))..)

ifndef ORFS_RUN
  include $(CHECKS_PROJECT)/flow/flow.mk
endif

FINAL_NETLIST ?= $(CHECKS_PROJECT)/build/flow/results/ihp-sg13g2/egr_chip/base/6_final.v
FINAL_ODB ?= $(CHECKS_PROJECT)/build/flow/results/ihp-sg13g2/egr_chip/base/6_final.odb
CHECKS_WORK ?= $(CHECKS_PROJECT)/build/checks
POWER_WORK ?= $(CHECKS_PROJECT)/build/power
POWER_RUNS = workload quarter idle
UTILIZATION_LOG ?= utilization
CHECKS_THREADS ?= $(if $(THREADS),$(THREADS),8)

CHECKS = $(CHECKS_PROJECT)/scripts
CHECKS_SUBMAKE = $(MAKE) --no-print-directory -f $(CHECKS_MK)

.PHONY: signoff-scripts test-signoff-scripts scan-shift four-state power-ratios utilization \
        test-scan-shift test-four-state test-power-ratios test-utilization

# Every script runs even when one before it fails.
SIGNOFF_SCRIPTS = scan-shift four-state power-ratios utilization

signoff-scripts:
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(CHECKS_SUBMAKE) $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "Sign-off scripts: failed:$$failed"; exit 1; fi; \
	echo "Sign-off scripts: scan-shift, four-state, power-ratios and utilization passed"

test-signoff-scripts: test-scan-shift test-four-state test-power-ratios test-utilization
	@echo "Sign-off script tests: every bad input failed as it must"

# SCAN SHIFT
# Chain lengths come from the netlist's own stitching, and the simulation
# must shift the pattern out after exactly that many clocks. A lockup latch
# adds none, because it passes the io flop's bit while io_clk is low and the
# core flop takes it at the next rising edge.
scan-shift:
	mkdir -p $(CHECKS_WORK)/scan_shift
	set -o pipefail; python3 $(CHECKS)/scan_chains.py $(FINAL_NETLIST) | tee $(CHECKS_WORK)/scan_shift/chains.txt
	set -o pipefail; $(CHECKS)/gate_sim.sh $(CHECKS_PROJECT)/tests/scan_shift_tb.sv $(FINAL_NETLIST) \
	  $(CHECKS_WORK)/scan_shift \
	  $$(awk '$$1 == "chain" {print "+length" $$2 "=" $$3}' $(CHECKS_WORK)/scan_shift/chains.txt) \
	  | tee $(CHECKS_WORK)/scan_shift.log
	! grep -q 'FAIL' $(CHECKS_WORK)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(CHECKS_WORK)/scan_shift.log

# FOUR-STATE
four-state:
	mkdir -p $(CHECKS_WORK)/four_state
	set -o pipefail; $(CHECKS)/gate_sim.sh $(CHECKS_PROJECT)/tests/four_state_tb.sv $(FINAL_NETLIST) \
	  $(CHECKS_WORK)/four_state | tee $(CHECKS_WORK)/four_state.log
	! grep -q 'FAIL' $(CHECKS_WORK)/four_state.log
	grep -q '^FOUR STATE PASS' $(CHECKS_WORK)/four_state.log

# POWER RATIOS
# Each workload is one power check of the chip's own sign-off configuration,
# run on the final database with extracted parasitics. Power is averaged over
# the steady phase that the testbench reports, after reset and configuration.
power-ratios: $(addprefix power-run-,$(POWER_RUNS))
	set -o pipefail; python3 $(CHECKS)/power_ratios.py $(POWER_WORK) | tee $(POWER_WORK)/ratios.txt

power-run-%:
	mkdir -p $(POWER_WORK)
	printf '%s\n' 'include = ["signoff/egr_chip.toml"]' '' '[power]' 'workload = "test=$*"' \
	  'from_ns = "steady_from_ns"' 'to_ns = "steady_to_ns"' > $(POWER_WORK)/$*.toml
	cd $(CHECKS_PROJECT) && signoff run $(POWER_WORK)/$*.toml -j $(CHECKS_THREADS) --only power --out $(POWER_WORK)/$*

# UTILIZATION
# The floorplan check measures it, but counts every core cell. Fill and decap
# cells are removed from a copy of the final database first, and only the
# area lines of the check's log are read, because its other checks belong to
# the placed database.
utilization:
	mkdir -p $(CHECKS_WORK)/utilization
	rm -f $(CHECKS_WORK)/utilization/unfilled.odb
	-CHECK_ODB=$(FINAL_ODB) UNFILLED_ODB=$(CHECKS_WORK)/utilization/unfilled.odb \
	  $(call ORFS_RUN,$(CHECKS)/remove_fill.tcl,$(UTILIZATION_LOG)_unfill) > /dev/null
	@test -f $(CHECKS_WORK)/utilization/unfilled.odb || \
	  { echo "UTILIZATION FAIL: $(FINAL_ODB) could not be read, see $(FLOW_LOGS)/$(UTILIZATION_LOG)_unfill.log"; exit 1; }
	-CHECK_ODB=$(CHECKS_WORK)/utilization/unfilled.odb \
	  $(call ORFS_RUN,$(CHECKS)/check_floorplan.tcl,$(UTILIZATION_LOG)_floorplan) > /dev/null
	@grep -h '^Fill and decap' $(FLOW_LOGS)/$(UTILIZATION_LOG)_unfill.log
	@grep -h '^Core .* um, aspect' $(FLOW_LOGS)/$(UTILIZATION_LOG)_floorplan.log
	@sed -n 's/^Cells \([0-9]*\) (\([0-9.]*\) um2), macros \([0-9.]*\) um2, utilization \([0-9.]*\)%$$/Cells \1 (\2 um2) and macros (\3 um2) over the core less the keep-out: \4%, target 52% at RTL freeze/p' \
	  $(FLOW_LOGS)/$(UTILIZATION_LOG)_floorplan.log | grep . || \
	  { echo "UTILIZATION FAIL: no area line in $(FLOW_LOGS)/$(UTILIZATION_LOG)_floorplan.log"; exit 1; }

# BAD INPUTS
# Each script must fail on its case in tests/cases with the expected message.
test-scan-shift:
	mkdir -p $(CHECKS_WORK)/tests
	awk -f $(CHECKS_PROJECT)/tests/cases/scan_gate_test_enable_low.awk $(FINAL_NETLIST) \
	  > $(CHECKS_WORK)/tests/scan_gate_test_enable_low.v
	! $(CHECKS_SUBMAKE) scan-shift FINAL_NETLIST=$(CHECKS_WORK)/tests/scan_gate_test_enable_low.v \
	  CHECKS_WORK=$(CHECKS_WORK)/tests/scan_gate_test_enable_low
	grep -q '^SCAN SHIFT FAIL: chain [0-3]: the pattern did not come out' \
	  $(CHECKS_WORK)/tests/scan_gate_test_enable_low/scan_shift.log
	@echo "Scan shift test: the gate without its test enable failed as it must"

test-four-state:
	mkdir -p $(CHECKS_WORK)/tests
	awk -f $(CHECKS_PROJECT)/tests/cases/output_pad_open.awk $(FINAL_NETLIST) \
	  > $(CHECKS_WORK)/tests/output_pad_open.v
	! $(CHECKS_SUBMAKE) four-state FINAL_NETLIST=$(CHECKS_WORK)/tests/output_pad_open.v \
	  CHECKS_WORK=$(CHECKS_WORK)/tests/output_pad_open
	grep -q '^FOUR STATE FAIL: txb_tx_en is z at' $(CHECKS_WORK)/tests/output_pad_open/four_state.log
	@echo "Four-state test: the open output pad failed as it must"

test-power-ratios:
	mkdir -p $(CHECKS_WORK)/tests
	! python3 $(CHECKS)/power_ratios.py $(CHECKS_PROJECT)/tests/cases/power_idle_over \
	  > $(CHECKS_WORK)/tests/power_idle_over.log
	cat $(CHECKS_WORK)/tests/power_idle_over.log
	grep -q '^POWER RATIOS FAIL: standard cells at idle is 20.0% of full load, over 15%' \
	  $(CHECKS_WORK)/tests/power_idle_over.log
	@echo "Power ratio test: the idle figure over its limit failed as it must"

test-utilization:
	mkdir -p $(CHECKS_WORK)/tests
	! $(CHECKS_SUBMAKE) utilization FINAL_ODB=$(CHECKS_PROJECT)/tests/cases/not_a_database.odb \
	  CHECKS_WORK=$(CHECKS_WORK)/tests/not_a_database UTILIZATION_LOG=test_utilization \
	  > $(CHECKS_WORK)/tests/not_a_database.log 2>&1
	cat $(CHECKS_WORK)/tests/not_a_database.log
	grep -q '^UTILIZATION FAIL: .*not_a_database.odb could not be read' $(CHECKS_WORK)/tests/not_a_database.log
	@echo "Utilization test: the unreadable database failed as it must"
