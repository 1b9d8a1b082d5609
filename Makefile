SHELL := /bin/bash
# The distribution's interpreter carries pytest from its python3-pytest
# package, which .ci/run installs. The sign-off's fault runs call make without
# naming an interpreter, and rebuild the source copies with it.
PYTHON ?= /usr/bin/python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all

# level: bfe (releases 1.0 and 1.1), bfe12 (the 12-lane derivative),
# bfe12_1200 (its 1,200 MHz grade) or bfe12_1200_lp (the grade's base layers
# of release 1.6, whose level file sets the grade's cell name as TOP)
TOP ?= bfe
LEVEL ?= $(TOP)
LEVEL_FILE := flow/levels/$(LEVEL).mk
include $(LEVEL_FILE)
export BFE_TOP := $(TOP)

include flow/cells.mk
include tools/tools.mk
include tools/flow.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk
include tools/eco_metal.mk
include flow/power.mk

.PHONY: all test model-test cases bench early ci-checks views signoff signoff-level signoff-checks

all: final views

# reference model and its generated vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# sign-off configuration of the level, and the folder prefix of its CI runs
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_SIGNOFF := build/signoff/$(if $(filter bfe,$(LEVEL)),ci,$(LEVEL)-ci)

# testbench, coverage and mutants on the RTL, by the sign-off command
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
bench: $(SYNTH_RTL)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(CI_SIGNOFF)-bench

# constraints and taps of the placed layout
early: $(LAYOUT_RESULTS)/3_6_place_repair_timing.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(CI_SIGNOFF)-early

# the same rules for the 12-lane derivative, in its own build folder
bfe12-%:
	$(MAKE) --no-print-directory TOP=bfe12 $*

bfe12_1200-%:
	$(MAKE) --no-print-directory TOP=bfe12_1200 $*

# the metal-only change of release 1.5 on the grade's layout
bfe12_1200_eco-%:
	$(MAKE) --no-print-directory TOP=bfe12_1200 metal-$*

# the grade's next base layers, release 1.6
bfe12_1200_lp-%:
	$(MAKE) --no-print-directory LEVEL=bfe12_1200_lp $*

# cells of the placed layout against the approved list, and its spare cells
ci-checks: $(LAYOUT_RESULTS)/3_6_place_repair_timing.def
	$(MAKE) check-cells CHECK_CELLS_DEF=$<
	$(if $(BFE_SPARES),$(MAKE) --no-print-directory check-spares CHECK_SPARES_DEF=$<)

# spare cells of a layout against the level's settings
CHECK_SPARES_DEF ?= $(LAYOUT_RESULTS)/6_final.def
.PHONY: check-spares spare-picture
check-spares: $(CHECK_SPARES_DEF) $(LAYOUT_LEFS) flow/spare_report.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/spare_report.py --def $(CHECK_SPARES_DEF) --reach $(BFE_SPARE_REACH) \
	  --mix "$(BFE_SPARE_MIX)" --register-mix "$(BFE_SPARE_REGISTER_MIX)" --revision '$(BFE_SPARE_REVISION)' \
	  --critical '$(BFE_SPARE_CRITICAL)' --critical-reach $(BFE_SPARE_CRITICAL_REACH) --used '$(BFE_SPARE_USED)' \
	  $(if $(filter 6_final.def,$(notdir $(CHECK_SPARES_DEF))),--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef) \
	  $(foreach lef,$(LAYOUT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef,--lef $(lef)) \
	  --listing $(CHECKS_DIR)/spares.lst > $(CHECKS_DIR)/spares.txt; status=$$?; cat $(CHECKS_DIR)/spares.txt; exit $$status

# the spare cells marked on the block's outline and macros
spare-picture: $(CHECKS_DIR)/spares.lst flow/eco_image.py
	$(PYTHON_EXE) flow/eco_image.py --def $(CHECK_SPARES_DEF) --cells $< --out $(LAYOUT_REPORTS)/6_final_spares.png

$(CHECKS_DIR)/spares.lst:
	$(MAKE) --no-print-directory check-spares

# CI steps: the shared inputs first, then the levels' steps in order, each
# line of levels side by side in a log of its own, stopping a line at its
# first failure
TEST_FIRST := model-test cells bfe12-src bfe12_1200-src bfe12_1200_eco-src bfe12_1200_lp-src
TEST_LINES := base grade lp
TEST_base := bench eco-bench e2-hold synth synth-equiv place layout-equiv scan-check xcheck early ci-checks eco-early
TEST_grade := bfe12-bench bfe12-e2-hold bfe12-synth bfe12-synth-equiv bfe12-place bfe12-layout-equiv bfe12-scan-check \
  bfe12-early bfe12-ci-checks bfe12_1200-rtl-same bfe12_1200-bench bfe12_1200-synth bfe12_1200-synth-equiv \
  bfe12_1200-rtl-equiv bfe12_1200-place bfe12_1200-early bfe12_1200-ci-checks bfe12_1200_eco-bench bfe12_1200_eco-early
TEST_lp := bfe12_1200_lp-bench bfe12_1200_lp-gating-check bfe12_1200_lp-synth bfe12_1200_lp-synth-equiv \
  bfe12_1200_lp-place bfe12_1200_lp-early bfe12_1200_lp-ci-checks
TEST_LOGS := build/ci

# the source copies of each level, so that the lines do not build them twice
.PHONY: src
src: $(SYNTH_RTL)

define test_steps
started=$$(date +%s); \
for step in $(2); do \
  echo "== $$step"; \
  begin=$$(date +%s); \
  if ! $(MAKE) --no-print-directory $$step; then \
    echo "== $$step failed after $$(( $$(date +%s) - begin )) s"; \
    exit 1; \
  fi; \
  echo "== $$step passed in $$(( $$(date +%s) - begin )) s"; \
done; \
echo "== $(1): $(words $(2)) steps passed in $$(( $$(date +%s) - started )) s"
endef

test:
	@mkdir -p $(TEST_LOGS)
	@{ $(call test_steps,first,$(TEST_FIRST)); } | tee $(TEST_LOGS)/first.log; [ $${PIPESTATUS[0]} -eq 0 ]
	@for line in $(TEST_LINES); do \
	  ( $(MAKE) --no-print-directory test-line-$$line > $(TEST_LOGS)/$$line.log 2>&1; echo $$? > $(TEST_LOGS)/$$line.rc ) & \
	done; \
	wait; \
	failed=0; \
	for line in $(TEST_LINES); do \
	  grep -E '^== .* (passed|failed)' $(TEST_LOGS)/$$line.log; \
	  if [ "$$(cat $(TEST_LOGS)/$$line.rc)" != 0 ]; then \
	    failed=$$((failed + 1)); \
	    echo "== line $$line failed; the end of its log:"; \
	    tail -40 $(TEST_LOGS)/$$line.log; \
	  fi; \
	done; \
	steps=$$(cat $(TEST_LOGS)/*.log | grep -c '^== [^ ]* passed in'); \
	echo "test: $$steps steps passed, $$failed of $(words $(TEST_LINES)) lines failed"; \
	[ $$failed -eq 0 ]

test-line-%:
	@$(call test_steps,$*,$(TEST_$*))

# the whole sign-off of the routed block, and the own checks that it does not make
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST := $(CHECKS_DIR)/netlists/6_final.v

# SIGNOFF_FLAGS passes --release or --record to the sign-off run
SIGNOFF_FLAGS ?=

# Every level: release 1.0 and the ECO of release 1.1 on its routed layout,
# the 12-lane derivative of release 1.2, its 1,200 MHz grade with the spare
# cells of release 1.4 and the metal-only change of release 1.5 on it, and the
# grade's next base layers of release 1.6. The four lines of levels build side
# by side, each stage at its own pinned thread count, and their sign-off runs
# take turns through a lock, since one needs most of the machine's memory.
SIGNOFF_LINES := base twelve grade lp
# the inputs that more than one line reads are built first, once
SIGNOFF_FIRST := cells bfe12-src bfe12_1200-src bfe12_1200_eco-src bfe12_1200_lp-src
SIGNOFF_LOGS := build/signoff/lines
SIGNOFF_RUN := flock $(abspath build)/signoff.lock signoff run

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory $(SIGNOFF_FIRST)
	started=$$(date +%s); \
	for line in $(SIGNOFF_LINES); do \
	  ( $(MAKE) --no-print-directory signoff-line-$$line > $(SIGNOFF_LOGS)/$$line.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$line.rc ) & \
	done; \
	wait; \
	failed=0; \
	for line in $(SIGNOFF_LINES); do \
	  grep -E '^SIGNOFF (PASS|FAIL|OPEN|ERROR|PARTIAL)' $(SIGNOFF_LOGS)/$$line.log | sed "s/^/$$line: /"; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$line.rc)" != 0 ]; then \
	    failed=$$((failed + 1)); \
	    echo "signoff: line $$line failed; the end of its log:"; \
	    tail -30 $(SIGNOFF_LOGS)/$$line.log; \
	  fi; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_LINES)) lines failed in $$(( ($$(date +%s) - started) / 60 )) min"; \
	[ $$failed -eq 0 ]
	$(MAKE) --no-print-directory power-release

# the power script on the routed layouts of releases 1.5 and 1.6, side by side,
# and release 1.6's rate window against release 1.5's
POWER_WINDOW_SAVING := 5
.PHONY: power-release
power-release:
	( $(MAKE) --no-print-directory power-windows POWER_LEVEL=bfe12_1200_eco > build/power-bfe12_1200_eco.log 2>&1; \
	  echo $$? > build/power-bfe12_1200_eco.rc ) & \
	( $(MAKE) --no-print-directory power-windows POWER_LEVEL=bfe12_1200_lp > build/power-bfe12_1200_lp.log 2>&1; \
	  echo $$? > build/power-bfe12_1200_lp.rc ) & \
	wait; \
	for level in bfe12_1200_eco bfe12_1200_lp; do \
	  [ "$$(cat build/power-$$level.rc)" = 0 ] || { tail -20 build/power-$$level.log; exit 1; }; \
	done
	$(PYTHON) flow/power_compare.py build/bfe12_1200_eco/power/power.txt build/bfe12_1200_lp/power/power.txt \
	  --window-saving $(POWER_WINDOW_SAVING)

.PHONY: signoff-line-base signoff-line-twelve signoff-line-grade signoff-line-lp
signoff-line-base:
	$(MAKE) --no-print-directory signoff-level TOP=bfe
	$(MAKE) --no-print-directory eco-views
	$(SIGNOFF_RUN) signoff/bfe_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/bfe_eco
	$(MAKE) --no-print-directory eco-checks

signoff-line-twelve:
	$(MAKE) --no-print-directory signoff-level TOP=bfe12

signoff-line-grade:
	$(MAKE) --no-print-directory signoff-level TOP=bfe12_1200
	$(MAKE) --no-print-directory bfe12_1200_eco-signoff

signoff-line-lp:
	$(MAKE) --no-print-directory signoff-level LEVEL=bfe12_1200_lp

# one level from its sources; the planted faults of the sign-off run read the
# placed netlist as well
signoff-level: place final views $(CHECKS_DIR)/netlists/3_6_place_repair_timing.v
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL)
	$(MAKE) --no-print-directory signoff-checks

signoff-checks: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-cells CHECK_CELLS_DEF=$(FINAL_DEF)
	$(if $(BFE_SPARES),$(MAKE) --no-print-directory check-spares CHECK_SPARES_DEF=$(FINAL_DEF))
	$(if $(BFE_SPARES),$(MAKE) --no-print-directory spare-picture CHECK_SPARES_DEF=$(FINAL_DEF))
	$(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory layout-equiv NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-check NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory e2-hold
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory compare-timing-model
	$(if $(LEVEL_CHECKS),$(MAKE) --no-print-directory $(LEVEL_CHECKS))
