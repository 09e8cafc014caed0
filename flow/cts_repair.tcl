# Timing repair after the clock trees, one mode a session
# Port budgets count from the mean register clock arrival, which the
# constraints measure only in a session of one mode.

source flow/common.tcl
set mode $::env(REPAIR_MODE)
read_stage $::env(REPAIR_INPUT)
set block [ord::get_db_block]
set_layer_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc
estimate_parasitics -placement
report_scene_slacks cts_${mode}_before

# Slew and capacitance once the tree is in, then setup, then hold with a
# small margin for the routed parasitics. In shift mode hold covers the
# chains (Q to SCD), and setup the scan enable's way through the reset logic.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -sequence [join $setup_moves ,] -max_passes $setup_passes
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slacks cts_$mode
connect_supplies

stage_done $::env(REPAIR_OUTPUT)
