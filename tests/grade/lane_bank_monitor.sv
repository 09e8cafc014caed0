// Two-port bank in place of the kit's macro, which stores nothing and
// records every access of one lane's bank for lane_schedule_tb.
//
// A set reads each word of its group twice (filter, update) and writes it
// back once, so outside the memory clear a word must never be read a third
// time before its write, and a write must follow exactly two reads. Port A
// and port B must never be on one address in one cycle.

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] words [256];
  int          reads_since_write [256];
  bit          checking = 0;
  int          cycle = 0;
  int          errors = 0;
  int          writes = 0;
  int          last_write_cycle = -1;
  int          last_write_word = -1;

  logic a_read;
  logic b_write;
  assign a_read = A_MEN && A_REN && !A_WEN;
  assign b_write = B_MEN && B_WEN;

  function automatic void report(string text);
    errors++;
    if (errors <= 10)
      $display("SCHEDULE FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // Checking starts with the first read, after the memory clear has written
  // every word.
  initial
    for (int word = 0; word < 256; word++)
      reads_since_write[word] = 0;

  always @(posedge A_CLK) begin
    cycle++;
    if (a_read && !checking)
      checking = 1;
    if (a_read) begin
      A_DOUT <= words[A_ADDR];
      if (checking) begin
        if (b_write && B_ADDR == A_ADDR)
          report($sformatf("port A reads and port B writes word %0d", A_ADDR));
        if (reads_since_write[A_ADDR] == 2)
          report($sformatf("word %0d read a third time before its write-back", A_ADDR));
        reads_since_write[A_ADDR]++;
      end
    end
    if (b_write) begin
      words[B_ADDR] <= B_DIN;
      if (checking) begin
        if (reads_since_write[B_ADDR] != 2)
          report($sformatf("word %0d written after %0d reads, not 2", B_ADDR, reads_since_write[B_ADDR]));
        reads_since_write[B_ADDR] = 0;
        writes++;
        last_write_cycle = cycle;
        last_write_word = B_ADDR;
      end
    end
  end

endmodule
