# Parasitics of the routed level

set ::clock_tree_built 1
set tbr_stage_input $::env(TBR_BUILD)/9_route.odb
source $::env(TBR_REPO)/flow/common/load.tcl

# Extract in a session of its own, since extraction drops the router's patches from the database
# The platform has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TBR_BUILD)/9_route.spef
