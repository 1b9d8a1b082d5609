# Release 1.1: the lane-disable change, as a patch to a copy of the sources and
# a functional ECO on the routed release 1.0 layout. The release 1.0 rules
# above stay as they are and still build that layout.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/lane_disable.patch
ECO_RTL = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(SYNTH_RTL)))
ECO_NETLIST := $(ECO_DIR)/synth/bfe.v
ECO_LAYOUT_DIR := $(ECO_DIR)/flow
ECO_LAYOUT_WORK := $(abspath $(ECO_LAYOUT_DIR))
ECO_RESULTS := $(ECO_LAYOUT_WORK)/results/asap7/bfe/base
ECO_REPORTS := $(ECO_LAYOUT_WORK)/reports/asap7/bfe/base
ECO_LOGS := $(ECO_LAYOUT_WORK)/logs/asap7/bfe/base
ECO_CHECKS := $(ECO_DIR)/checks
ECO_VIEWS := $(ECO_DIR)/views
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/* model/*.py tests/*/* ) design.json

.PHONY: eco-src eco-synth eco-synth-equiv eco-early eco-bench eco-layout eco-final eco-checks eco-views eco-paths

eco-src: $(ECO_SRC)/design.json

# the copy holds the sources as released, with the patch applied and the
# configuration's paths moved into the copy
$(ECO_SRC)/design.json: $(ECO_PATCH) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb|model|tests)/#"$(ECO_SRC)/\1/#' $@
	! grep -rl '\.rej$$\|\.orig$$' $(ECO_SRC) >/dev/null || { echo "eco: the patch did not apply cleanly"; exit 1; }

# synthesis and its equivalence, on the patched RTL, with the release's script
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"

eco-synth-equiv: eco-synth
	$(MAKE) --no-print-directory synth-equiv SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"

# constraints of the level at every corner and mode, on the synthesized
# netlist, since CI does not lay the ECO out
eco-early: eco-synth
	signoff run signoff/bfe_eco.toml -j $(SIGNOFF_CORES) --early $(ECO_NETLIST) --out build/signoff/ci-eco-early

# testbench, coverage and mutants of the patched RTL, by the sign-off command
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/bfe_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci-eco-bench

# the ECO's own stages run in a make whose layout folder is the ECO's; the
# release's stage rules there take over from the repaired database, which that
# make takes as it stands (-o), so the stages after it are removed whenever it
# is built again
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_NETLIST) \
  SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)" CHECKS_DIR=$(ECO_CHECKS) VIEWS_DIR=$(ECO_VIEWS) \
  -o $(ECO_RESULTS)/5_2_route.odb -o $(ECO_RESULTS)/5_3_eco.odb

# the rules of the ECO's stages, outside the make that runs them
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_DIR)/eco_cells.tcl: $(SYNTH_DIR)/bfe.v $(ECO_NETLIST) flow/eco_cones.py
	$(PYTHON) flow/eco_cones.py --released $(SYNTH_DIR)/bfe.v --changed $(ECO_NETLIST) --out $@

# in the make that synthesizes the copy, the release's rule builds it
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-synth
endif

$(ECO_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_REPORTS)/scan_chains.csv $(ECO_DIR)/eco_cells.tcl \
  flow/eco_lane_disable.tcl flow/eco_place.tcl $(LAYOUT_STAGE_SCRIPTS) $(LAYOUT_LEFS)
	rm -rf $(ECO_LAYOUT_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp -r $(LAYOUT_FLOORPLAN) $(ECO_LAYOUT_WORK)/floorplan
	cp -r $(LAYOUT_WORK)/lef $(ECO_LAYOUT_WORK)/lef
	cp $(LAYOUT_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(LAYOUT_REPORTS)/scan_chains.csv $(ECO_RESULTS)/eco_0_start_chains.csv
	$(ECO_MAKE) eco-edit

endif

.PHONY: eco-edit
eco-edit:
	BFE_ECO_CELLS=$(abspath $(ECO_DIR)/eco_cells.tcl) BFE_ECO_START_CHAINS=$(LAYOUT_RESULTS)/eco_0_start_chains.csv \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_lane_disable.tcl) RUN_LOG_NAME_STEM=eco_1_edit

# timing repair of the new cells, on an extraction with via resistance
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_RESULTS)/5_3_eco.odb: $(ECO_RESULTS)/5_2_route.odb flow/eco_repair.tcl flow/eco_place.tcl
	rm -f $(ECO_RESULTS)/5_4_fill.* $(ECO_RESULTS)/6_*
	$(ECO_MAKE) $(ECO_RESULTS)/5_2_route_vias.spef
	$(ECO_MAKE) eco-repair
endif

.PHONY: eco-repair
eco-repair:
	BFE_ECO_SPEF=$(LAYOUT_RESULTS)/5_2_route_vias.spef BFE_ECO_START_CELLS=$(LAYOUT_RESULTS)/eco_0_start_cells.txt $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) \
	  RUN_LOG_NAME_STEM=eco_3_repair

eco-layout: $(ECO_RESULTS)/5_3_eco.odb

# fill, final views, GDS and the picture, by the release's rules
eco-final: eco-layout
	$(ECO_MAKE) $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/6_final.png $(ECO_REPORTS)/eco_cells.png
	$(ECO_MAKE) check-cells CHECK_CELLS_DEF=$(ECO_RESULTS)/6_final.def

$(ECO_REPORTS)/eco_cells.png: $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/eco_cells.rpt flow/eco_image.py
	$(PYTHON_EXE) flow/eco_image.py --def $< --cells $(ECO_REPORTS)/eco_cells.rpt --out $@

# hand-off views of release 1.1, from the ECO's database
eco-views: eco-final
	$(ECO_MAKE) views
	$(ECO_MAKE) check-views

# the own checks on the ECO's layout, as on the release's
ECO_FINAL_NETLIST := $(ECO_CHECKS)/netlists/6_final.v

eco-checks: eco-final
	$(ECO_MAKE) check-cells CHECK_CELLS_DEF=$(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) check-floorplan CHECK_FLOORPLAN_DEF=$(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) layout-equiv NETLIST=$(ECO_FINAL_NETLIST)
	$(ECO_MAKE) scan-check NETLIST=$(ECO_FINAL_NETLIST)
	$(ECO_MAKE) xcheck
	$(ECO_MAKE) e2-hold E2_HOLD_BENCH=$(ECO_SRC)/tb/bfe_tb.sv
	$(ECO_MAKE) check-views
	$(ECO_MAKE) compare-timing-model

# worst paths through the ECO's cells on its sign-off run, at SS and FF
ECO_PATHS_DIR := $(ECO_DIR)/paths
ECO_PATHS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_PATHS_DIR)/$(mode)_$(corner).rpt))

eco-paths: $(ECO_PATHS)
	head -n 20 $^

$(ECO_PATHS_DIR)/%.rpt: flow/eco_paths.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	libs="$$($(ORFS) print-$(PATHS_LIBRARY_SET_$(word 2,$(subst _, ,$*)))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')"; \
	SIGNOFF_ROLE=$(PATHS_ROLE_$(word 2,$(subst _, ,$*))) PATHS_ODB=build/signoff/bfe_eco/layout/final.odb PATHS_LIBS="$$libs" \
	PATHS_SPEF=build/signoff/bfe_eco/parasitics/$$corner.spef PATHS_SDC=constraints/$$mode.sdc PATHS_REPORT=$@ \
	ECO_CELLS=$(ECO_REPORTS)/eco_cells.rpt \
	  openroad -exit -no_init -no_splash flow/eco_paths.tcl > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }
	grep -q 'new cells, hold' $@
