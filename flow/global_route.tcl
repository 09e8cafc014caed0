# Global routing of sonora, with antenna repair

source flow/common.tcl
read_stage $build_dir/4_cts.odb
set block [ord::get_db_block]
set_layer_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $sdc_file

# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin access.
# Crowding Metal2 slows the detailed router most, so it keeps the most
# capacity back, then Metal3.
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on the global routes. Setup reads worse here than once the wires
# are extracted, so only what still misses is repaired, and the changed nets
# are routed again. Sizing and swaps only: the buffering move strung 42
# buf_1 in a row onto one lane path here and left it 1.56 ns short.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -sequence [join $routed_setup_moves ,] -max_passes $setup_passes
repair_timing -hold
join_lane_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# Antennas. Each diode lands beside its gate, and the changed nets are
# routed again.
global_route -start_incremental
repair_antennas $antenna_cell -iterations 3
join_lane_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_antenna.rpt
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.txt

# Timing on the global routes at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -format slack_only -digits 3 > $report_dir/global_route_slacks.txt
report_checks -path_delay min -group_path_count 1 -format slack_only -digits 3 >> $report_dir/global_route_slacks.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/global_route_paths.txt
puts [exec cat $report_dir/global_route_slacks.txt]

connect_supplies

stage_done $build_dir/5_1_grt.odb
