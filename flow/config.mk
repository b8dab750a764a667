# Wishram-RTX on ASAP7, OpenROAD-flow-scripts configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = wishram
export DESIGN_NICKNAME = wishram
export FLOW_VARIANT ?= base

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x64 fakeram_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x64 fakeram_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# The slow corner sets the mapping. Full adders and half adders from the
# adder map are slow at 800 MHz, so ABC maps the arithmetic itself.
export SYNTH_HDL_FRONTEND = slang
export WALK_ENGINES ?= 3
export VERILOG_TOP_PARAMS = WALK_ENGINES $(WALK_ENGINES)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The core period in ps comes from make's command line (FLOW_PERIOD_PS in
# the project's Makefile) and reaches the constraints through the environment.
export CORE_PERIOD_PS ?= 1176
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# Timing corners for every OpenROAD step; the macros have one view, used in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is sized by flow/die_size.tcl from the first full synthesis:
# 50% of the core for cells (flops at their scan twin's area) and macros,
# in a 4:1 die with a 1.08 um margin.
export DIE_AREA ?= 0 0 326.16 81.54
export CORE_AREA ?= 1.08 1.08 325.08 80.46
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55

# Hook gates for the walk-urgency change go in before global placement.
# Spares for metal-only changes go in after it, at the change's loads and
# in clusters over the rows, and are fixed once legal. Scan chains are then
# stitched by location, spare flops too.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hook_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_field.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Clock tree
# The tree is built from BUFx12 without the builder's own rules.
# flow/cts_finish.tcl moves registers farther than CLOCK_LEAF_REACH_UM from
# their leaf buffer to a nearer leaf, gives each macro clock pin a
# CLOCK_MACRO_BUFFER of its own, and repairs timing once the port budgets
# follow the tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_LEAF_REACH_UM = 15
export CLOCK_MACRO_BUFFER = BUFx12_ASAP7_75t_L
export WISHRAM_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Repair margins
# At 850 MHz extraction after detailed routing read setup 24 ps worse than
# the global-route estimate (run record trial_850), so the placed repairs
# keep 35 ps; the routed threshold swaps take the rest.
# Input-port hold reads up to 6.8 ps lower in sign-off's one-corner session
# than in the flow's two-corner sessions, whose port budgets count from
# another register near the mean clock arrival (run record margin_1_1), so
# hold repair keeps 22 ps.
export SETUP_SLACK_MARGIN = 35
export HOLD_SLACK_MARGIN = 22
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Routed repair (base flow), named apart from the ECO revision
# flow/repair_buffer.tcl buffers the far loads of nets whose extracted slew
# comes within REPAIR_SLEW_MARGIN percent of the limit; flow/repair_fix.tcl then
# repairs setup by threshold swaps, leaving alone every cell with less than
# REPAIR_HOLD_MARGIN ps of hold at its output.
export REPAIR_SLEW_MARGIN = 10
export REPAIR_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export REPAIR_CLUSTER_UM = 12
export REPAIR_BUFFERS_PER_NET = 6
export REPAIR_HOLD_MARGIN = 5

# Paths through the hook gates keep the setup slack that the metal-only
# change later takes from them, measured on a trial of the change at 850 MHz,
# plus 5 ps (flow/eco_reserve.txt, read by flow/repair_fix.tcl).
export REPAIR_RESERVE = $(PROJECT_DIR)/flow/eco_reserve.txt

# Final report and GDS
# The fakeram and fakeregfile macros have no layout of their own.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_setup.tcl
export GDS_ALLOW_EMPTY = fake.*
