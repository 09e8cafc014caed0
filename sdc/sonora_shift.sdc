# Sonora-EMR scan shift mode

source [file join [file dirname [info script]] sonora_common.sdc]

# scan_clk
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_uncertainty -setup [setup_uncertainty $scan_clk_period] [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

# clk_dsp, controller flops only
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup [setup_uncertainty $clk_dsp_period] [get_clocks clk_dsp]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_dsp]

# clk_afe, controller flops only
create_clock -name clk_afe -period $clk_afe_period [get_ports clk_afe]
set_clock_uncertainty -setup [setup_uncertainty $clk_afe_period] [get_clocks clk_afe]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_afe]

# Clock paths
set_max_transition -clock_path $clock_path_transition [all_clocks]

# Test controls
# The test controller holds tst_mode high through shift and capture, so the
# controllers pass their switch and the ring mux passes scan_clk.
set_case_analysis 1 [get_ports tst_mode]

# Clock switching
# A pulse counter loads only after its synchronized scan_en has fallen, so the
# pulse gates stay shut while shifting (the controller check shows no pulse in
# shift). Holding their outputs low leaves scan_clk alone on both trees.
set_case_analysis 0 $pulse_gate_outputs

# After the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Data and scan ports
set shift_inputs [get_ports {afe_smp* rpt_ready cfg_in_* scan_in* scan_en}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $shift_port_budget $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max $shift_port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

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

# scan_en into the controllers
# Each controller synchronizes scan_en in its own clock. The bound counts from
# scan_clk's edge, so it is the 16 ns port budget plus one period of the
# receiving clock. Hold is skipped by the scan_clk crossings below.
set_max_delay [expr {$shift_port_budget + $clk_dsp_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_dsp]
set_max_delay [expr {$shift_port_budget + $clk_afe_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_afe]

# Crossings
# Each controller reads its pulse count from a chained flop that holds still
# once shifting ends. We bound these paths by one period of the faster clock
# and skip hold between the unrelated clocks.
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_dsp]
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_afe]
