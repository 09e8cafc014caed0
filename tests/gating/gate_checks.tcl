# Setup and hold checks at the enable of every register-group clock gate, by check type
# usage: GATE_DB=... GATE_MODE=func|capture GATE_CORNER=slow|fast [GATE_FAULT=1] openroad -exit tests/gating/gate_checks.tcl

source flow/settings.tcl
source scripts/parasitics.tcl

proc fail {message} {
  puts "GATING FAIL: $message"
  exit 1
}

foreach name {GATE_DB GATE_MODE GATE_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(GATE_DB)
set ::clock_tree_built 1
source sdc/sonora_$mode.sdc
set parasitics [load_parasitics $corner "" /tmp/gate_checks_[pid].spef]
suppress_message STA 1010

# The lanes' and noise estimator's gates are release 1.2's and count apart
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq $clock_gate_cell && ![regexp {^u_(lane\[\d+\]|noise)\.u_gate\.} $name]} {
    lappend gates $name
  }
}
if {[llength $gates] != 16} {
  fail "[llength $gates] register-group gates found, 16 expected"
}

# The fault takes the first gate's enable out of timing, as a stray
# exception would
if {[info exists ::env(GATE_FAULT)]} {
  set_false_path -to [get_pins [lindex [lsort $gates] 0]/GATE]
}

# Each enable must end a constrained setup and hold check against the
# gate's own clock pin. The report line that names the check type tells a
# library setup or hold check of the cell from one inferred by the tool.
set failures 0
puts [format "%-40s %-8s %9s  %-20s %s" Gate Check Slack Type From]
foreach gate [lsort $gates] {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -to [get_pins $gate/GATE] -unconstrained]
    if {[llength $paths] == 0} {
      puts [format "%-40s %-8s %9s  %s" $gate $check none "no path"]
      incr failures
      continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    sta::redirect_string_begin
    report_checks -to [get_pins $gate/GATE] -path_delay $delay -format full -digits 3
    set text [sta::redirect_string_end]
    set type "unknown"
    regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+((?:library|clock gating) \S+ time)} $text -> type
    if {$slack eq "INF" || $slack eq "" || [string is double -strict $slack] == 0 || $type eq "unknown"} {
      incr failures
    }
    puts [format "%-40s %-8s %9s  %-20s %s" $gate $check \
      [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}] $type $start]
  }
}
if {$failures > 0} {
  fail "$failures enable checks unconstrained or of unknown type, $mode mode, $corner corner"
}
puts "GATING PASS: setup and hold checked at the enable of 16 gates, $mode mode, $corner corner ($parasitics)"
