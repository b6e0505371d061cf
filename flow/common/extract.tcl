source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extraction as the final report runs it. The kit's rules hold one process
# corner, so the one SPEF serves the slow, typical and fast views alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
