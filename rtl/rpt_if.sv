// Report register and waiting register towards the MCU.
// A report goes to the report register when that is free, and otherwise
// waits behind it, replacing an older waiting report with overrun set.
// rpt_ready comes late from the MCU, so each byte of the report register
// has its own free select, and the waiting register loads without it.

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
  logic        quiet;
  logic        no_pen;
  logic        accepted;
  logic        overrun;

  // No-pen reports
  // A no-pen report that comes while quiet is set is dropped, so it takes no
  // place in either register and sets no overrun.
  assign no_pen = report_data[63] && !report_data[60] && !report_data[59];
  assign accepted = report_valid && !(quiet && no_pen);
  assign register_free = !rpt_valid || rpt_ready;
  assign to_waiting = accepted && (!register_free || waiting_valid);
  assign overrun = to_waiting && waiting_valid && !register_free;

  // report register, the waiting report moves up first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (register_free) begin
      rpt_valid <= waiting_valid || accepted;
    end
  end

  // Report register data, one select per byte. rpt_ready arrives 3.1 ns into
  // the cycle, so it drives eight byte selects rather than 64 multiplexers.
  // Each byte keeps its own copy of rpt_valid behind its own select, so that
  // synthesis cannot merge the copies.
  logic [7:0] valid_copy;
  logic [7:0] byte_free;

  for (genvar part = 0; part < 8; part++) begin : g_byte
    assign byte_free[part] = !valid_copy[part] || rpt_ready;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_copy[part] <= 1'b0;
        rpt_data[8 * part +: 8] <= '0;
      end else if (byte_free[part]) begin
        valid_copy[part] <= waiting_valid || accepted;
        if (waiting_valid) begin
          rpt_data[8 * part +: 8] <= waiting_data[8 * part +: 8];
        end else if (accepted) begin
          rpt_data[8 * part +: 8] <= report_data[8 * part +: 8];
        end
      end
    end
  end

  // Waiting register
  // The data load whenever a report arrives with the report register full,
  // whether or not it is taken in that cycle. If it is taken, the waiting
  // flag stays clear and the loaded data are never used. Only the overrun
  // bit depends on rpt_ready.
  logic waiting_load;

  assign waiting_load = accepted && (rpt_valid || waiting_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (to_waiting) begin
      waiting_valid <= 1'b1;
    end else if (register_free) begin
      waiting_valid <= 1'b0;
    end
  end

  // a report replacing a waiting one carries the overrun bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_data <= '0;
    end else if (waiting_load) begin
      waiting_data <= {report_data[63], waiting_valid && !register_free, report_data[61:0]};
    end
  end

  // Quiet state
  // Set by a queued no-pen report and cleared by a queued pen report. An
  // invalid report changes it only when it replaces a waiting report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else if (accepted && (report_data[63] || overrun)) begin
      quiet <= no_pen;
    end
  end

endmodule
