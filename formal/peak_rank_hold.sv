// Peak tracker: the write rank is 0 whenever no pilot's peaks are being written.
//
// rank_out counts the four writes of a pilot's peaks. It holds its value only
// on an edge without cand_end, flush or writing; the property shows that it is
// then 0, so bit 0 of the held value is 0 (sign-off mutant 22 forces that bit
// to 0 there and so changes nothing). Assumption: reset is low in the first
// cycle and high after it. Every other input is free.
module peak_rank_hold (
  input logic        clk,
  input logic        rst_sync_n,
  input logic        flush,
  input logic        search_half,
  input logic        cand_valid,
  input logic [15:0] cand_energy,
  input logic [5:0]  cand_pos,
  input logic [1:0]  cand_bin,
  input logic        cand_end,
  input logic [4:0]  cand_slot,
  input logic [5:0]  cand_index
);
  logic        peak_wr_en;
  logic [7:0]  peak_wr_addr;
  logic [31:0] peak_wr_data;
  logic        pilot_written;

  peak_track dut (.*);

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_sync_n);
    else
      assume (rst_sync_n);
    if (started)
      assert (dut.writing || dut.rank_out == 2'd0);
  end
endmodule
