# Detailed routing of sonora, filled

source flow/common.tcl
read_stage $build_dir/5_1_grt.odb
set block [ord::get_db_block]

set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]

# Plain fill before routing. Decap cells break the kit's Metal1 spacing
# (M1.b), so none are used.
filler_placement $fill_cells
connect_supplies

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# Long nets that the router lifted can break the antenna rules again. The
# diodes need free sites, so the fill makes way for them.
repair_routed_antennas $report_dir/route_drc.rpt $report_dir/route_antennas.txt
connect_supplies

stage_done $build_dir/5_route.odb
