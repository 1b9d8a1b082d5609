SHELL := /bin/bash
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all

include flow/cells.mk
include tools/tools.mk
include tools/flow.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk

.PHONY: all test model-test cases bench early ci-checks views signoff signoff-checks

all: final views

# reference model and its generated vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# testbench, coverage and mutants on the RTL, by the sign-off command
bench:
	signoff run signoff/bfe.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench

# constraints and taps of the placed layout
early: $(LAYOUT_RESULTS)/3_6_place_repair_timing.def
	signoff run signoff/bfe.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/ci-early

# cells of the placed layout against the approved list
ci-checks: $(LAYOUT_RESULTS)/3_6_place_repair_timing.def
	$(MAKE) check-cells CHECK_CELLS_DEF=$<

# CI steps in order, stopping at the first that fails
TEST_STEPS := model-test bench eco-bench e2-hold synth synth-equiv place layout-equiv scan-check xcheck early ci-checks

test:
	@passed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "== $$step failed"; \
	    echo "test: $$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	done; \
	echo "test: $$passed passed, 0 failed"

# the whole sign-off of the routed block, and the own checks that it does not make
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST := $(CHECKS_DIR)/netlists/6_final.v

# SIGNOFF_FLAGS passes --release or --record to the sign-off run
SIGNOFF_FLAGS ?=

# the planted faults of the sign-off run read the placed netlist as well;
# release 1.1 is the ECO on the routed release 1.0 layout, signed off after it
signoff: place final views $(CHECKS_DIR)/netlists/3_6_place_repair_timing.v
	signoff run signoff/bfe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/bfe
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory eco-views
	signoff run signoff/bfe_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/bfe_eco
	$(MAKE) --no-print-directory eco-checks

signoff-checks: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-cells CHECK_CELLS_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory layout-equiv NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-check NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory e2-hold
	$(MAKE) --no-print-directory check-views
