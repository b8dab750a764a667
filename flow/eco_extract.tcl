# Extraction for the ECO stages
# Extracts the database named by ECO_ODB with the kit's rules and writes
# ECO_SPEF. It runs in a session of its own: extract_parasitics drops the
# router's patches from the wires in memory, so no database may be written
# from a session that extracted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
utl::info FLW 950 "Extracted $::env(ECO_ODB) into $::env(ECO_SPEF)"
