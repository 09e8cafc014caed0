# Insertion delay, skew and slack of the routed layout in one mode

source flow/common.tcl
set mode $::env(REPORT_MODE)
set report_label [expr {[info exists ::env(REPORT_LABEL)] ? $::env(REPORT_LABEL) : "final"}]
read_stage [expr {[info exists ::env(REPORT_INPUT)] ? $::env(REPORT_INPUT) : "$build_dir/6_final.odb"}]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc

set arrivals [open $report_dir/${report_label}_clocks_$mode.txt w]
clock_arrival_header $arrivals
report_clock_arrivals $arrivals $mode
close $arrivals
puts [exec cat $report_dir/${report_label}_clocks_$mode.txt]

report_scene_slacks ${report_label}_$mode
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/${report_label}_electrical_$mode.txt
