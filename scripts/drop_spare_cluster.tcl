# Copy of the placed database without the spare cluster that the most
# flip-flops depend on, on which the floorplan check must fail

source flow/settings.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set reach [expr {round($spare_reach * [$block getDbUnitsPerMicron])}]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cluster centres, from their cells
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  }
}
if {[dict size $members] < 2} {
  error "the placed database holds [dict size $members] spare clusters"
}
set centres [dict create]
dict for {cluster insts} $members {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A flip-flop in reach of exactly one cluster depends on it.
set flop_masters [concat [dict keys $scan_twin] [dict values $scan_twin]]
set dependants [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set covering {}
  dict for {cluster centre} $centres {
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
      lappend covering $cluster
    }
  }
  if {[llength $covering] == 1} {
    dict incr dependants [lindex $covering 0]
  }
}
if {[dict size $dependants] == 0} {
  error "every flip-flop is in reach of two clusters, so no single cluster can be dropped"
}
set victim [lindex [lsort -stride 2 -index 1 -integer -decreasing $dependants] 0]

# The spares stage marked them dont_touch, which odb honours on removal too.
foreach inst [dict get $members $victim] {
  $inst setDoNotTouch 0
}
foreach inst [dict get $members $victim] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
}
foreach inst [dict get $members $victim] {
  odb::dbInst_destroy $inst
}
puts "spare cluster $victim dropped, [dict get $dependants $victim] flip-flops depended on it"
file mkdir $build_dir/fault
write_db $build_dir/fault/3_place_spares.odb
