# Fill, netlist, DEF and picture of the routed level

set ::clock_tree_built 1
set tbr_stage_input $::env(TBR_BUILD)/9_repair.odb
source $::env(TBR_REPO)/flow/common/load.tcl

set reports $::env(TBR_BUILD)/reports

# Fill the rows and connect the fill's supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database and its views first, since extraction drops the router's patches
write_db $::env(TBR_BUILD)/10_final.odb
write_def $::env(TBR_BUILD)/10_final.def
write_verilog $::env(TBR_BUILD)/10_final.v

# Save a small picture of the routed level
save_image -width 500 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/10_final.png

# Report both corners on extracted parasitics, written and read back for each corner, since the
# timing scenes take none from the extraction's own corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TBR_BUILD)/10_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TBR_BUILD)/10_final.spef
}
report_parasitic_annotation
foreach {scene delay} {slow max fast min} {
    puts [format "worst %s slack at %s: %.1f ps, total negative %.1f ps" $delay $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $reports/10_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    > $reports/10_final_hold_fast.rpt
report_clock_skew -setup > $reports/10_final_skew.rpt
report_clock_skew -hold >> $reports/10_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_electrical.rpt
