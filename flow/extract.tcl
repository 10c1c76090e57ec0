source flow/setup.tcl
read_db $results/$::env(STAGE).odb
set ::clock_tree_built 1
read_flow_sdc

# EXTRACTION
# This session writes no database, since extraction drops the router's patches from it.
# ASAP7 has one set of extraction rules, so the one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(STAGE).spef

# TIMING ON EXTRACTED WIRES
# The extraction annotates the first corner only, so the file is read back for all.
read_spef $results/$::env(STAGE).spef
source flow/report.tcl
