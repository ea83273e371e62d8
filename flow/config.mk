# ORFS configuration of the flat block lacebark_cce on ASAP7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = lacebark_cce
export DESIGN_NICKNAME = lacebark_cce

# Design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/constraints/lacebark_cce.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCAN_ENABLE_FREE = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so it is overridden here. DFFHQx4
# has no scan twin, and ICG stays usable for the explicit clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/check_constraints.tcl

# Floorplan, with the outline written by floorplan.py into the build folder
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
include $(FLOORPLAN_DIR)/outline.mk
export FLOORPLAN_PLAN = $(abspath $(FLOORPLAN_DIR)/plan.tcl)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/keepouts.tcl
export UPDATE_REGISTERS = u_corr.s4_* u_corr.s5_*
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/capture_flops.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_grid.tcl

# Placement
# Routability mode inflated cells around the SRAM pins until the placer
# diverged and left cells over the macros, so the spread comes from the
# density alone. The cells fill about a third of the rows, and 0.45 spreads
# them over most of the core instead of packing them against the banks.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_placed.tcl

# Repair and routing
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing, kept apart so that a change there does
# not start the flow again from synthesis
include $(FLOW_DIR)/config_route.mk

# Runs
# Placement is deterministic, and the router takes this seed.
export NUM_CORES ?= 4
export OR_SEED = 1
