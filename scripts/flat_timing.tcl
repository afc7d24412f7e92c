# Flat timing across the hierarchy

# Pick the check of the corner: setup at SS, hold at FF
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$corner eq "SS"} {
  set check setup
  set side max
} elseif {$corner eq "FF"} {
  set check hold
  set side min
} else {
  error "FLAT_CORNER is $corner, not SS or FF"
}
set label "flat timing $mode $corner"
puts "$label: $check"

# Check the inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc $::env(FLAT_SDC)
foreach file [list $top_netlist $slice_netlist $sdc] {
  if {![file isfile $file]} {
    error "$label: $file does not exist"
  }
}
set parasitics [expr {!($top_spef eq "none" && $slice_spef eq "none")}]
if {$parasitics} {
  foreach file [list $top_spef $slice_spef] {
    if {![file isfile $file]} {
      error "$label: $file does not exist"
    }
  }
} else {
  puts "$label: no SPEF given, so no parasitics and ideal clocks: a development run, not a sign-off figure"
}

# List the Liberty files of the corner
# The SRAMs have a typical view only, which stands in at both corners.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libs $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256 fakeram7_128x64} {
  lappend libs $nldm/$macro.lib
}
foreach lib $libs {
  if {![file isfile $lib]} {
    error "$label: $lib does not exist"
  }
}

# Drop the condition on the clock gates' falling arc. With SE held high (shift mode) and propagated
# clocks it leaves no rising edge at GCLK, so the registers behind every gate would go untimed.
set mended_dir $::env(FLAT_BUILD)/liberty/$corner
file mkdir $mended_dir
set read_libs {}
foreach lib $libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib r]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "$label: no clock gate arc to mend in [file tail $lib]"
    }
    set lib $mended_dir/[file tail $lib]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend read_libs $lib
}

# Read the libraries and both netlists, and link the top
puts "$label: reading [llength $read_libs] Liberty files"
suppress_msg 1212
foreach lib $read_libs {
  read_liberty $lib
}
puts "$label: reading $top_netlist and $slice_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
link_design tbr_top

# Find the slice copies
set slices [lsort [lmap cell [get_cells -filter "ref_name == tbr_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "$label: expected four tbr_slice instances, found [llength $slices]"
}
puts "$label: linked tbr_top with [llength [get_cells -hierarchical *]] cells, slices [join $slices {, }]"

# Read the parasitics, each slice copy under its instance
proc read_parasitics {file args} {
  set stream [open $file r]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    error "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {$parasitics} {
  puts "$label: reading $top_spef"
  read_parasitics $top_spef
  foreach slice $slices {
    puts "$label: reading $slice_spef under $slice"
    read_parasitics $slice_spef -path $slice
  }
  report_parasitic_annotation
  set ::clock_tree_built 1
}

# Read the mode's constraints
puts "$label: reading $sdc"
read_sdc $sdc
if {$parasitics} {
  set_propagated_clock [all_clocks]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Count register clock pins that no clock reaches
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "$label: no clock at [get_full_name $pin]"
    }
  }
}
puts "$label: [llength $registers] register clock pins, $unclocked without a clock"

# Report the worst path and the totals
report_checks -path_delay $side -format full_clock_expanded -digits 3
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set violations [sta::endpoint_violation_count $side]

# Judge the session
set failures {}
if {$worst > 1e29} {
  lappend failures "no constrained $check path"
} elseif {$worst < 0} {
  lappend failures "negative $check slack"
}
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins without a clock"
}
set figures [format "worst %.1f ps, total %.1f ps, %d endpoints failing" \
  [expr {$worst * 1e12}] [expr {$total * 1e12}] $violations]
if {$worst > 1e29} {
  set figures "no path"
}
set note [expr {$parasitics ? "" : " (no parasitics)"}]
if {[llength $failures]} {
  puts "FLAT $mode $corner $check FAIL: $figures$note: [join $failures {; }]"
  exit 1
}
puts "FLAT $mode $corner $check PASS: $figures$note"
exit 0
