// Reset synchronizer with the test-mode reset source

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_rst_n,
  input  logic tst_mode,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic source_n;
  logic released_n;

  // In test mode the tester drives every domain's reset through rst_dsp_n and
  // the synchronizer is bypassed, so that the reset is held off while shifting.
  assign source_n = tst_mode ? (test_rst_n | scan_en) : rst_n;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (source_n),
    .d     (1'b1),
    .q     (released_n)
  );

  assign rst_sync_n = tst_mode ? source_n : released_n;

endmodule
