# Layout figures against the specification's targets

# Read the level's database
set level $::env(FIGURES_LEVEL)
if {$level ni {slice top}} {
  error "FIGURES_LEVEL is $level, not slice or top"
}
set design tbr_$level
set odb $::env(FIGURES_ODB)
set label "layout figures $design"
if {![file isfile $odb]} {
  error "$label: $odb does not exist"
}
puts "$label: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $design} {
  error "$label: $odb holds [$block getName], not $design"
}

# Keep each figure as a row: item, figure, target, verdict
set rows {}
proc record {item figure target verdict} {
  global rows label
  lappend rows [list $item $figure $target $verdict]
  if {$target eq ""} {
    puts "$label: $item: $figure $verdict"
  } else {
    puts "$label: $item: $figure ($target) $verdict"
  }
}

# Run one part, so that a part that cannot run fails alone
proc part {item body} {
  if {[catch {uplevel 1 $body} message]} {
    record $item "cannot run: $message" "" FAIL
  }
}

# Convert database units to microns
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Sort the instances: standard cells without fill and decap, and macros
set cells {}
set macros {}
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    lappend cells $inst
  }
}
puts "$label: [llength $cells] standard cells, [llength $macros] macros, $spacers fill and decap cells left out"

# Utilization: standard cells over the core less the macros
# The specification plans 46% for a slice. It is no bound, so only a slice outside 40 to 52% fails.
part utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + [um $width] * [um $height]}]
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0} {
    error "the macros cover the core"
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set figure [format "%.1f %% (%.0f of %.0f um2)" $utilization $cell_area $free_area]
  if {$level eq "slice"} {
    set verdict [expr {$utilization >= 40.0 && $utilization <= 52.0 ? "PASS" : "FAIL"}]
    record utilization $figure "46 %, fails outside 40 to 52 %" $verdict
  } else {
    record utilization $figure "no target at the top" INFO
  }
}

# SLVT share of the logic cells (taps left out, since they hold no logic)
part "SLVT share" {
  set logic 0
  set slvt 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$logic == 0} {
    error "no logic cells"
  }
  set share [expr {100.0 * $slvt / $logic}]
  record "SLVT share" [format "%.1f %% (%d of %d cells)" $share $slvt $logic] "at most 32 %" \
    [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
}

# Channels between the slices, west to east
if {$level eq "top"} {
  part channels {
    set slices {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "tbr_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
    if {[llength $slices] != 4} {
      error "expected four tbr_slice instances, found [llength $slices]"
    }
    set slices [lsort -integer -index 0 $slices]
    for {set index 0} {$index < 3} {incr index} {
      lassign [lindex $slices $index] west_min west_max west_name
      lassign [lindex $slices [expr {$index + 1}]] east_min east_max east_name
      set gap [um [expr {$east_min - $west_max}]]
      record "channel $west_name to $east_name" [format "%.3f um" $gap] "at most 12 um" \
        [expr {$gap >= 0.0 && $gap <= 12.0 ? "PASS" : "FAIL"}]
    }
  }
}

# M7 blockages kept for the sample buses: full-height stripes over a third of the width
if {$level eq "top"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set stripes {}
  part "M7 blockages" {
    set short 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $m7 || [$obstruction getInstance] ne "NULL"} {
        continue
      }
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        incr short
        continue
      }
      lappend stripes [list [expr {max([$box xMin], [$die xMin])}] [expr {min([$box xMax], [$die xMax])}]]
    }

    # Add up the stripes' union along x
    set covered 0
    set reach [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
      lassign $stripe x0 x1
      set x0 [expr {max($x0, $reach)}]
      if {$x1 > $x0} {
        incr covered [expr {$x1 - $x0}]
        set reach $x1
      }
    }
    set share [expr {100.0 * $covered / [$die dx]}]
    set figure [format "%.2f %% of %.3f um in %d stripes" $share [um [$die dx]] [llength $stripes]]
    if {$short > 0} {
      append figure ", $short short of the die's height"
    }
    record "M7 blockages" $figure "at least 33.33 %, full height" \
      [expr {3 * $covered >= [$die dx] && $short == 0 ? "PASS" : "FAIL"}]
  }

  # Look for signal wires and vias on M7 inside the stripes
  part "M7 signal wires in blockages" {
    set routed 0
    set inside {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr routed
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
          set box [$shape cget -shape]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getVia]
            }
            if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
              continue
            }
          } elseif {[$box getTechLayer] ne $m7} {
            continue
          }
          foreach stripe $stripes {
            lassign $stripe x0 x1
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
              lappend inside [$net getName]
              break
            }
          }
        }
      }
    }
    if {$routed == 0} {
      record "M7 signal wires in blockages" "the database has no wires, so none were checked" \
        "routed database" FAIL
    } else {
      set inside [lsort -unique $inside]
      set figure "[llength $inside] nets of $routed routed"
      if {[llength $inside]} {
        append figure ": [join [lrange $inside 0 4] {, }]"
      }
      record "M7 signal wires in blockages" $figure "none" [expr {[llength $inside] ? "FAIL" : "PASS"}]
    }
  }
}

# Clock tree: follow each clock port through buffers, inverters and clock gates to its sinks.
# A sink whose path holds no buffer or inverter hangs on the port's own net, so no tree was built.
set clock_ports [expr {$level eq "top" ? {core_clk reg_clk} : {core_clk}}]
set tree_built 1
proc follow {net depth} {
  global visited sinks
  if {[info exists visited([$net getName])]} {
    return
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {![$master isBlock] && [string match ICG* [$master getName]] && [llength $outputs] == 1} {
      follow [lindex $outputs 0] $depth
    } elseif {![$master isBlock] && $inputs == 1 && [llength $outputs] == 1} {
      follow [lindex $outputs 0] [expr {$depth + 1}]
    } elseif {![$master isBlock] && $inputs == 1 && [llength $outputs] == 0} {
      # Skip the tree builder's dummy loads, which drive nothing
      continue
    } else {
      lappend sinks($depth) $iterm
    }
  }
}
part "clock tree" {
  foreach port $clock_ports {
    array unset visited
    array unset sinks
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no connected port $port"
    }
    follow [$bterm getNet] 0
    set total 0
    foreach depth [array names sinks] {
      incr total [llength $sinks($depth)]
    }
    set bare [expr {[info exists sinks(0)] ? [llength $sinks(0)] : 0}]
    if {$total == 0} {
      set tree_built 0
      record "clock tree $port" "the port reaches no sink" "a built tree" FAIL
    } elseif {$bare > 0} {
      set tree_built 0
      record "clock tree $port" "no tree: $bare of $total sinks with no buffer from the port" \
        "a built tree" FAIL
    } else {
      set deepest [tcl::mathfunc::max {*}[array names sinks]]
      record "clock tree $port" "$total sinks, 1 to $deepest buffers or inverters deep" "a built tree" PASS
    }
  }
}

# Insertion delay and skew at SS, after the tree only
if {$tree_built} {
  part "clock timing" {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libs {}
    foreach vt {L R SL} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libs $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
      }
    }
    set macro_masters {}
    foreach inst $macros {
      lappend macro_masters [[$inst getMaster] getName]
    }
    foreach name [lsort -unique $macro_masters] {
      if {$name eq "tbr_slice"} {
        lappend libs $::env(FIGURES_SLICE_VIEWS)/tbr_slice_slow.lib
      } else {
        lappend libs $nldm/$name.lib
      }
    }
    foreach lib $libs {
      if {![file isfile $lib]} {
        error "$lib does not exist"
      }
    }
    puts "$label: reading [llength $libs] Liberty files at SS"
    suppress_message STA 1212
    foreach lib $libs {
      read_liberty $lib
    }

    # Extract the routed wires, or estimate them from placement before routing
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      puts "$label: extracting parasitics from the routed wires"
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
      set spef $::env(FIGURES_BUILD)/$design.spef
      write_spef $spef
      read_spef $spef
    } else {
      puts "$label: no routed wires, so parasitics are estimated from placement"
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    puts "$label: reading $::env(FIGURES_SDC)"
    read_sdc $::env(FIGURES_SDC)
    set_propagated_clock [all_clocks]

    # Gather each clock's sinks by kind: registers, SRAMs and slices
    set pins [all_registers -clock_pins]
    if {$level eq "top"} {
      foreach pin [get_pins -quiet */core_clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "tbr_slice" && $pin ni $pins} {
          lappend pins $pin
        }
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      array unset latency
      set unreached 0
      foreach pin $pins {
        if {[lsearch -exact [lmap each [get_property $pin clocks] {get_name $each}] $name] < 0} {
          continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "tbr_slice"} {
          set kind slices
        } elseif {[string match fakeram* $master]} {
          set kind SRAMs
        } else {
          set kind registers
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          incr unreached
          continue
        }
        lappend latency($kind) $arrival
      }
      set all {}
      foreach kind {registers SRAMs slices} {
        if {![info exists latency($kind)]} {
          continue
        }
        set values $latency($kind)
        lappend all {*}$values
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        record "clock $name to $kind" \
          [format "%d pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
            [llength $values] $low $high $mean [expr {$high - $low}]] "reported" INFO
      }
      if {$unreached > 0 || ![llength $all]} {
        record "clock $name" "$unreached sink pins without an arrival, [llength $all] with one" "every sink reached" FAIL
      } else {
        record "clock $name skew" [format "%.1f ps over %d pins" \
          [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]] "reported" INFO
      }
    }
  }
} else {
  record "clock timing" "not measured, since the clock tree is missing" "after the tree" FAIL
}

# IR drop split between the levels, from sign-off's reports
package require json
proc ir_drop {design report} {
  if {![file isfile $report]} {
    error "$report does not exist"
  }
  set stream [open $report r]
  set data [json::json2dict [read $stream]]
  close $stream
  if {[dict get $data top] ne $design} {
    error "$report is of [dict get $data top], not $design"
  }
  if {![dict exists $data checks ir figures ir_drop_pct value]} {
    set status [expr {[dict exists $data checks ir status] ? [dict get $data checks ir status] : "not run"}]
    error "$report has no ir_drop_pct figure (ir: $status)"
  }
  return [dict get $data checks ir figures ir_drop_pct value]
}
part "IR drop tbr_slice" {
  set slice_drop [ir_drop tbr_slice $::env(FIGURES_SLICE_IR)]
  record "IR drop tbr_slice" [format "%.3f %%" $slice_drop] "at most 0.75 %" \
    [expr {$slice_drop <= 0.75 ? "PASS" : "FAIL"}]
}
if {$level eq "top"} {
  part "IR drop tbr_top" {
    set top_drop [ir_drop tbr_top $::env(FIGURES_TOP_IR)]
    record "IR drop tbr_top" [format "%.3f %%" $top_drop] "at most 2.25 %" \
      [expr {$top_drop <= 2.25 ? "PASS" : "FAIL"}]
  }
  part "IR drop added" {
    if {![info exists slice_drop] || ![info exists top_drop]} {
      error "a level's figure is missing"
    }
    set sum [expr {$slice_drop + $top_drop}]
    record "IR drop added" [format "%.3f %%" $sum] "at most 3 %" [expr {$sum <= 3.0 ? "PASS" : "FAIL"}]
  }
}

# Print the table and the verdict
set failed 0
puts ""
puts "$label ($odb)"
puts [format "%-32s %-72s %-32s %s" item figure target verdict]
foreach row $rows {
  lassign $row item figure target verdict
  puts [format "%-32s %-72s %-32s %s" $item $figure $target $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
if {$failed} {
  puts "LAYOUT FIGURES $design FAIL: $failed of [llength $rows] items failed"
  exit 1
}
puts "LAYOUT FIGURES $design PASS"
exit 0
