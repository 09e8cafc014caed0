# Outline of the placed design for the layout picture

source flow/common.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

proc box_line {channel kind box} {
  puts $channel [format "%s %.2f %.2f %.2f %.2f" $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set channel [open $build_dir/3_place_shapes.txt w]
box_line $channel die [$block getDieArea]
box_line $channel core [$block getCoreArea]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_line $channel region $box
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[regexp {^u_lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    set kind lane$lane
  } elseif {[regexp {^(u_\w+)\.} [plain_name $inst] -> unit]} {
    set kind $unit
  } else {
    set kind top
  }
  box_line $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $channel pin $box
    }
  }
}
close $channel
