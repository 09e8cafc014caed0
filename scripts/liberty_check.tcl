# Hand-off timing model against the layout's own timing at one corner

source flow/settings.tcl

set corner $::env(LIBERTY_CORNER)
set model_file [expr {[info exists ::env(LIBERTY_MODEL)] ? $::env(LIBERTY_MODEL) : "$build_dir/handoff/${design}_$corner.lib"}]
set odb_file [expr {[info exists ::env(LIBERTY_ODB)] ? $::env(LIBERTY_ODB) : "$build_dir/8_final.odb"}]
set spef_file [expr {[info exists ::env(LIBERTY_SPEF)] ? $::env(LIBERTY_SPEF) : "$build_dir/handoff/${design}_typ.spef"}]
set work_dir [expr {[info exists ::env(LIBERTY_WORK)] ? $::env(LIBERTY_WORK) : "build/checks"}]
set sdc_file sdc/${design}_func.sdc

# Tolerances (ns, pF)
# Setup, hold and insertion delay are scalars that the model takes from the
# same paths, so they agree to its five decimals. Clock-to-output is read by
# linear interpolation from a seven-point load table that the model builds from
# the output driver alone, without the port wire's resistance, and the model
# prints capacitance to 0.1 fF. Those are the only differences allowed for.
set time_ratio 0.03
set time_floor 0.010
set cap_ratio 0.05
set cap_floor 0.0001

# Sign-off capacitance scale of the nominal extraction
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}

# Files
if {![info exists capacitance_scale($corner)]} {
  puts "LIBERTY FAIL: corner $corner, no such corner"
  exit 1
}
set kit_files [list $cell_lib($corner)]
foreach master $sram_masters {
  lappend kit_files [sram_lib $master $corner]
}
foreach file [list $model_file $odb_file $spef_file $sdc_file {*}$kit_files] {
  if {![file readable $file]} {
    puts "LIBERTY FAIL: corner $corner, missing $file"
    exit 1
  }
}

set arcs_compared 0
set arcs_differ 0
set caps_compared 0
set caps_differ 0

proc compare {kind label model layout} {
  upvar #0 ${kind}s_compared compared ${kind}s_differ differ
  set ratio [expr {$kind eq "arc" ? $::time_ratio : $::cap_ratio}]
  set floor [expr {$kind eq "arc" ? $::time_floor : $::cap_floor}]
  incr compared
  set allowed [expr {max($ratio * abs($layout), $floor)}]
  if {abs($model - $layout) > $allowed} {
    incr differ
    puts [format "%s: model %.5f, layout %.5f, off by %.5f (allowed %.5f)" \
      $label $model $layout [expr {$model - $layout}] $allowed]
  }
}

proc fail_item {kind text} {
  upvar #0 ${kind}s_differ differ
  incr differ
  puts $text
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

# Model file
# Arc n of pin p is kept as arc($n,related), arc($n,type), arc($n,sense) and
# arc($n,table name) = {index values}.
set model_pins {}
set model_header {}
set pin ""
set arc_count 0
set in_timing 0
set template ""
set table ""
set line_number 0
set input [open $model_file r]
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
    lappend model_pins $pin
    set arcs($pin) {}
    set in_timing 0
    continue
  }
  if {$pin eq ""} {
    if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)} $line -> key value]} {
      dict set model_header $key $value
    } elseif {$template ne "" && [regexp {^\s*index_1\("(.*)"\)} $line -> text]} {
      set template_index($template) [numbers $text]
    }
    continue
  }
  if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value] && !$in_timing} {
    set direction($pin) $value
  } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)} $line -> value] && !$in_timing} {
    set capacitance($pin) $value
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set in_timing 1
    incr arc_count
    lappend arcs($pin) $arc_count
    set arc($arc_count,related) ""
    set arc($arc_count,sense) ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"(\S+)"} $line -> value]} {
    set arc($arc_count,related) $value
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
    set arc($arc_count,type) $value
  } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> value]} {
    set arc($arc_count,sense) $value
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\w+)\)} $line -> table table_template]} {
    set index {}
    if {$table_template ne "scalar"} {
      if {![info exists template_index($table_template)]} {
        puts "LIBERTY FAIL: corner $corner, $model_file line $line_number uses undefined template $table_template"
        exit 1
      }
      set index $template_index($table_template)
    }
  } elseif {[regexp {^\s*index_1\("(.*)"\)} $line -> text]} {
    set index [numbers $text]
  } elseif {[regexp {^\s*values\("(.*)"\)\s*;\s*$} $line -> text]} {
    set values [numbers $text]
    if {[llength $values] != max(1, [llength $index])} {
      puts "LIBERTY FAIL: corner $corner, $model_file line $line_number has [llength $values] values for [llength $index] indices"
      exit 1
    }
    set arc($arc_count,$table) [list $index $values]
  } elseif {[regexp {^\s*(values|index_2|index_3)\(} $line]} {
    puts "LIBERTY FAIL: corner $corner, $model_file line $line_number not understood: [string trim $line]"
    exit 1
  }
}
close $input
if {![llength $model_pins] || [dict size $model_header] != 2} {
  puts "LIBERTY FAIL: corner $corner, $model_file holds no cell"
  exit 1
}

proc model_table {number table} {
  upvar #0 arc arc
  if {![info exists arc($number,$table)]} {
    return {}
  }
  return $arc($number,$table)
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
    puts "LIBERTY FAIL: corner $corner, no $key in $cell_lib($corner)"
    exit 1
  }
  if {[dict get $model_header $key] != [dict get $kit_header $key]} {
    fail_item arc "model $key [dict get $model_header $key], corner $corner has [dict get $kit_header $key]"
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
  puts "LIBERTY FAIL: corner $corner, $spef_file is not a nominal SPEF (*C_UNIT 1 PF)"
  exit 1
}
set scaled_spef $work_dir/liberty_$corner.spef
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

# Constraints as the model was written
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
        puts "LIBERTY FAIL: corner $corner, no Liberty pin $key"
        exit 1
      }
      set lib_pin_cap($key) [get_property $lib_pin capacitance]
    }
    set pins_cap [expr {$pins_cap + $lib_pin_cap($key)}]
  }
  set net_name [string map {\\ ""} [$net getName]]
  if {![info exists wire_cap($net_name)]} {
    puts "LIBERTY FAIL: corner $corner, net $net_name of port $name is not in $spef_file"
    exit 1
  }
  set net_cap($name) [expr {$pins_cap + $wire_cap($net_name)}]
}

foreach name [dict keys $layout_ports] {
  if {$name ni $model_pins} {
    fail_item arc "$name: port missing from the model"
  }
}
foreach pin $model_pins {
  if {![dict exists $layout_ports $pin] && $pin ni {VDD VSS}} {
    fail_item arc "$pin: model port not in the layout"
  }
}

# Pin capacitance
dict for {name io} $layout_ports {
  if {$name in $model_pins} {
    compare cap "$name capacitance (pF)" $capacitance($name) $net_cap($name)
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
  if {$name ni $model_pins} {
    continue
  }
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
  if {![dict size $layout_tree]} {
    fail_item arc "$name: no clock latency reported for $clock"
    continue
  }
  set model_tree [dict create]
  foreach number $arcs($name) {
    if {![regexp {^(min|max)_clock_tree_path$} $arc($number,type) -> side]} {
      continue
    }
    foreach transition {rise fall} {
      set table [model_table $number cell_$transition]
      if {[llength $table]} {
        dict set model_tree $arc($number,sense) $transition $side [lookup $table 0]
      }
    }
  }
  foreach sense {positive_unate negative_unate} {
    foreach transition {rise fall} {
      foreach side {min max} {
        set in_model [dict exists $model_tree $sense $transition $side]
        set in_layout [dict exists $layout_tree $sense $transition $side]
        set label "$name ${side}_clock_tree_path $sense $transition"
        if {$in_model && $in_layout} {
          compare arc $label [dict get $model_tree $sense $transition $side] [dict get $layout_tree $sense $transition $side]
        } elseif {$in_layout} {
          fail_item arc "$label: no arc in the model"
        } elseif {$in_model} {
          fail_item arc "$label: no such clock path in the layout"
        }
      }
    }
  }
}

# Clock to output
# The table is read at the driver's whole load in the layout, its own net
# plus the SDC's output load, as the model's load axis stands for that. The
# model carries only the late arrival, so the early one is not compared.
sta::find_timing
dict for {name io} $layout_ports {
  if {$io ne "output"} {
    continue
  }
  set vertex [lindex [[port_pin $name] vertices] 0]
  set latest [dict create]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock clock_edge]} {
        continue
      }
      set key [list $clock [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}] $transition]
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
        dict set latest $key $time
      }
    }
    $paths finish
  }
  set load [expr {$net_cap($name) + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]}]
  set modelled [dict create]
  foreach number $arcs($name) {
    if {$arc($number,type) ni {rising_edge falling_edge}} {
      continue
    }
    foreach transition {rise fall} {
      set table [model_table $number cell_$transition]
      if {![llength $table]} {
        fail_item arc "$name $arc($number,type) $arc($number,related): no cell_$transition table"
        continue
      }
      set key [list $arc($number,related) $arc($number,type) $transition]
      dict set modelled $key 1
      set label "$name $arc($number,type) $arc($number,related) $transition at [format %.4f $load] pF"
      if {[dict exists $latest $key]} {
        compare arc $label [lookup $table $load] [dict get $latest $key]
      } else {
        fail_item arc "$label: no clocked path in the layout"
      }
    }
  }
  foreach key [dict keys $latest] {
    if {![dict exists $modelled $key] && [lindex $key 0] in [dict values $clock_ports]} {
      fail_item arc "$name [join $key]: no arc in the model"
    }
  }
}

# Input setup and hold
# With the input at 0 ns the model's setup is the worst (data arrival -
# capture clock latency + setup time) over the port's paths, that is
# period - slack - setup uncertainty, and its hold is the worst (capture clock
# latency - data arrival + hold time), that is -slack - hold uncertainty.
# Ports that the model leaves without an arc get any clock, to show that
# nothing is timed from them.
set any_clock [get_name [lindex [all_clocks] 0]]
set input_clock [dict create]
dict for {name io} $layout_ports {
  if {$io ne "input" || [dict exists $clock_ports $name]} {
    continue
  }
  set clock $any_clock
  foreach number $arcs($name) {
    if {$arc($number,related) ne ""} {
      set clock $arc($number,related)
    }
  }
  dict lappend input_clock $clock $name
}
dict for {clock names} $input_clock {
  set_input_delay 0.0 -clock $clock [get_ports $names]
}

dict for {clock names} $input_clock {
  foreach name $names {
    set worst [dict create]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from [get_ports $name] -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          continue
        }
        set side [$end min_max]
        set clock_edge [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [expr {$side eq "max" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin]}]
        set key [list [get_name [$edge clock]] [expr {$side eq "max" ? "setup" : "hold"}]_$clock_edge $transition]
        set margin [sta::time_sta_ui $margin]
        if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
          dict set worst $key $margin
        }
      }
    }
    set modelled [dict create]
    foreach number $arcs($name) {
      if {![regexp {^(setup|hold)_(rising|falling)$} $arc($number,type)]} {
        continue
      }
      foreach transition {rise fall} {
        set table [model_table $number ${transition}_constraint]
        if {![llength $table]} {
          continue
        }
        set key [list $arc($number,related) $arc($number,type) $transition]
        dict set modelled $key 1
        set label "$name $arc($number,type) $arc($number,related) $transition"
        if {[dict exists $worst $key]} {
          compare arc $label [lookup $table 0] [dict get $worst $key]
        } else {
          fail_item arc "$label: no timed path in the layout"
        }
      }
    }
    foreach key [dict keys $worst] {
      if {![dict exists $modelled $key]} {
        fail_item arc "$name [join $key]: no arc in the model ([format %.5f [dict get $worst $key]] ns in the layout)"
      }
    }
  }
}

# Verdict
set tolerance [format "%g%% or %g ps, capacitance %g%% or %g fF" [expr {100 * $time_ratio}] [expr {1000 * $time_floor}] \
  [expr {100 * $cap_ratio}] [expr {1000 * $cap_floor}]]
if {$arcs_differ || $caps_differ} {
  puts "LIBERTY FAIL: corner $corner, [expr {$arcs_differ + $caps_differ}] arcs differ ($arcs_differ timing, $caps_differ capacitance) in $model_file"
  exit 1
}
puts "LIBERTY PASS: corner $corner, $arcs_compared arcs and $caps_compared pin capacitances within $tolerance"
