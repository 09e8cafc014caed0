# Timing at the pins that a metal-only change touched, one mode and corner
# a session: clock arrival, and the worst setup and hold (or recovery and
# removal) slack of each check there
# env: PATHS_DB PATHS_SPEF PATHS_MODE PATHS_CORNER PATHS_PINS (instance/pin ...)

source flow/common.tcl
set corner $::env(PATHS_CORNER)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc sdc/sonora_$::env(PATHS_MODE).sdc

proc slack_of {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts "mode $::env(PATHS_MODE) corner $corner database $::env(PATHS_DB)"
puts [format "%-44s %9s %9s %9s" pin arrival max min]
foreach name $::env(PATHS_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts [format "%-44s %9s" $name "not found"]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set arrival [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}]
  puts [format "%-44s %9s %9s %9s" $name $arrival [slack_of $pin max] [slack_of $pin min]]
}
