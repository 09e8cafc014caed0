# Final database, DEF and netlist of sonora

source flow/common.tcl
set final_name $::env(FINAL_NAME)
read_stage $::env(FINAL_INPUT)
set block [ord::get_db_block]
connect_supplies
check_placement -verbose

# Cells, area and routing figures
set cells 0
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
  } elseif {[$master getName] ni $fill_cells} {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set summary [open $report_dir/${final_name}_summary.txt w]
foreach {label value} [list \
  "standard cells" $cells \
  "standard cell area (um2)" [format %.0f $cell_area] \
  "memory area (um2)" [format %.0f $memory_area] \
  "utilization (%)" [format %.1f [expr {100.0 * ($cell_area + $memory_area) / $core_area}]] \
  "router markers" $markers \
  "antenna violations" [check_antennas]] {
  puts $summary [format "%-28s %s" $label $value]
}
close $summary
puts [exec cat $report_dir/${final_name}_summary.txt]

write_def $build_dir/$final_name.def
write_verilog -remove_cells $fill_cells $build_dir/$final_name.v
stage_done $build_dir/$final_name.odb
