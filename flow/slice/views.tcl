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

# Read the final stage's extraction for this corner, or estimate wires from placement on the
# clock tree stage. An extraction in this session would annotate only its own corner, not the
# timing scene: a view of 10d6ed6 written that way had 31,877 of its drivers unannotated and
# output arcs up to 176 ps short.
if {$stage eq "10_final"} {
    read_spef -corner $corner $::env(TBR_BUILD)/10_final.spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# Write the timing view of this corner alone
write_timing_model -scene $corner -library_name tbr_slice_$corner -cell_name tbr_slice $views/tbr_slice_$corner.lib

# Write the LEF and copy the layout and parasitics once, with the slow view
if {$corner eq "slow" && $stage eq "10_final"} {
    write_abstract_lef -bloat_occupied_layers $views/tbr_slice.lef
    file copy -force $::env(TBR_BUILD)/tbr_slice.gds $views/tbr_slice.gds
    file copy -force $::env(TBR_BUILD)/10_final.spef $views/tbr_slice.spef
}
