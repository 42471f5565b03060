# Extraction of a routed database into a SPEF, in a session of its own: extract_parasitics drops the router's
# patches from the database in memory, so a stage that goes on to write its database reads the SPEF instead.
# EXTRACT_DB and EXTRACT_SPEF name the files.

source flow/scripts/settings.tcl
read_db $::env(EXTRACT_DB)
# one RC set in the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
