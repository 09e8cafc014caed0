# Sonora-EMR constraints shared by every mode

# Speed grade: the periods and every figure that follows from them
source [file join [file dirname [info script]] sonora_grade.tcl]

# Clock-path transition, set in each mode once its clocks exist: 0.4 ns in
# both grades (derived in Floorplan and clocking, section Clocks).
set clock_path_transition 0.4

# Controller clock-path pins
set pulse_gate_outputs [get_pins {u_occ_dsp.u_pulse_gate/GCLK u_occ_afe.u_pulse_gate/GCLK}]

# Port groups
set afe_inputs [get_ports afe_smp*]
set afe_outputs [get_ports {afe_drv_* afe_sel_* afe_gain*}]
set rpt_inputs [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_data* rpt_valid}]
set cfg_inputs [get_ports cfg_in_*]
set cfg_outputs [get_ports cfg_out_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mean clock arrival helpers
source /opt/signoff/sdc.tcl
