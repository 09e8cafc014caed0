# Hand-off timing models, late and early, against the layout's own timing at one corner and mode

source flow/settings.tcl

set corner $::env(LIBERTY_CORNER)
set mode [expr {[info exists ::env(LIBERTY_MODE)] ? $::env(LIBERTY_MODE) : "func"}]
set model_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model_file(late) [expr {[info exists ::env(LIBERTY_MODEL)] ? $::env(LIBERTY_MODEL) : "$build_dir/handoff/$model_name.lib"}]
set model_file(early) [expr {[info exists ::env(LIBERTY_EARLY)] ? $::env(LIBERTY_EARLY) : "$build_dir/handoff/${model_name}_early.lib"}]
set odb_file [expr {[info exists ::env(LIBERTY_ODB)] ? $::env(LIBERTY_ODB) : "$build_dir/8_final.odb"}]
set spef_file [expr {[info exists ::env(LIBERTY_SPEF)] ? $::env(LIBERTY_SPEF) : "$build_dir/handoff/${design}_typ.spef"}]
set work_dir [expr {[info exists ::env(LIBERTY_WORK)] ? $::env(LIBERTY_WORK) : "build/checks"}]
set fault [expr {[info exists ::env(LIBERTY_FAULT)] ? $::env(LIBERTY_FAULT) : ""}]
set sdc_file sdc/${design}_$mode.sdc
set sides {late early}
set title "$mode $corner"

# Tolerances (ns, pF)
# Setup, hold and insertion delay are scalars that the model takes from the
# same paths, so they agree to its five decimals. Clock-to-output and
# input-to-output delays are read by linear interpolation from a seven-point
# load table that the model builds from the output driver alone, without the
# port wire's resistance, and the model prints capacitance to 0.1 fF. Those
# are the only differences allowed for, in the early model as in the late one.
# Times are held to 2 ps on both sides, about twice the worst interpolation
# error that we measured (1.1 ps) and well under the widest gap between the
# early and the late model (7.2 ps). At the fast corner the two models lie
# within 1.4 ps of each other, so there the check can't tell them apart.
# The model's output slew is the driver's own, and the layout's is taken at
# the port after the wire, so slews get a wider allowance.
set time_tolerance 0.002
set slew_ratio 0.10
set slew_floor 0.010
set cap_ratio 0.05
set cap_floor 0.0001

# Sign-off capacitance scale of the nominal extraction
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}

# Files
if {![info exists capacitance_scale($corner)] || $mode ni {func shift}} {
  puts "LIBERTY FAIL: $title, no such corner or mode"
  exit 1
}
if {$fault ni {"" early_derate late_as_early early_as_late}} {
  puts "LIBERTY FAIL: $title, unknown fault $fault"
  exit 1
}

# Planted faults: one model handed over in place of the other
if {$fault eq "late_as_early"} {
  set model_file(early) $model_file(late)
} elseif {$fault eq "early_as_late"} {
  set model_file(late) $model_file(early)
}
set kit_files [list $cell_lib($corner)]
foreach master $sram_masters {
  lappend kit_files [sram_lib $master $corner]
}
foreach file [list $model_file(late) $model_file(early) $odb_file $spef_file $sdc_file {*}$kit_files] {
  if {![file readable $file]} {
    puts "LIBERTY FAIL: $title, missing $file"
    exit 1
  }
}

# Results by model and kind of item
set kinds {ports capacitance clock_tree setup hold clock_to_output input_to_output slew}
array set kind_title {
  ports "ports" capacitance "pin capacitance" clock_tree "clock tree path" setup "setup" hold "hold"
  clock_to_output "clock to output" input_to_output "input to output" slew "output slew"
}
foreach side $sides {
  foreach kind $kinds {
    set compared($side,$kind) 0
    set differ($side,$kind) 0
  }
}

proc compare {side kind label model layout} {
  global compared differ worst
  switch $kind {
    capacitance {
      set allowed [expr {max($::cap_ratio * abs($layout), $::cap_floor)}]
    }
    slew {
      set allowed [expr {max($::slew_ratio * abs($layout), $::slew_floor)}]
    }
    default {
      set allowed $::time_tolerance
    }
  }
  incr compared($side,$kind)
  set difference [expr {$model - $layout}]
  set share [expr {abs($difference) / $allowed}]
  if {![info exists worst($side,$kind)] || $share > [lindex $worst($side,$kind) 0]} {
    set worst($side,$kind) [list $share $difference $allowed $label]
  }
  if {$share > 1} {
    incr differ($side,$kind)
    puts [format "%s %s: model %.5f, layout %.5f, off by %.5f (allowed %.5f)" \
      $side $label $model $layout $difference $allowed]
  }
}

proc fail_item {side kind text} {
  global differ
  incr differ($side,$kind)
  puts "$side $text"
}

proc numbers {text} {
  set values {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      error "not a number: $item"
    }
    lappend values $item
  }
  return $values
}

# Model files
# Arc n of pin p in model s is kept as arc(s,n,related), arc(s,n,type),
# arc(s,n,sense) and arc(s,n,table name) = {index values}.
proc read_model {side file} {
  global model_pins model_header arcs arc direction capacitance template_index
  set model_pins($side) {}
  set model_header($side) {}
  set pin ""
  set arc_count 0
  set in_timing 0
  set template ""
  set table ""
  set line_number 0
  set input [open $file r]
  while {[gets $input line] >= 0} {
    incr line_number
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend model_pins($side) $pin
      set arcs($side,$pin) {}
      set in_timing 0
      continue
    }
    if {$pin eq ""} {
      if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)} $line -> key value]} {
        dict set model_header($side) $key $value
      } elseif {$template ne "" && [regexp {^\s*index_1\("(.*)"\)} $line -> text]} {
        set template_index($side,$template) [numbers $text]
      }
      continue
    }
    if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value] && !$in_timing} {
      set direction($side,$pin) $value
    } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)} $line -> value] && !$in_timing} {
      set capacitance($side,$pin) $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set in_timing 1
      incr arc_count
      lappend arcs($side,$pin) $arc_count
      set arc($side,$arc_count,related) ""
      set arc($side,$arc_count,type) ""
      set arc($side,$arc_count,sense) ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"(\S+)"} $line -> value]} {
      set arc($side,$arc_count,related) $value
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
      set arc($side,$arc_count,type) $value
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> value]} {
      set arc($side,$arc_count,sense) $value
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\w+)\)} $line -> table table_template]} {
      set index {}
      if {$table_template ne "scalar"} {
        if {![info exists template_index($side,$table_template)]} {
          puts "LIBERTY FAIL: $::title, $file line $line_number uses undefined template $table_template"
          exit 1
        }
        set index $template_index($side,$table_template)
      }
    } elseif {[regexp {^\s*index_1\("(.*)"\)} $line -> text]} {
      set index [numbers $text]
    } elseif {[regexp {^\s*values\("(.*)"\)\s*;\s*$} $line -> text]} {
      set values [numbers $text]
      if {[llength $values] != max(1, [llength $index])} {
        puts "LIBERTY FAIL: $::title, $file line $line_number has [llength $values] values for [llength $index] indices"
        exit 1
      }
      # The planted fault: an early model with the block's 5% early derate
      # counted in, which the chip would then apply a second time.
      if {$side eq "early" && $::fault eq "early_derate" && $table in {cell_rise cell_fall}
          && $arc($side,$arc_count,type) in {rising_edge falling_edge combinational}} {
        set values [lmap value $values {expr {0.95 * $value}}]
      }
      set arc($side,$arc_count,$table) [list $index $values]
    } elseif {[regexp {^\s*(values|index_2|index_3)\(} $line]} {
      puts "LIBERTY FAIL: $::title, $file line $line_number not understood: [string trim $line]"
      exit 1
    }
  }
  close $input
  if {![llength $model_pins($side)] || [dict size $model_header($side)] != 2} {
    puts "LIBERTY FAIL: $::title, $file holds no cell"
    exit 1
  }
}

foreach side $sides {
  read_model $side $model_file($side)
}

proc model_table {side number table} {
  global arc
  if {![info exists arc($side,$number,$table)]} {
    return {}
  }
  return $arc($side,$number,$table)
}

# Linear in load, as STA reads a one-axis table, extrapolated past the ends
proc lookup {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set low 0} {$low < $last && $load > [lindex $index [expr {$low + 1}]]} {incr low} {}
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Operating point
set kit_header {}
set input [open $cell_lib($corner) r]
for {set count 0} {$count < 200 && [gets $input line] >= 0} {incr count} {
  if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)} $line -> key value]} {
    dict set kit_header $key $value
  }
}
close $input
foreach key {nom_voltage nom_temperature} {
  if {![dict exists $kit_header $key]} {
    puts "LIBERTY FAIL: $title, no $key in $cell_lib($corner)"
    exit 1
  }
  foreach side $sides {
    if {[dict get $model_header($side) $key] != [dict get $kit_header $key]} {
      fail_item $side ports "model $key [dict get $model_header($side) $key], corner $corner has [dict get $kit_header $key]"
    }
  }
}

# Kit and layout
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
read_db $odb_file
set block [ord::get_db_block]

# Parasitics scaled as the sign-off scales them
file mkdir $work_dir
set input [open $spef_file r]
set spef [read $input]
close $input
if {![regexp -line {^\*C_UNIT 1 PF$} $spef]} {
  puts "LIBERTY FAIL: $title, $spef_file is not a nominal SPEF (*C_UNIT 1 PF)"
  exit 1
}
set scaled_spef $work_dir/liberty_${mode}_$corner.spef
set output [open $scaled_spef w]
puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale($corner) PF"] $spef]
close $output
read_spef $scaled_spef

# Wire capacitance by net
set spef_names [dict create]
foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $spef] {
  dict set spef_names *$index $name
}
foreach {match name total} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)} $spef] {
  if {[dict exists $spef_names $name]} {
    set name [dict get $spef_names $name]
  }
  set wire_cap([string map {\\ ""} $name]) [expr {$total * $capacitance_scale($corner)}]
}
unset spef

# Constraints as the models were written
# write_timing_model sets the SDC's port delays, output loads and derates
# aside and leaves uncertainty out, so the layout is timed the same way. The
# port delays are skipped while the SDC is read, because OpenSTA cannot replace
# an input delay that has a reference pin.
set ::clock_tree_built 1
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $sdc_file
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set_drive 0 [all_inputs]
unset_timing_derate

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# Ports of the layout
set layout_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  dict set layout_ports $name [string tolower [$bterm getIoType]]
  set pins_cap 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![info exists lib_pin_cap($key)]} {
      set lib_pin [get_lib_pins -quiet */$key]
      if {[llength $lib_pin] != 1} {
        puts "LIBERTY FAIL: $title, no Liberty pin $key"
        exit 1
      }
      set lib_pin_cap($key) [get_property $lib_pin capacitance]
    }
    set pins_cap [expr {$pins_cap + $lib_pin_cap($key)}]
  }
  set net_name [string map {\\ ""} [$net getName]]
  if {![info exists wire_cap($net_name)]} {
    puts "LIBERTY FAIL: $title, net $net_name of port $name is not in $spef_file"
    exit 1
  }
  set net_cap($name) [expr {$pins_cap + $wire_cap($net_name)}]
}

foreach side $sides {
  foreach name [dict keys $layout_ports] {
    incr compared($side,ports)
    if {$name ni $model_pins($side)} {
      fail_item $side ports "$name: port missing from the model"
    }
  }
  foreach pin $model_pins($side) {
    if {![dict exists $layout_ports $pin] && $pin ni {VDD VSS}} {
      fail_item $side ports "$pin: model port not in the layout"
    }
  }
}

# Pin capacitance
foreach side $sides {
  dict for {name io} $layout_ports {
    if {$name in $model_pins($side)} {
      compare $side capacitance "$name capacitance (pF)" $capacitance($side,$name) $net_cap($name)
    }
  }
}

proc port_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "port $name not found in the timing graph"
  }
  return [sta::get_port_pin $port]
}

# Insertion delay
dict for {name clock} $clock_ports {
  with_output_to_variable report [list report_clock_latency -clock $clock -include_internal_latency -digits 5]
  set layout_tree [dict create]
  set transition ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set sense [expr {$from eq $to ? "positive_unate" : "negative_unate"}]
      set transition $to
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) source latency} $line -> source_min source_max]} {
      continue
    } elseif {$transition ne "" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> latency_min latency_max]} {
      dict set layout_tree $sense $transition min [expr {$latency_min - $source_min}]
      dict set layout_tree $sense $transition max [expr {$latency_max - $source_max}]
      set transition ""
    }
  }
  foreach side $sides {
    if {$name ni $model_pins($side)} {
      continue
    }
    if {![dict size $layout_tree]} {
      fail_item $side clock_tree "$name: no clock latency reported for $clock"
      continue
    }
    set model_tree [dict create]
    foreach number $arcs($side,$name) {
      if {![regexp {^(min|max)_clock_tree_path$} $arc($side,$number,type) -> tree_side]} {
        continue
      }
      foreach transition {rise fall} {
        set table [model_table $side $number cell_$transition]
        if {[llength $table]} {
          dict set model_tree $arc($side,$number,sense) $transition $tree_side [lookup $table 0]
        }
      }
    }
    foreach sense {positive_unate negative_unate} {
      foreach transition {rise fall} {
        foreach tree_side {min max} {
          set in_model [dict exists $model_tree $sense $transition $tree_side]
          set in_layout [dict exists $layout_tree $sense $transition $tree_side]
          set label "$name ${tree_side}_clock_tree_path $sense $transition"
          if {$in_model && $in_layout} {
            compare $side clock_tree $label [dict get $model_tree $sense $transition $tree_side] \
              [dict get $layout_tree $sense $transition $tree_side]
          } elseif {$in_layout} {
            fail_item $side clock_tree "$label: no arc in the model"
          } elseif {$in_model} {
            fail_item $side clock_tree "$label: no such clock path in the layout"
          }
        }
      }
    }
  }
}

# Clock to output
# The late model is held to the latest arrival of each clock edge and output
# transition, the early one to the earliest, and each model's slew table to
# the port's slew on that side. Tables are read at the driver's whole load in
# the layout, its own net plus the SDC's output load, as the model's load axis
# stands for that.
sta::find_timing
foreach side $sides {
  set path_side($side) [expr {$side eq "late" ? "max" : "min"}]
}
proc output_load {name} {
  return [expr {$::net_cap($name) + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]}]
}

proc compare_slew {side number name label load} {
  foreach transition {rise fall} {
    set table [model_table $side $number ${transition}_transition]
    set slew [get_property [port_pin $name] slew_$::path_side($side)_$transition]
    if {![llength $table]} {
      fail_item $side slew "$label: no ${transition}_transition table"
    } elseif {![string is double -strict $slew]} {
      fail_item $side slew "$label: no $transition slew at the port in the layout"
    } else {
      compare $side slew "$label $transition slew" [lookup $table $load] $slew
    }
  }
}

dict for {name io} $layout_ports {
  if {$io ne "output"} {
    continue
  }
  set vertex [lindex [[port_pin $name] vertices] 0]
  set arrival(late) [dict create]
  set arrival(early) [dict create]
  foreach side $sides {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $path_side($side)]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock clock_edge]} {
          continue
        }
        set key [list $clock [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}] $transition]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrival($side) $key]
            || ($side eq "late" && $time > [dict get $arrival($side) $key])
            || ($side eq "early" && $time < [dict get $arrival($side) $key])} {
          dict set arrival($side) $key $time
        }
      }
      $paths finish
    }
  }
  set load [output_load $name]
  foreach side $sides {
    set modelled [dict create]
    foreach number $arcs($side,$name) {
      if {$arc($side,$number,type) ni {rising_edge falling_edge}} {
        continue
      }
      set clock $arc($side,$number,related)
      if {[dict exists $clock_ports $clock]} {
        set clock [dict get $clock_ports $clock]
      }
      set label "$name $arc($side,$number,type) $arc($side,$number,related)"
      foreach transition {rise fall} {
        set table [model_table $side $number cell_$transition]
        if {![llength $table]} {
          fail_item $side clock_to_output "$label: no cell_$transition table"
          continue
        }
        set key [list $clock $arc($side,$number,type) $transition]
        dict set modelled $key 1
        if {[dict exists $arrival($side) $key]} {
          compare $side clock_to_output "$label $transition at [format %.4f $load] pF" \
            [lookup $table $load] [dict get $arrival($side) $key]
        } else {
          fail_item $side clock_to_output "$label $transition: no clocked path in the layout"
        }
      }
      compare_slew $side $number $name $label $load
    }
    foreach key [dict keys $arrival($side)] {
      if {![dict exists $modelled $key] && [lindex $key 0] in [dict values $clock_ports]} {
        fail_item $side clock_to_output "$name [join $key]: no arc in the model"
      }
    }
  }
}

# Input to output
# The model times these from an unclocked arrival at 0 ns at the input, so
# the layout does the same, one input and output pair at a time.
set data_inputs {}
dict for {name io} $layout_ports {
  if {$io eq "input" && ![dict exists $clock_ports $name]} {
    lappend data_inputs $name
  }
}
set_input_delay 0 [get_ports $data_inputs]
dict for {name io} $layout_ports {
  if {$io ne "output"} {
    continue
  }
  set through [dict create]
  foreach start [get_fanin -to [get_ports $name] -startpoints_only -flat] {
    set from [get_full_name $start]
    if {$from ni $data_inputs} {
      continue
    }
    foreach side $sides {
      set ends [find_timing_paths -from [get_ports $from] -to [get_ports $name] -unconstrained \
        -path_delay $path_side($side) -group_path_count 100 -endpoint_path_count 2]
      foreach end $ends {
        set transition [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set key [list $side $from $transition]
        set time [sta::time_sta_ui [$end data_arrival_time]]
        if {![dict exists $through $key]
            || ($side eq "late" && $time > [dict get $through $key])
            || ($side eq "early" && $time < [dict get $through $key])} {
          dict set through $key $time
        }
      }
    }
  }
  set load [output_load $name]
  foreach side $sides {
    set modelled [dict create]
    foreach number $arcs($side,$name) {
      if {$arc($side,$number,type) ne "combinational"} {
        continue
      }
      set from $arc($side,$number,related)
      set label "$name combinational $from"
      foreach transition {rise fall} {
        set table [model_table $side $number cell_$transition]
        set key [list $side $from $transition]
        dict set modelled $key 1
        if {![llength $table]} {
          fail_item $side input_to_output "$label: no cell_$transition table"
        } elseif {[dict exists $through $key]} {
          compare $side input_to_output "$label $transition at [format %.4f $load] pF" \
            [lookup $table $load] [dict get $through $key]
        } else {
          fail_item $side input_to_output "$label $transition: no path in the layout"
        }
      }
      compare_slew $side $number $name $label $load
    }
    foreach key [dict keys $through] {
      if {[lindex $key 0] eq $side && ![dict exists $modelled $key]} {
        fail_item $side input_to_output "$name [join [lrange $key 1 end]]: no arc in the model"
      }
    }
  }
}
unset_input_delay [get_ports $data_inputs]

# Input setup and hold
# With the input at 0 ns the model's setup is the worst (data arrival -
# capture clock latency + setup time) over the port's paths, that is
# period - slack - setup uncertainty, and its hold is the worst (capture clock
# latency - data arrival + hold time), that is -slack - hold uncertainty. The
# inputs are launched by each clock in turn and only paths captured by that
# clock count, since a path between two clocks would be timed over their
# common period. The early model carries the same checks.
foreach name $data_inputs {
  set worst_margin($name) [dict create]
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0.0 -clock $clock [get_ports $data_inputs]
  foreach name $data_inputs {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from [get_ports $name] -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock_name} {
          continue
        }
        set check_side [$end min_max]
        set clock_edge [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        set arrival_time [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [expr {$check_side eq "max" ? $arrival_time - $latency + [$end margin] : $latency - $arrival_time + [$end margin]}]
        set key [list $clock_name [expr {$check_side eq "max" ? "setup" : "hold"}]_$clock_edge $transition]
        set margin [sta::time_sta_ui $margin]
        if {![dict exists $worst_margin($name) $key] || $margin > [dict get $worst_margin($name) $key]} {
          dict set worst_margin($name) $key $margin
        }
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $data_inputs]
}

foreach name $data_inputs {
  foreach side $sides {
    set modelled [dict create]
    foreach number $arcs($side,$name) {
      if {![regexp {^(setup|hold)_(rising|falling)$} $arc($side,$number,type) -> check]} {
        continue
      }
      set related $arc($side,$number,related)
      if {[dict exists $clock_ports $related]} {
        set related [dict get $clock_ports $related]
      }
      foreach transition {rise fall} {
        set table [model_table $side $number ${transition}_constraint]
        if {![llength $table]} {
          continue
        }
        set key [list $related $arc($side,$number,type) $transition]
        dict set modelled $key 1
        set label "$name $arc($side,$number,type) $arc($side,$number,related) $transition"
        if {[dict exists $worst_margin($name) $key]} {
          compare $side $check $label [lookup $table 0] [dict get $worst_margin($name) $key]
        } else {
          fail_item $side $check "$label: no timed path in the layout"
        }
      }
    }
    foreach key [dict keys $worst_margin($name)] {
      if {![dict exists $modelled $key]} {
        set check [lindex [split [lindex $key 1] _] 0]
        fail_item $side $check "$name [join $key]: no arc in the model ([format %.5f [dict get $worst_margin($name) $key]] ns in the layout)"
      }
    }
  }
}

# Worst differences
# The item of each kind that comes nearest its allowance, model minus layout
puts ""
puts "Worst differences, $title (ns, capacitance in pF)"
puts [format "%-6s %-16s %6s %6s %10s %9s  %s" Model Kind Items Differ Difference Allowed Item]
foreach side $sides {
  foreach kind $kinds {
    if {[info exists worst($side,$kind)]} {
      lassign $worst($side,$kind) share difference allowed label
      puts [format "%-6s %-16s %6d %6d %+10.5f %9.5f  %s" $side $kind_title($kind) $compared($side,$kind) \
        $differ($side,$kind) $difference $allowed $label]
    } else {
      puts [format "%-6s %-16s %6d %6d %10s %9s  %s" $side $kind_title($kind) $compared($side,$kind) \
        $differ($side,$kind) - - -]
    }
  }
}
puts ""

# Verdict, one line a model
set tolerance [format "times %g ps, slews %g%% or %g ps, capacitance %g%% or %g fF" \
  [expr {1000 * $time_tolerance}] [expr {100 * $slew_ratio}] [expr {1000 * $slew_floor}] \
  [expr {100 * $cap_ratio}] [expr {1000 * $cap_floor}]]
set status 0
foreach side $sides {
  set items 0
  set failed 0
  foreach kind $kinds {
    incr items $compared($side,$kind)
    incr failed $differ($side,$kind)
  }
  set file [file tail $model_file($side)]
  if {$failed} {
    puts "LIBERTY FAIL: $title $side, $failed of $items items differ in $file"
    set status 1
  } elseif {$compared($side,clock_to_output) == 0 || $compared($side,capacitance) == 0} {
    puts "LIBERTY FAIL: $title $side, nothing compared in $file"
    set status 1
  } else {
    puts "LIBERTY PASS: $title $side, $items items of $file within $tolerance"
  }
}
exit $status
