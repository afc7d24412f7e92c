# Layout faults for the layout figures check

set level $::env(FAULT_LEVEL)
set output $::env(FAULT_OUTPUT)
puts "layout faults tbr_$level: reading $::env(FAULT_ODB)"
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap cells to their SLVT twins until two in five are SLVT
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    lappend logic $inst
  }
}
set wanted [expr {[llength $logic] * 2 / 5}]
set slvt 0
foreach inst $logic {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set swapped 0
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "layout faults tbr_$level: $swapped cells swapped to SLVT, $slvt of [llength $logic] now SLVT"

if {$level eq "slice"} {
  # Narrow the core to its west half, which lifts the utilization far above 52%
  set core [$block getCoreArea]
  set half [expr {[$core xMin] + [$core dx] / 2}]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $half [$core yMax]]
  puts "layout faults tbr_slice: core narrowed to [expr {double($half - [$core xMin]) / $dbu}] um"
} else {
  # Move the second slice 4 um east, which widens its west channel to about 16 um
  set slice [$block findInst u_slice1]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x + 4 * $dbu}] $y
  $slice setPlacementStatus FIRM
  puts "layout faults tbr_top: u_slice1 moved 4 um east"

  # Drop the first M7 stripe and cut the second to half the die's height
  set m7 [[ord::get_db_tech] findLayer M7]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      lappend stripes [list [[$obstruction getBBox] xMin] $obstruction]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  set first [lindex $stripes 0 1]
  set second [lindex $stripes 1 1]
  set box [$first getBBox]
  set wire_x [expr {([$box xMin] + [$box xMax]) / 2}]
  odb::dbObstruction_destroy $first
  set box [$second getBBox]
  set die [$block getDieArea]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [expr {[$die yMax] / 2}]
  odb::dbObstruction_destroy $second
  puts "layout faults tbr_top: first M7 stripe removed, second cut to half height"

  # Route one signal net on M7 through the third stripe
  set box [[lindex $stripes 2 1] getBBox]
  set wire_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [[$block findBTerm axi_awvalid] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m7 ROUTED
  $encoder addPoint $wire_x [expr {20 * $dbu}]
  $encoder addPoint $wire_x [expr {60 * $dbu}]
  $encoder end
  puts "layout faults tbr_top: [$net getName] given an M7 wire at x [expr {double($wire_x) / $dbu}] um"
}

write_db $output
puts "layout faults tbr_$level: wrote $output"
