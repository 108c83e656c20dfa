module corr_lane_gated (
  input  logic        clk,
  input  logic [39:0] sum_iq,
  input  logic [39:0] diff_qi,
  input  logic [7:0]  chip_i,
  input  logic [7:0]  chip_q,
  input  logic [3:0]  neg_i,
  input  logic [3:0]  neg_q,
  input  logic        acc_en,
  input  logic        acc_first,
  input  logic        dump,
  input  logic        shift,
  input  logic [23:0] seg_in,
  output logic [23:0] seg_out
);

  logic clk_acc;
  logic clk_seg;

  // gates as in corr_array, scan off
  clock_gate u_gate_acc (
    .clk_in      (clk),
    .enable      (acc_en),
    .test_enable (1'b0),
    .clk_out     (clk_acc)
  );

  clock_gate u_gate_seg (
    .clk_in      (clk),
    .enable      (dump | shift),
    .test_enable (1'b0),
    .clk_out     (clk_seg)
  );

  corr_lane u_corr_lane (
    .clk       (clk),
    .clk_acc   (clk_acc),
    .clk_seg   (clk_seg),
    .sum_iq    (sum_iq),
    .diff_qi   (diff_qi),
    .chip_i    (chip_i),
    .chip_q    (chip_q),
    .neg_i     (neg_i),
    .neg_q     (neg_q),
    .acc_first (acc_first),
    .dump      (dump),
    .seg_in    (seg_in),
    .seg_out   (seg_out)
  );

endmodule
