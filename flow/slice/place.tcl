# tbr_slice placement

set tbr_stage_input $::env(TBR_BUILD)/4_scan.odb
source $::env(TBR_REPO)/flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(TBR_BUILD)/reports
file mkdir $reports

# Stop on an unconstrained endpoint, an unclocked register or a loop
if {![check_setup -verbose]} {
    error "check_setup found endpoints or registers that the constraints leave out"
}

# Buffer every port but the clock, so that each port drives or is driven by one cell
buffer_ports

# Place globally, timing driven
global_placement -timing_driven -density $::env(TBR_PLACE_DENSITY)

# Give each constant input its own tie cell next to it, once the loads have places
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]] 0]

# Repair slew, capacitance and fanout, then legalize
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
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $reports/5_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    > $reports/5_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

# Measure utilization as the project defines it: standard cells over the core less the macros
set cell_area 0
set macro_area 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]

write_db $::env(TBR_BUILD)/5_place.odb

# Save a small picture of the placement, without the grid
save_image -width 500 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    $reports/5_place.png
