# Flow settings of one speed grade against the typed-in table
# usage: GRADE=144|160 SONORA_MHZ=... tclsh tests/grade/grade_flow.tcl

source [file join [file dirname [info script]] grade_table.tcl]
set expected_reach $reach_um($::env(GRADE))
set label "$::env(GRADE) MHz flow settings"

if {[catch {source flow/settings.tcl} message]} {
  puts "GRADE FAIL: $label: the settings did not load: $message"
  exit 1
}

set failures 0
if {$clock_period_ps != $synthesis_ps($::env(GRADE))} {
  puts "GRADE FAIL: $label: synthesis period $clock_period_ps ps, expected $synthesis_ps($::env(GRADE)) ps"
  incr failures
}
if {$spare_reach != $expected_reach} {
  puts "GRADE FAIL: $label: spare reach $spare_reach um, expected $expected_reach um"
  incr failures
}
if {$failures > 0} {
  puts "GRADE FAIL: $label, $failures of 2 items"
  exit 1
}
puts "GRADE PASS: $label, 2 items"
