# Constraints that each speed grade must load, worked out by hand from the
# specification's rules and typed in, so that no formula is shared with the
# constraints. clk_dsp runs at 48 and clk_afe at 16 times the sample rate,
# periods cut to whole ps. Setup uncertainty is 3% of the period rounded up
# to 5 ps, hold uncertainty 50 ps. A crossing is bounded by one period of the
# faster clock, a reset's assertion by four cycles of its own clock, a trigger
# by one period of its controller's clock, and scan_en into a controller by
# the 16 ns port budget plus one period of that clock.

# Periods (ns)
set periods(144) {clk_dsp 6.944 clk_afe 20.833 clk_ring 50.0 scan_clk 40.0}
set periods(160) {clk_dsp 6.25 clk_afe 18.75 clk_ring 50.0 scan_clk 40.0}

# Setup uncertainty (ns)
set setup_uncertainty(144) {clk_dsp 0.21 clk_afe 0.625 clk_ring 1.5 scan_clk 1.2}
set setup_uncertainty(160) {clk_dsp 0.19 clk_afe 0.565 clk_ring 1.5 scan_clk 1.2}
set hold_uncertainty 0.05

# Clocks of each mode
set mode_clocks(func) {clk_dsp clk_afe clk_ring}
set mode_clocks(shift) {scan_clk clk_dsp clk_afe}
set mode_clocks(capture) {clk_dsp clk_afe scan_clk}

# Bounds, each with hold cut: a pair of clocks, a port to anything, or a port
# to one clock. A pair of clocks that is not listed must have no path.
set bounds(144,func) {
  clocks clk_afe  clk_dsp  6.944
  clocks clk_dsp  clk_afe  6.944
  clocks clk_ring clk_dsp  6.944
  clocks clk_dsp  clk_ring 6.944
  clocks clk_ring clk_afe  20.833
  clocks clk_afe  clk_ring 20.833
  port   rst_dsp_n    -    27.776
  port   rst_afe_n    -    83.332
  port   rst_ring_n   -    200.0
  port   tst_trig_dsp -    6.944
  port   tst_trig_afe -    20.833
}
set bounds(160,func) {
  clocks clk_afe  clk_dsp  6.25
  clocks clk_dsp  clk_afe  6.25
  clocks clk_ring clk_dsp  6.25
  clocks clk_dsp  clk_ring 6.25
  clocks clk_ring clk_afe  18.75
  clocks clk_afe  clk_ring 18.75
  port   rst_dsp_n    -    25.0
  port   rst_afe_n    -    75.0
  port   rst_ring_n   -    200.0
  port   tst_trig_dsp -    6.25
  port   tst_trig_afe -    18.75
}
set bounds(144,capture) {
  clocks clk_afe  clk_dsp  6.944
  clocks clk_dsp  clk_afe  6.944
  clocks scan_clk clk_dsp  6.944
  clocks clk_dsp  scan_clk 6.944
  clocks scan_clk clk_afe  20.833
  clocks clk_afe  scan_clk 20.833
  port   rst_dsp_n    -    27.776
  port   tst_trig_dsp -    6.944
  port   tst_trig_afe -    20.833
}
set bounds(160,capture) {
  clocks clk_afe  clk_dsp  6.25
  clocks clk_dsp  clk_afe  6.25
  clocks scan_clk clk_dsp  6.25
  clocks clk_dsp  scan_clk 6.25
  clocks scan_clk clk_afe  18.75
  clocks clk_afe  scan_clk 18.75
  port   rst_dsp_n    -    25.0
  port   tst_trig_dsp -    6.25
  port   tst_trig_afe -    18.75
}
set bounds(144,shift) {
  clocks scan_clk clk_dsp  6.944
  clocks scan_clk clk_afe  20.833
  port   rst_dsp_n    -    27.776
  port   tst_trig_dsp -    6.944
  port   tst_trig_afe -    20.833
  port   scan_en clk_dsp   22.944
  port   scan_en clk_afe   36.833
}
set bounds(160,shift) {
  clocks scan_clk clk_dsp  6.25
  clocks scan_clk clk_afe  18.75
  port   rst_dsp_n    -    25.0
  port   tst_trig_dsp -    6.25
  port   tst_trig_afe -    18.75
  port   scan_en clk_dsp   22.25
  port   scan_en clk_afe   34.75
}

# Flow settings: the synthesis period (ps), and the spare reach (um), the
# length at which the o21ai_1 fix of the floorplan document's table costs an
# eighth of the clk_dsp period (0.868 and 0.781 ns), interpolated and cut to
# whole um
set synthesis_ps(144) 6944
set synthesis_ps(160) 6250
set reach_um(144) 197
set reach_um(160) 172
