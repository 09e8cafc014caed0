# Placement of sonora with the functional constraints at the slow corner

source flow/common.tcl
read_stage $build_dir/3_2_spares.odb
set block [ord::get_db_block]
set_layer_parasitics
set_flow_dont_use
read_sdc $sdc_file

# Port buffers, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out scan_clk, which the functional constraints hold at
# 0, so its buffer is inserted by name at the pin.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell $port_clock_buffer -net [get_nets [$scan_clock_net getName]] \
  -location [lmap coordinate [pin_location scan_clk] {um $coordinate}] \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# Reset and scan enable trees
source flow/control_trees.tcl

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_lane_regions

# Setup repair. The stock move order gives up on the lanes' saturating adders
# half a nanosecond short, and splitting loads off their select nets recovers
# it. The margin is kept for the clock tree and the routing.
repair_timing -setup -setup_margin $place_setup_margin -sequence [join $setup_moves ,] -max_passes $setup_passes
join_lane_regions

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
set timing [open $report_dir/place_timing.txt w]
puts $timing [format "%-12s %10s %12s %10s" Clock "WNS (ns)" "TNS (ns)" Endpoints]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $timing [format "%-12s %10.3f %12.3f %10d" $name $worst $total $count]
}
close $timing
puts [exec cat $report_dir/place_timing.txt]
report_worst_slack -max -digits 3 > $report_dir/place_worst.txt
report_tns -digits 3 >> $report_dir/place_worst.txt
set paths [open $report_dir/place_paths.txt w]
close $paths
foreach clock [get_clocks *] {
  report_checks -path_delay max -corner slow -path_group [get_name $clock] -group_path_count 3 \
    -fields {slew cap fanout} -digits 3 >> $report_dir/place_paths.txt
}
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end \
  > $report_dir/place_endpoints.txt

# New buffers and ties join the supplies
connect_supplies

stage_done $build_dir/3_place.odb
