module peak_track_pair (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        flush,
  input  logic        search_half,
  input  logic [1:0]  cand_valid,
  input  logic [31:0] cand_energy,
  input  logic [11:0] cand_pos,
  input  logic [3:0]  cand_bin,
  input  logic        cand_end,
  input  logic [4:0]  cand_slot,
  input  logic [5:0]  cand_index,
  output logic        peak_wr_en,
  output logic [7:0]  peak_wr_addr,
  output logic [31:0] peak_wr_data,
  output logic        pilot_written
);

  // the second candidate is left unread
  peak_track u_peak_track (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .flush         (flush),
    .search_half   (search_half),
    .cand_valid    (cand_valid[0]),
    .cand_energy   (cand_energy[15:0]),
    .cand_pos      (cand_pos[5:0]),
    .cand_bin      (cand_bin[1:0]),
    .cand_end      (cand_end),
    .cand_slot     (cand_slot),
    .cand_index    (cand_index),
    .peak_wr_en    (peak_wr_en),
    .peak_wr_addr  (peak_wr_addr),
    .peak_wr_data  (peak_wr_data),
    .pilot_written (pilot_written)
  );

endmodule
