# ECO revision: the base configuration with the patched RTL copy
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/build/eco/src/design.json))

# Masters of the patch (eco/eco_patch.tcl): the engines' urgent flags and
# the banks' urgent registers drive request gates on the one-cycle
# arbitration path, so they are strong SLVT scan flops, and the patch gates
# are SLVT
export ECO_URGENT_FLOP = SDFHx4_ASAP7_75t_SL
export ECO_STATE_FLOP = SDFHx2_ASAP7_75t_SL
export ECO_PATCH_VT = SL

# The change is metal-only: it takes the base's spare cells and adds,
# resizes or moves none, so eco/eco_fix.tcl has no cell left for swaps
export ECO_METAL_ONLY = 1
export ECO_CELL_BUDGET = 0

# Setup slack that eco/eco_fix.tcl aims for, in ps, against the small
# differences between its extraction and sign-off's
export ECO_SETUP_MARGIN_PS = 3

# URGENT_EN (eco/urgent_patch.tcl): spare repeaters from the configuration
# registers to the arbiters sit at most this far apart, in um, and the
# setup repair reads the change's routed database
export ECO_URGENT_STEP_UM = 45
export ECO_FIX_INPUT = 5_5_eco_urgent.odb
