# Scan flop swap: every flop becomes its kit scan twin, except the clock
# controllers' own flops. The twins have two more pins, which odb's own
# master swap refuses, so each flop is made anew under its old name with
# the same nets, place and region.
#
# Chains are stitched after global placement. Until then SCE follows scan_en and
# SCD takes the flop's own Q, so a flop holds while shifting. A tie low on
# every SCD would cost one tie cell a flop (about 2 points of utilization).

source flow/common.tcl
read_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  if {[regexp $controller_flop_pattern [plain_name $inst]]} {
    lappend kept [plain_name $inst]
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  [$twin findITerm SCE] connect $scan_enable
  set q [$twin findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_q]
  }
  [$twin findITerm SCD] connect [$q getNet]
  incr swapped
}

set report [open $report_dir/scan_swap.txt w]
puts $report "flops swapped to scan twins: $swapped"
puts $report "controller flops kept: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts [exec cat $report_dir/scan_swap.txt]
if {[llength $kept] != $controller_flops_expected} {
  error "expected $controller_flops_expected controller flops, found [llength $kept]"
}

stage_done $build_dir/2_scan.odb
