# level whose rules these are, unless the including make names another
TOP ?= bfe

# synthesis, from a copy of the sources so that the netlist and its reference
# come from the same text
SYNTH_DIR ?= build/synth
SYNTH_RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_FLAVOURS ?= LVT RVT
SYNTH_EFFORT ?= high
SYNTH_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc) $(CELLS_DIR)/synth_dont_use.txt
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(SYNTH_RTL) $(SYNTH_DIR)/rtl/
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_RTL="$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(SYNTH_RTL)))" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE=$(CELLS_DIR)/synth_dont_use.txt \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -h "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true

# the netlist holds approved cells only
$(SYNTH_DIR)/check_cells.txt: $(SYNTH_DIR)/$(TOP).v $(CELLS_DIR)/approved.txt
	python3 flow/check_cells.py --approved $(CELLS_DIR)/approved.txt --macro fakeram7_256x256 $(SYNTH_DIR)/masters.txt > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $(SYNTH_DIR)/cell_counts.txt $@

.PHONY: synth
synth: $(SYNTH_DIR)/check_cells.txt

# equivalence of the synthesized netlist and the RTL, run in the real build
# folder with the inputs one level below, since the checker refuses links there
SYNTH_LIBS = $(filter-out %FAKE.lib,$(foreach flavour,$(SYNTH_FLAVOURS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth-equiv
synth-equiv: $(SYNTH_DIR)/$(TOP).v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(notdir $(SYNTH_DIR))/reference.v', '$(notdir $(SYNTH_DIR))/reference.v.boxes']" \
	  "  - ['$(notdir $(SYNTH_DIR))/$(TOP).v', '$(notdir $(SYNTH_DIR))/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SYNTH_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'reg_clk']" \
	  "hints: ['$(notdir $(SYNTH_DIR))/stages']" \
	  "control_rule: off" \
	  "budget_wall_s: 1800" > $(SYNTH_DIR)/eqcheck.yaml
	cd $(realpath $(SYNTH_DIR))/.. && eqcheck --config $(notdir $(SYNTH_DIR))/eqcheck.yaml > $(notdir $(SYNTH_DIR))/eqcheck.log 2>&1; \
	  status=$$?; grep Verdict $(notdir $(SYNTH_DIR))/eqcheck.log; exit $$status
