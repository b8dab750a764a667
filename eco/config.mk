# ECO revision: the base configuration with the patched RTL copy
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/build/eco/src/design.json))

# Masters of the patch (eco/eco_patch.tcl): the urgent flags drive all eight
# banks' gates and the enqueue denial on the one-cycle arbitration path, so
# they are strong SLVT scan flops, and the patch gates are SLVT
export ECO_URGENT_FLOP = SDFHx4_ASAP7_75t_SL
export ECO_PATCH_VT = SL

# Cells that the ECO may add, resize or move in all, its setup repair
# included (the specification's ECO budget); eco/eco_fix.tcl swaps within
# what the patch leaves
export ECO_CELL_BUDGET = 250

# Setup slack that eco/eco_fix.tcl aims for, in ps, against the small
# differences between its extraction and sign-off's
export ECO_SETUP_MARGIN_PS = 3
