`timescale 1ns/1ps
// prints the ports' events by edge, from the values that each edge samples:
// wake acknowledge, capture end, result request, reset, dsp_in_ready, and the
// words of the DSP link offered and taken, with the pause before each word taken;
// and each fall of rst_n with the edge before it and its delay after that edge

module link_probe;

  longint edge_number = 0;
  logic   last_ack = 1'b0;
  logic   last_corr = 1'b0;
  logic   last_rst = 1'b0;
  logic   last_rx_valid = 1'b0;
  logic   last_in_valid = 1'b0;
  logic   last_in_take = 1'b0;
  logic   last_in_ready = 1'b0;
  logic   last_out_ready = 1'b0;
  logic   last_out_valid = 1'b0;
  logic   counting = 1'b0;
  int     words = 0;
  int     pause = 0;

  // time of each fall of rst_n after the edge before it, in picoseconds
  realtime last_edge_time = 0;

  always @(negedge trammel_srch_tb.rst_n)
    $display("PROBE rst_fall edge %0d after_ps %0d", edge_number, longint'(($realtime - last_edge_time) * 1000.0));

  always @(posedge trammel_srch_tb.clk) begin
    logic rst_n, rx_valid, ack, corr, in_valid, in_ready, out_valid, out_ready, in_take;
    logic [31:0] in_data, out_data;
    edge_number = edge_number + 1;
    last_edge_time = $realtime;
    rst_n = trammel_srch_tb.rst_n;
    rx_valid = trammel_srch_tb.rx_in_valid;
    ack = trammel_srch_tb.slp_wake_ack;
    corr = trammel_srch_tb.slp_corr_req;
    in_valid = trammel_srch_tb.dsp_in_valid;
    in_ready = trammel_srch_tb.dsp_in_ready;
    in_data = trammel_srch_tb.dsp_in_data;
    out_valid = trammel_srch_tb.dsp_out_valid;
    out_ready = trammel_srch_tb.dsp_out_ready;
    out_data = trammel_srch_tb.dsp_out_data;
    in_take = in_valid && in_ready;

    if (!rst_n && last_rst)
      $display("PROBE rst_low edge %0d", edge_number);
    if (rst_n && !last_rst)
      $display("PROBE rst_high edge %0d", edge_number);

    // outputs seen high for the first time on this edge rose on the edge before
    if (ack && !last_ack) begin
      $display("PROBE ack edge %0d", edge_number - 1);
      counting = 1'b1;
      words = int'(last_rx_valid) + int'(rx_valid);
    end else if (counting && rx_valid) begin
      words++;
    end
    if (counting && words == 4096) begin
      $display("PROBE capend edge %0d", edge_number);
      counting = 1'b0;
    end
    if (!rst_n)
      counting = 1'b0;
    if (corr && !last_corr)
      $display("PROBE corr edge %0d found %0d bin %0d timing %03h", edge_number - 1,
               trammel_srch_tb.slp_corr_found, trammel_srch_tb.slp_corr_bin, trammel_srch_tb.slp_corr_timing);
    if (!corr && last_corr)
      $display("PROBE corr_fall edge %0d", edge_number - 1);

    if (in_ready != last_in_ready)
      $display("PROBE in_ready edge %0d value %0d", edge_number, in_ready);
    if (in_valid && (!last_in_valid || last_in_take))
      $display("PROBE offer edge %0d data %08h", edge_number, in_data);
    if (in_take) begin
      $display("PROBE in edge %0d data %08h pause %0d", edge_number, in_data, pause);
      pause = 0;
    end else if (in_ready && !in_valid) begin
      pause++;
    end

    if (out_valid && !last_out_valid)
      $display("PROBE out_valid edge %0d data %08h", edge_number, out_data);
    if (out_ready && !last_out_ready)
      $display("PROBE out_ready edge %0d", edge_number);
    if (!out_ready && last_out_ready)
      $display("PROBE out_ready_low edge %0d", edge_number);
    if (out_valid && out_ready)
      $display("PROBE out edge %0d data %08h", edge_number, out_data);

    last_ack = ack;
    last_corr = corr;
    last_rst = rst_n;
    last_rx_valid = rx_valid;
    last_in_valid = in_valid;
    last_in_take = in_take;
    last_in_ready = in_ready;
    last_out_ready = out_ready;
    last_out_valid = out_valid;
  end

endmodule
