# Failing endpoints of one mode and corner, grouped by class of start and end
# usage: CLASS_DB=... CLASS_MODE=func CLASS_CORNER=slow|fast CLASS_CHECK=setup|hold
#   [CLASS_SPEF=...] [CLASS_BELOW=0.0] [CLASS_REPORT=file] openroad -exit scripts/endpoint_classes.tcl
#
# A class is a register, port or macro pin with its bit, lane and channel
# indices taken out, so the 32 write_data bits of four lanes make one class.
# Each endpoint counts once, with its worst path.

source flow/settings.tcl
source scripts/parasitics.tcl

foreach name {CLASS_DB CLASS_MODE CLASS_CORNER CLASS_CHECK} {
  if {![info exists ::env($name)]} {
    puts "CLASSES FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
set check $::env(CLASS_CHECK)
set below [expr {[info exists ::env(CLASS_BELOW)] ? $::env(CLASS_BELOW) : 0.0}]
set given [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
if {$check ni {setup hold}} {
  puts "CLASSES FAIL: CLASS_CHECK is $check, not setup or hold"
  exit 1
}

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
read_db $::env(CLASS_DB)
# Ideal clocks until the tree is built
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clk_dsp_trunk_0] ne "NULL"}]
source sdc/sonora_$mode.sdc
set parasitics [load_parasitics $corner $given /tmp/endpoint_classes_[pid].spef]

proc class_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  regsub {_reg(/[A-Z_]+)?$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+_} $name {_*_} name
  return $name
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $below]

array set count {}
array set worst {}
set total 0
foreach end $ends {
  set slack [get_property $end slack]
  set key [list [class_of [get_property $end startpoint]] [class_of [get_property $end endpoint]]]
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
  }
  incr count($key)
  incr total
  if {$slack < $worst($key)} {
    set worst($key) $slack
  }
}

set rows {}
foreach key [array names count] {
  lappend rows [list $worst($key) $count($key) {*}$key]
}
set rows [lsort -real -index 0 $rows]

set lines {}
lappend lines "# $check, mode $mode, corner $corner, grade $grade_mhz MHz, endpoints under $below ns: $total ($parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks)"
lappend lines "# worst_ns endpoints from to"
foreach row $rows {
  lassign $row slack number from to
  lappend lines [format "%+.3f %5d %s %s" $slack $number $from $to]
}
if {[info exists ::env(CLASS_REPORT)]} {
  set out [open $::env(CLASS_REPORT) w]
  puts $out [join $lines \n]
  close $out
}
puts [join $lines \n]
puts "CLASSES DONE: $total endpoints in [llength $rows] classes"
