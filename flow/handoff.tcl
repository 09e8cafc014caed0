# Hand-off views of the signed-off sonora layout, one session a step

source flow/common.tcl
set step $::env(HANDOFF_STEP)
set view_dir $::env(HANDOFF_DIR)
file mkdir $view_dir

# Sign-off scales the capacitance of the kit's nominal extraction by corner,
# so each corner's model is written from a copy scaled the same way.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1
set capacitance_scale(fast) 0.88

proc read_corner {corner} {
  read_liberty $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty [sram_lib $master $corner]
  }
}

proc scaled_spef {corner} {
  return $::view_dir/${::design}_$corner.spef
}

# Parasitics
if {$step eq "extract"} {
  read_corner slow
  read_db $::env(HANDOFF_INPUT)
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set nominal $view_dir/${design}_nominal.spef
  write_spef $nominal
  set input [open $nominal r]
  set text [read $input]
  close $input
  foreach corner {slow typ fast} {
    set output [open [scaled_spef $corner] w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale($corner) PF"] $text]
    close $output
  }
  file delete $nominal
  exit
}

# Timing models of one mode and corner
# A model written with several corners loaded takes the slow corner's
# clock-to-output at every corner, which hides hold misses at the chip level.
if {[regexp {^model_(func|shift)_(slow|typ|fast)$} $step -> mode corner]} {
  set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  read_corner $corner
  read_db $::env(HANDOFF_INPUT)
  read_spef [scaled_spef $corner]

  # write_timing_model adds its own load index to the SDC's output load, which
  # made every clock-to-output 41 to 133 ps late, so the SDC is read without
  # set_load. The model sets port delays and derates aside, and the early
  # model below needs the same timing, so those are left out too.
  set skipped {set_load set_input_delay set_output_delay}
  foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc sdc/${design}_$mode.sdc
  foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
  }
  unset_timing_derate

  # Without the SDC's input driver, which would count into every arc from a port
  set_drive 0 [all_inputs]
  write_timing_model -library_name $model -cell_name $design $view_dir/$model.lib

  source scripts/early_model.tcl
  write_early_model $view_dir/$model.lib $view_dir/${model}_early.lib ${model}_early
  exit
}

# Constraints of one grade and mode, as the layout resolves them at the slow
# corner. The layout serves both grades, so each gets its own set.
if {[regexp {^sdc_(func|shift|capture)_(144|160)$} $step -> mode mhz]} {
  set ::env(SONORA_MHZ) $mhz
  read_corner slow
  read_db $::env(HANDOFF_INPUT)
  read_spef [scaled_spef slow]
  set ::clock_tree_built 1
  read_sdc sdc/${design}_$mode.sdc
  write_sdc $view_dir/${design}_${mhz}_$mode.sdc
  exit
}

# Abstract, layout and netlist
if {$step eq "abstract"} {
  read_db $::env(HANDOFF_INPUT)
  set raw $view_dir/${design}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # The chip's grid lands on the TopMetal1 straps from TopMetal2, so TopMetal1
  # carries the supply pins and no obstruction.
  set input [open $raw r]
  set output [open $view_dir/$design.lef w]
  set in_obstruction 0
  set skipping 0
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skipping [expr {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skipping 0
    }
    if {!$skipping} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $raw

  file copy -force $::env(HANDOFF_GDS) $view_dir/$design.gds
  file copy -force $::env(HANDOFF_NETLIST) $view_dir/$design.v
  file copy -force $build_dir/scan_chains.txt $view_dir/${design}_scan_chains.txt
  exit
}

# Pin order
# A port's clock in each mode is the one its delay refers to in that mode's
# resolved constraints.
proc port_clocks {sdc_file} {
  set clocks [dict create]
  set input [open $sdc_file r]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> kind clock port]} {
      dict set clocks $port $clock
    } elseif {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
      dict set clocks $port "$clock*"
    }
  }
  close $input
  return $clocks
}

proc clock_of {clocks port} {
  if {[dict exists $clocks $port]} {
    return [dict get $clocks $port]
  }
  return "-"
}

if {$step eq "pins"} {
  read_db $::env(HANDOFF_INPUT)
  set block [ord::get_db_block]
  set func_clocks [port_clocks $view_dir/${design}_160_func.sdc]
  set shift_clocks [port_clocks $view_dir/${design}_160_shift.sdc]

  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name $bterm]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$side in {north south} ? $x : $y}]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $name $direction $side [[$box getTechLayer] getName] [um $x] [um $y] \
      [clock_of $func_clocks $name] [clock_of $shift_clocks $name] $along]
  }

  # The pin order is the stage's output, so it is written only when every
  # other view is in place.
  set views [list $design.gds $design.lef $design.v ${design}_scan_chains.txt]
  foreach corner {slow typ fast} {
    lappend views ${design}_$corner.lib ${design}_${corner}_early.lib ${design}_$corner.spef
  }
  foreach corner {slow fast} {
    lappend views ${design}_shift_$corner.lib ${design}_shift_${corner}_early.lib
  }
  foreach mhz {144 160} {
    foreach mode {func shift capture} {
      lappend views ${design}_${mhz}_$mode.sdc
    }
  }
  foreach view $views {
    if {![file exists $view_dir/$view] || [file size $view_dir/$view] == 0} {
      puts "ERROR: the hand-off view $view is missing"
      exit 1
    }
  }

  set pin_order [open $view_dir/${design}_pins.txt w]
  puts $pin_order "# Pin order of $design, written by flow/handoff.tcl (make handoff) from the signed-off database."
  puts $pin_order "# X and Y are pin centres in um from the lower left corner. Func and Shift name the clock"
  puts $pin_order "# that times the port in that mode (* for the clock's own pin, - for none)."
  puts $pin_order [format "%-16s %-6s %-5s %-7s %9s %9s  %-9s %s" Port Dir Side Layer X Y Func Shift]
  foreach side {north east south west} {
    foreach row [lsort -index 8 -integer [lsearch -all -inline -index 2 $rows $side]] {
      puts $pin_order [format "%-16s %-6s %-5s %-7s %9.3f %9.3f  %-9s %s" {*}[lrange $row 0 7]]
    }
  }
  close $pin_order
  exit
}

puts "unknown hand-off step $step"
exit 1
