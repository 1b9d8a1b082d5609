# the 12-lane derivative, built from a copy of the sources with the lane-disable
# patch applied, in a build folder of its own
LANES := 12
LEVEL_DIR := build/bfe12
LEVEL_SRC := $(LEVEL_DIR)/src

# core outline in um, fixed at the first synthesis from 48% of its netlist
FLOORPLAN_CORE := 585.306 146.34

SYNTH_DIR ?= $(LEVEL_DIR)/synth
SYNTH_RTL ?= $(addprefix $(LEVEL_SRC)/rtl/,$(patsubst bfe.sv,bfe12.sv,$(notdir $(sort $(wildcard rtl/*.sv)))))
LAYOUT_DIR ?= $(LEVEL_DIR)/flow
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_PIN_ORDER ?= flow/pin_order_bfe12.csv
CHECKS_DIR ?= $(LEVEL_DIR)/checks
VIEWS_DIR ?= $(LEVEL_DIR)/views
PATHS_DIR ?= $(LEVEL_DIR)/paths
E2_HOLD_BENCH ?= $(LEVEL_SRC)/tb/bfe_tb.sv
XCHECK_BENCH ?= $(LEVEL_SRC)/tests/xcheck/bfe_xcheck_tb.sv tb/models/fakeram7_256x256.sv
SCAN_BENCH ?= $(LEVEL_SRC)/tests/scan/bfe_scan_tb.sv

# The copy takes the sources of release 1.1: the lane-disable patch on rtl/, the
# testbench, the model and its vectors, which are generated again at 12 lanes.
LEVEL_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/models/* model/*.py tests/*/*) design.json

$(LEVEL_SRC)/sources.txt: eco/lane_disable.patch flow/level_sources.py $(LEVEL_COPIED)
	rm -rf $(LEVEL_SRC)
	mkdir -p $(LEVEL_SRC)
	cp -r rtl tb model tests design.json $(LEVEL_SRC)/
	patch -p1 -s -d $(LEVEL_SRC) < eco/lane_disable.patch
	! find $(LEVEL_SRC) -name '*.rej' -o -name '*.orig' | grep -q . || { echo "bfe12: the patch did not apply cleanly"; exit 1; }
	$(PYTHON) flow/level_sources.py --lanes $(LANES) --top $(TOP) $(LEVEL_SRC)
	rm -f $(LEVEL_SRC)/tests/cases/*.hex
	$(PYTHON) $(LEVEL_SRC)/model/gen_cases.py > $(LEVEL_SRC)/cases.log
	$(PYTHON) -m pytest -q -p no:cacheprovider $(LEVEL_SRC)/model > $(LEVEL_SRC)/model_test.log || { tail $(LEVEL_SRC)/model_test.log; exit 1; }
	find $(LEVEL_SRC) -type f | sort > $@

$(SYNTH_RTL) $(E2_HOLD_BENCH) $(SCAN_BENCH) $(LEVEL_SRC)/tests/xcheck/bfe_xcheck_tb.sv: $(LEVEL_SRC)/sources.txt ;

# The routed ECO brings the egress registers to the mean clock arrival (see
# flow/egress_balance.tcl); release 1.0 keeps its routed tree as released.
export BFE_EGRESS_BALANCE := 1

# The sign-off read hold 4 ps under the ECO's own extraction on the first
# balanced layout (+0.9 ps against a 5 ps margin), so the derivative repairs
# to 10 ps.
export BFE_ECO_HOLD_MARGIN := 10
