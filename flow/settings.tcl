# Flow settings for sonora, by stage

set design sonora
# FLOW_BUILD names another build folder, for runs side by side
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

# The memories' views come from the kit's SRAM library. The platform's
# copy of the 256x64 Liberty limits A_DOUT to 6.4e-14 pF, which no net meets.
proc sram_lef {master} {
  return $::sram_dir/lef/$master.lef
}

proc sram_lib {master corner} {
  return $::sram_dir/lib/${master}_$::sram_corner($corner).lib
}

# Speed grade: the flow builds and closes the layout at SONORA_MHZ (Makefile,
# GRADE_MHZ), and the periods below follow from it
source [file join [file dirname [info script]] .. sdc sonora_grade.tcl]

# Synthesis
set clock_period_ps [expr {round($clk_dsp_period * 1000)}]
set kept_units {lms_lane correlator noise_est centroid rpt_if ref_hist lane_ctl afe_rx exc_seq ring_if tbl_port occ}
set kit_cells_in_rtl {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_or2_2 sg13g2_mux2_2 sg13g2_sdfrbpq_1}
# Pads, clock gates, delay cells and latches stay out of mapping.
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# The outline is frozen with the RTL (specification, section RTL freeze). The
# utilization target sized it for release 1.0, and from release 1.3 the
# floorplan only reports the utilization that the fixed core gives.
set die_size {1899.45 1266.30}
set utilization 0.53
# Placement adds repair buffers and ties to the area the core was sized for.
set utilization_tolerance 0.02
set aspect_ratio 1.5
set core_margin 10.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch 4.2
set macro_halo 10.0
set bank_inner_clear 40.0
set centre_column_min 320.0
set lane_channel 10.0
set lane_density 0.6

# Scan
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
# Each clock controller keeps eight flops on its raw clock.
set controller_flop_pattern {^u_occ_(dsp|afe)\.}
set controller_flops_expected 16

# Power grid
set rail_width 0.44
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 90.0
set source_pitch 180.0

# Placement
set place_density 0.60
set place_timing_driven 1
set large_fanout 500
set sdc_file [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "sdc/sonora_func.sdc"}]
set place_setup_margin 0.2
set setup_moves {unbuffer sizeup swap buffer clone split}
set setup_passes 5000
set routed_setup_moves {unbuffer sizeup swap}
set port_buffer sg13g2_buf_1
set port_clock_buffer sg13g2_buf_16

# Control nets
# The resets and the scan enable are built as buffer trees (flow/control_trees.tcl).
# Each buffer is the smallest that keeps its output slew under control_slew,
# well inside the Liberty limit, so that a level of eight loads costs about
# 0.5 ns at the slow corner.
set control_nets {
  scan_en         scan_en_tree
  rst_dsp_sync_n  rst_dsp_tree
  rst_afe_sync_n  rst_afe_tree
  rst_ring_sync_n rst_ring_tree
}
set control_fanout 8
set control_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set control_root_buffer sg13g2_buf_16
set control_slew 0.5
# The dsp reset also reaches flip-flops that it resets synchronously, such as
# each lane bank's input registers, so its tree is built to a tighter slew:
# at 0.5 ns those paths missed 160 MHz by 0.52 ns (trial r14-trial-1). The
# tree switches only at a reset, so the larger buffers cost no dynamic power.
set control_net_slews {rst_dsp_sync_n 0.3}
# A control leaf kept for spares, with two more flip-flop pins, by the same
# estimate (resistance times load)
set spare_leaf_slew 0.3
set spare_leaf_nets {scan_en rst_dsp_sync_n}
set control_repeater_pitch 500.0

# Slew and capacitance margin of every repair_design, in percent of the
# limit. The sign-off extracts with the same nominal rules as the flow and
# multiplies capacitance by 1.12 at the slow corner, so a load is safe here
# up to 1/1.12 (89.3%) of its limit. Slew grows with the load, and at most as
# fast. Before routing the repairs see estimated wires, so we keep 15%.
set slew_margin 15
set cap_margin 15
# The kit's default output limit, less the margin, for the ECO's own check
set driver_load_limit 0.3

# Spares
# Every flip-flop lies within the reach of a cluster centre, so that a spare
# costs a fix at most an eighth of the clk_dsp period at the slow corner
# (floorplan and clocking, section Spare cells).
# The reach follows from the period: the o21ai_1, which binds, costs a fix
# the delays below (ns) at these lengths of wire there and back (um), and the
# reach is the length at which it costs an eighth of the period, interpolated
# and cut to whole um (144 MHz: 0.868 ns, 197 um; 160 MHz: 0.781 ns, 172 um).
set spare_binding_delays {100 0.534 150 0.706 195 0.859 250 1.045}
proc spare_reach_for {budget} {
  set points $::spare_binding_delays
  foreach {length delay} $points {
    if {[info exists last_length] && $delay >= $budget} {
      return [expr {floor($last_length + ($budget - $last_delay) / ($delay - $last_delay) * ($length - $last_length))}]
    }
    set last_length $length
    set last_delay $delay
  }
  error "spare reach: a budget of $budget ns lies beyond the table"
}
set spare_reach [spare_reach_for [expr {$clk_dsp_period / 8.0}]]
set spare_reach_margin 10.0
set spare_cells {
  sg13g2_sdfrbpq_1 1
  sg13g2_mux2_1 2
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_buf_1 1
}
set spare_tie_fanout 8
set spare_cluster_width 24.0
set spare_units {u_lane[0] u_lane[1] u_lane[2] u_lane[3] u_refs u_corr u_noise u_cent u_rpt u_rx u_seq u_ring u_lctl u_tbl}

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_buffer_distance 200.0
set clock_gate_cell sg13g2_slgcp_1
set clock_tree_fanout 8
# Half-perimeter limit of a cluster at the leaf and second level, in um. The
# third level is cut by count alone.
set clock_cluster_spans {100 400 0}
set clock_leaf_buffer sg13g2_buf_8
set clock_tree_level_buffer sg13g2_buf_16
set clock_pad_buffer sg13g2_buf_8
# Delay buffers ahead of the drive buffers of early clk_dsp branches
set clock_balance_buffer sg13g2_buf_2
# Sizes for the clk_dsp tree below the tap, and the slews they must keep on
# estimated wires at the slow corner (floorplan and clocking, Clock tree)
# buf_1 serves leaves with one to three loads, whose delay then comes close
# to that of a full leaf
set clock_tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_sink_slew 0.13
set tree_pin_slew 0.12
# CLOCK_TREE_SIZING=0 leaves every buffer at the leaf and level sizes above,
# as release 1.2 built them, to measure the sizing step on its own
set clock_tree_sizing [expr {[info exists ::env(CLOCK_TREE_SIZING)] ? $::env(CLOCK_TREE_SIZING) : 1}]
set clock_entry_buffer sg13g2_buf_16
set timing_modes {func shift capture}
set cts_setup_margin 0.1
set hold_margin 0.05

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set controller_clock_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_16
set trunk_pitch 400.0
set trunk_width {Metal4 0.4 Metal5 0.4}
set trunk_spacing {Metal4 0.42 Metal5 0.42}
