FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_DIR ?= build/flow
LAYOUT_NETLIST ?= build/synth/$(TOP).v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_CELLS ?= build/synth/cells/cells.mk
LAYOUT_CORES ?= 8
LAYOUT_PIN_ORDER ?= flow/pin_order.csv
PYTHON ?= python3

# The router's hold repair also pads ends that already meet the hold margin,
# which took thousands of buffers where the margin alone was asked for; this
# option confines it to the ends that miss the margin.
export BFE_HOLD_REPAIR_OPTIONS ?= -hold_missed_only

LAYOUT_WORK := $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/$(TOP)/base
LAYOUT_FLOORPLAN := $(LAYOUT_WORK)/floorplan
LAYOUT_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  3_6_place_repair_timing

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) BFE_TOP=$(TOP) WORK_HOME=$(LAYOUT_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  BFE_FLOORPLAN_DIR=$(LAYOUT_FLOORPLAN) BFE_LEF_DIR=$(LAYOUT_WORK)/lef OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-report place-picture check-floorplan check-place place-route-estimate

floorplan: $(LAYOUT_RESULTS)/2_floorplan.def

place: $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_RESULTS)/$(stage).def) place-report place-picture check-floorplan \
  check-place

# cell views without the one-site filler
LAYOUT_LEFS := $(foreach flavour,L R SL,$(LAYOUT_WORK)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(LAYOUT_WORK)/lef/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef
	mkdir -p $(@D)
	sed '/^MACRO FILLERxp5_/,/^END FILLERxp5_/d' $< > $@

# the synthesized netlist enters the flow as its synthesis result
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_FLOORPLAN)/floorplan.tcl: $(LAYOUT_NETLIST) $(LAYOUT_LEFS) $(LAYOUT_CELLS) flow/floorplan.py flow/pin_order.py \
  $(LAYOUT_PIN_ORDER) flow/config.mk $(LEVEL_FILE)
	mkdir -p $(@D)
	lefs="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')"; \
	openroad -python -exit flow/floorplan.py --netlist $(LAYOUT_NETLIST) --top $(TOP) --pin-order $(LAYOUT_PIN_ORDER) --out $(@D) \
	  $(if $(FLOORPLAN_CORE),--core $(FLOORPLAN_CORE)) \
	  $$(for lef in $$lefs; do printf -- '--lef %s ' $$lef; done) > $(@D)/floorplan.log 2>&1 \
	  || { tail -5 $(@D)/floorplan.log; exit 1; }
	grep '^floorplan:' $(@D)/floorplan.log

# the flow's own rules do not see these inputs, so its results go first
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_FLOORPLAN)/floorplan.tcl $(LAYOUT_RESULTS)/1_2_yosys.v \
  $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_CELLS) flow/config.mk flow/dont_use.tcl flow/scan_swap.tcl flow/pdn.tcl
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(ORFS) floorplan

$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_RESULTS)/3_4_place_resized.odb \
$(LAYOUT_RESULTS)/3_5_place_dp.odb &: $(LAYOUT_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_crossings.tcl \
  flow/spares.tcl
	rm -f $(LAYOUT_RESULTS)/3_*
	$(ORFS) place

$(LAYOUT_RESULTS)/3_6_place_repair_timing.odb: $(LAYOUT_RESULTS)/3_5_place_dp.odb flow/place_repair.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_repair.tcl) RUN_LOG_NAME_STEM=3_6_place_repair_timing

$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb flow/write_def.tcl
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init -no_splash flow/write_def.tcl > $(@:.def=.def.log) 2>&1

place-report: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_7_place_report

place-picture: $(LAYOUT_RESULTS)/3_6_place_repair_timing.def flow/save_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(LAYOUT_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/save_image.tcl > $(LAYOUT_REPORTS)/3_place_image.log 2>&1

CHECK_FLOORPLAN_DEF ?= $(LAYOUT_RESULTS)/3_6_place_repair_timing.def

check-floorplan: $(CHECK_FLOORPLAN_DEF)
	lefs="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')"; \
	$(PYTHON) flow/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) --netlist $(LAYOUT_NETLIST) \
	  --chains $(LAYOUT_REPORTS)/scan_chains.csv --config flow/config.mk --floorplan $(LAYOUT_FLOORPLAN)/floorplan.mk \
	  --pin-order $(LAYOUT_PIN_ORDER) $$(for lef in $$lefs; do printf -- '--lef %s ' $$lef; done)

# names in the constraints that match nothing show where the netlist first meets them
check-place: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/check_place.tcl
	grep -q 'read_sdc' $(LAYOUT_WORK)/logs/asap7/$(TOP)/base/1_synth.log
	! grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(LAYOUT_WORK)/logs/asap7/$(TOP)/base/1_synth.log
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_8_place_check

place-route-estimate: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/route_estimate.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route_estimate.tcl) RUN_LOG_NAME_STEM=3_9_route_estimate

# clock tree, routing and the final views, each stage from the one before
LAYOUT_STAGE_SCRIPTS := flow/stage_reports.tcl flow/config.mk

.PHONY: cts route gds final

cts: $(LAYOUT_RESULTS)/4_cts.def

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/cts.tcl flow/macro_clock.tcl \
  $(LAYOUT_STAGE_SCRIPTS) $(wildcard constraints/*.sdc)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts.tcl) RUN_LOG_NAME_STEM=4_cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/global_route.tcl flow/gap_parity.tcl $(LAYOUT_STAGE_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt

$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb flow/detail_route.tcl $(LAYOUT_STAGE_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/detail_route.tcl) RUN_LOG_NAME_STEM=5_2_route

# the last violations are repaired on the routed database
# The router's extraction gives vias no resistance (its SPEF came out the same
# with the cut layers' resistance set), so OpenROAD extracts the routed
# layout for the ECO, as the sign-off command does.
$(LAYOUT_RESULTS)/5_2_route_vias.spef: $(LAYOUT_RESULTS)/5_2_route.def flow/extract_vias.tcl
	lefs="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')"; \
	EXTRACT_LEFS="$$lefs" EXTRACT_DEF=$< EXTRACT_RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_SPEF=$@ \
	  openroad -exit -no_init -no_splash flow/extract_vias.tcl > $(@:.spef=.log) 2>&1 \
	  || { tail -5 $(@:.spef=.log); rm -f $@; exit 1; }

$(LAYOUT_RESULTS)/5_3_eco.odb: $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/5_2_route_vias.spef flow/eco.tcl \
  flow/gap_parity.tcl flow/egress_balance.tcl $(LEVEL_FILE) $(LAYOUT_STAGE_SCRIPTS)
	BFE_ECO_SPEF=$(LAYOUT_RESULTS)/5_2_route_vias.spef $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco

$(LAYOUT_RESULTS)/5_4_fill.odb: $(LAYOUT_RESULTS)/5_3_eco.odb flow/fill.tcl flow/config.mk
	$(ORFS) run RUN_SCRIPT=$(abspath flow/fill.tcl) RUN_LOG_NAME_STEM=5_4_fill

$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v &: $(LAYOUT_RESULTS)/5_4_fill.odb \
  flow/final.tcl $(LAYOUT_STAGE_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_final

# the stream merge reads the final DEF with the kit's cell layouts
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def
	$(ORFS) do-gds

route: $(foreach stage,5_1_grt 5_2_route 5_3_eco 5_4_fill,$(LAYOUT_RESULTS)/$(stage).def)

gds: $(LAYOUT_RESULTS)/6_final.gds

final: cts route $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_REPORTS)/6_final.png $(LAYOUT_REPORTS)/5_1_grt_congestion.png
	$(MAKE) check-cells CHECK_CELLS_DEF=$(LAYOUT_RESULTS)/6_final.def

$(LAYOUT_REPORTS)/6_final.png: $(LAYOUT_RESULTS)/6_final.def flow/route_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/route_image.tcl > $(LAYOUT_REPORTS)/6_final_image.log 2>&1

# where the global routes fill gcell edges past their adjusted capacity
$(LAYOUT_REPORTS)/5_1_grt_congestion.png: $(LAYOUT_RESULTS)/5_1_grt.def flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py --def $< --congestion $(LAYOUT_REPORTS)/5_1_grt_congestion_repaired.rpt \
	  --out $@ > $(@:.png=.log) 2>&1 || { cat $(@:.png=.log); rm -f $@; exit 1; }
	cat $(@:.png=.log)


# Hold slack of the worst endpoints of the final layout, as the routed ECO
# times it and as sign-off does (from the sign-off run's own layout and
# parasitics), for the ECO's hold margin
HOLD_ENDPOINTS ?= 300
HOLD_DIR = $(CHECKS_DIR)/hold_margin
HOLD_SIGNOFF ?= build/signoff/$(TOP)
HOLD_REPAIRED ?= $(LAYOUT_REPORTS)/5_3_eco_hold_repaired.csv

$(LAYOUT_RESULTS)/6_final_vias.spef: $(LAYOUT_RESULTS)/6_final.def flow/extract_vias.tcl
	lefs="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')"; \
	EXTRACT_LEFS="$$lefs" EXTRACT_DEF=$< EXTRACT_RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_SPEF=$@ \
	  openroad -exit -no_init -no_splash flow/extract_vias.tcl > $(@:.spef=.log) 2>&1 \
	  || { tail -5 $(@:.spef=.log); rm -f $@; exit 1; }

.PHONY: hold-margin
hold-margin: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final_vias.spef flow/hold_eco_view.tcl \
  flow/hold_signoff_view.tcl flow/hold_margin.py
	mkdir -p $(HOLD_DIR)
	HOLD_SPEF=$(LAYOUT_RESULTS)/6_final_vias.spef HOLD_ENDPOINTS=$$((4 * $(HOLD_ENDPOINTS))) \
	HOLD_REPORT=$(abspath $(HOLD_DIR))/eco.csv \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/hold_eco_view.tcl) RUN_LOG_NAME_STEM=6_hold_eco_view
	libs="$$($(ORFS) print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')"; \
	SIGNOFF_ROLE=fast PATHS_ODB=$(HOLD_SIGNOFF)/layout/final.odb PATHS_LIBS="$$libs" \
	PATHS_SPEF=$(HOLD_SIGNOFF)/parasitics/FF.spef PATHS_SDC=constraints/func.sdc HOLD_ENDPOINTS=$(HOLD_ENDPOINTS) \
	HOLD_REPORT=$(HOLD_DIR)/signoff.csv openroad -exit -no_init -no_splash flow/hold_signoff_view.tcl \
	  > $(HOLD_DIR)/signoff.log 2>&1 || { tail -5 $(HOLD_DIR)/signoff.log; exit 1; }
	$(PYTHON) flow/hold_margin.py --eco $(HOLD_DIR)/eco.csv --signoff $(HOLD_DIR)/signoff.csv \
	  $(if $(HOLD_REPAIRED),--repaired $(HOLD_REPAIRED)) --count $(HOLD_ENDPOINTS) > $(HOLD_DIR)/margin.txt; \
	  status=$$?; cat $(HOLD_DIR)/margin.txt; exit $$status

# clock arrival of the spare flops on the final layout
.PHONY: spare-clocks
spare-clocks: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final_vias.spef flow/spare_clocks.tcl flow/spare_clocks.py
	mkdir -p $(CHECKS_DIR)
	SPARE_CLOCKS_SPEF=$(LAYOUT_RESULTS)/6_final_vias.spef SPARE_CLOCKS_REPORT=$(abspath $(CHECKS_DIR))/spare_clocks.csv \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/spare_clocks.tcl) RUN_LOG_NAME_STEM=6_spare_clocks
	$(PYTHON) flow/spare_clocks.py $(CHECKS_DIR)/spare_clocks.csv > $(CHECKS_DIR)/spare_clocks.txt; \
	  status=$$?; cat $(CHECKS_DIR)/spare_clocks.txt; exit $$status
