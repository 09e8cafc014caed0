# Constraints of one speed grade and mode against the typed-in table
# usage: GRADE=144|160 GRADE_MODE=func|shift|capture GRADE_SDC_DIR=sdc
#   GRADE_NETLIST=1_synth.v SONORA_MHZ=... sta -no_splash -exit tests/grade/grade_check.tcl
#
# Clocks stay ideal, so a path's required time plus its end's own setup or
# hold margin is exactly the period less the uncertainty, or the bound of the
# exception that covers it.

source [file join [file dirname [info script]] grade_table.tcl]

set grade $::env(GRADE)
set mode $::env(GRADE_MODE)
set label "$grade MHz $mode"
set failures {}
set items 0

proc fail {text} {
  lappend ::failures $text
  puts "GRADE FAIL: $::label: $text"
}

proc near {value expected} {
  return [expr {abs($value - $expected) < 0.0005}]
}

proc ns {seconds} {
  return [expr {$seconds * 1.0e9}]
}

proc finish {} {
  if {[llength $::failures] == 0} {
    puts "GRADE PASS: $::label, $::items items"
    exit 0
  }
  puts "GRADE FAIL: $::label, [llength $::failures] of $::items items"
  exit 1
}

# Kit views
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}

# Netlist and constraints
if {![file exists $::env(GRADE_NETLIST)]} {
  incr items
  fail "no netlist at $::env(GRADE_NETLIST)"
  finish
}
read_verilog $::env(GRADE_NETLIST)
link_design sonora
incr items
if {[catch {read_sdc $::env(GRADE_SDC_DIR)/sonora_$mode.sdc} message]} {
  fail "the constraints did not load: $message"
  finish
}
if {![info exists periods($grade)]} {
  fail "the specification has no grade of $grade MHz"
  finish
}

# Clocks and periods
set defined [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
incr items
if {$defined ne [lsort $mode_clocks($mode)]} {
  fail "clocks are {$defined}, expected {[lsort $mode_clocks($mode)]}"
}
foreach name $mode_clocks($mode) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    continue
  }
  set expected [dict get $periods($grade) $name]
  set period [get_property $clock period]
  incr items
  if {![near $period $expected]} {
    fail "$name period [format %.3f $period] ns, expected $expected ns"
  }
}

# Uncertainty, from register paths within each clock
foreach name $mode_clocks($mode) {
  if {[get_clocks -quiet $name] eq ""} {
    continue
  }
  set period [dict get $periods($grade) $name]
  foreach {delay expected} [list max [expr {$period - [dict get $setup_uncertainty($grade) $name]}] min $hold_uncertainty] {
    set checked 0
    set wrong {}
    foreach end [find_timing_paths -from [get_clocks $name] -to [get_clocks $name] -path_delay $delay \
                   -group_path_count 200 -endpoint_path_count 1] {
      if {![$end is_check] || [$end is_path_delay]} {
        continue
      }
      incr checked
      set required [ns [$end data_required_time]]
      set margin [ns [$end margin]]
      set seen [expr {$delay eq "max" ? $required + $margin : $required - $margin}]
      if {![near $seen $expected]} {
        lappend wrong [format "%s at %.4f ns" [get_full_name [$end pin]] $seen]
      }
    }
    incr items
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$checked == 0} {
      fail "$name has no $kind check between its own registers"
    } elseif {[llength $wrong] > 0} {
      set what [expr {$delay eq "max" ? "period less setup uncertainty" : "hold uncertainty"}]
      fail "$name $kind: $what [format %.3f $expected] ns expected, [llength $wrong] of $checked checks differ: [lindex $wrong 0]"
    }
  }
}

# Bounds and hold cuts
proc path_ends {from to delay} {
  set arguments [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  if {[get_clocks -quiet $from] ne ""} {
    lappend arguments -from [get_clocks $from]
  } else {
    lappend arguments -from [get_ports $from]
  }
  if {$to ne "-"} {
    lappend arguments -to [get_clocks $to]
  }
  return [find_timing_paths {*}$arguments]
}

# A port with a bound of its own, such as scan_en in shift, is timed on the
# clock of its input delay, so its paths show up under that clock's pairs too
# and keep the port's bound there.
set bounded {}
set port_bounds [dict create]
foreach {kind from to bound} $bounds($grade,$mode) {
  if {$kind eq "clocks"} {
    lappend bounded [list $from $to]
  } else {
    dict set port_bounds $from,$to $bound
  }
}

foreach {kind from to bound} $bounds($grade,$mode) {
  set ends [path_ends $from $to max]
  set wrong {}
  foreach end $ends {
    set expected $bound
    set start [get_property $end startpoint]
    if {$kind eq "clocks" && [get_property $start is_port]} {
      foreach key [list [get_full_name $start],$to [get_full_name $start],-] {
        if {[dict exists $port_bounds $key]} {
          set expected [dict get $port_bounds $key]
        }
      }
    }
    set seen [expr {[ns [$end data_required_time]] + [ns [$end margin]]}]
    if {![$end is_path_delay]} {
      lappend wrong "[get_full_name [$end pin]] by the clocks, not by a bound"
    } elseif {![near $seen $expected]} {
      lappend wrong [format "%s at %.4f ns" [get_full_name [$end pin]] $seen]
    }
  }
  incr items
  puts [format "%s: %s to %s, %d endpoints, bound %s ns" $label $from $to [llength $ends] $bound]
  if {[llength $ends] == 0} {
    fail "$from to $to: no path is bounded"
  } elseif {[llength $wrong] > 0} {
    fail "$from to $to: bound $bound ns expected, [llength $wrong] of [llength $ends] endpoints differ: [lindex $wrong 0]"
  }
  set held [llength [path_ends $from $to min]]
  incr items
  if {$held > 0} {
    fail "$from to $to: $held endpoints keep a hold check"
  }
}

# Pairs of clocks that have no bound must have no path at all
foreach from $mode_clocks($mode) {
  foreach to $mode_clocks($mode) {
    if {$from eq $to || [list $from $to] in $bounded} {
      continue
    }
    if {[get_clocks -quiet $from] eq "" || [get_clocks -quiet $to] eq ""} {
      continue
    }
    set count [llength [path_ends $from $to max]]
    incr items
    if {$count > 0} {
      fail "$from to $to: $count endpoints are timed by the clocks, with no bound"
    }
  }
}

finish
