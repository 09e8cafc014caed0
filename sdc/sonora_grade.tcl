# Sonora-EMR speed grade: every figure that follows from a clock period.
#
# One setting chooses the grade: SONORA_MHZ, the clk_dsp frequency in MHz (144
# or 160). Each sign-off configuration gives it to its modes as a mode
# variable, and the flow takes it from the environment (Makefile, GRADE_MHZ).
# There is no default, so a session without it stops here. Plain Tcl: the
# constraints and the flow's settings both read this file.

if {[info exists ::SONORA_MHZ]} {
    set grade_mhz $::SONORA_MHZ
} elseif {[info exists ::env(SONORA_MHZ)]} {
    set grade_mhz $::env(SONORA_MHZ)
} else {
    error "SONORA_MHZ is not set: the speed grade (clk_dsp frequency in MHz, 144 or 160) must be given"
}
if {$grade_mhz ni {144 160}} {
    error "SONORA_MHZ is $grade_mhz: the specification has grades of 144 and 160 MHz only"
}

# Periods in ns, cut to whole ps. clk_dsp runs at 48 times the sample rate and
# clk_afe at 16 times, so clk_afe has three clk_dsp periods (144 MHz: 6.944 and
# 20.833 ns; 160 MHz: 6.25 and 18.75 ns). The ring and scan clocks are the same
# in both grades.
proc grade_period {mhz} { expr {floor(1.0e6 / $mhz) / 1000.0} }
set clk_dsp_period [grade_period $grade_mhz]
set clk_afe_period [grade_period [expr {$grade_mhz / 3.0}]]
set clk_ring_period 50.0
set scan_clk_period 40.0

# Setup uncertainty is 3% of each period (specification, Constraints), rounded
# up to 5 ps, which gives the specification's 0.21 ns on clk_dsp at 144 MHz.
# Hold uncertainty is 50 ps.
proc setup_uncertainty {period} { expr {ceil(round($period * 0.03 * 200.0 * 1.0e6) / 1.0e6) / 200.0} }
set hold_uncertainty 0.05

# Port budget outside the block while shifting, the same in every grade (ns)
set shift_port_budget 16.0

# Minimum reset length, in cycles of the reset's own clock (specification, Resets)
set reset_cycles 4
