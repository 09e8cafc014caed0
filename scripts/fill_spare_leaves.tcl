# Copy of the placed database in which every clock, reset and scan enable
# leaf within reach of one spare cluster drives eight loads, on which the
# floorplan check must fail

source flow/common.tcl
source scripts/spare_leaves.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set cluster [expr {[info exists ::env(FILL_CLUSTER)] ? $::env(FILL_CLUSTER) : 7}]
set clusters [spare_clusters [instances_of {^spare_\d+_}]]
if {![dict exists $clusters $cluster]} {
  error "no spare cluster $cluster in $build_dir/3_place.odb"
}
lassign [dict get $clusters $cluster] x y

# Unconnected buffers stand for the loads, at the leaf.
set master [$db findMaster sg13g2_buf_1]
set filled 0
set added 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set matched [lmap {kind rule} $leaf_kinds {expr {[regexp [lindex $rule 0] $name] ? $kind : [continue]}}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {[llength $matched] == 0 || [um $distance] > $spare_reach} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [llength [lmap other [[$iterm getInst] getITerms] {
      expr {[$other isOutputSignal] ? $other : [continue]}
    }]] > 0} {
      incr loads
    }
  }
  if {$loads >= $control_fanout} {
    continue
  }
  incr filled
  for {} {$loads < $control_fanout} {incr loads} {
    set load [odb::dbInst_create $block $master fault_load_$added]
    [$load findITerm A] connect $net
    $load setLocation {*}[$inst getLocation]
    $load setPlacementStatus PLACED
    incr added
  }
}
puts "spare cluster $cluster: $filled leaves within reach filled to $control_fanout loads with $added buffers"
file mkdir $build_dir/fault
write_db $build_dir/fault/3_place_leaves.odb
