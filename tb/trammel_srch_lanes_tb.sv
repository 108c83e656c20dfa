`timescale 1ns/1ps

`ifndef LANES
`define LANES 14
`endif

module trammel_srch_lanes_tb;

  logic clk;
  logic rst_n;
  logic [95:0] rx_in_data;
  logic rx_in_valid;
  logic [95:0] rx_out_data;
  logic rx_out_valid;
  logic [47:0] fa_data;
  logic fa_valid;
  logic fa_ready;
  logic [31:0] dsp_in_data;
  logic dsp_in_valid;
  logic dsp_in_ready;
  logic [31:0] dsp_out_data;
  logic dsp_out_valid;
  logic dsp_out_ready;
  logic slp_wake_req;
  logic slp_wake_ack;
  logic slp_corr_req;
  logic slp_corr_ack;
  logic [9:0] slp_corr_timing;
  logic [1:0] slp_corr_bin;
  logic slp_corr_found;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  trammel_srch #(.LANES(`LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_in_data(rx_in_data),
    .rx_in_valid(rx_in_valid),
    .rx_out_data(rx_out_data),
    .rx_out_valid(rx_out_valid),
    .fa_data(fa_data),
    .fa_valid(fa_valid),
    .fa_ready(fa_ready),
    .dsp_in_data(dsp_in_data),
    .dsp_in_valid(dsp_in_valid),
    .dsp_in_ready(dsp_in_ready),
    .dsp_out_data(dsp_out_data),
    .dsp_out_valid(dsp_out_valid),
    .dsp_out_ready(dsp_out_ready),
    .slp_wake_req(slp_wake_req),
    .slp_wake_ack(slp_wake_ack),
    .slp_corr_req(slp_corr_req),
    .slp_corr_ack(slp_corr_ack),
    .slp_corr_timing(slp_corr_timing),
    .slp_corr_bin(slp_corr_bin),
    .slp_corr_found(slp_corr_found),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  trammel_srch_bench bench (
    .clk(clk),
    .rst_n(rst_n),
    .rx_in_data(rx_in_data),
    .rx_in_valid(rx_in_valid),
    .rx_out_data(rx_out_data),
    .rx_out_valid(rx_out_valid),
    .fa_data(fa_data),
    .fa_valid(fa_valid),
    .fa_ready(fa_ready),
    .dsp_in_data(dsp_in_data),
    .dsp_in_valid(dsp_in_valid),
    .dsp_in_ready(dsp_in_ready),
    .dsp_out_data(dsp_out_data),
    .dsp_out_valid(dsp_out_valid),
    .dsp_out_ready(dsp_out_ready),
    .slp_wake_req(slp_wake_req),
    .slp_wake_ack(slp_wake_ack),
    .slp_corr_req(slp_corr_req),
    .slp_corr_ack(slp_corr_ack),
    .slp_corr_timing(slp_corr_timing),
    .slp_corr_bin(slp_corr_bin),
    .slp_corr_found(slp_corr_found),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
