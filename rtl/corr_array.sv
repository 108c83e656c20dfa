module corr_array #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         clk_on,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [127:0] snap_rd_data,
  input  logic         line_valid,
  input  logic         line_compute,
  input  logic         line_first,
  input  logic         line_last,
  input  logic [20:0]  line_tag,
  input  logic [7:0]   chip_i,
  input  logic [7:0]   chip_q,
  output logic         dump_next,
  output logic [2:0]   dump_seg,
  output logic         pair_valid,
  output logic [3:0]   pair_index,
  output logic [20:0]  pair_tag,
  output logic [47:0]  pair_data
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam bit ALIGNED = (LANES == 16);
  localparam int WLINES = (ALIGNED || LANES <= 18) ? 2 : 3;
  localparam int WSAMPLES = 16 * WLINES;

  logic [4:0]  line_a [16];
  logic [4:0]  line_b [16];
  logic [4:0]  win_a [WSAMPLES];
  logic [4:0]  win_b [WSAMPLES];
  logic [4:0]  fill_a [16];
  logic [4:0]  fill_b [16];

  logic        w_valid;
  logic        w_first;
  logic        w_last;
  logic        s_valid;
  logic        s_first;
  logic        s_last;
  logic        out_active;
  logic [3:0]  out_cnt;
  logic [20:0] tag_hold;
  logic [3:0]  neg_i;
  logic [3:0]  neg_q;
  logic [23:0] seg [LANES + 1];
  logic        clk_window;
  logic        clk_acc;
  logic        clk_seg;

  // samples as I+Q and Q-I
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      line_a[j] = 5'(signed'(snap_rd_data[8*j+4 +: 4])) + 5'(signed'(snap_rd_data[8*j +: 4]));
      line_b[j] = 5'(signed'(snap_rd_data[8*j +: 4])) - 5'(signed'(snap_rd_data[8*j+4 +: 4]));
    end
  end

  // sample window
  if (ALIGNED) begin : g_fixed
    assign fill_a = line_a;
    assign fill_b = line_b;
  end else begin : g_shifted
    logic [4:0] prev_a [16];
    logic [4:0] prev_b [16];
    logic [3:0] shift;

    // a round that starts off a line boundary takes each line from two reads
    assign shift = line_tag[14:11];

    always_ff @(posedge clk_window) begin
      prev_a <= line_a;
      prev_b <= line_b;
    end

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        if (5'(j) + 5'(shift) < 5'd16) begin
          fill_a[j] = prev_a[4'(j + 32'(shift))];
          fill_b[j] = prev_b[4'(j + 32'(shift))];
        end else begin
          fill_a[j] = line_a[4'(j + 32'(shift) - 16)];
          fill_b[j] = line_b[4'(j + 32'(shift) - 16)];
        end
      end
    end
  end

  // Each of these gates stands for a register enable, so its test enable is scan_en:
  // in capture the enables still hold the registers. They take the free clock and the
  // array's own enable, which keeps them one gate from the root of the clock tree.
  clock_gate u_gate_window (
    .clk_in      (clk_free),
    .enable      (clk_on & line_valid),
    .test_enable (scan_en),
    .clk_out     (clk_window)
  );

  clock_gate u_gate_acc (
    .clk_in      (clk_free),
    .enable      (clk_on & s_valid),
    .test_enable (scan_en),
    .clk_out     (clk_acc)
  );

  clock_gate u_gate_seg (
    .clk_in      (clk_free),
    .enable      (clk_on & (dump_next | out_active)),
    .test_enable (scan_en),
    .clk_out     (clk_seg)
  );

  always_ff @(posedge clk_window) begin
    for (int j = 0; j < WSAMPLES - 16; j++) begin
      win_a[j] <= win_a[j + 16];
      win_b[j] <= win_b[j + 16];
    end
    for (int j = 0; j < 16; j++) begin
      win_a[WSAMPLES - 16 + j] <= fill_a[j];
      win_b[WSAMPLES - 16 + j] <= fill_b[j];
    end
  end

  // group and segment control
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      w_valid <= 1'b0;
      s_valid <= 1'b0;
      out_active <= 1'b0;
      out_cnt <= '0;
    end else if (flush) begin
      w_valid <= 1'b0;
      s_valid <= 1'b0;
      out_active <= 1'b0;
      out_cnt <= '0;
    end else begin
      w_valid <= line_valid & line_compute;
      s_valid <= w_valid;
      if (dump_next) begin
        out_active <= 1'b1;
        out_cnt <= '0;
      end else if (out_active) begin
        out_cnt <= out_cnt + 4'd1;
        if (out_cnt == 4'(PAIRS - 1)) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    w_first <= line_first;
    w_last <= line_last;
    s_first <= w_first;
    s_last <= w_last;
    if (line_valid && line_compute && line_last) begin
      tag_hold <= line_tag;
    end
    if (dump_next) begin
      pair_tag <= tag_hold;
    end
  end

  assign dump_next = s_valid & s_last;
  assign dump_seg = tag_hold[19:17];

  // chips taken as -1 add one each after inversion
  always_comb begin
    neg_i = '0;
    neg_q = '0;
    for (int n = 0; n < 8; n++) begin
      neg_i = neg_i + {3'd0, chip_q[n]};
      neg_q = neg_q + {3'd0, chip_i[n]};
    end
  end

  // lanes, in two chains: lanes 0 to PAIRS - 1 and the rest leave one each a cycle
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [39:0] lane_a;
    logic [39:0] lane_b;

    for (genvar n = 0; n < 8; n++) begin : g_tap
      assign lane_a[5*n +: 5] = win_a[l + 2*n];
      assign lane_b[5*n +: 5] = win_b[l + 2*n];
    end

    corr_lane u_lane (
      .clk       (clk),
      .clk_acc   (clk_acc),
      .clk_seg   (clk_seg),
      .sum_iq    (lane_a),
      .diff_qi   (lane_b),
      .chip_i    (chip_i),
      .chip_q    (chip_q),
      .neg_i     (neg_i),
      .neg_q     (neg_q),
      .acc_first (s_first),
      .dump      (dump_next),
      .seg_in    (seg[(l + 1 == PAIRS) ? LANES : l + 1]),
      .seg_out   (seg[l])
    );
  end

  assign seg[LANES] = '0;
  assign pair_valid = out_active;
  assign pair_index = out_cnt;
  assign pair_data = {seg[PAIRS], seg[0]};

endmodule
