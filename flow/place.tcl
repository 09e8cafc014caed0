# Placement of sonora with the functional constraints at the slow corner

source flow/common.tcl
read_stage $build_dir/2_pdn.odb
set block [ord::get_db_block]
set_layer_parasitics
set_flow_dont_use
read_sdc $sdc_file

# Synthesis buffers go before placement, since repair_design buffers the
# placed nets again. No clock tree exists yet, so every buffer goes.
remove_buffers

# Global placement. The timing-driven passes rebuffer nets on the fly and
# stop with RSZ-2008 on the reset nets, which reach thousands of flops, so
# nets that large are left alone until repair_design.
set placement_options [list -density $place_density -routability_driven]
if {$place_timing_driven} {
  lappend placement_options -timing_driven
}
set large_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $large_fanout} {
    lappend large_nets [get_nets [$net getName]]
  }
}
set_dont_touch $large_nets

# The clock controllers and the ring clock mux sit at their clock pins, ahead
# of any clock buffer. Left to the placer, they follow the test pins instead,
# so they are packed beside their pins and held for global placement only.
proc pack_beside_pin {insts port_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [dbu 30.0]
  set left [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $left + $width} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
  set row_index 0
  set x $left
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $left + $width} {
      incr row_index
      set x $left
    }
    set row [lindex $rows $row_index]
    set site_width [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $cell_width}]
  }
}

set clock_entry_cells {}
foreach {pattern port_name} {{^u_occ_dsp\.} clk_dsp {^u_occ_afe\.} clk_afe {^u_ring_mux\.} clk_ring} {
  set insts [instances_of $pattern]
  pack_beside_pin $insts $port_name
  lappend clock_entry_cells {*}$insts
}
global_placement {*}$placement_options
unset_dont_touch $large_nets
foreach inst $clock_entry_cells {
  $inst setPlacementStatus PLACED
}

# Scan chains follow the global placement.
source flow/scan_stitch.tcl

# Tie cells are split once their loads have a place, so that each lands
# beside its own load (one tie a pin).
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

# Each tie joins the lane region of the cell it drives. A lane's bank is
# fixed and in no group, so its ties go by the bank's name.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters || [$inst getGroup] ne "NULL"} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      set group [$load getGroup]
      if {$group eq "NULL" && [regexp {^u_lane\[(\d+)\]\.} [plain_name $load] -> lane]} {
        set group [$block findGroup lane$lane]
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        break
      }
    }
  }
}

# Port buffers, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out scan_clk, which the functional constraints hold at
# 0, so its buffer is inserted by name at the pin.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell $port_clock_buffer -net [get_nets [$scan_clock_net getName]] \
  -location [lmap coordinate [pin_location scan_clk] {um $coordinate}] \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_lane_regions

# scan_en is held low in functional mode, so its fanout of six thousand scan
# enables gets its buffers with the case analysis lifted.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
join_lane_regions

# Reset and scan enable trees. repair_design builds them of its smallest
# buffer, which costs up to a nanosecond and a half a level at the slow
# corner on the long wires near each root. The buffers of the upper levels
# below a net that had more than the large fanout are sized up, and the
# leaf levels, which drive short wires, stay small.
proc size_up_tree {net master levels} {
  if {$levels == 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $master
    size_up_tree [[$inst findITerm X] getNet] $master [expr {$levels - 1}]
  }
}
set tree_master [$db findMaster $tree_buffer]
foreach net $large_nets {
  set net [$block findNet [get_full_name $net]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    size_up_tree $net $tree_master $tree_sized_levels
  }
}

# Setup repair. The stock move order gives up on the lanes' saturating adders
# half a nanosecond short, and splitting loads off their select nets recovers
# it. The margin is kept for the clock tree and the routing.
repair_timing -setup -setup_margin $place_setup_margin -sequence [join $setup_moves ,] -max_passes $setup_passes
join_lane_regions

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
set timing [open $report_dir/place_timing.txt w]
puts $timing [format "%-12s %10s %12s %10s" Clock "WNS (ns)" "TNS (ns)" Endpoints]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $timing [format "%-12s %10.3f %12.3f %10d" $name $worst $total $count]
}
close $timing
puts [exec cat $report_dir/place_timing.txt]
report_worst_slack -max -digits 3 > $report_dir/place_worst.txt
report_tns -digits 3 >> $report_dir/place_worst.txt
set paths [open $report_dir/place_paths.txt w]
close $paths
foreach clock [get_clocks *] {
  report_checks -path_delay max -corner slow -path_group [get_name $clock] -group_path_count 3 \
    -fields {slew cap fanout} -digits 3 >> $report_dir/place_paths.txt
}
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end \
  > $report_dir/place_endpoints.txt

# New buffers and ties join the supplies
connect_supplies

stage_done $build_dir/3_place.odb
