# Sonora-EMR functional mode

source [file join [file dirname [info script]] sonora_common.sdc]

# clk_dsp
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup [setup_uncertainty $clk_dsp_period] [get_clocks clk_dsp]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_dsp]

# clk_afe
create_clock -name clk_afe -period $clk_afe_period [get_ports clk_afe]
set_clock_uncertainty -setup [setup_uncertainty $clk_afe_period] [get_clocks clk_afe]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_afe]

# clk_ring
create_clock -name clk_ring -period $clk_ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [setup_uncertainty $clk_ring_period] [get_clocks clk_ring]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_ring]

# Clock paths
set_max_transition -clock_path $clock_path_transition [all_clocks]

# Test controls
# The test controller holds tst_mode low in functional mode, so the pulse
# gates stay open, the scan gates shut and the ring mux passes clk_ring.
set_case_analysis 0 [get_ports tst_mode]
# scan_en is low whenever tst_mode is, so every scan flop takes D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the scan gates, which tst_mode keeps shut, and the
# deselected side of the ring mux, so it clocks nothing in this mode.
set_case_analysis 0 [get_ports scan_clk]

# After the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Coil front end
set_input_delay -clock clk_afe -max 9.4 $afe_inputs
set_input_delay -clock clk_afe -min 0.0 $afe_inputs
set_output_delay -clock clk_afe -max 8.3 $afe_outputs
set_output_delay -clock clk_afe -min 0.0 $afe_outputs

# MCU reports
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 3.1 $rpt_inputs
set_input_delay {*}$outside -min 0.0 $rpt_inputs
set_output_delay {*}$outside -max 3.1 $rpt_outputs
set_output_delay {*}$outside -min 0.0 $rpt_outputs

# Configuration ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 25.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 25.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# Scan ports
# These delays only give the ports a clock, by chain domain. Each scan output
# is gated by scan_en, so with scan_en low it is constant and no path reaches
# it. The false path below cuts the scan inputs.
set_input_delay -clock clk_dsp 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay -clock clk_afe 0.0 [get_ports {scan_in[6]}]
set_input_delay -clock clk_ring 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_dsp 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock clk_afe 0.0 [get_ports {scan_out[6]}]
set_output_delay -clock clk_ring 0.0 [get_ports {scan_out[7]}]
# With scan_en low the chain heads select D, so the scan inputs reach no
# flip-flop's next state in this mode.
set_false_path -from $scan_inputs

# Asynchronous inputs
# A reset asserts at once and is released through its own two-stage
# synchronizer, so its assertion only has to reach every flip-flop within the
# reset's minimum length of four cycles of its own clock. The release is timed
# by recovery and removal from the synchronizer's last stage. Hold has no
# meaning for a signal that has no clock.
set_max_delay [expr {$reset_cycles * $clk_dsp_period}] -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay [expr {$reset_cycles * $clk_afe_period}] -ignore_clock_latency -from [get_ports rst_afe_n]
set_false_path -hold -from [get_ports rst_afe_n]
set_max_delay [expr {$reset_cycles * $clk_ring_period}] -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
# Each trigger enters its controller's synchronizer, bounded by one period of
# that clock.
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_ports tst_trig_dsp]
set_false_path -hold -from [get_ports tst_trig_dsp]
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_ports tst_trig_afe]
set_false_path -hold -from [get_ports tst_trig_afe]

# Crossings
# Every crossing goes through a two-stage synchronizer or carries data held
# stable by a synchronized handshake or Gray pointer. We bound each by one
# period of the faster clock so that the held data settles before its
# qualifier is seen, and skip hold between the unrelated clocks.
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_afe] -to [get_clocks clk_dsp]
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_afe]
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_afe]
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_clocks clk_afe] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_ring]
