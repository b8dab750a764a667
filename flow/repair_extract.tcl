# Extraction for the routed repair stages (base flow)
# Extracts the database named by REPAIR_ODB with the kit's rules and writes
# REPAIR_SPEF. It runs in a session of its own: extract_parasitics drops the
# router's patches from the wires in memory, so no database may be written
# from a session that extracted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_ODB) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPAIR_SPEF)
utl::info FLW 950 "Extracted $::env(REPAIR_ODB) into $::env(REPAIR_SPEF)"
