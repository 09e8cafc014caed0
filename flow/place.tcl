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
global_placement {*}$placement_options
unset_dont_touch $large_nets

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

# Electrical repair. New buffers that land inside a lane region join its
# group, so that legalization keeps them beside the lane's cells.
estimate_parasitics -placement
repair_design
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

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
