# hand-off views for chip integration, from the final layout unless VIEWS_ODB
# names another stage
VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
VIEWS_DEF ?= $(VIEWS_ODB:.odb=.def)
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_STAGE := $(basename $(notdir $(VIEWS_ODB)))
VIEWS_CLOCK_TREE ?= $(if $(filter 2_% 3_%,$(VIEWS_STAGE)),0,1)
VIEWS_ROUTED ?= $(if $(filter 2_% 3_% 4_% 5_1_%,$(VIEWS_STAGE)),0,1)
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_RUN = $(LAYPNR) -threads 4 -exit -no_init -no_splash

VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_SPEFS := $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

VIEWS_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
VIEWS_ALL := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_NETLISTS) $(VIEWS_SPEFS) $(VIEWS_MODELS) $(VIEWS_CONSTRAINTS) \
  $(VIEWS_DIR)/$(TOP)_pins.csv

.PHONY: views
views: $(VIEWS_ALL)
	ls -l $(VIEWS_ALL)

# Liberty of each corner, the flow's lists with the macro's typical view
VIEWS_LIBRARIES = $(shell $(ORFS) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')
VIEWS_LIBRARY_SET_ss := WC
VIEWS_LIBRARY_SET_tt := TC
VIEWS_LIBRARY_SET_ff := BC

# wires of each corner: the extracted files on a routed layout, where the
# typical model takes the slow file, else the placement estimate
VIEWS_SPEF_ss := $(VIEWS_DIR)/$(TOP)_slow.spef
VIEWS_SPEF_tt := $(VIEWS_DIR)/$(TOP)_slow.spef
VIEWS_SPEF_ff := $(VIEWS_DIR)/$(TOP)_fast.spef
VIEWS_WIRES := $(if $(filter 1,$(VIEWS_ROUTED)),$(VIEWS_SPEFS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_ODB) flow/write_views.tcl flow/views.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(VIEWS_RUN) flow/write_views.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/lef.log; rm -f $@; exit 1; }

# logical netlist without taps, fillers and decaps, and the physical one with
# them and the supplies, in one session on one database
$(VIEWS_NETLISTS) &: $(VIEWS_ODB) flow/write_netlists.tcl flow/write_netlist.tcl flow/views.tcl
	mkdir -p $(VIEWS_LOGS)
	CHECK_ODB=$(VIEWS_ODB) CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_PHYSICAL_NETLIST=$(VIEWS_DIR)/$(TOP)_physical.v \
	  $(VIEWS_RUN) flow/write_netlists.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/netlist.log; rm -f $(VIEWS_NETLISTS); exit 1; }

$(VIEWS_SPEFS) &: $(VIEWS_ODB) flow/write_spef.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_SLOW_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef \
	VIEWS_FAST_SPEF=$(VIEWS_DIR)/$(TOP)_fast.spef $(VIEWS_RUN) flow/write_spef.tcl > $(VIEWS_LOGS)/spef.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/spef.log; rm -f $(VIEWS_SPEFS); exit 1; }

VIEWS_SDC_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEWS_SLOW_LIBS="$(call VIEWS_LIBRARIES,WC)" VIEWS_FAST_LIBS="$(call VIEWS_LIBRARIES,BC)" \
  VIEWS_SLOW_SPEF="$(filter %_slow.spef,$(VIEWS_WIRES))" VIEWS_FAST_SPEF="$(filter %_fast.spef,$(VIEWS_WIRES))" \
  $(VIEWS_RUN) flow/write_sdc.tcl

# mode views serve the chip at any corner, so they keep no role and the mixed macro derates
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) $(VIEWS_ODB) $(VIEWS_WIRES) flow/write_sdc.tcl \
  flow/views.tcl
	mkdir -p $(VIEWS_LOGS)
	env -u SIGNOFF_ROLE VIEWS_MODE_SDC=$< VIEWS_SDC=$@ $(VIEWS_SDC_RUN) > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/sdc_$*.log; rm -f $@; exit 1; }

# macro derates of each corner, by the sign-off timer's role
VIEWS_ROLE_ss := slow
VIEWS_ROLE_tt := typical
VIEWS_ROLE_ff := fast

# The models and their comparison read flattened constraints, where the role no
# longer reaches, so each corner gets functional constraints of its own role.
VIEWS_MODEL_CONSTRAINTS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/models/$(corner)/$(TOP)_func.sdc)
$(VIEWS_MODEL_CONSTRAINTS): $(VIEWS_DIR)/models/%/$(TOP)_func.sdc: constraints/func.sdc $(wildcard constraints/*.sdc) \
  $(VIEWS_ODB) $(VIEWS_WIRES) flow/write_sdc.tcl flow/views.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	SIGNOFF_ROLE=$(VIEWS_ROLE_$*) VIEWS_MODE_SDC=$< VIEWS_SDC=$@ $(VIEWS_SDC_RUN) > $(VIEWS_LOGS)/sdc_func_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/sdc_func_$*.log; rm -f $@; exit 1; }

# the same less their driving cells, for the timing models
$(VIEWS_MODEL_CONSTRAINTS:%.sdc=%_without_drivers.sdc): %_without_drivers.sdc: %.sdc
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/models/%/$(TOP)_func_without_drivers.sdc $(VIEWS_ODB) $(VIEWS_WIRES) \
  flow/write_timing_model.tcl flow/views.tcl
	mkdir -p $(VIEWS_LOGS)
	SIGNOFF_ROLE=$(VIEWS_ROLE_$*) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_MODEL_SDC=$< VIEWS_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEWS_LIBS="$(call VIEWS_LIBRARIES,$(VIEWS_LIBRARY_SET_$*))" \
	VIEWS_SPEF="$(filter $(VIEWS_SPEF_$*),$(VIEWS_WIRES))" \
	  $(VIEWS_RUN) flow/write_timing_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/model_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP)_pins.csv: $(VIEWS_DEF) $(LAYOUT_PIN_ORDER) flow/pin_table.py flow/pin_order.py
	mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py --def $(VIEWS_DEF) --pin-order $(LAYOUT_PIN_ORDER) --out $@

# ports, directions and pin positions of the views against each other
.PHONY: check-views
check-views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_MODELS) $(VIEWS_NETLISTS) $(VIEWS_DIR)/$(TOP)_pins.csv flow/check_views.py
	$(PYTHON) flow/check_views.py --top $(TOP) --pins $(VIEWS_DIR)/$(TOP)_pins.csv --lef $(VIEWS_DIR)/$(TOP).lef --liberty $(VIEWS_MODELS) \
	  --netlist $(VIEWS_DIR)/$(TOP).v --physical-netlist $(VIEWS_DIR)/$(TOP)_physical.v \
	  --clock core_clk --clock reg_clk --held scan_en --held scan_mode \
	  $(if $(VIEWS_DROP_IN),--drop-in-lef $(VIEWS_DROP_IN).lef --drop-in-pins $(VIEWS_DROP_IN)_pins.csv)

# the timing models against the routed block's own timing, in one session for
# each corner and side, with the corner's constraints without drivers
VIEWS_COMPARISON := $(VIEWS_DIR)/timing_model
VIEWS_TECH_LEF = $(shell $(ORFS) print-TECH_LEF | sed -n 's/^[A-Z_]*: //p')

$(VIEWS_COMPARISON)/block_%.txt: $(VIEWS_DIR)/models/%/$(TOP)_func_without_drivers.sdc $(VIEWS_ODB) $(VIEWS_WIRES) \
  flow/compare_timing_model.tcl flow/views.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	SIGNOFF_ROLE=$(VIEWS_ROLE_$*) COMPARE_SIDE=block VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_MODEL_SDC=$< COMPARE_FIGURES=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEWS_LIBS="$(call VIEWS_LIBRARIES,$(VIEWS_LIBRARY_SET_$*))" \
	VIEWS_SPEF="$(filter $(VIEWS_SPEF_$*),$(VIEWS_WIRES))" \
	  $(VIEWS_RUN) flow/compare_timing_model.tcl > $(VIEWS_LOGS)/compare_block_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/compare_block_$*.log; rm -f $@; exit 1; }

$(VIEWS_COMPARISON)/model_%.txt: $(VIEWS_COMPARISON)/block_%.txt $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef \
  $(VIEWS_DIR)/models/%/$(TOP)_func_without_drivers.sdc flow/compare_timing_model.tcl flow/views.tcl
	SIGNOFF_ROLE=$(VIEWS_ROLE_$*) COMPARE_SIDE=model VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(VIEWS_DIR)/models/$*/$(TOP)_func_without_drivers.sdc \
	COMPARE_MODEL=$(VIEWS_DIR)/$(TOP)_$*.lib COMPARE_LEF=$(VIEWS_DIR)/$(TOP).lef COMPARE_TECH_LEF=$(VIEWS_TECH_LEF) \
	COMPARE_FIGURES=$< COMPARE_TABLE=$@ \
	  $(VIEWS_RUN) flow/compare_timing_model.tcl > $(VIEWS_LOGS)/compare_model_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/compare_model_$*.log; rm -f $@; exit 1; }

.PHONY: compare-timing-model
VIEWS_TABLES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARISON)/model_$(corner).txt)
compare-timing-model: $(VIEWS_TABLES) $(VIEWS_TABLES:$(VIEWS_COMPARISON)/model_%=$(VIEWS_COMPARISON)/block_%)
	cat $(VIEWS_TABLES)
	! grep -qw FAIL $(VIEWS_TABLES)
