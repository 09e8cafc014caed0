# Buffer trees of the reset and scan enable nets, sourced by flow/place.tcl

# Buffer limits
set channel [open $cell_lib(slow)]
set liberty_text [read $channel]
close $channel
regexp {default_max_transition\s*:\s*([0-9.]+)} $liberty_text -> max_transition
set slew_limit [expr {min($control_slew, $max_transition * (1.0 - $slew_margin / 100.0))}]

# The STA gives no max_capacitance for a library pin, so it is read from the
# cell's own entry in the slow Liberty.
set buffer_limits {}
foreach master $control_buffers {
  if {![regexp -indices "cell \\(\"?$master\"?\\)" $liberty_text entry]
      || ![regexp -start [lindex $entry 0] {max_capacitance\s*:\s*([0-9.]+)} $liberty_text -> max_cap]} {
    error "no max_capacitance for $master in $cell_lib(slow)"
  }
  set resistance 0.0
  foreach output [get_lib_pins */$master/X] {
    set resistance [expr {max($resistance, [get_property $output drive_resistance])}]
  }
  lappend buffer_limits [list $master [expr {$max_cap * (1.0 - $cap_margin / 100.0)}] $resistance]
}
unset liberty_text

# Wire capacitance of the placement estimate, from F/m to pF/um
set wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::buffer_masters $name]
}
set buffer_masters [dict create]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc pin_capacitance {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::pin_capacitances $name]} {
    set value 0.0
    foreach port [get_lib_pins -quiet */$name] {
      set value [expr {max($value, [get_property $port capacitance])}]
    }
    dict set ::pin_capacitances $name $value
  }
  return [dict get $::pin_capacitances $name]
}
set pin_capacitances [dict create]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# Sinks below a net, through any buffers that earlier stages put there. The
# buffers and their nets are removed, and the sinks are left unconnected.
proc strip_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend sinks $iterm
      continue
    }
    set below [[output_of $inst] getNet]
    if {$below ne "NULL"} {
      if {[llength [$below getBTerms]] > 0} {
        error "buffer [$inst getName] on [$net getName] drives a port"
      }
      lappend sinks {*}[strip_buffers $below]
      odb::dbNet_destroy $below
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

# Items {x y iterm} cut into groups of at most the fanout. The longer side of
# their box is halved at a count that gives each half whole groups, so every
# group is compact and the count is the least possible. With a span, a group
# is also halved while its box is larger than that.
proc bisect {items {span 0}} {
  set groups [expr {int(ceil([llength $items] / double($::control_fanout)))}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1 && $span > 0 && [llength $items] > 1 && [um [expr {$width + $height}]] > $span} {
    set groups 2
  }
  if {$groups <= 1} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set split [expr {[llength $items] * ($groups / 2) / $groups}]
  return [concat [bisect [lrange $items 0 $split-1] $span] [bisect [lrange $items $split end] $span]]
}

# Rectilinear spanning tree over the points, our estimate of a net's wire
proc spanning_length {points} {
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left] > 0} {
    set best {}
    foreach point $left {
      lassign $point x y
      foreach other $reached {
        set distance [expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $point]
        }
      }
    }
    incr length [lindex $best 0]
    lappend reached [lindex $best 1]
    set left [lsearch -all -inline -not -exact $left [lindex $best 1]]
  }
  return [um $length]
}

proc driver_load {inst} {
  set net [[output_of $inst] getNet]
  set pins 0.0
  set points [list [lrange [pin_point [output_of $inst]] 0 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pins [expr {$pins + [pin_capacitance $iterm]}]
      lappend points [lrange [pin_point $iterm] 0 1]
    }
  }
  return [expr {$pins + $::wire_capacitance * [spanning_length $points]}]
}

# Smallest buffer that drives the load within both limits. The kit's output
# transition is close to the drive resistance times the load.
proc buffer_for_load {load {slew_limit ""}} {
  if {$slew_limit eq ""} {
    set slew_limit $::slew_limit
  }
  foreach limits $::buffer_limits {
    lassign $limits master max_load resistance
    if {$load <= $max_load && $resistance * $load <= $slew_limit} {
      return $master
    }
  }
  error [format "no buffer drives %.3f pF within the limits" $load]
}

proc add_buffer {master name loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [output_of $inst] connect $net
  foreach load $loads {
    $load connect $net
  }
  lassign [keep_off_macros $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {items} {
  set count [llength $items]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
  return [list $x $y]
}

# Sinks whose budget goes on past the tree are fed from the root instead of
# the last level: the clock controllers' own flops and gates, which see the
# raw clock early, and the reset selects, whose output goes on through another
# of these trees. In shift mode scan_en reaches the dsp controller's flops
# through both the scan_en tree and the dsp reset tree within one bound. The
# controller's pulse-count flop is chained and clocked from the tree, so it
# stays with the other sinks.
proc fan_in {inst depth} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] ne "NULL"} {
      continue
    }
    lappend cells [[$driver getInst] getName]
    if {$depth > 1} {
      lappend cells {*}[fan_in [$driver getInst] [expr {$depth - 1}]]
    }
  }
  return $cells
}
set select_cells [dict create]
dict for {net_name prefix} $control_nets {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    foreach name [fan_in [$driver getInst] 3] {
      dict set select_cells $name 1
    }
  }
}

# Each spare cluster keeps a leaf of the control trees within reach with room
# for two more loads, for metal-only fixes. Where no leaf group near a cluster
# has at most six sinks, the nearest group within reach is halved, and the
# half nearer the cluster is reserved. A leaf with room counts only within
# half the reach, so that the wire to the cluster stays short. A reserved leaf
# is sized for two more flip-flop pins at its farthest cluster, within
# spare_leaf_slew. The reach is taken
# less its margin, as the floorplan check measures from the cluster's middle.
# A cluster with no group in reach gets an empty leaf of its own, a pseudo
# sink {x y ""} at the cluster, but only on the nets that span the die
# (spare_leaf_nets), since the other resets serve one region each.
proc reserve_room {groups allow_empty} {
  set reserved {}
  foreach flop [instances_of {^spare_\d+_sdfrbpq_1_0$}] {
    lassign [$flop getLocation] x y
    set best -1
    set best_distance 0
    set roomy -1
    set roomy_distance 0
    set index 0
    foreach group $groups {
      lassign [centre $group] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      if {[llength $group] <= $::control_fanout - 2 && ($roomy < 0 || $distance < $roomy_distance)} {
        set roomy $index
        set roomy_distance $distance
      }
      incr index
    }
    set reach [dbu [expr {$::spare_reach - $::spare_reach_margin}]]
    if {$roomy >= 0 && $roomy_distance <= $reach / 2} {
      lappend reserved [list [lindex $groups $roomy] $flop]
      continue
    }
    if {$best < 0 || $best_distance > $reach} {
      if {!$allow_empty} {
        continue
      }
      set group [list [list $x $y ""]]
      lappend groups $group
      lappend reserved [list $group $flop]
      continue
    }
    set group [lindex $groups $best]
    if {[llength $group] <= $::control_fanout - 2} {
      lappend reserved [list $group $flop]
      continue
    }
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set group [lsort -integer -index $axis $group]
    set half [expr {[llength $group] / 2}]
    set halves [list [lrange $group 0 $half-1] [lrange $group $half end]]
    set groups [lreplace $groups $best $best {*}$halves]
    set near [lindex $halves [expr {abs([lindex [centre [lindex $halves 0]] $axis] - ($axis ? $y : $x)) \
      <= abs([lindex [centre [lindex $halves 1]] $axis] - ($axis ? $y : $x)) ? 0 : 1}]]
    lappend reserved [list $near $flop]
  }
  return [list $groups $reserved]
}

# Load of a reserved leaf with two more flip-flop pins at the cluster
proc reserved_load {inst flop pin_name} {
  lassign [pin_point [output_of $inst]] x y
  lassign [$flop getLocation] flop_x flop_y
  set distance [um [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
  set pin [pin_capacitance [$flop findITerm $pin_name]]
  return [expr {[driver_load $inst] + 2 * ($pin + $::wire_capacitance * $distance)}]
}

proc is_early {iterm} {
  set inst [$iterm getInst]
  set controller [expr {[regexp $::controller_flop_pattern [plain_name $inst]] && [$inst findITerm SCE] eq "NULL"}]
  return [expr {$controller || [dict exists $::select_cells [$inst getName]]}]
}

set summary [open $report_dir/place_control_trees.txt w]
puts $summary [format "%-16s %6s  %s" Net Sinks "Buffers by level, top first"]
dict for {net_name prefix} $control_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "control net $net_name not found"
  }
  set net_slew [expr {[dict exists $control_net_slews $net_name] ? [dict get $control_net_slews $net_name] : $control_slew}]
  set slew_limit [expr {min($net_slew, $max_transition * (1.0 - $slew_margin / 100.0))}]
  set sinks {}
  set early {}
  foreach sink [strip_buffers $net] {
    if {[is_early $sink]} {
      lappend early $sink
    } else {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] == 0} {
    error "control net $net_name has no sinks"
  }

  # Levels from the sinks up
  set items [lmap sink $sinks {pin_point $sink}]
  set levels {}
  for {set level 1} {[llength $items] > $control_fanout} {incr level} {
    set buffers {}
    set index 0
    set groups [bisect $items]
    set reserved {}
    if {$level == 1} {
      lassign [reserve_room $groups [expr {$net_name in $spare_leaf_nets}]] groups reserved
    }
    set reserved_by [dict create]
    foreach group $groups {
      set loads [lsearch -all -inline -not -exact [lmap item $group {lindex $item 2}] ""]
      set inst [add_buffer [lindex $control_buffers 0] ${prefix}_l${level}_$index $loads {*}[centre $group]]
      lappend buffers $inst
      foreach entry $reserved {
        if {[lindex $entry 0] eq $group} {
          dict lappend reserved_by [$inst getName] [lindex $entry 1]
        }
      }
      incr index
    }
    set sizes [dict create]
    foreach inst $buffers {
      if {[dict exists $reserved_by [$inst getName]]} {
        set load 0.0
        foreach flop [dict get $reserved_by [$inst getName]] {
          set pin_name SCE
          foreach iterm [[[output_of $inst] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$flop findITerm [[$iterm getMTerm] getName]] ne "NULL"} {
              set pin_name [[$iterm getMTerm] getName]
              break
            }
          }
          set load [expr {max($load, [reserved_load $inst $flop $pin_name])}]
        }
        set master [buffer_for_load $load $spare_leaf_slew]
      } else {
        set master [buffer_for_load [driver_load $inst]]
      }
      $inst swapMaster [$db findMaster $master]
      dict incr sizes $master
    }
    set sizes [lmap master $control_buffers {
      expr {[dict exists $sizes $master] ? "[dict get $sizes $master] $master" : [continue]}
    }]
    set levels [linsert $levels 0 "l$level [join $sizes " + "]"]
    set items [lmap inst $buffers {pin_point [$inst findITerm A]}]
  }

  # Root beside the driver, or at the port, and repeaters at most a pitch
  # apart up to the centre of the top level
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [pin_location $net_name] root_x root_y
  } else {
    lassign [pin_point $driver] root_x root_y
  }
  lassign [centre $items] top_x top_y
  set distance [um [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]]
  set repeaters [expr {max(1, int(ceil($distance / $control_repeater_pitch)))}]
  set loads [lmap item $items {lindex $item 2}]
  for {set index $repeaters} {$index >= 0} {incr index -1} {
    set name [expr {$index == 0 ? "${prefix}_root" : "${prefix}_trunk_$index"}]
    set x [expr {$root_x + ($top_x - $root_x) * $index / $repeaters}]
    set y [expr {$root_y + ($top_y - $root_y) * $index / $repeaters}]
    set inst [add_buffer $control_root_buffer $name $loads $x $y]
    set loads [list [$inst findITerm A]]
  }

  # The top repeater and the root are the largest buffer, so they are only
  # held to the limits.
  set top_load [driver_load [$block findInst ${prefix}_trunk_$repeaters]]
  buffer_for_load $top_load
  [lindex $loads 0] connect $net

  # Early sinks, one level below the root
  set root [$block findInst ${prefix}_root]
  set index 0
  set early_sizes {}
  if {[llength $early] > 0} {
    foreach group [bisect [lmap sink $early {pin_point $sink}] $control_repeater_pitch] {
      set inst [add_buffer [lindex $control_buffers 0] ${prefix}_early_$index [lmap item $group {lindex $item 2}] \
        {*}[centre $group]]
      $inst swapMaster [$db findMaster [buffer_for_load [driver_load $inst]]]
      [$inst findITerm A] connect [[output_of $root] getNet]
      lappend early_sizes [[$inst getMaster] getName]
      incr index
    }
  }
  set root_load [driver_load $root]
  buffer_for_load $root_load
  puts $summary [format "%-16s %6d  %s, root and trunk %d %s (top %.0f fF, root %.0f fF), early %d on %s" \
    $net_name [llength $sinks] [join $levels ", "] [expr {$repeaters + 1}] $control_root_buffer \
    [expr {$top_load * 1e3}] [expr {$root_load * 1e3}] [llength $early] [expr {$index ? [join $early_sizes] : "none"}]]
}
close $summary
puts [exec cat $report_dir/place_control_trees.txt]
join_lane_regions
