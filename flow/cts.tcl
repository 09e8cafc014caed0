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
# Branches that measure early then get buffers ahead of their drive buffer.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A buffer whose centre falls on a macro or its halo moves to the nearest
# edge, since legalization alone may carry it far across the macro.
proc keep_off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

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
proc curve_groups {items span} {
  set items [lsort -integer -index 3 [lmap item $items {linsert $item end [hilbert_index {*}[lrange $item 0 1]]}]]
  set fanout $::clock_tree_fanout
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

# Three levels of clusters below a branch root, each of at most eight
proc build_clusters {branch sinks} {
  set items [lmap sink $sinks {sink_point $sink}]
  foreach level {1 2 3} master [list $::clock_leaf_buffer $::clock_tree_level_buffer $::clock_tree_level_buffer] \
    span $::clock_cluster_spans {
    set drivers {}
    set index 0
    foreach group [curve_groups $items $span] {
      set inst [add_driver $master clk_dsp_${branch}_l${level}_$index [lmap item $group {lindex $item 2}]]
      lappend drivers [sink_point [$inst findITerm A]]
      incr index
    }
    set items $drivers
  }
  if {[llength $items] > $::clock_tree_fanout} {
    error "clk_dsp branch $branch needs [llength $items] roots"
  }
  return [lmap item $items {lindex $item 2}]
}

# Branches: the tap's own sinks, and one for each clock gate
set gates {}
set ungated {}
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  } elseif {[$iterm getIoType] eq "INPUT"} {
    lappend ungated $iterm
  }
}
set branches [list [list regs "" $ungated]]
foreach gate $gates {
  regexp {^u_([a-z]+)(?:\[(\d+)\])?\.} [plain_name $gate] -> unit index
  set output [$gate findITerm GCLK]
  set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  lappend branches [list $unit$index $gate $sinks]
}

set clock_gates {}
set drive_buffers [dict create]
foreach branch $branches {
  lassign $branch name gate sinks
  set roots [build_clusters $name $sinks]
  set root [add_driver $clock_tree_level_buffer clk_dsp_${name}_root $roots]
  if {$gate eq ""} {
    set gate [add_driver $clock_tree_level_buffer clk_dsp_${name}_gate [list [$root findITerm A]]]
    set gate_input [$gate findITerm A]
  } else {
    [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
    $gate setLocation {*}[$root getLocation]
    $gate setPlacementStatus PLACED
    lappend clock_gates $gate
    set gate_input [$gate findITerm CLK]
  }
  set drive [add_driver $clock_tree_level_buffer clk_dsp_${name}_drive [list $gate_input]]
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

# Padding ahead of the drive buffers of early branches. Each round adds at
# most the whole buffers that the deficit holds, so it never overshoots.
legalize_tree
set pad_delay 0.12
for {set round 0} {$round < 4} {incr round} {
  set means [branch_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {branch mean} $means {
    puts [format "round %d branch %-6s mean %.3f ns" $round $branch $mean]
    set count [expr {int(floor(($target - $mean) / $pad_delay))}]
    set drive [dict get $drive_buffers $branch]
    for {set index 0} {$index < $count} {incr index} {
      set input [$drive findITerm A]
      set upstream [$input getNet]
      set pad [odb::dbInst_create $block [$db findMaster $clock_pad_buffer] clk_dsp_${branch}_pad_${round}_$index]
      set net [odb::dbNet_create $block clk_dsp_${branch}_pad_${round}_${index}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$pad findITerm X] connect $net
      [$pad findITerm A] connect $upstream
      $pad setLocation {*}[$drive getLocation]
      $pad setPlacementStatus PLACED
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  legalize_tree
}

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
