// Phase widths and capture pulses of one controller output clock
`timescale 1ns/1ps

module pulse_monitor #(
  parameter NAME = "clock",
  parameter real FUNC_HIGH = 3.472,
  parameter real FUNC_LOW = 3.472,
  parameter real SCAN_HIGH = 20.0
) (
  input clock,
  input capture
);

  localparam real TOLERANCE = 0.02;

  realtime last_edge = -1.0;
  realtime width;
  integer pulses = 0;
  integer faults = 0;
  realtime first_pulse = -1.0;

  function near(input real value, input real target);
    near = value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  task fault(input [8*64-1:0] what);
    begin
      if (faults < 10)
        $display("%0.3f ns: %0s %0s", $realtime, NAME, what);
      faults = faults + 1;
    end
  endtask

  always @(clock) begin
    if (clock !== 1'b0 && clock !== 1'b1)
      fault("is unknown");
  end

  // A low phase shorter than the functional clock's is a partial pulse.
  always @(posedge clock) begin
    if (last_edge >= 0.0) begin
      width = $realtime - last_edge;
      if (width < FUNC_LOW - TOLERANCE)
        fault("low phase shorter than the source clock's");
    end
    last_edge = $realtime;
    if (capture) begin
      pulses = pulses + 1;
      if (first_pulse < 0.0)
        first_pulse = $realtime;
    end
  end

  // Capture pulses are as wide as the functional clock's high phase, shift
  // pulses as wide as scan_clk's.
  always @(negedge clock) begin
    if (last_edge >= 0.0) begin
      width = $realtime - last_edge;
      if (capture && !near(width, FUNC_HIGH))
        fault("capture pulse is not the functional clock's full high phase");
      if (!capture && !near(width, SCAN_HIGH))
        fault("shift pulse is not scan_clk's full high phase");
    end
    last_edge = $realtime;
  end

endmodule
