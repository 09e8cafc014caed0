# Floorplan, scan and spare check of the placed database against the flow
# settings and the port edges of the interface document.
# usage: openroad -exit scripts/check_floorplan.tcl   (CHECK_ODB selects another database, such as the final one,
# and CHECK_GATES the gate list of a metal-only change made on it)
# make check-floorplan-fault plants a wrongly oriented bank, a missing spare
# cluster and full leaves round a cluster in copies and expects this check
# to fail on each.

source flow/common.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
read_stage $odb_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_area [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]

set memories {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
  if {[string match spare_* [plain_name $inst]]} {
    lappend spares $inst
  }
}

# Gate list of a metal-only change: the spares that it uses with their new
# connections, the pins that it moves, and the registers that spare flops hold
set gate_list [expr {[info exists ::env(CHECK_GATES)] ? $::env(CHECK_GATES) : ""}]
set used_connections [dict create]
set used_masters [dict create]
set moves {}
set registers {}
set gate_faults {}
if {$gate_list ne "" && ![file readable $gate_list]} {
  lappend gate_faults "cannot read $gate_list"
} elseif {$gate_list ne ""} {
  set channel [open $gate_list]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    switch -- [lindex $fields 0] {
      "" {}
      cell {
        lassign $fields kind name master
        set pins [dict create]
        foreach pair [lrange $fields 3 end] {
          if {[regexp {^(\w+)=(\S+)$} $pair -> pin net_name] && ![dict exists $pins $pin]} {
            dict set pins $pin $net_name
          } else {
            lappend gate_faults "unparsed line in $gate_list: $line"
          }
        }
        if {$master eq "" || [dict exists $used_masters $name]} {
          lappend gate_faults "unparsed line in $gate_list: $line"
        }
        dict set used_masters $name $master
        dict set used_connections $name $pins
      }
      move {
        if {[llength $fields] == 4} {
          lappend moves [lrange $fields 1 3]
        } else {
          lappend gate_faults "unparsed line in $gate_list: $line"
        }
      }
      register {
        if {[llength $fields] == 3} {
          lappend registers [lrange $fields 1 2]
        } else {
          lappend gate_faults "unparsed line in $gate_list: $line"
        }
      }
      reroute {
        if {[llength $fields] != 2} {
          lappend gate_faults "unparsed line in $gate_list: $line"
        }
      }
      default {
        lappend gate_faults "unparsed line in $gate_list: $line"
      }
    }
  }
  close $channel
  if {[dict size $used_masters] == 0} {
    lappend gate_faults "$gate_list uses no spare"
  }
}
set used_spares {}
set spares_left {}
foreach inst $spares {
  if {[dict exists $used_masters [plain_name $inst]]} {
    lappend used_spares $inst
  } else {
    lappend spares_left $inst
  }
}

# Layouts from the clock tree on carry its trunk
set tree_built [expr {[$block findInst clk_dsp_trunk_0] ne "NULL"}]

# Outline
set ratio [expr {double($die_right - $die_left) / ($die_top - $die_bottom)}]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.005}] \
  [format "die %.2f x %.2f um, ratio %.4f" [um $die_right] [um $die_top] $ratio]

# Utilization: cells without fill or decap, plus memories, over the core.
# The spares carry no function until a change uses them, so they are
# counted apart. The tolerance covers placement, and a layout with the clock
# tree carries the tree and the later repairs as well, so there the figure
# is only printed.
set used 0.0
set cell_area 0.0
set spare_area 0.0
set used_spare_area 0.0
foreach inst [concat $cells $memories] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[string match spare_* [plain_name $inst]]} {
    set spare_area [expr {$spare_area + [master_area $master]}]
    if {$inst in $used_spares} {
      set used_spare_area [expr {$used_spare_area + [master_area $master]}]
    }
  } else {
    set used [expr {$used + [master_area $master]}]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
}
set utilization_now [expr {$used / $core_area}]
set utilization_text [format "%.1f%% without spares, %.1f%% with them (target %.0f%%, tolerance %.0f points)" \
  [expr {100 * $utilization_now}] [expr {100 * ($used + $spare_area) / $core_area}] \
  [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# The spares that a change uses carry function, so they join the judged figure.
if {$gate_list ne ""} {
  set utilization_now [expr {($used + $used_spare_area) / $core_area}]
  set utilization_text [format "%.1f%% without spares, %.1f%% with the %d used, %.1f%% with all (target %.0f%%, tolerance %.0f points)" \
    [expr {100 * $used / $core_area}] [expr {100 * $utilization_now}] [llength $used_spares] \
    [expr {100 * ($used + $spare_area) / $core_area}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
if {$tree_built} {
  puts [format "SKIP %-22s %s, not judged after the clock tree" utilization $utilization_text]
} else {
  verdict utilization [expr {$utilization_now <= $utilization + $utilization_tolerance}] $utilization_text
}

# Memories: count, placement status, core and grid
verdict memory_count [expr {[llength $memories] == 7}] "[llength $memories] memories"
set outside {}
set off_grid {}
foreach inst $memories {
  set box [box_of [$inst getBBox]]
  lassign $box left bottom right top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    lappend outside [plain_name $inst]
  }
  lassign [$inst getLocation] x y
  if {$x % 5 != 0 || $y % 5 != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid [plain_name $inst]
  }
}
verdict memory_in_core [expr {[llength $outside] == 0}] [expr {[llength $outside] ? $outside : "all inside the core"}]
verdict memory_on_grid [expr {[llength $off_grid] == 0}] [expr {[llength $off_grid] ? $off_grid : "all fixed on the 5 nm grid"}]
set overlapping {}
foreach first $memories {
  foreach second $memories {
    if {$first ne $second && [overlaps [box_of [$first getBBox]] [box_of [$second getBBox]]]} {
      lappend overlapping [plain_name $first]
    }
  }
}
verdict memory_overlap [expr {[llength $overlapping] == 0}] [expr {[llength $overlapping] ? $overlapping : "no two memories overlap"}]

# Memory orientation and position. Banks of even lanes face south (R0) and
# those of odd lanes are mirrored; lanes 0 and 1 sit on the west edge.
set misplaced {}
foreach inst $memories {
  set name [plain_name $inst]
  set orient [$inst getOrient]
  lassign [box_of [$inst getBBox]] left bottom right top
  if {[regexp {^u_lane\[(\d+)\]\.u_bank\.} $name -> lane]} {
    set want [expr {$lane % 2 == 0 ? "R0" : "MX"}]
    set flush [expr {$lane < 2 ? $left == $core_left : $right == $core_right}]
  } elseif {[regexp {^u_(corr|cent)\.} $name]} {
    set want R0
    set flush [expr {$top == $core_top}]
  } elseif {[regexp {^u_noise\.} $name]} {
    set want MX
    set flush [expr {$bottom == $core_bottom && $right == $core_right}]
  } else {
    set want unknown
    set flush 0
  }
  if {$orient ne $want || !$flush} {
    lappend misplaced "$name ($orient, flush $flush)"
  }
}
verdict memory_orientation [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join $misplaced "; "] : "banks face their lanes, north row pins down, noise table pins up"}]

# Keep-outs: the halo round every memory and the clearance at the inner
# end of each bank hold no cell.
set keepouts {}
set halo [expr {round($macro_halo * $unit)}]
set clear [expr {round($bank_inner_clear * $unit)}]
set core_middle [expr {($core_left + $core_right) / 2}]
foreach inst $memories {
  lassign [box_of [$inst getBBox]] left bottom right top
  lappend keepouts [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  if {[string match {u_lane*} [plain_name $inst]]} {
    if {$right < $core_middle} {
      lappend keepouts [list $right $bottom [expr {$right + $clear}] $top]
    } else {
      lappend keepouts [list [expr {$left - $clear}] $bottom $left $top]
    }
  }
}
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [plain_name $inst]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  [format "%d cells in %d keep-outs (halo %.0f um, inner clearance %.0f um)%s" [llength $intruders] [llength $keepouts] \
    $macro_halo $bank_inner_clear [expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]]

# Lane regions hold their own cells
set strays 0
set regions 0
foreach region [$block getRegions] {
  incr regions
  set fence [box_of [lindex [$region getBoundaries] 0]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [box_of [$inst getBBox]] left bottom right top
      lassign $fence fence_left fence_bottom fence_right fence_top
      if {$left < $fence_left || $bottom < $fence_bottom || $right > $fence_right || $top > $fence_top} {
        incr strays
      }
    }
  }
}
verdict lane_regions [expr {$regions == 4 && $strays == 0}] "$regions regions, $strays cells outside their region"

# Pin edges from the port table of the interface document
proc port_edges {document} {
  set channel [open $document]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines {^Ports$}]
  set rules [lsearch -all -regexp [lrange $lines $start end] {^=+ +=+}]
  set header [expr {$start + [lindex $rules 0]}]
  set last [expr {$start + [lindex $rules 2]}]
  set edge_column [string last " =" [lindex $lines $header]]
  set edges {}
  foreach line [lrange $lines [expr {$header + 3}] [expr {$last - 1}]] {
    if {[regexp {^``([a-z_0-9]+)(\[\d+:\d+\])?``} $line -> name range]} {
      lappend edges $name [string trim [string range $line [expr {$edge_column + 1}] end]]
    }
  }
  return $edges
}

set width [expr {double($die_right - $die_left)}]
set height [expr {double($die_top - $die_bottom)}]
set misplaced {}
set checked 0
foreach {base edge} [port_edges doc/interface.rst] {
  set side [lindex [split $edge ,] 0]
  set where [string trim [lindex [split $edge ,] 1]]
  foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {$name ne $base && ![regexp "^$base\\\[\\d+\\\]$" $name]} {
      continue
    }
    incr checked
    set bpin [lindex [$bterm getBPins] 0]
    lassign [box_of [$bpin getBBox]] left bottom right top
    set on [dict create west [expr {$left == $die_left}] east [expr {$right == $die_right}] \
      south [expr {$bottom == $die_bottom}] north [expr {$top == $die_top}]]
    set x [expr {(($left + $right) / 2.0 - $die_left) / $width}]
    set y [expr {(($bottom + $top) / 2.0 - $die_bottom) / $height}]
    switch $where {
      "west end" { set inside [expr {$x < 0.15}] }
      "north end" { set inside [expr {$y > 0.85}] }
      "north part" { set inside [expr {$y > 0.5}] }
      "centre" { set inside [expr {abs($x - 0.5) < 0.15}] }
      "" { set inside 1 }
      default { set inside 0 }
    }
    if {![dict get $on $side] || !$inside} {
      lappend misplaced "$name ($edge)"
    }
  }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
verdict pin_edges [expr {$checked == $signal_ports && [llength $misplaced] == 0}] \
  [format "%d of %d ports checked%s" $checked $signal_ports [expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 5]" : ""}]]

# Routing layers: signals on Metal1 to Metal5, in the settings and in the pins
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set wrong_layers [lmap layer $signal_layers {if {$layer in $allowed} continue; set layer}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend wrong_layers "[plain_name $bterm] on $layer"
      }
    }
  }
}
set wire_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
    if {$step in $wire_steps && [[$decoder getLayer] getName] ni $signal_layers} {
      lappend wrong_layers "[plain_name $net] on [[$decoder getLayer] getName]"
      break
    }
  }
}
verdict routing_layers [expr {[llength $wrong_layers] == 0}] \
  [expr {[llength $wrong_layers] ? [lrange $wrong_layers 0 5] : "signal layers $signal_layers"}]

# Scan: every flop is a scan flop except the clock controllers' own, and
# every swapped flop shifts on scan_en. The spare flops are held apart below,
# unless a change uses them.
set plain_flops [dict keys $scan_twin]
set scan_flops [dict values $scan_twin]
set unswapped {}
set controller 0
set loose {}
set scan_count 0
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The net's source through any buffers or inverter pairs of the scan enable
# tree. A leaf split by a change can hang on a pair of spare inverters.
proc buffered_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $net}]
}

foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[string match spare_* $name] && $inst ni $used_spares} {
    continue
  }
  if {$master in $plain_flops} {
    if {[regexp $controller_flop_pattern $name]} {
      incr controller
    } else {
      lappend unswapped $name
    }
  } elseif {$master in $scan_flops} {
    incr scan_count
    if {![regexp $controller_flop_pattern $name] && [buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      lappend loose $name
    }
  }
}
verdict scan_flops [expr {[llength $unswapped] == 0 && $controller == $controller_flops_expected}] \
  [format "%d scan flops, %d controller flops (expected %d)%s" $scan_count $controller $controller_flops_expected \
    [expr {[llength $unswapped] ? ", not swapped: [lrange $unswapped 0 4]" : ""}]]
verdict scan_enable [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "SCE not on $scan_enable_port: [lrange $loose 0 4]" : "every swapped flop has SCE on $scan_enable_port"}]

# Chains: each scan input leads through SCD and Q, and through any repair
# buffers, hold delay cells and the output gate, to its own scan output. A chain holds one domain and does not
# end on a synchronizer's first stage, and every scan flop is on a chain.
proc scan_loads {net} {
  set flops {}
  set outputs {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain_name $bterm]]} {
        lappend outputs [plain_name $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
                || ([string match scan_out_gate_* [plain_name $inst]] && [[$iterm getMTerm] getName] eq "A")} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $outputs]
}

set chain_faults {}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last NULL
  while {$net ne "NULL" && $length <= $scan_count} {
    lassign [scan_loads $net] flops outputs
    if {[llength $outputs] > 0 || [llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0]
    incr length
    if {[clock_domain $last] ni $domains} {
      lappend domains [clock_domain $last]
    }
    set net [[$last findITerm Q] getNet]
  }
  incr on_chains $length
  lappend lengths $length
  if {$outputs ne [list "scan_out\[$chain\]"] || [llength $flops] > 0} {
    lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
  } elseif {[llength $domains] != 1} {
    lappend chain_faults "chain $chain mixes $domains"
  } elseif {[first_sync_stage $last]} {
    lappend chain_faults "chain $chain ends on [plain_name $last]"
  }
}
verdict chains [expr {[llength $chain_faults] == 0 && $on_chains == $scan_count}] \
  [format "lengths %s, %d of %d scan flops%s" [join $lengths /] $on_chains $scan_count \
    [expr {[llength $chain_faults] ? ": [join $chain_faults {; }]" : ""}]]

# Spares: clusters of the settings' mix, every input on a tie of its own
# cluster, every output open, fixed and kept from repair. The flip-flops
# carry no dont_touch, since it stops the clock tree builder.
set flop_masters [concat $plain_flops $scan_flops]
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set wanted [dict create]
set inputs 0
foreach {name count} $spare_cells {
  dict set wanted $name $count
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs $count
    }
  }
}
dict set wanted [lindex $tie_low 0] [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

set clusters [dict create]
set mix_faults {}
foreach inst $spares {
  if {[regexp {^spare_(\d+)_} [plain_name $inst] -> cluster]} {
    dict lappend clusters $cluster $inst
  } else {
    lappend mix_faults "[plain_name $inst] belongs to no cluster"
  }
}
dict for {cluster insts} $clusters {
  set mix [dict create]
  foreach inst $insts {
    dict incr mix [[$inst getMaster] getName]
  }
  foreach name [lsort -unique [concat [dict keys $mix] [dict keys $wanted]]] {
    set have [expr {[dict exists $mix $name] ? [dict get $mix $name] : 0}]
    set want [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : 0}]
    if {$have != $want} {
      lappend mix_faults "cluster $cluster has $have $name, not $want"
    }
  }
}
set spare_count [format "%d cells, %.0f um2" [llength $spares] $spare_area]
if {$gate_list ne ""} {
  set spare_count [format "%d cells (%d used, %d left), %.0f um2 (%.0f used, %.0f left)" [llength $spares] \
    [llength $used_spares] [llength $spares_left] $spare_area $used_spare_area [expr {$spare_area - $used_spare_area}]]
}
verdict spare_cells [expr {[dict size $clusters] > 0 && [llength $mix_faults] == 0}] \
  [format "%d clusters, %s, %.2f%% of the standard cell area%s" [dict size $clusters] $spare_count \
    [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] \
    [expr {[llength $mix_faults] ? ": [join [lrange $mix_faults 0 4] {; }]" : ""}]]

# Whether a net is driven by a tie of the cluster named by prefix
proc on_cluster_tie {net prefix} {
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::tie_masters
    && [string match $prefix* [plain_name [$driver getInst]]]}]
}

set used_clusters [lsort -unique [lmap inst $used_spares {lindex [split [plain_name $inst] _] 1}]]
set tie_faults {}
set idle_ties 0
foreach inst $spares_left {
  set name [plain_name $inst]
  regexp {^(spare_(\d+)_)} $name -> prefix cluster
  set is_tie [expr {[[$inst getMaster] getName] in $tie_masters}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin $name/[$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      if {![on_cluster_tie $net $prefix]} {
        lappend tie_faults "$pin is not on a tie of its cluster"
      }
    } elseif {$is_tie} {
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]

      # A change may take every load off a tie of a cluster that it uses.
      if {$loads == 0 && $cluster in $used_clusters && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
        incr idle_ties
      } elseif {$loads < 1 || $loads > $spare_tie_fanout || [llength [$net getBTerms]] > 0} {
        lappend tie_faults "$pin drives $loads pins"
      } else {
        foreach load [$net getITerms] {
          if {![string match $prefix* [plain_name [$load getInst]]]} {
            lappend tie_faults "$pin drives [plain_name [$load getInst]]"
          }
        }
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend tie_faults "$pin drives [plain_name $net]"
    }
  }
}
set tie_text "every input on a tie of its cluster, at most $spare_tie_fanout a tie, every output open"
if {$gate_list ne ""} {
  set tie_text "[llength $spares_left] spares left: $tie_text, $idle_ties ties idle"
}
verdict spare_ties [expr {[llength $spares_left] > 0 && [llength $tie_faults] == 0}] \
  [expr {[llength $tie_faults] ? [join [lrange $tie_faults 0 4] "; "] : $tie_text}]

# Used spares: every pin that the gate list names on its net, every other
# input still on a tie of its cluster and every other output open. Moved
# pins and registers are held to the gate list as well.
if {$gate_list ne ""} {
  set used_faults $gate_faults
  set named_pins 0
  dict for {name pins} $used_connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst ni $spares} {
      lappend used_faults "$name is no spare of the database"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $used_masters $name]} {
      lappend used_faults "$name is a [[$inst getMaster] getName], the gate list says [dict get $used_masters $name]"
    }
    regexp {^(spare_\d+_)} $name -> prefix
    foreach pin [dict keys $pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend used_faults "$name has no pin $pin"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [plain_name $net]}]
      if {[dict exists $pins $pin]} {
        incr named_pins
        if {$net_name ne [dict get $pins $pin]} {
          lappend used_faults "$name/$pin is on $net_name, the gate list says [dict get $pins $pin]"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {![on_cluster_tie $net $prefix]} {
          lappend used_faults "$name/$pin is on $net_name, the gate list leaves it on its tie"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend used_faults "$name/$pin drives $net_name, the gate list leaves it open"
      }
    }
  }
  foreach move $moves {
    lassign $move name pin net_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      lappend used_faults "moved pin $name/$pin is not in the database"
    } elseif {[$iterm getNet] eq "NULL" || [plain_name [$iterm getNet]] ne $net_name} {
      lappend used_faults "moved pin $name/$pin is not on $net_name"
    }
  }
  foreach register $registers {
    lassign $register rtl_name name
    if {![dict exists $used_masters $name] || [dict get $used_masters $name] ni $scan_flops} {
      lappend used_faults "register $rtl_name is held by $name, which is no used spare flip-flop"
    }
  }
  verdict spare_used [expr {[llength $used_spares] > 0 && [llength $used_faults] == 0}] \
    [expr {[llength $used_faults] ? "[llength $used_faults] differences from $gate_list: [join [lrange $used_faults 0 4] {; }]" \
      : [format "%d used spares (%d pins) and %d moved pins as in %s, %s" \
          [llength $used_spares] $named_pins [llength $moves] $gate_list \
          [join [lmap register $registers {join $register " on "}] ", "]]}]
}

set kept_faults {}
foreach inst $spares {
  set name [plain_name $inst]
  if {![$inst isFixed]} {
    lappend kept_faults "$name is [$inst getPlacementStatus]"
  }
  if {[[$inst getMaster] getName] ni $flop_masters && ![$inst isDoNotTouch]} {
    lappend kept_faults "$name lacks dont_touch"
  }
  set changed_pins [expr {[dict exists $used_connections $name] ? [dict keys [dict get $used_connections $name]] : {}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in $changed_pins} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      lappend kept_faults "net [plain_name $net] lacks dont_touch"
    }
  }
}
verdict spare_kept [expr {[llength $spares] > 0 && [llength $kept_faults] == 0}] \
  [expr {[llength $kept_faults] ? [join [lrange [lsort -unique $kept_faults] 0 4] "; "] \
    : "all fixed, gates, ties and tie nets dont_touch[expr {$gate_list eq "" ? "" : ", nets of changed pins aside"}]"}]

# The spares as the spares stage left them: same names, masters and places
set list_file $build_dir/spares.txt
set list_faults {}
if {![file readable $list_file]} {
  lappend list_faults "cannot read $list_file"
} else {
  set channel [open $list_file]
  set listed [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5} {
      lappend list_faults "unparsed line in $list_file: $line"
      continue
    }
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach inst $spares {
    set name [plain_name $inst]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $listed $name]} {
      lappend list_faults "$name is not listed"
    } elseif {[dict get $listed $name] ne $now} {
      lappend list_faults "$name is $now, listed as [dict get $listed $name]"
    }
    dict unset listed $name
  }
  foreach name [dict keys $listed] {
    lappend list_faults "$name is missing"
  }
}
verdict spare_list [expr {[llength $list_faults] == 0}] \
  [expr {[llength $list_faults] ? "[llength $list_faults] differences: [join [lrange $list_faults 0 4] {; }]" \
    : "[llength $spares] spares as listed in $list_file"}]

# Spread: Manhattan distance from every flip-flop to the nearest cluster
# centre, taken over the spares that a change has left
set centres {}
set clusters_left [dict create]
foreach inst $spares_left {
  if {[regexp {^spare_(\d+)_} [plain_name $inst] -> cluster]} {
    dict lappend clusters_left $cluster $inst
  }
}
dict for {cluster insts} $clusters_left {
  set box [[lindex $insts 0] getBBox]
  lassign [box_of $box] left bottom right top
  foreach inst $insts {
    lassign [box_of [$inst getBBox]] inst_left inst_bottom inst_right inst_top
    set left [expr {min($left, $inst_left)}]
    set bottom [expr {min($bottom, $inst_bottom)}]
    set right [expr {max($right, $inst_right)}]
    set top [expr {max($top, $inst_top)}]
  }
  lappend centres [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
set worst -1
set worst_flop none
set flop_count 0
foreach inst $cells {
  set name [plain_name $inst]
  if {[[$inst getMaster] getName] ni $flop_masters || ([string match spare_* $name] && ![dict exists $used_masters $name])} {
    continue
  }
  incr flop_count
  lassign [box_of [$inst getBBox]] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [plain_name $inst]
  }
}
verdict spare_spread [expr {[llength $centres] > 0 && $flop_count > 0 && [um $worst] <= $spare_reach}] \
  [format "%d flip-flops, worst %s at %.1f um from the nearest of %d clusters (reach %.0f um)" \
    $flop_count $worst_flop [um $worst] [llength $centres] $spare_reach]

# Leaves with room near every cluster: within reach, a clk_dsp, a reset and
# a scan enable leaf that take two more loads within the fanout and their
# slew limit. The clock tree's leaves exist only from the clock tree on.
source scripts/parasitics.tcl
source scripts/spare_leaves.tcl
close [file tempfile spef_file .spef]
set parasitics [leaf_timing "" $spef_file]
file delete $spef_file
set leaves [tree_leaves]
set judged [expr {$tree_built ? [dict keys $leaf_kinds] : [lsearch -all -inline -not [dict keys $leaf_kinds] clk_dsp]}]
set leaf_clusters [spare_clusters $spares_left]
set lacking {}
set lacking_kinds [dict create]
dict for {cluster item} $leaf_clusters {
  set found [leaves_with_room {*}[lrange $item 0 1] $leaves]
  set missing [lmap kind $judged {expr {[dict exists $found $kind] ? [continue] : $kind}}]
  foreach kind $missing {
    dict incr lacking_kinds $kind
  }
  if {[llength $missing] > 0} {
    lappend lacking $cluster
  }
}
set leaf_text [format "%d of %d clusters lack a leaf with room within %.0f um (%s)" [llength $lacking] \
  [dict size $leaf_clusters] $spare_reach [join [lmap kind $judged {
    format "%s %d" $kind [expr {[dict exists $lacking_kinds $kind] ? [dict get $lacking_kinds $kind] : 0}]
  }] ", "]]
if {!$tree_built} {
  append leaf_text ", clk_dsp not judged before the clock tree"
}
append leaf_text ", $parasitics"
if {[llength $lacking] > 0} {
  append leaf_text ": clusters [lsort -integer $lacking]"
}
verdict spare_leaves [expr {[dict size $leaf_clusters] > 0 && [llength $lacking] == 0}] $leaf_text

# Supplies: every supply pin of every cell and memory is on VDD or VSS.
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr loose_supplies
      }
    }
  }
}
verdict supplies [expr {$loose_supplies == 0}] "$loose_supplies supply pins off VDD and VSS"

# Constraint names and unconstrained endpoints are left to the sign-off's
# early run in every mode, which CI runs on this database.

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}] ($odb_file, $failures failures)"
exit [expr {$failures ? 1 : 0}]
