# Spare clusters and the tree leaves within their reach that can take two more loads

# Leaf name, the spare flip-flop pin that a change hangs on it, and the slew
# limit at the slow corner. Tree pins are held to 0.4 ns. Register clock pins
# are held to 150 ps at the typical corner, which is about 0.22 ns at the
# slow one.
set leaf_kinds {
  clk_dsp {{^clk_dsp_.+_l1_\d+$} CLK 0.22}
  reset   {{^rst_(dsp|afe|ring)_tree_(l1|early)_\d+$} RESET_B 0.4}
  scan_en {{^scan_en_tree_(l1|early)_\d+$} SCE 0.4}
}
set leaf_new_loads 2

# Clusters by number, each with its centre in dbu (the middle of the box
# round its cells) and its cells
proc spare_clusters {spares} {
  set clusters [dict create]
  foreach inst $spares {
    if {![regexp {^spare_(\d+)_} [plain_name $inst] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $clusters $cluster]} {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
    lassign [dict get $clusters $cluster] left bottom right top cells
    dict set clusters $cluster [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}] [linsert $cells end $inst]]
  }
  dict for {cluster item} $clusters {
    lassign $item left bottom right top cells
    dict set clusters $cluster [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $cells]
  }
  return $clusters
}

# Static timing for the leaves' slews: functional mode, propagated clocks once
# the tree is in, and the parasitics that scripts/parasitics.tcl loads (a SPEF
# if given, extraction on a routed layout, else the placement estimate)
proc leaf_timing {given spef} {
  set block [ord::get_db_block]
  set ::clock_tree_built [expr {[$block findInst clk_dsp_trunk_0] ne "NULL"}]
  source $::sdc_file
  set_layer_parasitics
  set scene [sta::cmd_scene]
  set ::leaf_wire_capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * 1.12}]
  set ::leaf_wire_resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}]
  set flop [lindex [lmap {name count} $::spare_cells {expr {$name in [dict values $::scan_twin] ? $name : [continue]}}] 0]
  set ::leaf_pin_capacitance [dict create]
  dict for {kind rule} $::leaf_kinds {
    set capacitance 0.0
    foreach port [get_lib_pins -quiet */$flop/[lindex $rule 1]] {
      set capacitance [expr {max($capacitance, [get_property $port capacitance])}]
    }
    if {$capacitance == 0.0} {
      error "no capacitance for $flop/[lindex $rule 1]"
    }
    dict set ::leaf_pin_capacitance $kind $capacitance
  }
  return [load_parasitics slow $given $spef]
}

proc leaf_resistance {master} {
  if {![dict exists $::leaf_resistances $master]} {
    set resistance 0.0
    foreach port [get_lib_pins -quiet */$master/*] {
      if {[get_property $port direction] eq "output"} {
        set resistance [expr {max($resistance, [get_property $port drive_resistance])}]
      }
    }
    dict set ::leaf_resistances $master $resistance
  }
  return [dict get $::leaf_resistances $master]
}
set leaf_resistances [dict create]

# Every leaf as a dict: kind, name, master, centre in dbu, loads (antenna
# diodes aside), its output slew and the worst slew on its net, in ns
proc tree_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    set kind ""
    dict for {candidate rule} $::leaf_kinds {
      if {[regexp [lindex $rule 0] $name]} {
        set kind $candidate
      }
    }
    if {$kind eq ""} {
      continue
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set net [get_nets -quiet -of_objects $output]
    set loads 0
    set worst [get_property $output slew_max]
    set slew $worst
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_pins -quiet -of_objects $cell -filter "direction==output"] ne ""} {
          incr loads
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    set box [$inst getBBox]
    lappend leaves [dict create kind $kind name $name master [[$inst getMaster] getName] \
      x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] \
      loads $loads slew $slew worst $worst]
  }
  return $leaves
}

# Slew at the slow corner with two more spare flip-flop pins at the end of
# one wire of the given length: the leaf's output slew rises by its drive
# resistance times the added load, and the new pins see the wire's Elmore
# delay on top (2.2 RC). Wire capacitance is the platform's, scaled by 1.12.
proc leaf_slew_after {leaf length} {
  set kind [dict get $leaf kind]
  set pins [expr {$::leaf_new_loads * [dict get $::leaf_pin_capacitance $kind]}]
  set wire [expr {$::leaf_wire_capacitance * $length}]
  set rise [expr {[leaf_resistance [dict get $leaf master]] * ($wire + $pins)}]
  set elmore [expr {$::leaf_wire_resistance * $length * ($wire / 2 + $pins)}]
  return [expr {max([dict get $leaf worst] + $rise, [dict get $leaf slew] + $rise + 2.2 * $elmore)}]
}

# Nearest leaf of each kind within reach of a centre that keeps the fanout
# and its slew limit with two more loads, as kind -> {name distance loads slew}
proc leaves_with_room {x y leaves} {
  set found [dict create]
  foreach leaf $leaves {
    set kind [dict get $leaf kind]
    set distance [um [expr {abs([dict get $leaf x] - $x) + abs([dict get $leaf y] - $y)}]]
    if {$distance > $::spare_reach || [dict get $leaf loads] + $::leaf_new_loads > $::control_fanout
        || ([dict exists $found $kind] && $distance >= [lindex [dict get $found $kind] 1])} {
      continue
    }
    set slew [leaf_slew_after $leaf $distance]
    if {$slew <= [lindex [dict get $::leaf_kinds $kind] 2]} {
      dict set found $kind [list [dict get $leaf name] $distance [dict get $leaf loads] $slew]
    }
  }
  return $found
}
