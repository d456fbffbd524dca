SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/egr_chip.toml
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

-include flow/flow.mk

.PHONY: help ci lock-bench early check-floorplan model signoff

help:
	@echo "make ci           lock, design, bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make model        Murphi models of the state pipeline (outside CI)"
	@echo "make signoff      full rebuild to GDS and the whole sign-off run"

# CI
ci: lock-bench place early check-floorplan test-check-floorplan test-place-checks
	@echo "ci: 6 passed, 0 failed"

lock-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

# MODEL CHECKING
model:
	sh model/run.sh build/model
