source [file dirname [info script]]/corners.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# Reads EXTRACT_DB and writes its parasitics to EXTRACT_SPEF, and writes no database, since extraction
# drops the router's patches from a database written in the same session.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
