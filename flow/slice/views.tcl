# tbr_slice hand-off views of one corner

# Leave the input driver out of the SDC, since write_timing_model would count it into every arc
set ::tbr_view_without_driver 1
set ::clock_tree_built 1
set stage $::env(TBR_VIEW_STAGE)
set tbr_stage_input $::env(TBR_BUILD)/$stage.odb
source $::env(TBR_REPO)/flow/common/load.tcl

set corner $::env(TBR_VIEW_CORNER)
set views $::env(TBR_VIEW_DIR)
file mkdir $views

# Extract the routed slice, or estimate wires from placement on the clock tree stage.
# The extraction is written and read back for the corner, since the timing scene takes no
# parasitics from the extraction's own corner: a view of 10d6ed6 written without this had
# 31,877 of its drivers unannotated and output arcs up to 176 ps short.
if {$stage eq "10_final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/tbr_slice_$corner.spef
    read_spef -corner $corner $views/tbr_slice_$corner.spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# Write the timing view of this corner alone
write_timing_model -scene $corner -library_name tbr_slice_$corner -cell_name tbr_slice $views/tbr_slice_$corner.lib

# Write the LEF and copy the layout once, with the slow view
if {$corner eq "slow" && $stage eq "10_final"} {
    write_abstract_lef -bloat_occupied_layers $views/tbr_slice.lef
    file copy -force $::env(TBR_BUILD)/tbr_slice.gds $views/tbr_slice.gds
}
