# Clock trees of sonora below the clock controllers and the ring clock mux

source flow/common.tcl
read_stage $build_dir/3_place.odb
set block [ord::get_db_block]
set_layer_parasitics
set_flow_dont_use
read_sdc $sdc_file

# The tree builder moves the driver of each clock net to the middle of its
# sinks. The controllers and the ring mux stay at their pins instead.
set clock_entry_cells [instances_of {^u_(occ_dsp|occ_afe|ring_mux)\.}]
foreach inst $clock_entry_cells {
  $inst setPlacementStatus FIRM
}

# Each controller's own flops hang on one buffer beside the pin, so that the
# clock port drives only that buffer and the pulse gate, and the flops delay
# nothing on the clock path.
foreach domain {dsp afe} {
  set port_net [get_nets clk_$domain]
  set loads {}
  foreach pin [get_pins -of_objects $port_net] {
    if {[get_full_name $pin] ne "u_occ_$domain.u_pulse_gate/CLK"} {
      lappend loads $pin
    }
  }
  lassign [[lindex [instances_of "^u_occ_$domain\\.u_pulse_gate$"] 0] getLocation] x y
  insert_buffer -buffer_cell $controller_clock_buffer -net $port_net -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name clk_${domain}_controller_buffer -net_name clk_${domain}_controller
}

# clk_dsp trunk. The repeaters run from the controller at the north-west
# corner down to the logic band under the north row, east along it and down
# the centre column to the core centre, at least the trunk pitch apart. The
# last one is the tap from which the tree fans out.
proc memory_box {pattern} {
  set inst [lindex [instances_of $pattern] 0]
  return [$inst getBBox]
}
set bypass [lindex [instances_of {^u_occ_dsp\.u_switch$}] 0]
lassign [$bypass getLocation] start_x start_y
set core [$block getCoreArea]
set band_y [expr {([[memory_box {^u_corr\.u_base\.}] yMin] + [[memory_box {^u_lane\[0\]\.u_bank\.}] yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([[memory_box {^u_lane\[0\]\.u_bank\.}] yMax] + [[memory_box {^u_lane\[1\]\.u_bank\.}] yMin]) / 2}]
set corners [list [list $start_x $start_y] [list $start_x $band_y] [list $centre_x $band_y] [list $centre_x $centre_y]]
set length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {max(1, int(floor(double($length) / [dbu $trunk_pitch])))}]

# Point at a distance along the trunk
proc trunk_point {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span} {
      set fraction [expr {$span == 0 ? 0.0 : double($distance) / $span}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lindex $corners end]
}

set root_net [[$bypass findITerm X] getNet]
set tap_net [odb::dbNet_create $block clk_dsp_tap]
$tap_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $bypass} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
set trunk_master [$db findMaster $trunk_buffer]
set previous $root_net
set trunk_cells {}
set trunk_nets [list $root_net]
for {set index 0} {$index <= $segments} {incr index} {
  set inst [odb::dbInst_create $block $trunk_master clk_dsp_trunk_$index]
  if {$index == $segments} {
    set output $tap_net
  } else {
    set output [odb::dbNet_create $block clk_dsp_trunk_net_$index]
    $output setSigType CLOCK
    lappend trunk_nets $output
  }
  [$inst findITerm A] connect $previous
  [$inst findITerm X] connect $output
  lassign [trunk_point $corners [expr {$length * $index / $segments}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  set previous $output
}
puts [format "clk_dsp trunk: %.0f um, %d repeaters" [um $length] [llength $trunk_cells]]

# Trunk wires at double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -spacing $trunk_spacing -width $trunk_width
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap net $trunk_nets {get_nets [$net getName]}]

# clk_dsp tree below the tap. Every sink, flip-flop or SRAM clock pin, gated
# or not, sees the same stages: a drive buffer beside the tap, its branch's
# clock gate (or a buffer in its place), the branch root and three levels of
# clusters of at most eight, each buffer at the centre of what it drives.
# A register group's own gate inside a branch stands where a level buffer
# would, and its leaves drive that group alone. Branches that measure early
# then get buffers ahead of their drive buffer.
proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# Position of a point along a Hilbert curve over the die, so that points
# close on the curve are close on the die
proc hilbert_index {x y} {
  set size 1024
  set die [[ord::get_db_block] getDieArea]
  set scale [expr {double($size - 1) / max([$die dx], [$die dy])}]
  set x [expr {int(($x - [$die xMin]) * $scale)}]
  set y [expr {int(($y - [$die yMin]) * $scale)}]
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Items {x y iterm} cut into runs along the curve. A run ends at the fanout,
# or where the next item would stretch it beyond the span, so that a cluster
# never reaches across to another clump of sinks. A span of zero cuts the
# items into as few runs of nearly equal size as the fanout allows.
proc curve_groups {items span {fanout 0}} {
  set items [lsort -integer -index 3 [lmap item $items {linsert $item end [hilbert_index {*}[lrange $item 0 1]]}]]
  if {$fanout == 0} {
    set fanout $::clock_tree_fanout
  }
  if {$span == 0} {
    set count [expr {int(ceil([llength $items] / double($fanout)))}]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
      lappend groups [lrange $items [expr {$index * [llength $items] / $count}] \
        [expr {($index + 1) * [llength $items] / $count - 1}]]
    }
    return $groups
  }
  set limit [dbu $span]
  set groups {}
  set group {}
  foreach item $items {
    lassign $item x y
    if {[llength $group] > 0} {
      lassign $box x0 y0 x1 y1
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      if {[llength $group] < $fanout && ($x1 - $x0) + ($y1 - $y0) <= $limit} {
        lappend group $item
        set box [list $x0 $y0 $x1 $y1]
        continue
      }
      lappend groups $group
    }
    set group [list $item]
    set box [list $x $y $x $y]
  }
  lappend groups $group
  return $groups
}

# A buffer that drives the given input pins from their centre
proc add_driver {master name loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [sink_point $load] x y
    incr sum_x $x
    incr sum_y $y
    $load disconnect
    $load connect $net
  }
  [$inst findITerm X] connect $net
  set half_width [expr {[[$inst getMaster] getWidth] / 2}]
  lassign [keep_off_macros [expr {$sum_x / [llength $loads] - $half_width}] [expr {$sum_y / [llength $loads]}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Three levels of clusters below a branch's roots, each of at most eight.
# Entries are {level item} pairs that join the items clustered at that level
# (level 4 for the roots), such as a register group's gate. SRAM clock pins
# join at the second level, so that they skip the leaf stage and see the
# clock early by one leaf's delay. Where a level would end in a single
# buffer, its items are split in two, so that no branch carries a chain of
# single buffers. Returns the items that the roots drive.
proc is_memory_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc build_clusters {branch sinks {entries {}}} {
  set items {}
  foreach sink $sinks {
    if {[is_memory_pin $sink]} {
      lappend entries [list 2 [sink_point $sink]]
    } else {
      lappend items [sink_point $sink]
    }
  }
  foreach level {1 2 3} master [list $::clock_leaf_buffer $::clock_tree_level_buffer $::clock_tree_level_buffer] \
    span $::clock_cluster_spans {
    foreach entry $entries {
      if {[lindex $entry 0] == $level} {
        lappend items [lindex $entry 1]
      }
    }
    if {[llength $items] == 0} {
      continue
    }
    set groups [curve_groups $items $span]
    if {$level > 1 && [llength $groups] == 1 && [llength $items] > 1} {
      set groups [curve_groups $items 0 [expr {([llength $items] + 1) / 2}]]
    }
    set drivers {}
    set index 0
    foreach group $groups {
      set inst [add_driver $master clk_dsp_${branch}_l${level}_$index [lmap item $group {lindex $item 2}]]
      lappend drivers [sink_point [$inst findITerm A]]
      incr index
    }
    set items $drivers
  }
  foreach entry $entries {
    if {[lindex $entry 0] == 4} {
      lappend items [lindex $entry 1]
    }
  }
  return $items
}

# Roots of a branch, each driving at most eight of the given items
proc build_roots {branch items} {
  set groups [curve_groups $items 0]
  if {[llength $groups] == 1} {
    return [list [add_driver $::clock_tree_level_buffer clk_dsp_${branch}_root [lmap item [lindex $groups 0] {lindex $item 2}]]]
  }
  set roots {}
  set index 0
  foreach group $groups {
    lappend roots [add_driver $::clock_tree_level_buffer clk_dsp_${branch}_root_$index [lmap item $group {lindex $item 2}]]
    incr index
  }
  return $roots
}

# Branch name of a clock gate: u_lane[2].u_gate.u_cell gives lane2, and
# u_corr.u_iq.g_bank.u_bank_gate.u_cell gives corr_iq_bank.
proc gate_name {gate} {
  set parts {}
  foreach part [lrange [split [plain_name $gate] .] 0 end-1] {
    if {[regexp {^u_(.+?)(_gate)?$} $part -> word] && $word ne "gate"} {
      lappend parts [string map {[ "" ] ""} $word]
    }
  }
  return [join $parts _]
}

proc gate_sinks {gate} {
  set output [$gate findITerm GCLK]
  return [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
}

# A register group's gate drives one buffer beside it, since the gate cell
# is weak, and the gate stands where a buffer of the ungated sinks' path
# would, so that gated and ungated sinks see the same number of stages.
# A group whose flip-flops fill at most eight leaves (cut by the leaf span)
# gets those leaves on its buffer, which stands where a second-level buffer
# would, and the gate stands where a third-level one would, on a root of the
# tap's own branch. A larger group is a branch of its own: its buffer is its
# root, with three levels of clusters below as in every branch, and the gate
# stands beside the tap's own branch's gate buffer, on the same drive
# buffer. Returns the level (4 on a root, 5 on the drive buffer) and the
# gate's clock input.
proc build_gate_subtree {gate} {
  set name [gate_name $gate]
  set sink_count [llength [gate_sinks $gate]]
  set flops {}
  set memories {}
  foreach sink [gate_sinks $gate] {
    if {[is_memory_pin $sink]} {
      lappend memories [sink_point $sink]
    } else {
      lappend flops [sink_point $sink]
    }
  }
  set groups [expr {[llength $flops] ? [curve_groups $flops [lindex $::clock_cluster_spans 0]] : {}}]
  if {[llength $groups] + [llength $memories] <= $::clock_tree_fanout} {
    set items $memories
    set index 0
    foreach group $groups {
      set inst [add_driver $::clock_leaf_buffer clk_dsp_${name}_l1_$index [lmap item $group {lindex $item 2}]]
      lappend items [sink_point [$inst findITerm A]]
      incr index
    }
    set buffer [add_driver $::clock_tree_level_buffer clk_dsp_${name}_l2_0 [lmap item $items {lindex $item 2}]]
    set level 4
  } else {
    set roots [build_roots $name [build_clusters $name [gate_sinks $gate]]]
    if {[llength $roots] > 1} {
      error "clock gate [plain_name $gate] needs [llength $roots] roots"
    }
    set buffer [lindex $roots 0]
    set level 5
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  puts [format "clk_dsp gate %-20s %4d sinks, %2d loads on its buffer, gate on the %s" $name $sink_count \
    [gate_sinks_of_buffer $buffer] [expr {$level == 4 ? "root" : "drive buffer"}]]
  return [list $level [sink_point [$gate findITerm CLK]]]
}

proc gate_sinks_of_buffer {buffer} {
  return [llength [lsearch -all -inline -not -exact [[[$buffer findITerm X] getNet] getITerms] [$buffer findITerm X]]]
}

# Branches: the tap's own sinks, and one for each lane's and the noise
# estimator's gate. The register groups' gates stand inside the tap's own
# branch.
set gates {}
set ungated {}
set gate_entries {}
set group_gates {}
set report_sinks {}
set pad_inputs [dict create]

foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    if {[regexp {^u_(lane\[\d+\]|noise)\.u_gate\.} [plain_name $inst]]} {
      lappend gates [list [gate_name $inst] $inst]
    } else {
      lappend group_gates [list [gate_name $inst] $inst]
    }
  } elseif {[$iterm getIoType] eq "INPUT"} {
    if {[regexp {^u_rpt\.} [plain_name $inst]]} {
      lappend report_sinks $iterm
    } else {
      lappend ungated $iterm
    }
  }
}
set branches [list [list regs "" $ungated]]

# The report interface's registers face rpt_ready and the rpt_ outputs,
# whose budgets count from the mean register clock arrival. They get a
# subtree of their own on the roots of the tap's branch, with the same
# stages, so that they all see the clock together and near that mean.
foreach item [build_clusters rpt $report_sinks] {
  lappend gate_entries [list 4 $item]
}
foreach item [lsort -index 0 $gates] {
  lassign $item name gate
  lappend branches [list $name $gate [gate_sinks $gate]]
}
foreach item [lsort -index 0 $group_gates] {
  lappend gate_entries [build_gate_subtree [lindex $item 1]]
  dict set pad_inputs [lindex $item 0] [[lindex $item 1] findITerm CLK]
}

set clock_gates {}
set drive_buffers [dict create]
foreach branch $branches {
  lassign $branch name gate sinks
  set entries [expr {$name eq "regs" ? [lmap entry $gate_entries {expr {[lindex $entry 0] <= 4 ? $entry : [continue]}}] : {}}]
  set roots [build_roots $name [build_clusters $name $sinks $entries]]
  if {$gate eq ""} {
    set gate [add_driver $clock_tree_level_buffer clk_dsp_${name}_gate [lmap root $roots {$root findITerm A}]]
    set gate_input [$gate findITerm A]
    dict set pad_inputs $name $gate_input
    set drive_loads [list $gate_input]
    foreach entry $gate_entries {
      if {[lindex $entry 0] == 5} {
        set input [lindex $entry 1 2]
        $input disconnect
        lappend drive_loads $input
      }
    }
    if {[llength $drive_loads] > $clock_tree_fanout} {
      error "clk_dsp branch $name: its drive buffer would drive [llength $drive_loads] gates"
    }
  } else {
    if {[llength $roots] > 1} {
      error "clk_dsp branch $name needs [llength $roots] roots below its gate"
    }
    set root [lindex $roots 0]
    [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
    $gate setLocation {*}[$root getLocation]
    $gate setPlacementStatus PLACED
    lappend clock_gates $gate
    set gate_input [$gate findITerm CLK]
    set drive_loads [list $gate_input]
    dict set pad_inputs $name $gate_input
  }
  set drive [add_driver $clock_tree_level_buffer clk_dsp_${name}_drive $drive_loads]
  [$drive findITerm A] connect $tap_net
  $drive setLocation {*}[[lindex $trunk_cells end] getLocation]
  dict set drive_buffers $name $drive
  puts [format "clk_dsp branch %-6s %5d sinks" $name [llength $sinks]]
}

# Mean arrival of each branch's sinks at the slow corner, from the placement
proc branch_arrivals {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  estimate_parasitics -placement
  set means [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clk_dsp_(.+)_l1_\d+_net$} [$net getName] -> branch]} {
      continue
    }
    if {![dict exists $::pad_inputs $branch]} {
      set branch regs
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      dict lappend means $branch [get_property $pin arrival_max_rise]
    }
  }
  dict for {branch times} $means {
    dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Legal places for the new buffers. The trunk then stays where it is.
proc legalize_tree {} {
  join_lane_regions
  detailed_placement
  foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
  }
}

# Tree buffers sized to their loads. Each is the smallest that keeps the slew
# at every pin it drives within the limit at the slow corner on estimated
# wires: tree_sink_slew where it drives register or SRAM clock pins (the
# sign-off limit at the typical corner, about 0.22 ns here, less the routing
# to come) and tree_pin_slew at other tree pins. Leaves go first, so that each
# level above sees its loads' final input pins, and a second pass takes up
# the slower input slews that the smaller drivers upstream give.
proc drives_sinks {inst} {
  foreach load [[[output_of_tree $inst] getNet] getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      if {[$master getName] ne $::clock_gate_cell} {
        return 1
      }
    }
  }
  return 0
}

proc output_of_tree {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc worst_load_slew {inst} {
  set worst 0.0
  set net [[output_of_tree $inst] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_buffer {inst} {
  set name [$inst getName]
  set limit [expr {[drives_sinks $inst] ? $::tree_sink_slew : $::tree_pin_slew}]
  foreach master $::clock_tree_sizes {
    replace_cell [get_cells $name] $master
    if {[worst_load_slew $inst] <= $limit} {
      return $master
    }
  }
  return $master
}

# Each spare cluster keeps a clk_dsp leaf within reach that takes two more
# loads at its size and slew, for metal-only fixes. The nearest ungated leaf
# with at most six loads is taken, or else the nearest gated one, and sized
# with two more flip-flops at the cluster's spare flip-flop on its net, which
# come off again afterwards.
proc reserve_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_dsp_.*_l1_\d+$} [$inst getName]]} {
      set loads [llength [lsearch -all -inline -not -exact [[[output_of_tree $inst] getNet] getITerms] [output_of_tree $inst]]]
      if {$loads <= $::clock_tree_fanout - 2} {
        lappend leaves $inst
      }
    }
  }
  set reserved [dict create]
  foreach flop [instances_of {^spare_\d+_sdfrbpq_1_0$}] {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > [dbu [expr {$::spare_reach - $::spare_reach_margin}]]} {
        continue
      }
      set ungated [regexp {^clk_dsp_regs_l1_} [$leaf getName]]
      if {$best eq "" || ($ungated && !$best_ungated) || ($ungated == $best_ungated && $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
        set best_ungated $ungated
      }
    }
    if {$best eq "" || $best_distance > [dbu [expr {$::spare_reach - $::spare_reach_margin}]]} {
      puts "no free clk_dsp leaf within reach of [$flop getName]"
      continue
    }
    dict lappend reserved [$best getName] $flop
  }
  return $reserved
}

proc size_tree {} {
  set block [ord::get_db_block]

  # Two more flip-flops at each reserved leaf's spare cluster while sizing
  set extra {}
  dict for {name flops} $::reserved_flops {
    set net [[output_of_tree [$block findInst $name]] getNet]
    foreach flop $flops {
      foreach index {0 1} {
        set twin [odb::dbInst_create $block [$flop getMaster] [$flop getName]_sizing_$index]
        $twin setLocation {*}[$flop getLocation]
        $twin setPlacementStatus PLACED
        [$twin findITerm CLK] connect $net
        lappend extra $twin
      }
    }
  }

  # Propagated clocks only, without reading the constraints again: their
  # port delays take the register nearest the mean arrival as reference pin,
  # which can be one of the twins, and OpenSTA crashes at the next search once
  # a reference pin's instance is deleted.
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set levels {}
  foreach pattern {{_l1_\d+$} {_l2_\d+$} {_l3_\d+$} {_l4_\d+$} {_root(_\d+)?$} {_gate$} {_drive$}} {
    set level {}
    foreach inst [$block getInsts] {
      if {[regexp "^clk_dsp_.*$pattern" [$inst getName]]} {
        lappend level [list [$inst getName] $inst]
      }
    }
    lappend levels [lmap item [lsort -index 0 $level] {lindex $item 1}]
  }
  # A new size drops the estimate of the nets on the cell's pins, the one
  # that the level above drives among them, so each level starts afresh.
  foreach pass {1 2} {
    set counts [dict create]
    foreach level $levels {
      estimate_parasitics -placement
      foreach inst $level {
        dict incr counts [size_buffer $inst]
      }
    }
    puts "tree sizes, pass $pass: $counts"
  }

  # Buffers of one level of a subtree take the largest size that any of them
  # needs, so that their delays differ by their loads alone and the skew
  # between neighbouring leaves stays small. Leaves keep their own sizes.
  set largest [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_dsp_.*_l[23]_)\d+$} [$inst getName] -> group]} {
      set rank [lsearch $::clock_tree_sizes [[$inst getMaster] getName]]
      if {![dict exists $largest $group] || $rank > [dict get $largest $group]} {
        dict set largest $group $rank
      }
    }
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_dsp_.*_l[23]_)\d+$} [$inst getName] -> group]} {
      set master [lindex $::clock_tree_sizes [dict get $largest $group]]
      replace_cell [get_cells [$inst getName]] $master
      dict incr counts $master
    }
  }
  puts "levels 2 and 3 evened: $counts"

  foreach twin $extra {
    odb::dbInst_destroy $twin
  }
  estimate_parasitics -placement
}

# A spare cluster with no leaf within reach that has room for two more loads
# gets one: the nearest leaf within reach whose driver has room for another
# is split, and the half of its sinks nearer the cluster moves to a new leaf.
# Where no leaf is within reach at all, an empty one is added.
proc leaf_loads {leaf} {
  set output [output_of_tree $leaf]
  return [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
}

proc make_room {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_dsp_.*_l1_)(\d+)$} [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set split 0
  foreach flop [instances_of {^spare_\d+_sdfrbpq_1_0$}] {
    lassign [$flop getLocation] x y
    set candidates {}
    set roomy 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > [dbu [expr {$::spare_reach - $::spare_reach_margin}]]} {
        continue
      }
      if {[llength [leaf_loads $leaf]] <= $::clock_tree_fanout - 2} {
        set roomy 1
        break
      }
      set parent [[$leaf findITerm A] getNet]
      if {[llength [$parent getITerms]] - 1 < $::clock_tree_fanout} {
        lappend candidates [list $distance $leaf]
      }
    }
    if {$roomy} {
      continue
    }

    # No clk_dsp flip-flop near the cluster: a leaf of the tap's own branch
    # stands at the cluster with no load yet, on the nearest second-level
    # buffer of that branch with room.
    if {[llength $candidates] == 0} {
      set parents {}
      foreach inst [$block getInsts] {
        if {[regexp {^clk_dsp_regs_l2_\d+$} [$inst getName]]
            && [llength [[[$inst findITerm X] getNet] getITerms]] - 1 < $::clock_tree_fanout} {
          lassign [$inst getLocation] parent_x parent_y
          lappend parents [list [expr {abs($parent_x - $x) + abs($parent_y - $y)}] $inst]
        }
      }
      if {[llength $parents] == 0} {
        puts "no room in the tree for a leaf at [$flop getName]"
        continue
      }
      set parent [lindex [lsort -integer -index 0 $parents] 0 1]
      set index 0
      while {[$block findInst clk_dsp_regs_l1_$index] ne "NULL"} {
        incr index
      }
      set leaf [odb::dbInst_create $block [$::db findMaster $::clock_leaf_buffer] clk_dsp_regs_l1_$index]
      set net [odb::dbNet_create $block clk_dsp_regs_l1_${index}_net]
      $net setSigType CLOCK
      [$leaf findITerm X] connect $net
      [$leaf findITerm A] connect [[$parent findITerm X] getNet]
      $leaf setLocation {*}[keep_off_macros $x $y]
      $leaf setPlacementStatus PLACED
      lappend leaves $leaf
      incr split
      continue
    }
    set leaf [lindex [lsort -integer -index 0 $candidates] 0 1]
    set loads [lsort -integer -index 0 [lmap load [leaf_loads $leaf] {
      lassign [sink_point $load] load_x load_y
      list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load
    }]]
    set moved [lmap item [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {lindex $item 1}]
    regexp {^(clk_dsp_.*_l1_)\d+$} [$leaf getName] -> prefix
    set index 0
    while {[$block findInst $prefix$index] ne "NULL"} {
      incr index
    }
    set new [add_driver [[$leaf getMaster] getName] $prefix$index $moved]
    [$new findITerm A] connect [[$leaf findITerm A] getNet]
    lappend leaves $new
    incr split
  }
  puts "leaves split or added for spare clusters: $split"
}

make_room
legalize_tree
set reserved_flops [reserve_leaves]
puts "reserved leaves for spare clusters: [dict size $reserved_flops]"
if {$clock_tree_sizing} {
  size_tree
}
legalize_tree

# Padding ahead of the drive buffers of early branches, and ahead of the
# clock input of early register groups' gates. The target is the latest of
# the branches' means, since a group gate hangs below the tap's own branch
# and can only be delayed. Each round adds at most the whole buffers that the
# deficit holds, so it never overshoots.
set pad_delay 0.12
for {set round 0} {$round < 4} {incr round} {
  set means [branch_arrivals]
  set target [tcl::mathfunc::max {*}[lmap branch [dict keys $drive_buffers] {dict get $means $branch}]]
  set added 0
  dict for {branch mean} $means {
    puts [format "round %d branch %-20s mean %.3f ns" $round $branch $mean]
    set count [expr {int(floor(($target - $mean) / $pad_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      set input [dict get $pad_inputs $branch]
      set upstream [$input getNet]
      set pad [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] clk_dsp_${branch}_pad_${round}_$index]
      set net [odb::dbNet_create $block clk_dsp_${branch}_pad_${round}_${index}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$pad findITerm X] connect $net
      [$pad findITerm A] connect $upstream
      $pad setLocation {*}[[$input getInst] getLocation]
      $pad setPlacementStatus PLACED
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  legalize_tree
}

# Within a branch the second-level buffers still differ by their wires. A
# second-level buffer whose sinks are early by a whole pad gets pads ahead
# of it, and a leaf whose sinks are late by over half a pad takes the next
# size up, with the branches' target above.
proc second_level_means {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  estimate_parasitics -placement
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_dsp_.*_l2_\d+$} [$inst getName]]} {
      continue
    }
    set times {}
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set child [$load getInst]
      if {[regexp {_l1_\d+$} [$child getName]]} {
        foreach pin [get_pins -of_objects [get_nets [[[$child findITerm X] getNet] getName]] -filter "direction==input"] {
          lappend times [get_property $pin arrival_max_rise]
        }
      }
    }
    if {[llength $times]} {
      dict set means $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

proc leaf_means {} {
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_dsp_.*_l1_\d+$} [$inst getName]]} {
      continue
    }
    set times [lmap pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction==input"] {
      get_property $pin arrival_max_rise
    }]
    if {[llength $times]} {
      dict set means $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

set padded 0
set serial 0
for {set round 0} {$round < 2} {incr round} {
  set added 0
  dict for {inst mean} [second_level_means] {
    set count [expr {int(floor(($target - $mean) / $pad_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      set input [$inst findITerm A]
      set upstream [$input getNet]
      regexp {^clk_dsp_(.+)_l2_\d+$} [$inst getName] -> branch
      set name clk_dsp_${branch}_pad_1${round}_[incr serial]
      set pad [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$pad findITerm X] connect $net
      [$pad findITerm A] connect $upstream
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      incr added
    }
  }
  incr padded $added
  if {$added == 0} {
    break
  }
  legalize_tree
}
estimate_parasitics -placement
set upsized 0
dict for {inst mean} [leaf_means] {
  set rank [lsearch $clock_tree_sizes [[$inst getMaster] getName]]
  if {$mean > $target + $pad_delay / 2 && $rank >= 0 && $rank < [llength $clock_tree_sizes] - 1} {
    replace_cell [get_cells [$inst getName]] [lindex $clock_tree_sizes [expr {$rank + 1}]]
    incr upsized
  }
}
legalize_tree
puts "second-level pads: $padded, late leaves sized up: $upsized, target [format %.3f $target] ns"

# The other clocks get the tree builder below clk_afe's controller and the
# ring mux. The kit's fanout limit of 8 binds clock nets too, so clusters hold
# at most eight sinks and long branches get a buffer every 200 um. The tree
# takes no non-default rule, since timing repair on such nets stops the flow.
set clock_nets {}
foreach inst [instances_of {^u_occ_afe\.u_switch$|^u_ring_mux\.u_mux$}] {
  lappend clock_nets [[[$inst findITerm X] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets \
  -clk_nets [join $clock_nets " "] \
  -apply_ndr none

# The ring mux is a small cell, and the tree builder puts the ring's root
# buffer at the middle of its sinks, far from the mux. A strong buffer beside
# the mux drives that wire, so that the clock's slew stays within its limit.
# It goes in after the tree, since the builder skips a net that a buffer
# already drives.
set ring_mux [lindex [instances_of {^u_ring_mux\.u_mux$}] 0]
lassign [$ring_mux getLocation] x y
insert_buffer -buffer_cell $clock_entry_buffer -net [get_nets [[[$ring_mux findITerm X] getNet] getName]] \
  -location [list [um $x] [um $y]] -buffer_name clk_ring_entry_buffer -net_name clk_ring_entry

# scan_clk enters at the north-west corner and reaches clk_afe's controller
# across the whole west side, 2 mm of wire, which no single driver takes
# within the clock slew limit. That gate gets a repeater halfway.
set afe_scan_gate [get_pins u_occ_afe.u_scan_gate/CLK]
set scan_clock_driver [lindex [instances_of {^scan_clk_buffer}] 0]
lassign [$scan_clock_driver getLocation] from_x from_y
lassign [[lindex [instances_of {^u_occ_afe\.u_scan_gate$}] 0] getLocation] to_x to_y
insert_buffer -buffer_cell $clock_pad_buffer -net [get_nets -of_objects $afe_scan_gate] -load_pins $afe_scan_gate \
  -location [list [um [expr {($from_x + $to_x) / 2}]] [um [expr {($from_y + $to_y) / 2}]]] \
  -buffer_name scan_clk_afe_repeater -net_name scan_clk_afe

# Legal placement of the tree's buffers
foreach inst [concat $clock_entry_cells $trunk_cells] {
  $inst setPlacementStatus PLACED
}
join_lane_regions
detailed_placement
check_placement -verbose

# Port budgets now count from the propagated clocks.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Insertion delay and skew in functional mode
set arrivals [open $report_dir/cts_clocks.txt w]
clock_arrival_header $arrivals
report_clock_arrivals $arrivals func
close $arrivals
puts [exec cat $report_dir/cts_clocks.txt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

connect_supplies

stage_done $build_dir/4_1_cts.odb
