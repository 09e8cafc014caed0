# Scan chain stitching by placement, sourced after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set chain_count 8

# Clock roots, found by the cell that drives them
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set roots [dict create]
foreach {domain instance} {dsp u_occ_dsp.u_bypass afe u_occ_afe.u_bypass ring u_ring_mux.u_mux} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "scan_stitch: clock root $instance not found"
  }
  dict set roots [[[$inst findITerm X] getNet] getName] $domain
}

# Walk a clock pin up through gates and buffers to its root
proc clock_domain {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[dict exists $roots [$net getName]]} {
      return [dict get $roots [$net getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# The controllers' own flops stay out of every chain
proc is_controller_flop {name} {
  if {![string match "u_occ_*" $name]} {
    return 0
  }
  return [expr {![string match "*u_count_flop*" $name]}]
}

# Sort flops by rows of 40 um, alternating direction, so neighbours in a chain are close
proc placement_order {insts dbu} {
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Collect flops by domain and lane
set lane_flops [dict create 0 {} 1 {} 2 {} 3 {}]
set dsp_flops {}
set afe_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters} {
    continue
  }
  set name [$inst getName]
  if {[is_controller_flop $name]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK] $roots]
  switch -- $domain {
    dsp {
      if {[regexp {^u_lane\[(\d)\]} $name -> lane]} {
        dict lappend lane_flops $lane $inst
      } else {
        lappend dsp_flops $inst
      }
    }
    afe {
      lappend afe_flops $inst
    }
    ring {
      lappend ring_flops $inst
    }
    default {
      error "scan_stitch: no clock domain found for $name"
    }
  }
}

# Balance: lanes topped up to the mean dsp chain length, the rest split over chains 4 and 5
set dsp_total [llength $dsp_flops]
foreach lane {0 1 2 3} {
  incr dsp_total [llength [dict get $lane_flops $lane]]
}
set target [expr {($dsp_total + 5) / 6}]
set dsp_flops [placement_order $dsp_flops $dbu]
set chains [dict create]
foreach lane {0 1 2 3} {
  set members [dict get $lane_flops $lane]
  set need [expr {$target - [llength $members]}]
  if {$need > 0} {
    lappend members {*}[lrange $dsp_flops 0 [expr {$need - 1}]]
    set dsp_flops [lrange $dsp_flops $need end]
  }
  dict set chains $lane $members
}
set half [expr {([llength $dsp_flops] + 1) / 2}]
dict set chains 4 [lrange $dsp_flops 0 [expr {$half - 1}]]
dict set chains 5 [lrange $dsp_flops $half end]
dict set chains 6 $afe_flops
dict set chains 7 $ring_flops

# Stitch, and record each chain's order for the shift simulation
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_2]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [placement_order [dict get $chains $chain] $dbu]
  if {[llength $members] == 0} {
    error "scan_stitch: chain $chain is empty"
  }

  # A chain must not end on a synchronizer's first stage, whose output may be
  # metastable when the chain is read. Move the nearest other flop to the end.
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match "*stage1*" [[lindex $members $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set last [lindex $members $position]
  set members [concat [lreplace $members $position $position] [list $last]]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $previous
  }

  foreach inst $members {
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    $scd disconnect
    $scd connect $previous
    $sce disconnect
    $sce connect $scan_en_net
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q
    }
    set previous $q
  }

  # Output buffer in place of the RTL's tie-off
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  set tie [driver_of $out_net]
  if {$tie ne ""} {
    set tie_inst [$tie getInst]
    $tie disconnect
    if {[llength [$tie_inst getITerms]] > 0 && [[$tie_inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set used 0
      foreach iterm [$tie_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie_inst
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan chain $chain: [llength $members] flops"
  puts $chain_file "chain $chain [llength $members] [lmap inst $members {$inst getName}]"
}
close $chain_file
