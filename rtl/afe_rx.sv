// Front-end receiver: pin registers and a four-set asynchronous FIFO from the
// afe to the dsp domain, with 3-bit Gray pointers. Sets that cannot be written
// are counted into the next written tag. A reset of either domain clears both
// sides through a request and acknowledge pair in each direction, so neither
// side ever sees its own pointers change outside its own clock.

module afe_rx
  import sonora_pkg::*;
(
  input  logic         clk_afe,
  input  logic         rst_afe_n,
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,

  input  logic [119:0] afe_smp,
  input  logic         afe_smp_valid,
  output logic         tick,
  input  tag_t         seq_tag,
  input  logic         dsp_ready,

  output logic         rd_valid,
  input  logic         rd_pop,
  output logic [119:0] rd_samples,
  output tag_t         rd_tag
);

  logic [119:0] samples_in;
  logic [119:0] entry_samples [4];
  tag_t         entry_tag [4];

  // write side
  logic [2:0] read_gray_synced;
  logic [2:0] read_copy;
  logic       read_request_synced;
  logic       read_ack_synced;
  logic       ready_synced;
  logic       write_request;
  logic       write_ack;
  logic       write_halt;
  logic [2:0] write_bin;
  logic [2:0] write_bin_next;
  logic [2:0] write_gray;
  logic       full;
  logic       write;
  logic [3:0] discard_count;
  tag_t       write_tag;

  // read side
  logic [2:0] write_gray_synced;
  logic [2:0] write_copy;
  logic       write_request_synced;
  logic       write_ack_synced;
  logic       read_request;
  logic       read_ack;
  logic       read_halt;
  logic [2:0] read_bin;
  logic [2:0] read_bin_next;
  logic [2:0] read_gray;
  logic       pop;

  // pin registers
  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      samples_in <= '0;
      tick <= 1'b0;
    end else begin
      samples_in <= afe_smp;
      tick <= afe_smp_valid;
    end
  end

  // synchronizers into the afe domain
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk   (clk_afe),
      .rst_n (rst_afe_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  sync_bit u_read_request_sync (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (read_request),
    .q     (read_request_synced)
  );

  sync_bit u_read_ack_sync (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (read_ack),
    .q     (read_ack_synced)
  );

  sync_bit u_ready_sync (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (dsp_ready),
    .q     (ready_synced)
  );

  // clear handshake, afe side
  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
    end else begin
      if (read_ack_synced) begin
        write_request <= 1'b0;
      end
      write_ack <= read_request_synced;
    end
  end

  assign write_halt = write_request || read_ack_synced || read_request_synced;

  // The read pointer passes one more register after its synchronizer. A
  // pointer that jumps at a dsp reset then reaches the full test no earlier
  // than the clear request does, and the request already halts writes.
  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      read_copy <= 3'd0;
    end else if (write_halt) begin
      read_copy <= 3'd0;
    end else begin
      read_copy <= read_gray_synced;
    end
  end

  // write pointer and discard count
  assign full = write_gray == {~read_copy[2:1], read_copy[0]};
  assign write = tick && !full && ready_synced && !write_halt;
  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      write_bin <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_halt) begin
      write_bin <= 3'd0;
      write_gray <= 3'd0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      discard_count <= 4'd0;
    end else if (write) begin
      discard_count <= 4'd0;
    end else if (tick && discard_count != 4'd15) begin
      discard_count <= discard_count + 4'd1;
    end
  end

  always_comb begin
    write_tag = seq_tag;
    write_tag.discarded = discard_count;
  end

  // FIFO words have no reset, so that an afe reset never changes a word that
  // the dsp side may be reading at that moment.
  always_ff @(posedge clk_afe) begin
    if (write) begin
      entry_samples[write_bin[1:0]] <= samples_in;
      entry_tag[write_bin[1:0]] <= write_tag;
    end
  end

  // synchronizers into the dsp domain
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk   (clk_dsp),
      .rst_n (rst_dsp_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  sync_bit u_write_request_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (write_request),
    .q     (write_request_synced)
  );

  sync_bit u_write_ack_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (write_ack),
    .q     (write_ack_synced)
  );

  // clear handshake, dsp side
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      if (write_ack_synced) begin
        read_request <= 1'b0;
      end
      read_ack <= write_request_synced;
    end
  end

  assign read_halt = read_request || write_ack_synced || write_request_synced;

  // Extra register after the synchronizer, for the same reason as read_copy
  // on the afe side: an afe reset must never show a set that is not there.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      write_copy <= 3'd0;
    end else if (read_halt) begin
      write_copy <= 3'd0;
    end else begin
      write_copy <= write_gray_synced;
    end
  end

  // read pointer
  assign rd_valid = read_gray != write_copy && !read_halt;
  assign pop = rd_pop && rd_valid;
  assign read_bin_next = read_bin + 3'd1;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      read_bin <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_halt) begin
      read_bin <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // head of the FIFO
  assign rd_samples = entry_samples[read_bin[1:0]];
  assign rd_tag = entry_tag[read_bin[1:0]];

endmodule
