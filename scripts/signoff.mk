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
TOP_LAYER_LOG ?= top_layer
PINOUT_LOG ?= pinout
HANDOFF_DIR ?= $(CHECKS_PROJECT)/build/handoff
CHECKS_THREADS ?= $(if $(THREADS),$(THREADS),8)

CHECKS = $(CHECKS_PROJECT)/scripts
CHECKS_SUBMAKE = $(MAKE) --no-print-directory -f $(CHECKS_MK)

.PHONY: signoff-scripts test-signoff-scripts scan-shift four-state power-ratios power-tables utilization \
        test-scan-shift test-four-state test-power-ratios test-power-tables test-utilization top-layer test-top-layer pinout \
        handoff-figures

# Every script runs even when one before it fails.
SIGNOFF_SCRIPTS = scan-shift four-state power-ratios power-tables utilization top-layer

signoff-scripts:
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(CHECKS_SUBMAKE) $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "Sign-off scripts: failed:$$failed"; exit 1; fi; \
	echo "Sign-off scripts: $(SIGNOFF_SCRIPTS) passed"

test-signoff-scripts: test-scan-shift test-four-state test-power-ratios test-power-tables test-utilization test-top-layer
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

# POWER TABLES
# Activity, and power by unit group and kind, read from the three runs that
# power-ratios leaves behind. It starts no power check, so it must follow
# power-ratios.
power-tables:
	rm -f $(POWER_WORK)/power_tables.rst
	set -o pipefail; python3 $(CHECKS)/power_tables.py $(POWER_WORK) $(POWER_WORK)/power_tables.rst \
	  | tee $(POWER_WORK)/tables.txt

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

# TOP LAYER
# Stands in for the routing check of sign-off, which counts the bond pads on
# TopMetal2 as signal wires above Metal5. The log must end in exactly one
# verdict, so a crash or an unread database fails.
top-layer:
	rm -f $(FLOW_LOGS)/$(TOP_LAYER_LOG).log
	-CHECK_ODB=$(FINAL_ODB) $(call ORFS_RUN,$(CHECKS)/check_top_layer.tcl,$(TOP_LAYER_LOG)) > /dev/null
	@grep -h -e '^Port pins' -e '^FAIL: ' -e '^TOP LAYER ' $(FLOW_LOGS)/$(TOP_LAYER_LOG).log || true
	@test "$$(grep -c '^TOP LAYER ' $(FLOW_LOGS)/$(TOP_LAYER_LOG).log 2> /dev/null)" = 1 || \
	  { echo "TOP LAYER FAIL: no verdict in $(FLOW_LOGS)/$(TOP_LAYER_LOG).log"; exit 1; }
	@grep -q '^TOP LAYER PASS' $(FLOW_LOGS)/$(TOP_LAYER_LOG).log

# PINOUT
# Pads in the pad table's order, with the die, seal ring and keep-out, for
# chip integration. Note that make handoff empties its folder first.
pinout:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/egr_chip_pinout.csv $(HANDOFF_DIR)/egr_chip_outline.csv $(HANDOFF_DIR)/egr_chip_pinout.rst
	-CHECK_ODB=$(FINAL_ODB) PINOUT_CSV=$(HANDOFF_DIR)/egr_chip_pinout.csv \
	  OUTLINE_CSV=$(HANDOFF_DIR)/egr_chip_outline.csv PINOUT_RST=$(HANDOFF_DIR)/egr_chip_pinout.rst \
	  $(call ORFS_RUN,$(CHECKS)/pinout.tcl,$(PINOUT_LOG)) > /dev/null
	@grep -h -e '^Pinout' -e 'FAIL' $(FLOW_LOGS)/$(PINOUT_LOG).log || true
	@test -s $(HANDOFF_DIR)/egr_chip_pinout.csv && test -s $(HANDOFF_DIR)/egr_chip_outline.csv && \
	  test -s $(HANDOFF_DIR)/egr_chip_pinout.rst || \
	  { echo "PINOUT FAIL: no pinout from $(FINAL_ODB), see $(FLOW_LOGS)/$(PINOUT_LOG).log"; exit 1; }
	ls -l $(HANDOFF_DIR)/egr_chip_pinout.csv $(HANDOFF_DIR)/egr_chip_outline.csv $(HANDOFF_DIR)/egr_chip_pinout.rst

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

test-power-tables:
	mkdir -p $(CHECKS_WORK)/tests
	rm -f $(CHECKS_WORK)/tests/power_activity_cut.rst
	! python3 $(CHECKS)/power_tables.py $(CHECKS_PROJECT)/tests/cases/power_activity_cut \
	  $(CHECKS_WORK)/tests/power_activity_cut.rst > $(CHECKS_WORK)/tests/power_activity_cut.log
	cat $(CHECKS_WORK)/tests/power_activity_cut.log
	grep -q '^POWER TABLES FAIL: .*activity.tcl is cut short' $(CHECKS_WORK)/tests/power_activity_cut.log
	test ! -e $(CHECKS_WORK)/tests/power_activity_cut.rst
	@echo "Power table test: the activity file cut short failed as it must"

test-utilization:
	mkdir -p $(CHECKS_WORK)/tests
	! $(CHECKS_SUBMAKE) utilization FINAL_ODB=$(CHECKS_PROJECT)/tests/cases/not_a_database.odb \
	  CHECKS_WORK=$(CHECKS_WORK)/tests/not_a_database UTILIZATION_LOG=test_utilization \
	  > $(CHECKS_WORK)/tests/not_a_database.log 2>&1
	cat $(CHECKS_WORK)/tests/not_a_database.log
	grep -q '^UTILIZATION FAIL: .*not_a_database.odb could not be read' $(CHECKS_WORK)/tests/not_a_database.log
	@echo "Utilization test: the unreadable database failed as it must"

test-top-layer:
	mkdir -p $(CHECKS_WORK)/tests
	rm -f $(CHECKS_WORK)/tests/top_layer_wire.odb
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(CHECKS_WORK)/tests/top_layer_wire.odb \
	  $(call ORFS_RUN,$(CHECKS_PROJECT)/tests/cases/top_layer_wire.tcl,test_top_layer_wire) > /dev/null
	test -f $(CHECKS_WORK)/tests/top_layer_wire.odb
	! $(CHECKS_SUBMAKE) top-layer FINAL_ODB=$(CHECKS_WORK)/tests/top_layer_wire.odb TOP_LAYER_LOG=test_top_layer
	net=$$(sed -n 's/^Wire above Metal5 added to net //p' $(FLOW_LOGS)/test_top_layer_wire.log); \
	  test -n "$$net" && grep -q "^FAIL: $$net has TopVia1, TopMetal1 above Metal5 at" $(FLOW_LOGS)/test_top_layer.log
	grep -q '^TOP LAYER FAIL: 1 of [0-9]* signal and clock nets have a wire or via above Metal5$$' \
	  $(FLOW_LOGS)/test_top_layer.log
	@echo "Top layer test: the TopMetal1 wire failed as it must"

# HAND-OFF FIGURES
# Every measured figure of the integration notes in one report, read from the
# final database, the filled GDS, the views of make handoff, the sign-off run
# and the logs of scan-shift, power-ratios and top-layer. It starts no check
# of its own, so it follows all of them. Each timing session writes its
# figures only when it ends, so a session that fails leaves a gap that the
# report refuses.
FIGURES_WORK ?= $(CHECKS_PROJECT)/build/handoff_figures
FIGURES_SIGNOFF ?= $(CHECKS_PROJECT)/build/signoff/egr_chip
FIGURES_GDS ?= $(HANDOFF_DIR)/egr_chip.gds
FIGURES_LOG ?= handoff_figures
FIGURES_REPORT ?= $(FIGURES_WORK)/handoff_figures.txt
FIGURES_SCAN_LOG ?= $(CHECKS_WORK)/scan_shift.log
FIGURES_TOP_LAYER_LOG ?= $(FLOW_LOGS)/$(TOP_LAYER_LOG).log
PYTHON_EXE ?= python3

# The kit's views as sign-off reads them, the SRAMs at -55 C for fast
FIGURES_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FIGURES_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FIGURES_CORNER_slow = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
FIGURES_CORNER_typ = typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
FIGURES_CORNER_fast = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
FIGURES_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(word 1,$(FIGURES_CORNER_$(1))).lib \
  $(FIGURES_KIT)/sg13g2_io/lib/sg13g2_io_$(word 2,$(FIGURES_CORNER_$(1))).lib \
  $(foreach macro,$(FIGURES_MACROS),$(FIGURES_KIT)/sg13g2_sram/lib/$(macro)_$(word 3,$(FIGURES_CORNER_$(1))).lib)

FIGURES_TIMING = FIGURES_CORNER=$(1) FIGURES_VIEW=$(2) FIGURES_LIBS="$(call FIGURES_LIBS,$(1))" \
  FIGURES_NETLIST=$(HANDOFF_DIR)/egr_chip.v FIGURES_SPEF=$(HANDOFF_DIR)/egr_chip_$(1).spef \
  FIGURES_MODEL=$(HANDOFF_DIR)/egr_chip_$(1).lib FIGURES_SDC=$(HANDOFF_DIR)/egr_chip_func.sdc \
  FIGURES_WRAPPER=$(FIGURES_WORK)/egr_board_$(1).v FIGURES_FILE=$(FIGURES_WORK)/$(2)_$(1).txt \
  sta -no_init -no_splash -exit $(CHECKS)/handoff_timing.tcl > $(FIGURES_WORK)/$(2)_$(1).log 2>&1 || true

handoff-figures:
	rm -rf $(FIGURES_WORK)
	mkdir -p $(FIGURES_WORK)
	-CHECK_ODB=$(FINAL_ODB) FIGURES_FILE=$(FIGURES_WORK)/layout.txt NUM_CORES=$(CHECKS_THREADS) \
	  $(call ORFS_RUN,$(CHECKS)/handoff_layout.tcl,$(FIGURES_LOG)) > /dev/null
	@grep -h 'FAIL' $(FLOW_LOGS)/$(FIGURES_LOG).log || true
	@echo "Timing sessions, flat and model at slow, typ and fast: logs in $(FIGURES_WORK)"
	@$(foreach corner,slow typ fast,$(foreach view,flat model,$(call FIGURES_TIMING,$(corner),$(view)); ))
	$(PYTHON_EXE) $(CHECKS)/handoff_figures.py --odb $(FINAL_ODB) --gds $(FIGURES_GDS) \
	  --handoff $(HANDOFF_DIR) --signoff $(FIGURES_SIGNOFF) --power $(POWER_WORK) \
	  --scan-log $(FIGURES_SCAN_LOG) --top-layer-log $(FIGURES_TOP_LAYER_LOG) \
	  --work $(FIGURES_WORK) --report $(FIGURES_REPORT)
