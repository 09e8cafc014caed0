// Four-state check of a netlist: no unknown output after reset
`timescale 1ns/1ps

module fourstate_tb;

  reg clk_dsp = 1'b0;
  reg clk_afe = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_dsp_n = 1'b0;
  reg rst_afe_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg tst_mode = 1'b0;
  reg scan_en = 1'b0;
  reg tst_trig_dsp = 1'b0;
  reg tst_trig_afe = 1'b0;
  reg [7:0] scan_in = 8'd0;
  reg rpt_ready = 1'b1;
  reg [119:0] afe_smp = 120'd0;
  reg afe_smp_valid = 1'b0;
  reg [7:0] cfg_in_data = 8'd0;
  reg cfg_in_frame = 1'b0;

  wire [7:0] scan_out;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire afe_drv_p;
  wire afe_drv_n;
  wire [7:0] afe_drv_amp;
  wire [15:0] afe_sel_grp;
  wire [6:0] afe_sel_ref0;
  wire [6:0] afe_sel_ref1;
  wire [39:0] afe_gain;
  wire [7:0] cfg_out_data;
  wire cfg_out_frame;

  sonora dut (
    .clk_dsp(clk_dsp), .scan_clk(scan_clk), .rst_dsp_n(rst_dsp_n),
    .tst_mode(tst_mode), .scan_en(scan_en),
    .tst_trig_dsp(tst_trig_dsp), .tst_trig_afe(tst_trig_afe),
    .scan_in(scan_in), .scan_out(scan_out),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_ready(rpt_ready),
    .clk_afe(clk_afe), .rst_afe_n(rst_afe_n),
    .afe_smp(afe_smp), .afe_smp_valid(afe_smp_valid),
    .afe_drv_p(afe_drv_p), .afe_drv_n(afe_drv_n), .afe_drv_amp(afe_drv_amp),
    .afe_sel_grp(afe_sel_grp), .afe_sel_ref0(afe_sel_ref0), .afe_sel_ref1(afe_sel_ref1),
    .afe_gain(afe_gain),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .cfg_in_data(cfg_in_data), .cfg_in_frame(cfg_in_frame),
    .cfg_out_data(cfg_out_data), .cfg_out_frame(cfg_out_frame)
  );

  always #3.472 clk_dsp = ~clk_dsp;
  always #10.4165 clk_afe = ~clk_afe;
  always #25 clk_ring = ~clk_ring;

  // Front end: a tick of zero samples every 16 clk_afe cycles
  integer tick_phase = 0;
  always @(negedge clk_afe) begin
    tick_phase <= (tick_phase == 15) ? 0 : tick_phase + 1;
    afe_smp_valid <= (tick_phase == 15);
  end

  // Outputs that steer the chip or the neighbours
  wire [161:0] watched = {scan_out, rpt_data, rpt_valid, afe_drv_p, afe_drv_n, afe_drv_amp,
                          afe_sel_grp, afe_sel_ref0, afe_sel_ref1, afe_gain,
                          cfg_out_data, cfg_out_frame};

  task show_outputs;
    begin
      $display("  scan_out %b  rpt_valid %b  rpt_data %h", scan_out, rpt_valid, rpt_data);
      $display("  afe_drv_p %b  afe_drv_n %b  afe_drv_amp %b  afe_sel_grp %b", afe_drv_p, afe_drv_n,
               afe_drv_amp, afe_sel_grp);
      $display("  afe_sel_ref0 %b  afe_sel_ref1 %b  afe_gain %h", afe_sel_ref0, afe_sel_ref1, afe_gain);
      $display("  cfg_out_data %b  cfg_out_frame %b", cfg_out_data, cfg_out_frame);
    end
  endtask

  // Ring write to this node, driven on the falling edge
  task ring_write(input [7:0] address, input [15:0] data);
    reg [39:0] frame;
    integer position;
    begin
      frame = {data[7:0], data[15:8], address, 8'h80, 8'h00};
      for (position = 0; position < 5; position = position + 1) begin
        @(negedge clk_ring);
        cfg_in_frame = 1'b1;
        cfg_in_data = frame[8 * position +: 8];
      end
      @(negedge clk_ring);
      cfg_in_frame = 1'b0;
      cfg_in_data = 8'd0;
    end
  endtask

  localparam CHECK_CYCLES = 9000;

  integer cycles;
  integer unknown_cycles = 0;
  integer reports = 0;
  reg [8*8-1:0] undriven;

  // Resets from the start of simulation, each released after exactly its
  // minimum length (4 cycles of its own clock). One can be left undriven.
  initial begin
    if (!$value$plusargs("undriven_reset=%s", undriven)) undriven = "none";
    if (undriven == "dsp") rst_dsp_n = 1'bz;
    if (undriven == "afe") rst_afe_n = 1'bz;
    if (undriven == "ring") rst_ring_n = 1'bz;
  end

  initial begin
    repeat (4) @(posedge clk_dsp);
    #1 if (undriven != "dsp") rst_dsp_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge clk_afe);
    #1 if (undriven != "afe") rst_afe_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge clk_ring);
    #1 if (undriven != "ring") rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // short windows, so that scans end and reports leave within the run
    ring_write(8'h04, 16'd1);
    ring_write(8'h05, 16'd2);
    ring_write(8'h06, 16'd1);
    ring_write(8'h01, 16'h0001);
  end

  always @(posedge clk_dsp) begin
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1)
      reports = reports + 1;
  end

  // Output check, from the release of the longest reset
  initial begin
    repeat (4) @(posedge clk_ring);
    #2;
    for (cycles = 0; cycles < CHECK_CYCLES; cycles = cycles + 1) begin
      @(negedge clk_dsp);
      if (^watched === 1'bx) begin
        if (unknown_cycles == 0) begin
          $display("first unknown output at %0.1f ns:", $realtime);
          show_outputs;
        end
        unknown_cycles = unknown_cycles + 1;
      end
    end
    if (^watched === 1'bx) begin
      $display("still unknown at the end, %0.1f ns:", $realtime);
      show_outputs;
    end

    if (unknown_cycles == 0 && reports > 0)
      $display("FOURSTATE PASS: no unknown output in %0d clk_dsp cycles after reset, %0d reports", cycles, reports);
    else if (unknown_cycles == 0)
      $display("FOURSTATE FAIL: no report left in %0d clk_dsp cycles, so rpt_data was not exercised", cycles);
    else
      $display("FOURSTATE FAIL: unknown outputs in %0d of %0d clk_dsp cycles", unknown_cycles, cycles);
    $finish;
  end

endmodule
