# Scan stitching by placement, sourced after global placement. Each chain
# holds the flops of one clock domain: chains 0 to 3 a lane each, topped up
# with the nearest other dsp flops to an even length, 4 and 5 the rest of
# the dsp domain split west and east, 6 the afe and 7 the ring domain.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_masters [dict values $scan_twin]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal bands of 20 um keeps each link short.
proc placement_order {insts} {
  set band [dbu 20.0]
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Flops by domain
set domain_flops [dict create dsp {} afe {} ring {}]
set lane_flops [dict create 0 {} 1 {} 2 {} 3 {}]
set other_dsp {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "[plain_name $inst] has no clock root"
  }
  if {$domain ne "dsp"} {
    dict lappend domain_flops $domain $inst
  } elseif {[regexp {^u_lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    dict lappend lane_flops $lane $inst
  } else {
    lappend other_dsp $inst
  }
}
set dsp_count [expr {[llength $other_dsp] + [llength [concat {*}[dict values $lane_flops]]]}]
set target [expr {int(ceil($dsp_count / 6.0))}]

# Chains 0 to 3: each lane, topped up with the dsp flops nearest its region
set chains [dict create]
foreach lane {0 1 2 3} {
  set members [dict get $lane_flops $lane]
  set missing [expr {$target - [llength $members]}]
  if {$missing > 0} {
    set region_box [lindex [[$block findRegion lane$lane] getBoundaries] 0]
    set centre_x [expr {([$region_box xMin] + [$region_box xMax]) / 2}]
    set centre_y [expr {([$region_box yMin] + [$region_box yMax]) / 2}]
    set by_distance [lsort -real -index 0 [lmap inst $other_dsp {
      lassign [centre_of $inst] x y
      list [expr {hypot($x - $centre_x, $y - $centre_y)}] $inst
    }]]
    set taken [lmap item [lrange $by_distance 0 [expr {$missing - 1}]] {lindex $item 1}]
    set members [concat $members $taken]
    set other_dsp [lmap inst $other_dsp {if {$inst in $taken} continue; set inst}]
  }
  dict set chains $lane [placement_order $members]
}

# Chains 4 and 5: the remaining dsp flops, west half and east half
set by_x [lsort -integer -index 0 [lmap inst $other_dsp {list [lindex [centre_of $inst] 0] $inst}]]
set half [expr {[llength $by_x] / 2}]
dict set chains 4 [placement_order [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]]
dict set chains 5 [placement_order [lmap item [lrange $by_x $half end] {lindex $item 1}]]
dict set chains 6 [placement_order [dict get $domain_flops afe]]
dict set chains 7 [placement_order [dict get $domain_flops ring]]

# A chain must not end on a synchronizer's first stage, which would make
# scan_out an unsynchronized crossing.
dict for {chain members} $chains {
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [first_sync_stage [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  dict set chains $chain $members
}

# Links: scan_in -> SCD ... Q -> SCD ... Q -> scan_out. The order goes to
# the chain file for the shift simulation, a line a chain.
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$build_dir/scan_chains.txt"}]
set order [open $chain_file w]
set summary [open $report_dir/scan_chains.txt w]
dict for {chain members} $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block [$input getName]]
  }
  set previous [$input getNet]
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_q"]
    }
    set previous [$q getNet]
  }
  puts $order "chain $chain [llength $members] [lmap inst $members {$inst getName}]"

  # An AND with scan_en ends each chain. The last flop may not be reset (an
  # SRAM read register, say), and the gate keeps the port at 0 outside shift
  # instead of unknown.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gate_net [odb::dbNet_create $block scan_out_gate_net_$chain]
  [$gate findITerm X] connect $gate_net
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED

  # Port buffer at the pin. buffer_ports leaves the scan outputs alone,
  # because the functional constraints hold them at 0.
  set output [$block findBTerm "scan_out\[$chain\]"]
  $output connect [odb::dbNet_create $block scan_out_net_$chain]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect [$output getNet]
  $buffer setLocation {*}[pin_location [$output getName]]
  $buffer setPlacementStatus PLACED
  puts $summary [format "chain %d: %5d flops, from %s to %s" $chain [llength $members] \
    [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
}
close $order
close $summary
puts [exec cat $report_dir/scan_chains.txt]

# The constant that drove the scan outputs before stitching may drive
# nothing now.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $tie_low 0]} {
    continue
  }
  set net [[$inst findITerm [lindex $tie_low 1]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
