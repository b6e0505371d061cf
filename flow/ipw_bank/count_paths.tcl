# Paths of a routed bank from the count unit's write-back registers, at the
# corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(IPW_PATHS_SOURCE)
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(IPW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef

report_worst_slack -max
report_worst_slack -min

set write_back [get_cells -quiet $::env(IPW_PATHS_FROM)]
puts "count_paths: [llength $write_back] registers"
report_checks -path_delay max -from $write_back -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -from $write_back -digits 1
