# Reach table of the spare clusters: flip-flops and tree leaves with room near each
# usage: SPARE_DB=... SPARE_REPORT=... [SPARE_SPEF=...] [SPARE_REACH=um] openroad -exit scripts/spare_reach.tcl

source flow/common.tcl
source scripts/parasitics.tcl
source scripts/spare_leaves.tcl

foreach name {SPARE_DB SPARE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "SPARE REACH FAIL: $name is not set"
    exit 1
  }
}
set odb_file $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
if {[info exists ::env(SPARE_REACH)]} {
  set spare_reach $::env(SPARE_REACH)
}
read_stage $odb_file
set block [ord::get_db_block]

set spares [instances_of {^spare_\d+_}]
set clusters [spare_clusters $spares]
if {[dict size $clusters] == 0} {
  puts "SPARE REACH FAIL: no spare cluster in $odb_file"
  exit 1
}

# A spare is used once an input leaves its tie.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
proc is_used {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::tie_masters} {
      return 1
    }
  }
  return 0
}

# Flip-flops, with the used spare flip-flops among them
set flop_masters [concat [dict keys $scan_twin] [dict values $scan_twin]]
set flops {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[[$inst getMaster] getName] ni $flop_masters || ([string match spare_* $name] && ![is_used $inst])} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
}

# Flip-flops in reach of each cluster, and those to which it is the nearest
set reach [dbu $spare_reach]
set in_reach [dict create]
set served [dict create]
set farthest [dict create]
dict for {cluster item} $clusters {
  dict set in_reach $cluster 0
  dict set served $cluster 0
  dict set farthest $cluster {}
}
set worst {}
foreach flop $flops {
  lassign $flop x y name
  set nearest {}
  dict for {cluster item} $clusters {
    set distance [expr {abs($x - [lindex $item 0]) + abs($y - [lindex $item 1])}]
    if {$distance <= $reach} {
      dict incr in_reach $cluster
    }
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $cluster $distance]
    }
  }
  lassign $nearest cluster distance
  dict incr served $cluster
  if {[dict get $farthest $cluster] eq "" || $distance > [lindex [dict get $farthest $cluster] 0]} {
    dict set farthest $cluster [list $distance $name]
  }
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $name $cluster]
  }
}

# Leaves with room
set spef [file rootname $report_file].spef
set parasitics [leaf_timing [expr {[info exists ::env(SPARE_SPEF)] ? $::env(SPARE_SPEF) : ""}] $spef]
set leaves [tree_leaves]
set leaf_counts [dict create]
foreach leaf $leaves {
  dict incr leaf_counts [dict get $leaf kind]
}

set lines [list "Spare clusters and the leaves within their reach, written by scripts/spare_reach.tcl" \
  "database $odb_file" "parasitics $parasitics, slow corner" \
  [format "reach %.0f um (Manhattan, from the middle of a cluster's box), %d flip-flops" $spare_reach [llength $flops]] \
  [format "leaves: %s" [join [lmap kind [dict keys $leaf_kinds] {
    format "%s %d" $kind [expr {[dict exists $leaf_counts $kind] ? [dict get $leaf_counts $kind] : 0}]
  }] ", "]] \
  [format "a leaf has room when it drives at most %d loads and, with %d spare flip-flop pins at the end of one wire\
as long as its distance (%.3f fF/um), its slew stays within %s ns" [expr {$control_fanout - $leaf_new_loads}] \
    $leaf_new_loads [expr {$leaf_wire_capacitance * 1e3}] \
    [join [lmap {kind rule} $leaf_kinds {format "%s %s" [lindex $rule 2] $kind}] ", "]] ""]

# Cells by type, once for each mix
set mixes [dict create]
dict for {cluster item} $clusters {
  set mix [dict create]
  foreach inst [lindex $item 2] {
    dict incr mix [string map {sg13g2_ ""} [[$inst getMaster] getName]]
  }
  set text [join [lmap kind [lsort [dict keys $mix]] {format "%d %s" [dict get $mix $kind] $kind}] ", "]
  dict lappend mixes $text $cluster
}
dict for {text members} $mixes {
  set members [lsort -integer $members]
  set ranges {}
  foreach member $members {
    if {[llength $ranges] > 0 && [lindex $ranges end 1] == $member - 1} {
      lset ranges end 1 $member
    } else {
      lappend ranges [list $member $member]
    }
  }
  set ranges [lmap range $ranges {
    expr {[lindex $range 0] == [lindex $range 1] ? [lindex $range 0] : "[lindex $range 0] to [lindex $range 1]"}
  }]
  lappend lines "cells of clusters [join $ranges {, }]: $text"
}
lappend lines ""

# Table
set header [format "%-7s %8s %8s %4s %6s %6s %8s" Cluster "X um" "Y um" Used Reach Nearest "Farthest"]
foreach kind [dict keys $leaf_kinds] {
  append header [format "  %-21s %6s %5s %6s" "$kind leaf" um loads "slew"]
}
lappend lines $header
set lacking [dict create]
set failures {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  lassign [dict get $clusters $cluster] x y cells
  set used [llength [lmap inst $cells {expr {[is_used $inst] ? $inst : [continue]}}]]
  set far [dict get $farthest $cluster]
  set line [format "%-7s %8.1f %8.1f %4d %6d %6d %8s" $cluster [um $x] [um $y] $used [dict get $in_reach $cluster] \
    [dict get $served $cluster] [expr {$far eq "" ? "-" : [format "%.1f" [um [lindex $far 0]]]}]]
  set found [leaves_with_room $x $y $leaves]
  set missing {}
  foreach kind [dict keys $leaf_kinds] {
    if {[dict exists $found $kind]} {
      append line [format "  %-21s %6.1f %5d %6.3f" {*}[dict get $found $kind]]
    } else {
      append line [format "  %-21s %6s %5s %6s" none - - -]
      lappend missing $kind
      dict incr lacking $kind
    }
  }
  lappend lines $line
  if {[llength $missing] > 0} {
    lappend failures "cluster $cluster has no [join $missing {, }] leaf with room within [format %.0f $spare_reach] um"
  }
}

# Summary
lassign $worst distance name cluster
lappend lines "" [format "%d clusters, worst flip-flop %s at %.1f um from its nearest, cluster %d (reach %.0f um)" \
  [dict size $clusters] $name [um $distance] $cluster $spare_reach]
if {$distance > $reach} {
  lappend failures [format "flip-flop %s is %.1f um from the nearest cluster" $name [um $distance]]
}
lappend lines [format "clusters without a leaf with room within reach: %s, any of them %d" \
  [join [lmap kind [dict keys $leaf_kinds] {
    format "%s %d" $kind [expr {[dict exists $lacking $kind] ? [dict get $lacking $kind] : 0}]
  }] ", "] [llength [lsearch -all $failures "cluster *"]]]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {[llength $failures] > 0} {
  lappend lines [format "SPARE REACH FAIL: %d of %d clusters lack a leaf with room, %s" \
    [llength [lsearch -all $failures "cluster *"]] [dict size $clusters] \
    [expr {$distance > $reach ? "and a flip-flop is out of reach" : "every flip-flop in reach"}]]
} else {
  lappend lines "SPARE REACH PASS: every cluster has a clk_dsp, reset and scan_en leaf with room within reach"
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
