GDS_FINISH_MK := $(realpath $(lastword $(MAKEFILE_LIST)))
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_RCX = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
FILLED_GDS ?= $(FLOW_RESULTS)/6_final_filled.gds
SEAL_GDS ?= $(WORK_HOME)/objects/ihp-sg13g2/egr_chip/base/sealring.gds
SEAL_FILL_LOG ?= 6_seal_fill
HANDOFF_DIR ?= $(FLOW_PROJECT)/build/handoff

# Reads one setting of flow/config.mk through the flow's own make
FLOW_SETTING = $(shell $(ORFS) print-$(1) | sed 's/^$(1): //')

.PHONY: seal-fill handoff handoff-views test-seal-fill

seal-fill: $(FILLED_GDS)

# SEAL RING
# The kit's script takes width along y and height along x. The ring's outer
# edge is the die outline.
$(SEAL_GDS):
	mkdir -p $(dir $@) $(FLOW_LOGS)
	die="$(call FLOW_SETTING,DIE_AREA)"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(echo $$die | awk '{print $$4 - $$2}') \
	  -rd height=$$(echo $$die | awk '{print $$3 - $$1}') \
	  -rd offset_x=$$(echo $$die | awk '{print $$1}') -rd offset_y=$$(echo $$die | awk '{print $$2}') \
	  -rd output=$@ > $(FLOW_LOGS)/6_sealring.log 2>&1

# SEAL RING AND FILL
$(FILLED_GDS): $(FINAL_GDS) $(SEAL_GDS) $(FLOW_PROJECT)/flow/seal_fill.py
	mkdir -p $(FLOW_LOGS)
	core="$(call FLOW_SETTING,CORE_AREA)"; size="$(call FLOW_SETTING,KEEPOUT_SIZE)"; \
	klayout -zz -r $(FLOW_PROJECT)/flow/seal_fill.py \
	  -rd in_gds=$(FINAL_GDS) -rd seal_gds=$(SEAL_GDS) -rd out_gds=$@.partial \
	  -rd keepout="$$(echo $$core $$size | awk '{print $$3 - $$5, $$4 - $$5, $$3, $$4}')" \
	  > $(FLOW_LOGS)/$(SEAL_FILL_LOG).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$(SEAL_FILL_LOG).log; exit 1; }
	tail -10 $(FLOW_LOGS)/$(SEAL_FILL_LOG).log
	mv $@.partial $@

# HAND-OFF VIEWS
# Each corner has a session of its own, since with several loaded the fast
# timing model takes the slow clock-to-output.
# Sign-off extracts once with the kit's pattern rules and scales capacitance
# by 1.12 at slow and 0.88 at fast, resistance unchanged, so the views do the
# same. The kit's max and min magic rules read 2.9 times that capacitance on
# this layout, and a slow view made with them put host_ready 4 ns later than
# sign-off does.
HANDOFF_VIEW = HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
  HANDOFF_RCX=$(KIT_RCX)/IHP_rcx_patterns.rules HANDOFF_CAP_SCALE=$(2) \
  HANDOFF_SDC=$(FLOW_PROJECT)/constraints/egr_chip_func.sdc \
  $(call ORFS_RUN,$(FLOW_PROJECT)/flow/handoff.tcl,handoff_$(1))

handoff: $(FILLED_GDS) handoff-views
	cp $(FILLED_GDS) $(HANDOFF_DIR)/egr_chip.gds
	$(MAKE) --no-print-directory pinout
	ls -l $(HANDOFF_DIR)

# Everything but the GDS, from the final database alone
handoff-views: $(FINAL_ODB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_PROJECT)/constraints/egr_chip_func.sdc $(FLOW_PROJECT)/constraints/egr_chip_shift.sdc \
	  $(HANDOFF_DIR)/
	$(call HANDOFF_VIEW,slow,1.12)
	$(call HANDOFF_VIEW,typ,1.0)
	$(call HANDOFF_VIEW,fast,0.88)

# The fill step must refuse a layout whose bond pad reaches the seal ring
test-seal-fill: $(FINAL_GDS) $(SEAL_GDS)
	mkdir -p $(WORK_HOME)/tests
	klayout -zz -r $(FLOW_PROJECT)/tests/cases/seal_pad_outside.py \
	  -rd in_gds=$(FINAL_GDS) -rd out_gds=$(WORK_HOME)/tests/pad_outside.gds
	! $(MAKE) -f $(FLOW_MK) -f $(GDS_FINISH_MK) $(WORK_HOME)/tests/pad_outside_filled.gds \
	  FILLED_GDS=$(WORK_HOME)/tests/pad_outside_filled.gds \
	  FINAL_GDS=$(WORK_HOME)/tests/pad_outside.gds SEAL_FILL_LOG=test_seal_pad_outside
	grep -q '^FAIL: .* lie on or outside the seal ring' $(FLOW_LOGS)/test_seal_pad_outside.log
	@echo "Seal ring test: the pad over the seal ring failed as it must"
