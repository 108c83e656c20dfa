module snap_capture (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        clk_on,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        wake_accept,
  input  logic [47:0] rx_stage1_data,
  input  logic        rx_stage1_valid,
  output logic        snap_wr_en,
  output logic [1:0]  snap_wr_bank,
  output logic [7:0]  snap_wr_addr,
  output logic [31:0] snap_wr_data,
  output logic        capture_end,
  output logic        search_start,
  output logic        capture_active,
  output logic        clock_hold,
  output logic [7:0]  wake_count
);

  logic        capturing;
  logic        first_pending;
  logic [7:0]  edge_count;
  logic [11:0] word_count;
  logic        take_word;
  logic        last_word;

  logic        sample_valid;
  logic [7:0]  sample_byte;
  logic [11:0] sample_index;
  logic [23:0] pack;

  logic signed [7:0] sum_i;
  logic signed [7:0] sum_q;
  logic        [3:0] level_i;
  logic        [3:0] level_q;

  assign take_word = capturing & rx_stage1_valid & ~wake_accept;
  assign last_word = word_count == 12'd4095;

  // capture control and wake count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      first_pending <= 1'b0;
      edge_count <= '0;
      word_count <= '0;
      wake_count <= '0;
    end else if (wake_accept) begin
      capturing <= 1'b1;
      first_pending <= 1'b1;
      edge_count <= '0;
      word_count <= '0;
    end else begin
      if (first_pending && edge_count != 8'd255) begin
        edge_count <= edge_count + 8'd1;
      end
      if (take_word) begin
        word_count <= word_count + 12'd1;
        if (first_pending) begin
          first_pending <= 1'b0;
          wake_count <= edge_count;
        end
        if (last_word) begin
          capturing <= 1'b0;
        end
      end
    end
  end

  // decimation of antenna 0
  always_comb begin
    sum_i = 8'(signed'(rx_stage1_data[11:6]))
          + 8'(signed'(rx_stage1_data[23:18]))
          + 8'(signed'(rx_stage1_data[35:30]))
          + 8'(signed'(rx_stage1_data[47:42]));
    sum_q = 8'(signed'(rx_stage1_data[5:0]))
          + 8'(signed'(rx_stage1_data[17:12]))
          + 8'(signed'(rx_stage1_data[29:24]))
          + 8'(signed'(rx_stage1_data[41:36]));
    level_i = requantize(sum_i);
    level_q = requantize(sum_q);
  end

  // (sum + 8) >>> 4 spans -8 to 8, so only the top needs a clamp
  function automatic logic [3:0] requantize(input logic signed [7:0] sum);
    logic signed [4:0] level;
    level = 5'((9'(sum) + 9'sd8) >>> 4);
    if (level > 5'sd7) begin
      return 4'd7;
    end
    return level[3:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= take_word;
    end
  end

  // Like the unit's own gate, these take the free clock with the unit's
  // enable, so that each lies one gate from the root of the clock tree.
  logic clk_sample;
  logic clk_pack;
  logic word_load;
  logic clk_word;

  clock_gate u_gate_sample (
    .clk_in      (clk_free),
    .enable      (clk_on & take_word),
    .test_enable (scan_en),
    .clk_out     (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_byte <= {level_i, level_q};
    sample_index <= word_count;
  end

  // snapshot words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wr_en <= 1'b0;
      capture_end <= 1'b0;
      search_start <= 1'b0;
    end else begin
      snap_wr_en <= sample_valid & (sample_index[1:0] == 2'd3) & ~wake_accept;
      capture_end <= sample_valid & (sample_index == 12'd4095) & ~wake_accept;
      search_start <= capture_end & ~wake_accept;
    end
  end

  clock_gate u_gate_pack (
    .clk_in      (clk_free),
    .enable      (clk_on & sample_valid),
    .test_enable (scan_en),
    .clk_out     (clk_pack)
  );

  always_ff @(posedge clk_pack) begin
    pack <= {sample_byte, pack[23:8]};
  end

  assign word_load = sample_valid & (sample_index[1:0] == 2'd3);

  clock_gate u_gate_word (
    .clk_in      (clk_free),
    .enable      (clk_on & word_load),
    .test_enable (scan_en),
    .clk_out     (clk_word)
  );

  always_ff @(posedge clk_word) begin
    snap_wr_data <= {sample_byte, pack};
    snap_wr_bank <= sample_index[3:2];
    snap_wr_addr <= sample_index[11:4];
  end

  assign capture_active = capturing | sample_valid | snap_wr_en;
  assign clock_hold = capture_active | capture_end | search_start;

endmodule
