module snap_capture_open (
  input  logic clk,
  input  logic rst_n,
  input  logic wake_accept,
  input  logic [47:0] rx_stage1_data,
  input  logic rx_stage1_valid,
  output logic snap_wr_en,
  output logic [1:0] snap_wr_bank,
  output logic [7:0] snap_wr_addr,
  output logic [31:0] snap_wr_data,
  output logic capture_end,
  output logic search_start,
  output logic capture_active,
  output logic clock_hold,
  output logic [7:0] wake_count
);

  // the unit's gates on its own clock with the unit open, scan off, on the ports of release 1.3
  snap_capture u_unit (
    .clk             (clk),
    .clk_free        (clk),
    .clk_on          (1'b1),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .wake_accept     (wake_accept),
    .rx_stage1_data  (rx_stage1_data),
    .rx_stage1_valid (rx_stage1_valid),
    .snap_wr_en      (snap_wr_en),
    .snap_wr_bank    (snap_wr_bank),
    .snap_wr_addr    (snap_wr_addr),
    .snap_wr_data    (snap_wr_data),
    .capture_end     (capture_end),
    .search_start    (search_start),
    .capture_active  (capture_active),
    .clock_hold      (clock_hold),
    .wake_count      (wake_count)
  );

endmodule
