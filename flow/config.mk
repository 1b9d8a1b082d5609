BFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BFE_BUILD ?= $(BFE_ROOT)/build

# design
BFE_TOP ?= bfe
export DESIGN_NAME = $(BFE_TOP)
export DESIGN_NICKNAME = $(BFE_TOP)
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(BFE_BUILD)/synth/$(BFE_TOP).v
export SDC_FILE ?= $(BFE_ROOT)/constraints/flow.sdc

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The cell views are the kit's LEFs less the one-site filler, copied at build
# time, because the detailed placer avoids one-site gaps only when the library
# has no cell that could fill them.
BFE_LEF_DIR ?= $(WORK_HOME)/lef
export SC_LEF = $(BFE_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
override export ADDITIONAL_LEFS = $(BFE_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(BFE_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# approved cells
# The platform sets its own lists after this file, so these override them.
# DFFHQx4 is left out as well, since it has no scan twin.
include $(BFE_BUILD)/synth/cells/cells.mk
override export DONT_USE_CELLS = $(APPROVED_DONT_USE_CELLS) DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R
# Fill takes the approved filler and decap of every flavour, since a gap takes
# the implant of the cells beside it.
# Every approved filler and decap is an even number of sites wide, so the
# three-site tap with filler joins them to close a gap of odd width that no
# placement step has evened out, such as an empty row of a channel.
override export FILL_CELLS = $(foreach flavour,L R SL,$(patsubst %_R,%_$(flavour),$(APPROVED_FILL_CELLS)) \
  TAPCELL_WITH_FILLER_ASAP7_75t_$(flavour))

# The flow applies the list only in some steps, and the floorplan's timing
# repair would otherwise pick banned cells.
export PRE_FLOORPLAN_TCL = $(BFE_ROOT)/flow/dont_use.tcl

# floorplan
# The floorplan script writes the outline and keep-outs below, and the macro
# row and pins that the floorplan step sources.
BFE_FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(BFE_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(BFE_FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BFE_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(BFE_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BFE_ROOT)/flow/scan_stitch.tcl
# spare cells, where the level asks for them
export POST_GLOBAL_PLACE_TCL = $(BFE_ROOT)/flow/spares.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# The constraints are read again once the tree stands; the flow unsets
# SDC_FILE after synthesis, so the path goes under a name of its own.
export BFE_FLOW_DIR = $(BFE_ROOT)/flow
export BFE_SDC := $(SDC_FILE)
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The macros block M1 to M4, so the clock's trunks run on M5 to M7, straight
# over the macro row, where the tree's own estimate takes them.
export MIN_CLK_ROUTING_LAYER = M5

# routing ECO
# Hold left after routing is repaired to a margin of 5 ps on wires extracted
# with the vias' resistance, as sign-off extracts them.
export BFE_ECO_HOLD_MARGIN ?= 5
