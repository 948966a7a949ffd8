# Extracts the parasitics of EXTRACT_DB into EXTRACT_SPEF, in a session of its own, since
# extract_parasitics drops the detailed router's patches from the database that it runs on.
read_db $::env(EXTRACT_DB)
source $::env(FLOW_LIB)/eco_report.tcl
flat_names [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
