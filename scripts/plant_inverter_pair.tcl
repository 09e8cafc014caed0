# Copy of the final layout in which a scan enable leaf hides behind an
# inverter pair of nine loads, on which the control-net report must fail.
# CONTROL_FAULT=odd leaves one inverter in front of the leaf's own loads.

source flow/settings.tcl
read_db $build_dir/8_final.odb
set block [ord::get_db_block]
set fault [expr {[info exists ::env(CONTROL_FAULT)] ? $::env(CONTROL_FAULT) : "pair"}]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads that count against the fanout, antenna diodes aside
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [output_of [$iterm getInst]] ne "NULL" ? $iterm : [continue]}
  }]
}

proc add_inverter {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$::db findMaster sg13g2_inv_1] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set db [ord::get_db]
set leaf [$block findInst scan_en_tree_l1_0]
if {$leaf eq "NULL"} {
  error "no scan enable leaf scan_en_tree_l1_0 in $build_dir/8_final.odb"
}
set leaf_net [[output_of $leaf] getNet]
set loads [loads_of $leaf_net]
lassign [$leaf getLocation] x y

# Loads of the nearest other leaves make up one more than the fanout.
if {$fault eq "pair"} {
  set others {}
  foreach inst [$block getInsts] {
    if {$inst ne $leaf && [regexp {^scan_en_tree_l1_\d+$} [$inst getName]]} {
      lassign [$inst getLocation] other_x other_y
      lappend others [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
  }
  foreach other [lsort -integer -index 0 $others] {
    foreach iterm [loads_of [[output_of [lindex $other 1]] getNet]] {
      if {[llength $loads] <= $control_fanout} {
        lappend loads $iterm
      }
    }
  }
}

set below [add_inverter fault_pair_0 $leaf_net $x $y]
if {$fault eq "pair"} {
  set below [add_inverter fault_pair_1 $below $x $y]
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $below
}
puts "[$leaf getName] now drives [expr {$fault eq "pair" ? "an inverter pair" : "one inverter"}] with [llength $loads] loads"
file mkdir $build_dir/fault
write_db $build_dir/fault/8_final_$fault.odb
