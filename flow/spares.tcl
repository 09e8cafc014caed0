# Spare cells for metal-only changes

source flow/common.tcl
read_stage $build_dir/3_1_place.odb

stage_done $build_dir/3_2_spares.odb
