# Flow settings of the tile replay scheduler

# Design
export DESIGN_NAME = tile_replay_scheduler
export DESIGN_NICKNAME = tile_replay_scheduler
export PLATFORM = asap7

# Sources, in the order of the design description
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang

# Constraints
# Every stage times the function mode with scan_en free. The scan ports join
# once the flops are swapped, and the stages after the clock tree read the
# files again, so they go by a name of their own: the flow keeps SDC_FILE
# for synthesis alone.
export SDC_FILE = constraints/func.sdc
export FLOW_SDC_FILES = constraints/func.sdc constraints/scan.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Threshold voltages, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: synthesis maps at the slow one, repair sees both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC inside Yosys's own script leave the logic too
# slow for 1.25 ns at this size, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Outline: a square less its top-right quarter, where the command processor sits
# The side is set at RTL freeze for 53% utilization over the L, from run p5's
# placed area of standard cells, taps and SRAMs (31,853 um2, 53.73% of the
# L-shaped core on a 284.04 um side). It is a multiple of 1.08 um, so that
# every edge of the L and of its core falls on the row and site grid.
export FLOORPLAN_SIDE ?= 286.20
OUTLINE_HALF := $(shell awk 'BEGIN { print $(FLOORPLAN_SIDE) / 2 }')
export DIE_AREA = 0 0 $(FLOORPLAN_SIDE) 0 $(FLOORPLAN_SIDE) $(OUTLINE_HALF) $(OUTLINE_HALF) $(OUTLINE_HALF) $(OUTLINE_HALF) $(FLOORPLAN_SIDE) 0 $(FLOORPLAN_SIDE)

# Core four rows (1.08 um) inside every edge of the outline
CORE_FAR := $(shell awk 'BEGIN { print $(FLOORPLAN_SIDE) - 1.08 }')
CORE_NOTCH := $(shell awk 'BEGIN { print $(FLOORPLAN_SIDE) / 2 - 1.08 }')
export CORE_AREA = 1.08 1.08 $(CORE_FAR) 1.08 $(CORE_FAR) $(CORE_NOTCH) $(CORE_NOTCH) $(CORE_NOTCH) $(CORE_NOTCH) $(CORE_FAR) 1.08 $(CORE_FAR)

# Floorplan hooks
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macros.tcl
export PDN_TCL = flow/scripts/pdn.tcl

# Rows stop 2 um from each macro, on its halo
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# Routing layers: signals on M2 to M7, the top grid on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl

# Repair
export HOLD_SLACK_MARGIN = 20

# Clock tree, routing and the final stages
include flow/back.mk
