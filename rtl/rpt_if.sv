// Report register and waiting register towards the MCU

module rpt_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        report_valid,
  input  logic [63:0] report_data,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data
);

  logic        waiting_valid;
  logic [63:0] waiting_data;
  logic        register_free;
  logic        to_waiting;

  assign register_free = !rpt_valid || rpt_ready;
  assign to_waiting = report_valid && (!register_free || waiting_valid);

  // report register, the waiting report moves up first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else if (register_free) begin
      rpt_valid <= waiting_valid || report_valid;
      if (waiting_valid) begin
        rpt_data <= waiting_data;
      end else if (report_valid) begin
        rpt_data <= report_data;
      end
    end
  end

  // a report replacing a waiting one carries the overrun bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      waiting_data <= '0;
    end else if (to_waiting) begin
      waiting_valid <= 1'b1;
      waiting_data <= {report_data[63], waiting_valid && !register_free, report_data[61:0]};
    end else if (register_free) begin
      waiting_valid <= 1'b0;
    end
  end

endmodule
