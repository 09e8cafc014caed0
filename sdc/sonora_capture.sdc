# Sonora-EMR at-speed capture mode

source [file join [file dirname [info script]] sonora_common.sdc]

# clk_dsp
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup [setup_uncertainty $clk_dsp_period] [get_clocks clk_dsp]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_dsp]

# clk_afe
create_clock -name clk_afe -period $clk_afe_period [get_ports clk_afe]
set_clock_uncertainty -setup [setup_uncertainty $clk_afe_period] [get_clocks clk_afe]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_afe]

# scan_clk, ring domain
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_uncertainty -setup [setup_uncertainty $scan_clk_period] [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

# Clock paths
set_max_transition -clock_path $clock_path_transition [all_clocks]

# Test controls
# The test controller holds tst_mode high through shift and capture, so the
# controllers pass their switch and the ring mux passes scan_clk.
set_case_analysis 1 [get_ports tst_mode]
# scan_en stays low from the end of shift until the capture pulses are over,
# so every scan flop takes D and the scan gates hold scan_clk off both trees.
set_case_analysis 0 [get_ports scan_en]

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

# Configuration ring, on scan_clk
set outside [at_mean_arrival scan_clk]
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
set_input_delay -clock scan_clk 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_dsp 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock clk_afe 0.0 [get_ports {scan_out[6]}]
set_output_delay -clock scan_clk 0.0 [get_ports {scan_out[7]}]
# With scan_en low the chain heads select D, so the scan inputs reach no
# flip-flop's next state in this mode.
set_false_path -from $scan_inputs

# Asynchronous inputs
# In test mode rst_dsp_n resets every domain directly, with the synchronizers
# bypassed. The tester holds it for at least the minimum reset length of four
# clk_dsp cycles with the clocks stopped, so that is its bound. Each trigger
# enters its controller's synchronizer and is bounded by one period of that
# clock. Hold has no meaning for a signal that has no clock.
set_max_delay [expr {$reset_cycles * $clk_dsp_period}] -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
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
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_dsp]
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks scan_clk]
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_afe]
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_clocks clk_afe] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks scan_clk]
