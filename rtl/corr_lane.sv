module corr_lane (
  input  logic        clk,
  input  logic        clk_acc,
  input  logic        clk_seg,
  input  logic [39:0] sum_iq,
  input  logic [39:0] diff_qi,
  input  logic [7:0]  chip_i,
  input  logic [7:0]  chip_q,
  input  logic [3:0]  neg_i,
  input  logic [3:0]  neg_q,
  input  logic        acc_first,
  input  logic        dump,
  input  logic [23:0] seg_in,
  output logic [23:0] seg_out
);

  logic signed [8:0]  group_i;
  logic signed [8:0]  group_q;
  logic signed [8:0]  sum_i_q;
  logic signed [8:0]  sum_q_q;
  logic signed [11:0] acc_i;
  logic signed [11:0] acc_q;
  logic signed [11:0] next_i;
  logic signed [11:0] next_q;

  // despread of 8 chips: each product is +-(I+Q) or +-(Q-I), negation as invert plus a shared count
  always_comb begin
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] term_i;
    logic [4:0] term_q;
    group_i = 9'(signed'({1'b0, neg_i}));
    group_q = 9'(signed'({1'b0, neg_q}));
    for (int n = 0; n < 8; n++) begin
      a = sum_iq[5*n +: 5];
      b = diff_qi[5*n +: 5];
      term_i = (chip_i[n] ^ chip_q[n]) ? b : a;
      term_q = (chip_i[n] ^ chip_q[n]) ? a : b;
      term_i = term_i ^ {5{chip_q[n]}};
      term_q = term_q ^ {5{chip_i[n]}};
      group_i = group_i + 9'(signed'(term_i));
      group_q = group_q + 9'(signed'(term_q));
    end
  end

  always_ff @(posedge clk) begin
    sum_i_q <= group_i;
    sum_q_q <= group_q;
  end

  // 64-chip segment sums
  assign next_i = acc_first ? 12'(sum_i_q) : acc_i + 12'(sum_i_q);
  assign next_q = acc_first ? 12'(sum_q_q) : acc_q + 12'(sum_q_q);

  always_ff @(posedge clk_acc) begin
    acc_i <= next_i;
    acc_q <= next_q;
  end

  // finished sums leave along the chain
  always_ff @(posedge clk_seg) begin
    seg_out <= dump ? {next_q, next_i} : seg_in;
  end

endmodule
