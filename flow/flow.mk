FLOW_MK := $(realpath $(lastword $(MAKEFILE_LIST)))
FLOW_PROJECT := $(realpath $(dir $(FLOW_MK))..)

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME is not set: it must point at OpenROAD-flow-scripts/flow)
endif

WORK_HOME ?= $(FLOW_PROJECT)/build/flow
FLOW_CONFIG ?= $(FLOW_PROJECT)/flow/config.mk
FLOW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/egr_chip/base
FLOW_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/egr_chip/base
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
PLACE_CHECK_LOG ?= check_place
CHECK_LOG ?= check_floorplan

ORFS = $(MAKE) --no-print-directory -C $(FLOW_PROJECT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME)

# Runs a Tcl script in OpenROAD with every flow setting in its environment,
# logging to $(FLOW_LOGS)/$(2).log
ORFS_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(1)

.PHONY: synth floorplan place place-checks check-floorplan place-image test-check-floorplan \
        test-place-checks clean-flow eco-stage antenna-stage flow-drt

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) -f $(FLOW_MK) place-checks

# Constraints, macros and supplies of the placed database
place-checks:
	CHECK_ODB=$(PLACED_ODB) $(call ORFS_RUN,$(FLOW_PROJECT)/flow/check_place.tcl,$(PLACE_CHECK_LOG))
	grep -q '^CHECK PLACE PASS' $(FLOW_LOGS)/$(PLACE_CHECK_LOG).log

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) $(call ORFS_RUN,$(FLOW_PROJECT)/scripts/check_floorplan.tcl,$(CHECK_LOG))
	grep -q '^FLOORPLAN CHECK PASS' $(FLOW_LOGS)/$(CHECK_LOG).log

place-image:
	PLACED_DEF=$(WORK_HOME)/egr_chip_placed.def \
	  CHECK_ODB=$(PLACED_ODB) $(call ORFS_RUN,$(FLOW_PROJECT)/flow/write_def.tcl,write_def)
	LAYOUT_LEFS="$(shell $(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed "s/^[A-Z_]*: //")" \
	klayout -zz -r $(FLOW_PROJECT)/flow/layout_image.py \
	  -rd def_file=$(WORK_HOME)/egr_chip_placed.def -rd image_file=$(WORK_HOME)/egr_chip_placed.png

# The floorplan check must fail on a pad moved to the wrong edge and on a
# configuration that lets signals onto TopMetal1
test-check-floorplan:
	mkdir -p $(WORK_HOME)/tests
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(WORK_HOME)/tests/pad_moved.odb \
	  $(call ORFS_RUN,$(FLOW_PROJECT)/tests/cases/floorplan_pad_moved.tcl,test_pad_moved)
	! $(MAKE) -f $(FLOW_MK) check-floorplan PLACED_ODB=$(WORK_HOME)/tests/pad_moved.odb \
	  CHECK_LOG=test_pad_moved_check
	grep -q '^FAIL: pad txb_tx_en sits on the north edge' $(FLOW_LOGS)/test_pad_moved_check.log
	! $(MAKE) -f $(FLOW_MK) check-floorplan CHECK_LOG=test_top_layer_check \
	  FLOW_CONFIG=$(FLOW_PROJECT)/tests/cases/floorplan_top_layer.mk
	grep -q '^FAIL: MAX_ROUTING_LAYER is TopMetal1' $(FLOW_LOGS)/test_top_layer_check.log
	@echo "Floorplan check test: both bad inputs failed as they must"

# The placement checks must fail on a constraint that names a missing port
test-place-checks:
	! $(MAKE) -f $(FLOW_MK) place-checks PLACE_CHECK_LOG=test_unmatched_constraint \
	  SDC_FILE=$(FLOW_PROJECT)/tests/cases/unmatched_constraint.sdc
	grep -q "^FAIL: sdc: .*port 'txc_tx_en' not found" $(FLOW_LOGS)/test_unmatched_constraint.log
	@echo "Placement check test: the unmatched constraint failed as it must"

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# Any other flow target, for example flow-2_1_floorplan or flow-clean_place
flow-%:
	$(ORFS) $*

# POST-ROUTE REPAIR
# The route step ends with detailed routing and saves its result as
# 5_2_drt.odb. The repair then runs on it in a session of its own and writes
# the routed database (5_2_route.odb) that the finishing steps read. The
# stamp keeps it from running again while 5_2_drt.odb is unchanged.
ECO_STAMP = $(FLOW_RESULTS)/5_2_eco.done

flow-drt:
	$(ORFS) $(FLOW_RESULTS)/5_2_route.odb

eco-stage: $(ECO_STAMP)

$(ECO_STAMP): $(FLOW_RESULTS)/5_2_drt.odb
	ECO_INPUT=$(FLOW_RESULTS)/5_2_drt.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_2_route.odb \
	  $(call ORFS_RUN,$(FLOW_PROJECT)/flow/eco_stage.tcl,5_2_eco_stage)
	touch $@

# ANTENNA TOUCH-UP
# Gate passes on the repaired database, written back in place (flow/antenna_stage.tcl)
ANTENNA_STAMP = $(FLOW_RESULTS)/5_2_antenna.done

antenna-stage: $(ANTENNA_STAMP)

$(ANTENNA_STAMP): $(ECO_STAMP)
	ANTENNA_ODB=$(FLOW_RESULTS)/5_2_route.odb \
	  $(call ORFS_RUN,$(FLOW_PROJECT)/flow/antenna_stage.tcl,5_2_antenna_stage)
	touch $@
