# Copy of the placed database with lane 1's bank facing the wrong way,
# on which the floorplan check must fail

source flow/settings.tcl
read_db $build_dir/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_lane\\\[1\\\].u_bank.*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to R0"
  }
}
file mkdir $build_dir/fault
write_db $build_dir/fault/3_place.odb
