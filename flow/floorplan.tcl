# Floorplan of sonora: outline, memories, keep-outs, lane regions and pins

source flow/common.tcl
read_kit
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

proc snap_up {value grid origin} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# Memories go on the manufacturing grid (5 nm) and stay put from here on.
proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {5 * round([dbu $x] / 5.0)}] [expr {5 * round([dbu $y] / 5.0)}]
  $inst setPlacementStatus FIRM
}

# Rows are split round every keep-out, on the site grid.
proc cut_rows_around {keepouts} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set blocked {}
    foreach keepout $keepouts {
      lassign [lmap value $keepout {dbu $value}] left bottom right top
      if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
        lappend blocked [list $left $right]
      }
    }
    if {[llength $blocked] == 0} {
      continue
    }

    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span left right
      if {$left > $start} {
        lappend free [list $start $left]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
      lappend free [list $start [$box xMax]]
    }

    set origin [$box xMin]
    set y [$box yMin]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach span $free {
      lassign $span left right
      set left [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
      set count [expr {int(floor(double($right - $left) / $site_width))}]
      if {$count >= 20} {
        odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $count $site_width
        incr index
      }
    }
  }
}

proc fence_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {dbu $value}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name [llength $members] cells in $box"
}

proc ports_named {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [plain_name $bterm]
    if {$name eq $base} {
      lappend found [list -1 $bterm]
    } elseif {[string match "$base\\\[*\\\]" $name] && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend found [list $index $bterm]
    }
  }
  if {[llength $found] == 0} {
    error "no port named $base"
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc port_count {bases} {
  return [llength [concat {*}[lmap base $bases {ports_named $base}]]]
}

# Ports of a group are spread evenly from one coordinate to the other
# along their edge, in the order given and by bit within a bus.
proc place_pin_group {side from to bases} {
  set pins [concat {*}[lmap base $bases {ports_named $base}]]
  set step [expr {double($to - $from) / [llength $pins]}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach bterm $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      north - south {
        set x [expr {round($along / $::track_pitch_x) * $::track_pitch_x}]
        set y [expr {$side eq "north" ? [um [$die yMax]] - 0.5 : [um [$die yMin]] + 0.5}]
        set layer $::pin_layer_vertical
        set size {0.2 1.0}
      }
      east - west {
        set x [expr {$side eq "east" ? [um [$die xMax]] - 0.5 : [um [$die xMin]] + 0.5}]
        set y [expr {round($along / $::track_pitch_y) * $::track_pitch_y}]
        set layer $::pin_layer_horizontal
        set size {1.0 0.2}
      }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc check_all_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      error "port [plain_name $bterm] has no place in the floorplan"
    }
  }
}

# Measured area. Flops grow by their scan twin's extra area, except the
# clock controllers' own flops, which stay out of the chains.
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set lane_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set name [plain_name $inst]
  if {[dict exists $scan_twin [$master getName]] && ![regexp $controller_flop_pattern $name]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set area [master_area $twin]
  }
  set growth [expr {$area - [master_area $master]}]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set scan_growth [expr {$scan_growth + $growth}]
  if {[regexp {^u_lane\[(\d+)\]\.} $name -> lane]} {
    if {![dict exists $lane_area $lane]} {
      dict set lane_area $lane 0.0
    }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
  }
}
set needed_area [expr {($cell_area + $scan_growth + $sram_area) / $utilization}]

# Memories by name and master
proc memories_of {pattern master} {
  return [lmap inst [instances_of $pattern] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
}

set banks [dict create]
foreach inst [memories_of {^u_lane\[\d+\]\.u_bank\.} RM_IHPSG13_2P_256x32_c2_bm_bist] {
  regexp {^u_lane\[(\d+)\]} [plain_name $inst] -> lane
  dict set banks $lane $inst
}
if {[dict size $banks] != 4} {
  error "the floorplan places four lane banks, found [dict size $banks]"
}
set base [lindex [memories_of {^u_corr\.u_base\.} RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set amp [lindex [memories_of {^u_cent\.u_amp\.} RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set noise [lindex [memories_of {^u_noise\.u_table\.} RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
foreach inst [concat [dict values $banks] $base $amp $noise] {
  puts "memory [plain_name $inst] [[$inst getMaster] getName]"
}
set bank_width [um [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [um [[[dict get $banks 0] getMaster] getHeight]]
set north_width [um [[$base getMaster] getWidth]]
set north_height [um [[$base getMaster] getHeight]]
set noise_width [um [[$noise getMaster] getWidth]]
set noise_height [um [[$noise getMaster] getHeight]]

# Core size. The die is the frozen outline, and the core keeps a margin on
# every side, snapped to the site width and the row height. The middle row
# (two banks, their inner clearances and the centre column) must fit.
foreach library [$db getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [snap_up $core_margin $site_width 0]
set margin_y [snap_up $core_margin $row_height 0]
lassign $die_size die_width die_height
set rows [expr {int(floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set middle_row_width [expr {2.0 * $bank_width + 2.0 * $bank_inner_clear + $centre_column_min}]
if {$core_width < $middle_row_width} {
  error [format "the core is %.2f um wide, and the middle row needs %.2f um" $core_width $middle_row_width]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

set sizing [open $report_dir/floorplan_size.txt w]
set used_area [expr {$cell_area + $scan_growth + $sram_area}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach {label value} [list \
  "standard cells (um2)" [format %.0f $cell_area] \
  "scan growth (um2)" [format %.0f $scan_growth] \
  "memories (um2)" [format %.0f $sram_area] \
  "core area needed at [expr {100 * $utilization}]% (um2)" [format %.0f $needed_area] \
  "middle row width (um)" [format %.2f $middle_row_width] \
  "core (um)" [format "%.2f x %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]] \
  "die (um)" "$die_width x $die_height" \
  "utilization at start (%)" [format %.1f [expr {100.0 * $used_area / $core_area}]]] {
  puts $sizing [format "%-40s %s" $label $value]
}
close $sizing

# Tracks on the cells' own grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Middle row. Lanes 0 and 1 lie west, 2 and 3 east, with each bank flush
# with its core edge. The banks of a pair face each other across their
# lanes' logic, so the north bank has its pins down and the south one is
# mirrored. The gap holds both lanes' logic at the lane density.
set lane_logic [tcl::mathfunc::max {*}[dict values $lane_area]]
set lane_gap [expr {2.0 * $lane_logic / ($lane_density * $bank_width) + $lane_channel + 2.0 * $macro_halo}]
set pair_height [expr {2.0 * $bank_height + $lane_gap}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set pair_bottom [snap_up [expr {$core_middle - $pair_height / 2.0}] $row_height $core_bottom]
set pair_top [expr {$pair_bottom + $pair_height}]
set lane_middle [expr {$pair_bottom + $pair_height / 2.0}]
dict for {lane inst} $banks {
  if {$lane < 2} {
    set x $core_left
  } else {
    set x [expr {$core_right - $bank_width}]
  }
  if {$lane % 2 == 0} {
    place_memory $inst $x [expr {$pair_top - $bank_height}] R0
  } else {
    place_memory $inst $x $pair_bottom MX
  }
}

# North row. The gap between the baseline and amplitude memories lines up
# with the centre column and holds the report interface under its pins.
set centre_column [expr {$core_width - 2.0 * $bank_width - 2.0 * $bank_inner_clear}]
set core_centre [expr {($core_left + $core_right) / 2.0}]
set north_y [expr {$core_top - $north_height}]
set gap_left [snap_down [expr {$core_centre - $centre_column / 2.0}] $site_width $core_left]
set gap_right [snap_up [expr {$core_centre + $centre_column / 2.0}] $site_width $core_left]
place_memory $base [expr {$gap_left - $north_width}] $north_y R0
place_memory $amp $gap_right $north_y R0

# South row: noise table in the south-east corner, pins up
place_memory $noise [expr {$core_right - $noise_width}] $core_bottom MX

set north_band [expr {$north_y - $macro_halo - $pair_top - $macro_halo}]
set south_band [expr {$pair_bottom - $macro_halo - ($core_bottom + $noise_height) - $macro_halo}]
set sizing [open $report_dir/floorplan_size.txt a]
foreach {label value} [list \
  "centre column (um)" $centre_column \
  "lane gap between banks (um)" $lane_gap \
  "logic band under north row (um)" $north_band \
  "logic band over noise table (um)" $south_band] {
  puts $sizing [format "%-40s %.2f" $label $value]
}
close $sizing
if {$north_band < 2.0 * $macro_halo || $south_band < 2.0 * $macro_halo} {
  error "the lane pairs leave no room for the north or south logic"
}

# Keep-outs: a halo round every memory, widened to the inner clearance at
# each bank's end towards the centre column.
set keepouts {}
foreach inst [concat [dict values $banks] $base $amp $noise] {
  set box [$inst getBBox]
  set left [expr {[um [$box xMin]] - $macro_halo}]
  set right [expr {[um [$box xMax]] + $macro_halo}]
  if {$inst in [dict values $banks]} {
    if {[um [$box xMin]] <= $core_left} {
      set right [expr {[um [$box xMax]] + $bank_inner_clear}]
    } else {
      set left [expr {[um [$box xMin]] - $bank_inner_clear}]
    }
  }
  lappend keepouts [list $left [expr {[um [$box yMin]] - $macro_halo}] $right [expr {[um [$box yMax]] + $macro_halo}]]
}
cut_rows_around $keepouts

# Lane regions. Each lane's logic is fenced between its bank and the
# middle of the gap, with a channel left between the two lanes of a pair.
dict for {lane inst} $banks {
  set box [$inst getBBox]
  set left [expr {$lane < 2 ? $core_left : [um [$box xMin]]}]
  set right [expr {$lane < 2 ? [um [$box xMax]] : $core_right}]
  if {$lane % 2 == 0} {
    set bottom [expr {$lane_middle + $lane_channel / 2.0}]
    set top [expr {[um [$box yMin]] - $macro_halo}]
  } else {
    set bottom [expr {[um [$box yMax]] + $macro_halo}]
    set top [expr {$lane_middle - $lane_channel / 2.0}]
  }
  set members [lsearch -all -inline -not -exact [instances_of "^u_lane\\\[$lane\\\]\\."] $inst]
  fence_region lane$lane [list $left $bottom $right $top] $members
}

# Pins, in order along each edge. North and south pins sit on the
# vertical tracks, east and west pins on the horizontal ones. The test pins
# take the north end of the west edge and the ring pins follow below them.
place_pin_group north [expr {$core_left + 10.0}] [expr {$core_left + 40.0}] {clk_dsp scan_clk rst_dsp_n}
place_pin_group north $gap_left $gap_right {rpt_data rpt_valid rpt_ready}
set test_ports {tst_mode scan_en tst_trig_dsp tst_trig_afe scan_in scan_out}
set ring_in_ports {clk_ring rst_ring_n cfg_in_data cfg_in_frame}
set ring_out_ports {cfg_out_data cfg_out_frame}
set test_top [expr {$core_top - 10.0}]
set test_bottom [expr {$test_top - [port_count $test_ports] * $pin_pitch}]
set ring_top [expr {$test_bottom - 20.0}]
set ring_bottom [expr {$ring_top - [port_count $ring_in_ports] * $pin_pitch}]
if {$ring_bottom < $pair_top + $macro_halo} {
  error "the ring pins reach down beside the lane banks"
}
place_pin_group west $test_top $test_bottom $test_ports
place_pin_group west $ring_top $ring_bottom $ring_in_ports
place_pin_group east $ring_top [expr {$ring_top - [port_count $ring_out_ports] * $pin_pitch}] $ring_out_ports
place_pin_group south $core_left [expr {$core_left + 1000.0}] \
  {afe_smp afe_smp_valid clk_afe rst_afe_n afe_drv_p afe_drv_n afe_drv_amp afe_sel_grp afe_sel_ref0 afe_sel_ref1 afe_gain}
check_all_pins_placed

stage_done $build_dir/2_floorplan.odb
