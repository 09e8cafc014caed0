# Clock arrivals at the register and SRAM clock pins, and clock-path slews, of one mode and corner
# usage: CLOCK_DB=... CLOCK_MODE=func|capture|shift CLOCK_CORNER=slow|typ|fast CLOCK_REPORT=... [CLOCK_SPEF=...] \
#        [CLOCK_SLEW_SCALE=...] openroad -exit scripts/clock_tree.tcl

source flow/settings.tcl
source scripts/parasitics.tcl

foreach name {CLOCK_DB CLOCK_MODE CLOCK_CORNER CLOCK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sram_corner_name $sram_corner($corner)

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner_name.lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
source sdc/sonora_$mode.sdc

# Parasitics
set given [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set parasitics [load_parasitics $corner $given [file rootname $::env(CLOCK_REPORT)].spef]

# Pins whose net the parasitics leave out, in whole or in part. Unconnected
# outputs are listed too, so only pins of the tree count.
set unannotated [dict create]
if {$parasitics ne "placement estimate"} {
  set listing [file rootname $::env(CLOCK_REPORT)].unannotated
  report_parasitic_annotation -report_unannotated > $listing
  set input [open $listing r]
  foreach line [split [read $input] \n] {
    if {[string trim $line] ne "" && ![string match "Found *" $line]} {
      dict set unannotated [string map {\\ ""} [string trim $line]] 1
    }
  }
  close $input
}

proc check_annotated {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[dict exists $::unannotated $name]} {
    puts "ERROR: the parasitics leave out the clock net at $name"
    exit 1
  }
}

# Sinks: every register and SRAM clock pin below the controller's output,
# found through buffers, inverters and clock gates. Each sink keeps the name
# of its branch: the clock gate above it, else its unit, and each SRAM pin
# its own.
proc clock_sinks {root clock} {
  set sinks {}
  set others {}
  set queue [list [list $root ""]]
  set ::gate_pins {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item pin gate
    # The tree builder's dummy loads leave their outputs unconnected, and a
    # leaf kept empty for spare cells drives no pin.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
      continue
    }
    check_annotated $pin
    foreach load $loads {
      check_annotated $load
      set load_clocks [lmap item [get_property $load clocks] {get_name $item}]
      set cell [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        if {$load_clocks ne [list $clock]} {
          lappend others [get_full_name $load]
        }
        lappend sinks [list $load [branch_of $cell $gate]]
      } elseif {$clock in $load_clocks} {
        set below $gate
        if {[string match *gcp* [get_property $cell ref_name]]} {
          set below [get_full_name $cell]
          lappend ::gate_pins $load
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend queue [list $output $below]
        }
      }
    }
  }
  if {[llength $others] > 0} {
    puts "ERROR: [llength $others] sinks of $clock also see another clock, first [lindex $others 0]"
    exit 1
  }
  return $sinks
}

proc branch_of {cell gate} {
  set name [get_full_name $cell]
  if {[string match RM_* [get_property $cell ref_name]]} {
    return "sram $name"
  }
  if {$gate ne ""} {
    return "gated $gate"
  }
  regexp {^([^.]+)\.} $name -> name
  return "flops $name"
}

# Each domain's tree starts at its controller's switch, or at the ring mux.
# The ring domain runs on scan_clk in test mode, and every domain shifts on it.
set roots {dsp u_occ_dsp.u_switch/X afe u_occ_afe.u_switch/X ring u_ring_mux.u_mux/X}
set domain_clocks [dict get {
  func {dsp clk_dsp afe clk_afe ring clk_ring}
  capture {dsp clk_dsp afe clk_afe ring scan_clk}
  shift {dsp scan_clk afe scan_clk ring scan_clk}
} $mode]

# The report is written only once every domain is measured.
set lines [list "mode $mode corner $corner parasitics \{$parasitics\}"]
set branch_lines [list [format "%-8s %-44s %6s %8s %8s %8s" clock branch sinks "min" "mean" "max"]]
foreach {domain root_name} $roots {
  set clock [dict get $domain_clocks $domain]
  # Layouts made before the controller change end in u_bypass.
  set root [get_pins -quiet [string map {u_switch u_bypass} $root_name]]
  if {$root eq ""} {
    set root [get_pins $root_name]
  }
  set sinks [clock_sinks $root $clock]
  set arrivals [lsort -real -index 0 [lmap sink $sinks {
    list [get_property [lindex $sink 0] arrival_max_rise] [get_full_name [lindex $sink 0]] [lindex $sink 1]
  }]]
  if {[llength $arrivals] == 0} {
    puts "ERROR: no register clock pin below [get_full_name $root]"
    exit 1
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set memories [llength [lsearch -all -glob [lmap item $arrivals {lindex $item 2}] "sram *"]]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  lappend lines [format "domain %s clock %s sinks %d memories %d insertion_min %.4f insertion_mean %.4f insertion_max %.4f skew %.4f earliest \{%s\} latest \{%s\}" \
    $domain $clock [llength $sinks] $memories $earliest $mean $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]

  # Latency by branch, and at each clock gate's input
  set groups [dict create]
  foreach item $arrivals {
    dict lappend groups [lindex $item 2] [lindex $item 0]
  }
  foreach pin $::gate_pins {
    dict lappend groups "gate input [get_full_name [get_cells -of_objects $pin]]" [get_property $pin arrival_max_rise]
  }
  foreach branch [lsort [dict keys $groups]] {
    set times [dict get $groups $branch]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend branch_lines [format "%-8s %-44s %6d %8.3f %8.3f %8.3f" $clock $branch [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}

# Clock-path transition limits as the session holds them after the SDC. A
# fault run scales them by CLOCK_SLEW_SCALE.
set slew_scale 1.0
if {[info exists ::env(CLOCK_SLEW_SCALE)] && $::env(CLOCK_SLEW_SCALE) ne ""} {
  set slew_scale $::env(CLOCK_SLEW_SCALE)
}
set written_sdc [file rootname $::env(CLOCK_REPORT)].sdc
write_sdc $written_sdc
set transition_limits [dict create]
set input [open $written_sdc r]
foreach line [split [read $input] \n] {
  if {![string match "set_max_transition *get_clocks*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition((?: -[a-z_]+)*) ([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} $line -> options value names]} {
    puts "ERROR: unparsed transition limit in $written_sdc: $line"
    exit 1
  }
  if {"-data_path" in $options && "-clock_path" ni $options} {
    continue
  }
  set edges {rise fall}
  if {"-rise" in $options} {
    set edges rise
  } elseif {"-fall" in $options} {
    set edges fall
  }
  foreach name $names {
    foreach edge $edges {
      dict set transition_limits $name $edge [expr {$value * $slew_scale}]
    }
  }
}
close $input

# Every pin of a clock's network, from its source port or pin through
# buffers, inverters, gates, muxes and clock gates to each sink's clock pin.
# Only pins that the clock reaches count, so a mux input deselected by case
# analysis or a gate output held constant ends the walk.
proc clock_network {clock} {
  set name [get_name $clock]
  set pins {}
  set sinks 0
  set seen [dict create]
  set queue [get_property $clock sources]
  set sources $queue
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set driver_name [get_full_name $driver]
    if {[string first / $driver_name] < 0} {
      set net [[[ord::get_db_block] findBTerm $driver_name] getNet]
      if {$net eq "NULL"} {
        puts "ERROR: clock port $driver_name has no net"
        exit 1
      }
      set net [get_nets [$net getName]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net in {"" NULL}} {
      continue
    }
    # A leaf kept empty for spare cells drives no pin, and its net has no
    # wire to annotate.
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] > 0} {
      check_annotated $driver
    }
    foreach load $loads {
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name] || $name ni [lmap item [get_property $load clocks] {get_name $item}]} {
        continue
      }
      dict set seen $load_name 1
      lappend pins $load
      if {[get_property $load is_register_clock]} {
        incr sinks
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        set output_name [get_full_name $output]
        if {![dict exists $seen $output_name] && $name in [lmap item [get_property $output clocks] {get_name $item}]} {
          dict set seen $output_name 1
          lappend pins $output
          lappend queue $output
        }
      }
    }
  }
  return [list $sources $pins $sinks]
}

# Slew at each pin of each clock's network, against its limit
set slew_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    if {![dict exists $transition_limits $name $edge]} {
      puts "ERROR: the SDC sets no clock-path transition limit on the $edge edge of $name"
      exit 1
    }
  }
  set limit_rise [dict get $transition_limits $name rise]
  set limit_fall [dict get $transition_limits $name fall]
  lassign [clock_network $clock] sources pins sinks
  set worst_excess ""
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [concat $sources $pins] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set excess [expr {max($rise - $limit_rise, $fall - $limit_fall)}]
    if {$excess > 0} {
      incr over
    }
    if {$worst_excess eq "" || $excess > $worst_excess} {
      set worst_excess $excess
      set worst [expr {max($rise, $fall)}]
      set worst_pin [get_full_name $pin]
    }
    lappend slew_lines [format "%-9s %8.4f %8.4f %s" $name $rise $fall [get_full_name $pin]]
  }
  lappend lines [format "transition clock %s pins %d sinks %d limit_rise %.4f limit_fall %.4f worst %.4f over %d pin \{%s\}" \
    $name [llength $pins] $sinks $limit_rise $limit_fall $worst $over $worst_pin]
}
set report [open [file rootname $::env(CLOCK_REPORT)].slews w]
puts $report [format "%-9s %8s %8s %s" clock rise fall pin]
puts $report [join $slew_lines \n]
close $report

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
set report [open [file rootname $::env(CLOCK_REPORT)].branches w]
puts $report [join $branch_lines \n]
close $report
puts [join $branch_lines \n]
