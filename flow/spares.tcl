# Spare cells for metal-only changes

source flow/common.tcl
read_stage $build_dir/3_1_place.odb
set block [ord::get_db_block]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of one cluster, and its ties at most the tie fanout apart
set cluster_masters {}
set inputs 0
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters $master
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs $count
    }
  }
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
lappend cluster_masters {*}[lrepeat $tie_count $tie_master]

# Cells packed left to right into rows of at most the cluster width
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set packing {}
set row_cells {}
set row_width 0
set width 0
foreach master $cluster_masters {
  if {$row_width + [$master getWidth] > [dbu $spare_cluster_width] && [llength $row_cells] > 0} {
    lappend packing $row_cells
    set row_cells {}
    set row_width 0
  }
  lappend row_cells [list $master $row_width]
  incr row_width [$master getWidth]
  set width [expr {max($width, $row_width)}]
}
lappend packing $row_cells
set width [expr {($width + $site_width - 1) / $site_width * $site_width}]
set height [expr {[llength $packing] * $row_height}]

# Row segments by height. The floorplan cut the rows round every keep-out,
# so a cluster that lies on whole segments keeps out of the halos.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $segments]]
set grid_origin [[$block getCoreArea] xMin]

set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
}

# Global placement leaves a few flip-flops over a memory or its keep-out,
# or inside a lane region that they do not belong to, and legalization then
# moves them to the nearest free row, once as far as 130 um. Such a flop is
# taken at the nearest free row straight above, below or beside it.
set row_origin [lindex $row_bottoms 0]
proc on_free_row {x y group} {
  set bottom [expr {$::row_origin + ($y - $::row_origin) / $::row_height * $::row_height}]
  if {$y < $::row_origin || ![dict exists $::segments $bottom]} {
    return 0
  }
  set on_row 0
  foreach segment [dict get $::segments $bottom] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      set on_row 1
    }
  }
  foreach fence $::fences {
    lassign $fence left low right high fence_group
    if {$x >= $left && $x < $right && $y >= $low && $y < $high && $group ne $fence_group} {
      return 0
    }
  }
  return $on_row
}

proc legal_point {inst} {
  lassign [centre_of $inst] x y
  set group [$inst getGroup]
  set step [dbu 2.0]
  for {set distance 0} {$distance <= [dbu 400.0]} {incr distance $step} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set point [list [expr {$x + $dx * $distance}] [expr {$y + $dy * $distance}]]
      if {[on_free_row {*}$point $group]} {
        return $point
      }
    }
  }
  return [list $x $y]
}

# Flip-flops that the clusters must reach. The distance to the nearest
# cluster is kept for each and lowered as clusters are added.
set flop_masters [concat [dict keys $scan_twin] [dict values $scan_twin]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $flop_masters} {
    lappend flops [list {*}[legal_point $inst] [plain_name $inst]]
  }
}
set nearest [lrepeat [llength $flops] inf]

# A footprint is legal if every row under it is one segment, it is wholly
# inside or wholly outside each lane region, and it meets no other cluster.
# The answer is the region's group, "" outside the regions, or NULL.
set footprints {}
proc footprint_group {x y} {
  set right [expr {$x + $::width}]
  set top [expr {$y + $::height}]
  for {set bottom $y} {$bottom < $top} {incr bottom $::row_height} {
    if {![dict exists $::segments $bottom]} {
      return NULL
    }
    set inside 0
    foreach segment [dict get $::segments $bottom] {
      lassign $segment left segment_right
      if {$left <= $x && $segment_right >= $right} {
        set inside 1
      }
    }
    if {!$inside} {
      return NULL
    }
  }
  foreach box $::footprints {
    lassign $box left low box_right high
    if {$x < $box_right && $left < $right && $y < $high && $low < $top} {
      return NULL
    }
  }
  set group ""
  foreach fence $::fences {
    lassign $fence left low fence_right high fence_group
    if {$x >= $left && $right <= $fence_right && $y >= $low && $top <= $high} {
      set group $fence_group
    } elseif {$x < $fence_right && $left < $right && $y < $high && $low < $top} {
      return NULL
    }
  }
  return $group
}

# Nearest legal footprint to a wanted centre, searched over the rows within
# 100 um and five sites at a time along them
proc find_footprint {centre_x centre_y} {
  set best {}
  set best_distance inf
  set want_x [expr {$centre_x - $::width / 2}]
  set want_y [expr {$centre_y - $::height / 2}]
  set span [dbu 100.0]
  set step [expr {5 * $::site_width}]
  foreach bottom $::row_bottoms {
    set dy [expr {abs($bottom - $want_y)}]
    if {$dy > $span || $dy >= $best_distance} {
      continue
    }
    set base [expr {$::grid_origin + round(double($want_x - $::grid_origin) / $::site_width) * $::site_width}]
    for {set offset 0} {$offset <= $span && $dy + $offset < $best_distance} {incr offset $step} {
      foreach x [list [expr {$base - $offset}] [expr {$base + $offset}]] {
        set group [footprint_group $x $bottom]
        set distance [expr {$dy + abs($x - $want_x)}]
        if {$group ne "NULL" && $distance < $best_distance} {
          set best [list $x $bottom $group]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no room for a spare cluster within 100 um of ([um $centre_x], [um $centre_y])"
  }
  return $best
}

# Cluster cells, fixed where they are put, with every input on a tie
set clusters {}
proc add_cluster {centre_x centre_y} {
  set block [ord::get_db_block]
  set index [llength $::clusters]
  lassign [find_footprint $centre_x $centre_y] x y group
  lappend ::footprints [list $x $y [expr {$x + $::width}] [expr {$y + $::height}]]

  set cells {}
  set ties {}
  set counts [dict create]
  set bottom $y
  foreach row_cells $::packing {
    foreach segment [dict get $::segments $bottom] {
      if {[lindex $segment 0] <= $x && [lindex $segment 1] >= $x + $::width} {
        set orient [lindex $segment 2]
      }
    }
    foreach cell $row_cells {
      lassign $cell master offset
      set kind [string map {sg13g2_ ""} [$master getName]]
      set copy [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$copy]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $bottom
      $inst setPlacementStatus FIRM
      if {$group ne ""} {
        $group addInst $inst
      }
      if {$master eq $::tie_master} {
        lappend ties $inst
      } else {
        lappend cells $inst
      }
    }
    incr bottom $::row_height
  }

  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend pins $iterm
      }
    }
  }
  foreach tie $ties {
    set net [odb::dbNet_create $block [string map {tielo low} [$tie getName]]]
    [$tie findITerm [lindex $::tie_low 1]] connect $net
    foreach iterm [lrange $pins 0 [expr {$::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set pins [lrange $pins $::spare_tie_fanout end]
  }

  set centre [list [expr {$x + $::width / 2}] [expr {$y + $::height / 2}]]
  lappend ::clusters $centre
  set ::nearest [lmap flop $::flops distance $::nearest {
    expr {min($distance, abs([lindex $flop 0] - [lindex $centre 0]) + abs([lindex $flop 1] - [lindex $centre 1]))}
  }]
  return $centre
}

# One cluster at the flop centroid of every unit
foreach unit $spare_units {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach flop $flops {
    if {[string first "$unit." [lindex $flop 2]] == 0} {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
      incr count
    }
  }
  if {$count == 0} {
    error "unit $unit has no flip-flops"
  }
  lassign [add_cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  puts [format "spare cluster %2d at (%7.1f, %7.1f) um, unit %s" [expr {[llength $clusters] - 1}] [um $x] [um $y] $unit]
}

# Then one at the flop farthest from every cluster, until all are in reach.
# The reach is cut by a margin, because legalization and the repairs still
# move the flip-flops.
set reach [dbu [expr {$spare_reach - $spare_reach_margin}]]
while {1} {
  set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
  if {[lindex $nearest $farthest] <= $reach} {
    break
  }
  lassign [lindex $flops $farthest] flop_x flop_y flop_name
  lassign [add_cluster $flop_x $flop_y] x y
  puts [format "spare cluster %2d at (%7.1f, %7.1f) um, for %s" [expr {[llength $clusters] - 1}] [um $x] [um $y] $flop_name]
}
set worst [tcl::mathfunc::max {*}$nearest]
puts [format "%d spare clusters, every flip-flop within %.1f um of one (reach %.0f um, less %.0f um)" \
  [llength $clusters] [um $worst] $spare_reach $spare_reach_margin]

# Supplies first, since global connection skips dont_touch cells
connect_supplies

# Repair, resizing and removal leave the spares alone. The flip-flops stay
# free of dont_touch, which stops the clock tree builder (ODB-0370), and are
# held by their tie nets instead.
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $flop_masters} {
    lappend kept_cells [get_cells [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]] && [lsearch -exact $kept_nets [$net getName]] < 0} {
      lappend kept_nets [$net getName]
    }
  }
}
set_dont_touch $kept_cells
set_dont_touch [get_nets $kept_nets]

# The list that the floorplan check holds later layouts to
set listing [open $build_dir/spares.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $listing [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $listing

stage_done $build_dir/3_2_spares.odb
