# Global placement of sonora, scan stitching and tie cells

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

stage_done $build_dir/3_1_place.odb
