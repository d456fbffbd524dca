SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/egr_chip.toml
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

-include flow/flow.mk
-include flow/gds_finish.mk
-include scripts/signoff.mk

.PHONY: help ci lock-bench early check-floorplan model signoff signoff-run

help:
	@echo "make ci           lock, design, bench, coverage and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make model        Murphi models of the state pipeline (outside CI)"
	@echo "make signoff      full rebuild to the filled GDS, the whole sign-off run and the own scripts"
	@echo "make handoff      GDS, abstract, timing views, netlist, SPEF and SDC for chip integration"

# CI
ci: lock-bench place early check-floorplan test-check-floorplan test-place-checks
	@echo "ci: 6 passed, 0 failed"

lock-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

# MODEL CHECKING
model:
	sh model/run.sh build/model

# SIGN-OFF
# Every step runs even when one before it fails, so that one run shows every
# miss. The target fails at the end if any step failed.
SIGNOFF_STEPS = flow-drt eco-stage antenna-stage flow-finish seal-fill signoff-run signoff-scripts test-signoff-scripts

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# A release run passes SIGNOFF_ARGS=--record to renew runs/signoff.csv
signoff-run:
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/egr_chip $(SIGNOFF_ARGS)
