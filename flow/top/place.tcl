# tbr_top placement

set tbr_stage_input $::env(TBR_BUILD)/4_scan.odb
source $::env(TBR_REPO)/flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(TBR_BUILD)/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port but the clock, so that each port drives or is driven by one cell
buffer_ports

# Fence the south strip for the decoder ports' buffers, and keep every other cell out of it
set core [$block getCoreArea]
set slice_y [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbr_slice"} {
    set slice_y [expr {min($slice_y, [[$inst getBBox] yMin])}]
  }
}
set south_region [odb::dbRegion_create $block south_strip]
$south_region setRegionType EXCLUSIVE
odb::dbBox_create $south_region [$core xMin] [$core yMin] [$core xMax] $slice_y
set south_group [odb::dbGroup_create $south_region south_strip]
set south_buffers 0
foreach term [$block getBTerms] {
  if {![regexp {^dec[0-3]_} [$term getName]]} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      $south_group addInst $inst
      incr south_buffers
    }
  }
}
puts "south strip: $south_buffers decoder port buffers"

# Place globally, timing and routability driven
# Without routability, the tree stage's clock nets and delay cells in the gather left 12,892
# overflow after ten congestion iterations of global route; with it, 3,084.
global_placement -timing_driven -routability_driven -density $::env(TBR_PLACE_DENSITY)

# Repair slew, capacitance and fanout, then legalize. The scan enable and test mode are freed
# from their case analysis first, since repair skips a constant net. The scan enable drives every
# SE pin, and test_mode runs 400 um to slice 3, where it reached 1.3 ns unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(TBR_REPAIR_MARGIN) -cap_margin $::env(TBR_REPAIR_MARGIN)
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at SS and hold at FF, with ideal clocks
estimate_parasitics -placement
foreach {scene delay} {slow max fast min} {
  puts [format "worst %s slack at %s: %.1f ps, total negative %.1f ps" $delay $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/5_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  > $reports/5_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

# Measure utilization as the project defines it, for the core and for the north strip alone.
# The strip starts at the slices' north edge.
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbr_slice"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set strip_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [expr {[$core yMax] - $strip_bottom}]]}]
set cell_area 0
set strip_cell_area 0
set macro_area 0
set strip_macro_area 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  set in_strip [expr {[$box yMin] >= $strip_bottom}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$in_strip} {
      set strip_macro_area [expr {$strip_macro_area + $area}]
    }
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$in_strip} {
    set strip_cell_area [expr {$strip_cell_area + $area}]
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts [format "north strip utilization %.1f%% (%.0f um2 of cells over %.0f um2 less %.0f um2 of SRAMs)" \
  [expr {100.0 * $strip_cell_area / ($strip_area - $strip_macro_area)}] $strip_cell_area $strip_area \
  $strip_macro_area]
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]

write_db $::env(TBR_BUILD)/5_place.odb

# Save a small picture of the placement, with the cell density as a heat map
set ::tbr_picture $reports/5_place.png
gui::show {
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls {Shape Types/Pins} visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -width 900 $::tbr_picture
} false
