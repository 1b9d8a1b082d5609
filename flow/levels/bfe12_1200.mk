# bfe12 at the 1,200 MHz grade, on the outline and pin order of bfe12, built
# from the same patched copy of the sources in a build folder of its own
LANES := 12
LEVEL_DIR := build/bfe12_1200
LEVEL_SRC := $(LEVEL_DIR)/src

# core outline in um, that of bfe12, so that the grade is a drop-in
FLOORPLAN_CORE := 585.306 146.34

SYNTH_DIR ?= $(LEVEL_DIR)/synth
SYNTH_RTL ?= $(addprefix $(LEVEL_SRC)/rtl/,$(sort $(patsubst bfe.sv,$(TOP).sv,$(notdir $(wildcard rtl/*.sv))) \
  bfe_revision.sv))
LAYOUT_DIR ?= $(LEVEL_DIR)/flow
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_PIN_ORDER ?= flow/pin_order_bfe12.csv
CHECKS_DIR ?= $(LEVEL_DIR)/checks
VIEWS_DIR ?= $(LEVEL_DIR)/views
PATHS_DIR ?= $(LEVEL_DIR)/paths
E2_HOLD_BENCH ?= $(LEVEL_SRC)/tb/bfe_tb.sv
XCHECK_BENCH ?= $(LEVEL_SRC)/tests/xcheck/bfe_xcheck_tb.sv tb/models/fakeram7_256x256.sv
SCAN_BENCH ?= $(LEVEL_SRC)/tests/scan/bfe_scan_tb.sv

# The core period in ps stands once, in the functional mode of the grade's
# sign-off configuration, and reaches the constraints of every step from there.
export BFE_CORE_PERIOD := $(shell sed -n 's/^vars = { BFE_CORE_PERIOD = "\([0-9]*\)" }$$/\1/p' signoff/$(TOP).toml)
ifeq ($(BFE_CORE_PERIOD),)
$(error signoff/$(TOP).toml gives no BFE_CORE_PERIOD for the functional mode)
endif

# The copy is that of bfe12 (the lane-disable patch on rtl/, the testbench, the
# model and its vectors, generated again at 12 lanes) with the revision field
# of the grade's own patch.
LEVEL_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/models/* model/*.py tests/*/*) design.json
LEVEL_PATCH := flow/levels/$(TOP).patch

$(LEVEL_SRC)/sources.txt: eco/lane_disable.patch $(LEVEL_PATCH) flow/level_sources.py $(LEVEL_COPIED)
	rm -rf $(LEVEL_SRC)
	mkdir -p $(LEVEL_SRC)
	cp -r rtl tb model tests design.json $(LEVEL_SRC)/
	patch -p1 -s -d $(LEVEL_SRC) < eco/lane_disable.patch
	patch -p1 -s -d $(LEVEL_SRC) < $(LEVEL_PATCH)
	! find $(LEVEL_SRC) -name '*.rej' -o -name '*.orig' | grep -q . || { echo "$(TOP): the patch did not apply cleanly"; exit 1; }
	$(PYTHON) flow/level_sources.py --lanes $(LANES) --top $(TOP) $(LEVEL_SRC)
	rm -f $(LEVEL_SRC)/tests/cases/*.hex
	$(PYTHON) $(LEVEL_SRC)/model/gen_cases.py > $(LEVEL_SRC)/cases.log
	$(PYTHON) -m pytest -q -p no:cacheprovider $(LEVEL_SRC)/model > $(LEVEL_SRC)/model_test.log || { tail $(LEVEL_SRC)/model_test.log; exit 1; }
	find $(LEVEL_SRC) -type f | sort > $@

$(SYNTH_RTL) $(E2_HOLD_BENCH) $(SCAN_BENCH) $(LEVEL_SRC)/tests/xcheck/bfe_xcheck_tb.sv: $(LEVEL_SRC)/sources.txt ;

# The grade's RTL is that of bfe12 under its own top name but for the revision
# field, so the CI bench leaves the mutants and coverage to bfe12 and the
# whole sign-off.
BENCH_CHECKS := lock,design,bench

# the grade's copy with its own patch taken out again equals that of bfe12
.PHONY: rtl-same
rtl-same: $(LEVEL_SRC)/sources.txt
	$(MAKE) --no-print-directory TOP=bfe12 build/bfe12/src/sources.txt
	rm -rf $(LEVEL_DIR)/rtl_same
	mkdir -p $(LEVEL_DIR)/rtl_same
	cp -r $(LEVEL_SRC)/rtl $(LEVEL_DIR)/rtl_same/
	patch -p1 -s -R -E -d $(LEVEL_DIR)/rtl_same < $(LEVEL_PATCH)
	for file in build/bfe12/src/rtl/*.sv; do \
	  name=$$(basename $$file); [ $$name = bfe12.sv ] && name=$(TOP).sv; \
	  sed 's/\b$(TOP)\b/bfe12/' $(LEVEL_DIR)/rtl_same/rtl/$$name | cmp -s - $$file \
	    || { echo "rtl-same: $(LEVEL_SRC)/rtl/$$name differs from $$file beyond the top's name and $(LEVEL_PATCH)"; exit 1; }; \
	done
	[ $$(ls $(LEVEL_DIR)/rtl_same/rtl/*.sv | wc -l) -eq $$(ls build/bfe12/src/rtl/*.sv | wc -l) ]
	echo "rtl-same: the RTL of $(TOP) is that of bfe12 but for the top's name and $(LEVEL_PATCH)"

# the abstract and pin table must equal those of release 1.3
VIEWS_DROP_IN := views/release-1.3/bfe12_1200

# The routed ECO brings the egress registers to the mean arrival as in bfe12,
# and the ingress registers to within BFE_INGRESS_LEAD ps of it, then times
# the ports against each corner's own reference register as sign-off does.
export BFE_EGRESS_BALANCE := 1
export BFE_INGRESS_LEAD := 15
export BFE_ECO_PORT_REFERENCE := 1
# The ECO reads hold on the routed layout within 0.4 ps of sign-off, but
# repairs it before the new cells are routed, and on the worst 300 endpoints
# at FF sign-off then read up to 10.4 ps less than the repair left (run
# hold-margin-bfe12-1200). The margin covers that loss.
export BFE_ECO_HOLD_MARGIN := 11
# Hold buffers on the ingress inputs' short paths also sit on their long ones,
# so the hold repair may not take setup below this margin, and setup is
# repaired back to it.
export BFE_ECO_SETUP_MARGIN := 10

# Spare cells for metal-only changes, placed by flow/spares.tcl after global
# placement: no standard cell lies more than BFE_SPARE_REACH um from a
# cluster's centre, and each region has a cluster for every
# BFE_SPARE_CELLS_PER_CLUSTER of its cells. Masters and counts of a cluster
# follow; the register port has a cluster of its own on reg_clk. The classes
# with the least setup slack get clusters of their own (name, cells, count),
# within BFE_SPARE_CRITICAL_REACH um of each of their cells.
export BFE_SPARES := 1
export BFE_SPARE_REACH := 45
export BFE_SPARE_CELLS_PER_CLUSTER := 2000
export BFE_SPARE_MIX := SDFHx1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
  INVx1_ASAP7_75t_R 5 BUFx4_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2
export BFE_SPARE_REGISTER_MIX := $(BFE_SPARE_MIX) NAND3x1_ASAP7_75t_R 2 NOR3x1_ASAP7_75t_R 2
export BFE_SPARE_REGISTER_PORT := u_regs.*
export BFE_SPARE_REVISION := u_regs.u_revision.*
export BFE_SPARE_CRITICAL := ingress u_ingress.* 2 residual u_resid.e5_resid* 3
export BFE_SPARE_CRITICAL_REACH := 27
