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

# Each controller's own flops and its pulse gate hang on one buffer beside
# the pin, so that the clock port drives only that buffer and the bypass mux.
foreach domain {dsp afe} {
  set port_net [get_nets clk_$domain]
  set loads {}
  foreach pin [get_pins -of_objects $port_net] {
    if {[get_full_name $pin] ne "u_occ_$domain.u_bypass/A0"} {
      lappend loads $pin
    }
  }
  lassign [[lindex [instances_of "^u_occ_$domain\\.u_bypass$"] 0] getLocation] x y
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
set bypass [lindex [instances_of {^u_occ_dsp\.u_bypass$}] 0]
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

# Each lane and noise clock gate moves to the middle of the flops it
# drives, so that it drives its own tree's root over a short wire.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [regexp {^u_occ_} [plain_name $inst]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  lappend clock_gates $inst
}

# The trunk repeaters and clock gates are legalized, then held for the tree
# builder.
detailed_placement
foreach inst [concat $trunk_cells $clock_gates] {
  $inst setPlacementStatus FIRM
}

# Nets that get a tree: the clk_dsp tap, the other controller's and the ring
# mux's outputs, and the outputs of the lane and noise clock gates. Listing
# them keeps the builder from chaining delay buffers to balance the gated
# branches against the root.
set clock_nets [list [$tap_net getName]]
foreach inst [instances_of {^u_occ_afe\.u_bypass$|^u_ring_mux\.u_mux$}] {
  lappend clock_nets [[[$inst findITerm X] getNet] getName]
}
foreach inst $clock_gates {
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "clock nets: $clock_nets"

# Trees. The kit's fanout limit of 8 binds clock nets too, so clusters hold
# at most eight sinks and long branches get a buffer every 100 um. The tree
# takes no non-default rule, since timing repair on such nets stops the flow.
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

# The gate cell has a single weak size, and the tree builder puts the
# first buffer towards a memory at the memory, so the gate drives the long
# wire. That buffer moves beside the gate instead.
foreach inst $clock_gates {
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [[$load getMaster] getName] in $clock_buffers} {
      $load setLocation $x $y
    }
  }
}

# Legal placement of the tree's buffers
foreach inst [concat $clock_entry_cells $trunk_cells $clock_gates] {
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
