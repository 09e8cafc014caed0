# Workload activity for a power session: the sign-off's own script, or a
# table of net activity from scripts/power_activity.py, where every pin of a
# net takes the net's density and duty. Returns the count of pins annotated.
proc read_power_activity {path} {
  if {[file extension $path] ne ".tsv"} {
    namespace eval ::so {}
    uplevel #0 [list source $path]
    return [llength [array names ::so::activity]]
  }

  set activity [dict create]
  set input [open $path r]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "net\t*" $line]} {
      continue
    }
    set words [split $line \t]
    if {[llength $words] != 3} {
      error "cannot read '$line' in $path"
    }
    dict set activity [lindex $words 0] [lrange $words 1 2]
  }
  close $input

  set annotated 0
  foreach net [get_nets *] {
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $activity $name]} {
      continue
    }
    lassign [dict get $activity $name] density duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
      incr annotated
    }
  }
  foreach port [all_inputs] {
    set name [string map {\\ ""} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }
  }
  return $annotated
}
