# Parasitics of the loaded layout for the checks

# A SPEF if one is given, extraction on a routed layout, or the platform's
# estimate from placement. Returns what was read.
proc load_parasitics {corner given spef} {
  if {$given ne ""} {
    read_spef $given
    return "SPEF $given"
  }

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "placement estimate"
  }

  # The kit's extraction rules are nominal. Capacitance is scaled by the
  # spread of its other rule sets, 12% up at the slow corner and down at the
  # fast one, as sign-off scales it.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $spef.nominal
  set input [open $spef.nominal r]
  set output [open $spef w]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $input]]
  close $input
  close $output
  file delete $spef.nominal
  read_spef $spef
  return "extracted, C x $scale"
}
