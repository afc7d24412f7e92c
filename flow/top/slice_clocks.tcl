# Slice clock chains

# Each slice's clock pin is driven from the clock port through a buffer chain of its own, since a
# tap on the register tree came up to 212 ps late: no net near the outer slices was early enough,
# and the tap's added load slowed its driver. The pin must arrive the slice's own insertion ahead
# of the top's registers. The outer chains cannot arrive that early, so the register tree gets
# delay buffers at its root until they can, and the inner chains get delay buffers at their pins.
# The tree must be timed with propagated clocks first.

proc tbr_place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return [list $inst $net]
}

# Put a pad of the master between a slice pin and the net that drives it, and return {pad net}
proc tbr_add_pad {pin previous name master x y} {
    $pin disconnect
    lassign [tbr_place_clock_buffer $name $master $x $y] buffer net
    [$buffer findITerm A] connect $previous
    $pin connect $net
    return [list $buffer $net]
}

# The pin's arrival at SS with a pad of the master added, which is then taken away again
proc tbr_pad_arrival {pin previous name master x y} {
    lassign [tbr_add_pad $pin $previous "${name}_clock_delay_trial" $master $x $y] buffer net
    estimate_parasitics -placement
    set later [tbr_pin_arrival $pin]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $previous
    return $later
}

proc tbr_pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "no clock arrival at [[$iterm getInst] getName]"
    }
    return $arrival
}

# Mean arrival at SS over the clock pins of the registers of one clock
proc tbr_register_mean {clock} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc tbr_drive_slice_clocks {detached} {
    set db [ord::get_db]
    set step_master [$db findMaster $::env(TBR_CTS_ROOT_BUFFER)]
    set step [ord::microns_to_dbu $::env(TBR_SLICE_TRUNK_STEP)]
    set insertion $::env(TBR_SLICE_INSERTION)

    # Space each chain's buffers evenly from the port to the pin
    set root [lindex [lindex $detached 0] 1]
    set port [lindex [$root getBTerms] 0]
    lassign [$port getFirstPinLocation] found port_x port_y
    set tree_loads [$root getITerms]
    set chain_ends {}
    foreach item $detached {
        lassign $item inst root
        set name [$inst getName]
        set pin [$inst findITerm core_clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
        set stages [expr {max(1, int(ceil(double($length) / $step)))}]
        set previous $root
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / $stages}]
            lassign [tbr_place_clock_buffer "${name}_clock_trunk_$stage" $step_master \
                [expr {$port_x + $fraction * ($pin_x - $port_x)}] [expr {$port_y + $fraction * ($pin_y - $port_y)}]] buffer net
            [$buffer findITerm A] connect $previous
            set previous $net
        }
        $pin connect $previous
        lappend chain_ends [list $inst $pin $previous $pin_x $pin_y]
        puts [format "%s core_clk after %d buffers over %.1f um" $name $stages [ord::dbu_to_microns $length]]
    }

    # Delay the register tree at its root until the latest chain is early enough
    set register_mean [tbr_register_mean core_clk]
    set latest 0
    foreach end $chain_ends {
        set latest [expr {max($latest, [tbr_pin_arrival [lindex $end 1]])}]
    }
    puts [format "registers at %.1f ps on average at SS, latest slice pin at %.1f ps" $register_mean $latest]
    set delays 0
    while {$register_mean - $insertion < $latest} {
        if {$delays == 8} {
            error "eight delay buffers at the root left the registers too early for the slices"
        }
        incr delays
        lassign [tbr_place_clock_buffer "core_clk_root_delay_$delays" $step_master $port_x $port_y] buffer net
        foreach iterm $tree_loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        set tree_loads [list [$buffer findITerm A]]
        set later [tbr_register_mean core_clk]
        puts [format "root delay buffer %d: registers at %.1f ps" $delays $later]
        set register_mean $later
    }
    set target [expr {$register_mean - $insertion}]
    puts [format "registers at %.1f ps on average at SS, so the slices' pins are wanted at %.1f ps" \
        $register_mean $target]

    # Pad each pin with BUFx4 stages while they keep it at or before the target, then add the one
    # pad of any size that brings it nearest the target, since one BUFx4 stage moves a pin by
    # about 35 ps.
    set step_pad [$db findMaster [lindex $::env(TBR_CTS_BUFFERS) 0]]
    set pad_masters [lmap name $::env(TBR_SLICE_PAD_BUFFERS) {$db findMaster $name}]
    foreach end $chain_ends {
        lassign $end inst pin previous pin_x pin_y
        set name [$inst getName]
        set arrival [tbr_pin_arrival $pin]
        set count 0
        while {$arrival < $target} {
            set later [tbr_pad_arrival $pin $previous $name $step_pad $pin_x $pin_y]
            if {$later <= $target} {
                incr count
                set previous [lindex [tbr_add_pad $pin $previous "${name}_clock_delay_$count" $step_pad $pin_x $pin_y] 1]
                set arrival $later
                continue
            }

            # Last pad: the size nearest the target, if any comes nearer than no pad
            set best ""
            set best_arrival $arrival
            if {abs($later - $target) < abs($arrival - $target)} {
                set best $step_pad
                set best_arrival $later
            }
            foreach master $pad_masters {
                if {$master eq $step_pad} {
                    continue
                }
                set later [tbr_pad_arrival $pin $previous $name $master $pin_x $pin_y]
                if {abs($later - $target) < abs($best_arrival - $target)} {
                    set best $master
                    set best_arrival $later
                }
            }
            if {$best ne ""} {
                incr count
                tbr_add_pad $pin $previous "${name}_clock_delay_$count" $best $pin_x $pin_y
            }
            break
        }
        estimate_parasitics -placement
        set arrival [tbr_pin_arrival $pin]
        puts [format "%s core_clk with %d delay buffers: %.1f ps at SS, %.1f ps from the target" $name $count \
            $arrival [expr {$arrival - $target}]]
    }
}
