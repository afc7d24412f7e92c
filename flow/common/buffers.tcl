# Hold buffer placement

# Move each buffer of the pattern that lies farther than reach from the mean of the pins it connects
# to that mean, and put it in the group of a fenced region that the mean lies in, before
# legalization. On the top's decoder paths, legalization had moved the buffers out of the south
# strip's fence to the slice's far edge, 160 um from the path, and the wires to them added 400 ps
# at SS.
proc tbr_pull_buffers {pattern reach} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $reach]
    set core [$block getCoreArea]
    set fences {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[$region getRegionType] ne "EXCLUSIVE" || [llength $groups] == 0} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set moved 0
    set fenced 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend points [list $x $y]
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set mean_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set mean_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]

        # Hold the mean inside the core, since a port's pin lies on the die's edge below the rows
        set mean_x [expr {min(max($mean_x, [$core xMin]), [$core xMax] - 1)}]
        set mean_y [expr {min(max($mean_y, [$core yMin]), [$core yMax] - 1)}]
        lassign [$inst getLocation] x y
        if {abs($x - $mean_x) + abs($y - $mean_y) > $limit} {
            $inst setLocation $mean_x $mean_y
            incr moved
        }
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$mean_x >= $x0 && $mean_x < $x1 && $mean_y >= $y0 && $mean_y < $y1} {
                $group addInst $inst
                incr fenced
                break
            }
        }
    }
    puts "moved $moved buffers named $pattern to their pins, and put $fenced in the fence they lie in"
}

# Repair hold at FF. A level that names TBR_HOLD_BUFFERS repairs hold with those cells alone,
# with every plain buffer kept out for that step.
proc tbr_repair_hold {margin buffer_percent} {
    if {![info exists ::env(TBR_HOLD_BUFFERS)]} {
        repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
        return
    }
    set plain [get_lib_cells BUFx*]
    set hold [get_lib_cells $::env(TBR_HOLD_BUFFERS)]
    set_dont_use $plain
    unset_dont_use $hold
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    unset_dont_use $plain
    set_dont_use $hold
}
