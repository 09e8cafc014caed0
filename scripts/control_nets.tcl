# Buffer trees of the reset and scan enable nets: structure, polarity, fanout, latency, slew and reset timing
# usage: CONTROL_DB=... CONTROL_MODE=func|shift CONTROL_REPORT=... [CONTROL_SPEF=...] [CONTROL_NETS=...] \
#        openroad -exit scripts/control_nets.tcl

source flow/settings.tcl
source scripts/parasitics.tcl

foreach name {CONTROL_DB CONTROL_MODE CONTROL_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(CONTROL_MODE)
set report_file $::env(CONTROL_REPORT)

# scan_en is held at 0 in functional mode, so it is timed in shift, where the
# ring's reset select follows it.
set mode_nets {func {rst_dsp_sync_n rst_afe_sync_n rst_ring_sync_n} shift {scan_en rst_ring_sync_n}}
if {![dict exists $mode_nets $mode]} {
  puts "FAIL: no control nets for mode $mode"
  exit 1
}
set net_names [dict get $mode_nets $mode]
if {[info exists ::env(CONTROL_NETS)]} {
  set net_names $::env(CONTROL_NETS)
}

read_liberty $cell_lib(slow)
foreach master $sram_masters {
  read_liberty [sram_lib $master slow]
}
read_db $::env(CONTROL_DB)
set block [ord::get_db_block]

# Clocks are propagated once the clock tree is in, and ideal before.
set ::clock_tree_built [expr {[$block findInst clk_dsp_trunk_0] ne "NULL"}]
source sdc/sonora_$mode.sdc

# Parasitics
set given [expr {[info exists ::env(CONTROL_SPEF)] ? $::env(CONTROL_SPEF) : ""}]
set spef [file rootname $report_file].spef
set parasitics [load_parasitics slow $given $spef]
if {[string match extracted* $parasitics]} {
  append parasitics ", $spef"
}

set unannotated [dict create]
if {$parasitics ne "placement estimate"} {
  set listing [file rootname $report_file].unannotated
  report_parasitic_annotation -report_unannotated > $listing
  set input [open $listing r]
  foreach line [split [read $input] \n] {
    if {[string trim $line] ne "" && ![string match "Found *" $line]} {
      dict set unannotated [string map {\\ ""} [string trim $line]] 1
    }
  }
  close $input
}

proc cell_kind {cell} {
  set name [get_property $cell ref_name]
  if {![dict exists $::cell_kinds $name]} {
    set library_cell [get_property $cell liberty_cell]
    set kind other
    if {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}
set cell_kinds [dict create]

proc output_of {cell} {
  return [get_pins -of_objects $cell -filter "direction==output"]
}

# Loads of a net that count against the fanout: antenna diodes have no output.
proc fanout_of {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[output_of [get_cells -of_objects $pin]] ne ""} {
      incr count
    }
  }
  return $count
}

# An inverter is a stage of the tree when it closes a pair, or when it
# drives another inverter or the reset or scan enable pin of a register.
# Any other inverter is logic and ends the tree like a gate.
proc opens_pair {cell} {
  set below [get_nets -quiet -of_objects [output_of $cell]]
  if {$below eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $below -filter "direction==input"] {
    if {[cell_kind [get_cells -of_objects $pin]] eq "inverter" || [dict exists $::async_pins [get_full_name $pin]]
        || [get_property $pin lib_pin_name] eq "SCE"} {
      return 1
    }
  }
  return 0
}

# Tree below a net, through buffers, delay cells and inverter pairs: its
# sinks with their depth and the inverters passed, its stages by depth, every
# pin on it, and every net with its fanout. A pair counts as one level.
proc walk_tree {net} {
  set sinks {}
  set stages {}
  set pins {}
  set nets {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth inverted
    lappend nets [list [get_full_name $net] [fanout_of $net]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set kind [cell_kind $cell]
      if {$kind eq "inverter" && ($inverted % 2 == 1 || [opens_pair $cell])} {
        set below_inverted [expr {$inverted + 1}]
        set below_depth [expr {$depth + $inverted % 2}]
      } elseif {$kind eq "buffer"} {
        set below_inverted $inverted
        set below_depth [expr {$depth + 1}]
      } else {
        lappend sinks [list $pin $depth $inverted]
        continue
      }
      set output [output_of $cell]
      lappend stages [list [get_property $cell ref_name] [expr {$depth + 1}] $kind]
      lappend pins $output
      set below [get_nets -quiet -of_objects $output]
      if {$below ne ""} {
        lappend queue [list $below $below_depth $below_inverted]
      }
    }
  }
  return [list $sinks $stages $pins $nets]
}

# Latest arrival of an edge at a pin over all its path tags. The pin property
# reads -INF at a port whose input delay has a reference pin.
proc latest_arrival {pin edge} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {[finite $time] && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Worst of a property over pins, as {value pin}, or empty
proc worst_of {pins property lowest} {
  set worst {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![finite $value]} {
      continue
    }
    if {$worst eq "" || ($lowest ? $value < [lindex $worst 0] : $value > [lindex $worst 0])} {
      set worst [list $value [get_full_name $pin]]
    }
  }
  return $worst
}

set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

set lines [list "mode $mode corner slow parasitics \{$parasitics\} database $::env(CONTROL_DB)"]
set failures {}
foreach net_name $net_names {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    lappend failures "$net_name: net not found"
    continue
  }

  # Root: the port, or the net's driver
  set root [sta::find_pin $net_name]
  if {$root eq "NULL" || $root eq ""} {
    set root [get_pins -quiet -of_objects $net -filter "direction==output"]
  }
  if {[llength $root] != 1} {
    lappend failures "$net_name: no single driver"
    continue
  }
  lassign [walk_tree $net] sinks stages pins nets
  if {[llength $sinks] == 0} {
    lappend failures "$net_name: no sinks"
    continue
  }
  # A leaf kept empty for spare cells drives no pin, and its net has no wire
  # to annotate.
  set missing {}
  foreach pin [concat [list $root] $pins] {
    if {[dict exists $unannotated [string map {\\ ""} [get_full_name $pin]]]} {
      set net_of_pin [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "output" && ($net_of_pin eq ""
          || [llength [get_pins -quiet -of_objects $net_of_pin -filter "direction==input"]] == 0)} {
        continue
      }
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    lappend failures "$net_name: [llength $missing] pins without parasitics, first [lindex $missing 0]"
  }
  lappend lines "" "net $net_name root [get_full_name $root]"

  # Structure
  set depths [lmap sink $sinks {lindex $sink 1}]
  lappend lines [format "  sinks %d, of them %d register resets" [llength $sinks] \
    [llength [lsearch -all [lmap sink $sinks {dict exists $async_pins [get_full_name [lindex $sink 0]]}] 1]]]
  set buffers [lsearch -all -inline -index 2 $stages buffer]
  set inverters [lsearch -all -inline -index 2 $stages inverter]
  lappend lines [format "  levels %d to %d, buffers %d%s" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [llength $buffers] [expr {[llength $inverters] ? ", inverters [llength $inverters]" : ""}]]
  set by_level [dict create]
  foreach stage $stages {
    lassign $stage cell depth
    dict set by_level $depth $cell [expr {[dict exists $by_level $depth $cell] ? [dict get $by_level $depth $cell] + 1 : 1}]
  }
  foreach depth [lsort -integer [dict keys $by_level]] {
    set counts [dict get $by_level $depth]
    lappend lines "  level $depth: [join [lmap cell [lsort [dict keys $counts]] {format "%d %s" [dict get $counts $cell] $cell}] {, }]"
  }

  # Polarity and fanout
  set odd [lmap sink $sinks {expr {[lindex $sink 2] % 2 ? $sink : [continue]}}]
  if {[llength $odd] > 0} {
    lappend failures [format "%s: %d sinks behind an odd number of inverters, first %s" $net_name [llength $odd] \
      [get_full_name [lindex $odd 0 0]]]
  }
  set crowded [lsort -integer -decreasing -index 1 [lmap item $nets {
    expr {[lindex $item 1] > $::control_fanout ? $item : [continue]}
  }]]
  if {[llength $crowded] > 0} {
    lappend failures [format "%s: %d tree nets over the fanout of %d, worst %s with %d loads" $net_name \
      [llength $crowded] $::control_fanout {*}[lindex $crowded 0]]
  }

  # Latency from the root, the later of the two edges at each sink
  # Arrivals are searched before the vertices are read.
  sta::worst_slack_cmd max
  set starts [lmap edge {rise fall} {latest_arrival $root $edge}]
  set latencies {}
  foreach sink $sinks {
    set pin [lindex $sink 0]
    set latency {}
    foreach edge {rise fall} start $starts {
      set end [latest_arrival $pin $edge]
      if {$start ne "" && $end ne "" && ($latency eq "" || $end - $start > [lindex $latency 0])} {
        set latency [list [expr {$end - $start}] [get_full_name $pin] [lindex $sink 1]]
      }
    }
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {[llength $latencies] == 0} {
    lappend failures "$net_name: no arrival at any sink"
  } else {
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    lappend lines [format "  latency %.3f to %.3f ns, spread %.3f ns, %d sinks timed, latest %s" \
      $earliest $latest [expr {$latest - $earliest}] [llength $latencies] $latest_pin]
    set depth [tcl::mathfunc::max {*}$depths]
    set deepest [lmap latency $latencies {expr {[lindex $latency 2] == $depth ? [lindex $latency 0] : [continue]}}]
    lappend lines [format "  latency at level %d, %d sinks: %.3f to %.3f ns, spread %.3f ns" $depth [llength $deepest] \
      [lindex $deepest 0] [lindex $deepest end] [expr {[lindex $deepest end] - [lindex $deepest 0]}]]
  }

  # Slew
  set slew [worst_of [concat [list $root] $pins] slew_max 0]
  if {$slew eq ""} {
    lappend failures "$net_name: no slew"
  } else {
    lappend lines [format "  worst slew %.3f ns at %s" {*}$slew]
  }

  # Reset nets end in recovery and removal checks, scan_en in setup and hold.
  set checked {}
  foreach sink $sinks {
    set name [get_full_name [lindex $sink 0]]
    if {[dict exists $async_pins $name]} {
      lappend checked [lindex $sink 0]
    }
  }
  set checks {recovery removal}
  if {[llength $checked] == 0} {
    set checks {setup hold}
    foreach sink $sinks {
      if {[dict exists $data_pins [get_full_name [lindex $sink 0]]]} {
        lappend checked [lindex $sink 0]
      }
    }
  }
  foreach check $checks property {slack_max slack_min} {
    set worst [worst_of $checked $property 1]
    if {$worst eq ""} {
      lappend failures "$net_name: no $check slack at its sinks"
    } else {
      lappend lines [format "  worst %s slack %.3f ns at %s" $check {*}$worst]
    }
  }
}

set report [open $report_file w]
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
