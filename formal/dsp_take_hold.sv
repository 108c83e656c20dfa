// DSP input register: whenever in_valid is high, in_data holds the word that
// dsp_in_data carried at the edge before.
//
// Every reader of in_data in dsp_link is qualified by in_valid in the same
// cycle (header decode, register write and low word load through consume, the
// reply address through reply_new, and the entry load through entry_load, which
// the invariant below ties to in_valid). The register of sign-off
// mutant 101, which loads on every edge, always holds the word of the edge
// before, so with this property it gives every reader the same value and the
// unit the same outputs. Assumptions: both resets low in the first cycle and
// high after it, scan_en low, and a table write request granted in its own cycle,
// which formal/table_write_grant.sv proves on the top level. Every other input
// is free.
module dsp_take_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_table_n,
  input logic [31:0] dsp_in_data,
  input logic        dsp_in_valid,
  input logic        dsp_out_ready,
  input logic        wake_accept,
  input logic        capture_active,
  input logic        capture_end,
  input logic        search_start,
  input logic        search_done,
  input logic        search_abort,
  input logic        search_half,
  input logic [5:0]  pilots_done,
  input logic [7:0]  wake_count,
  input logic        finish_valid,
  input logic        finish_found,
  input logic        finish_edge,
  input logic [9:0]  finish_timing,
  input logic [1:0]  finish_bin,
  input logic        drift_cancel,
  input logic        peak_wr_en,
  input logic        peak_wr_half,
  input logic        report_rd_gnt,
  input logic [31:0] peak_rd_data,
  input logic        table_wr_gnt
);
  logic        dsp_in_ready;
  logic [31:0] dsp_out_data;
  logic        dsp_out_valid;
  logic        report_rd_req;
  logic [7:0]  report_rd_addr;
  logic        table_wr_req;
  logic        table_wr_pn;
  logic [8:0]  table_wr_addr;
  logic [63:0] table_wr_data;
  logic [7:0]  cfg_phase_step;
  logic [4:0]  cfg_energy_shift;
  logic [15:0] search_threshold;
  logic [1:0]  search_finger_limit;

  dsp_link dut (.*, .scan_en(1'b0));

  logic        started = 1'b0;
  logic [31:0] last_input;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_input <= dsp_in_data;
  end

  // rx_state codes of dsp_link
  logic header_state, register_state, table_state;
  assign header_state = dut.rx_state == 3'd0;
  assign register_state = dut.rx_state == 3'd1;
  assign table_state = dut.rx_state == 3'd2;

  always_comb begin
    if (!started)
      assume (!rst_n && !rst_table_n);
    else
      assume (rst_n && rst_table_n);
    assume (!table_wr_req || table_wr_gnt);
    if (started) begin
      // strengthening invariants for the induction: ready only with no word
      // held and, in a table packet, only while not frozen; a table word is
      // valid only with no write pending
      assert (!dut.dsp_in_ready || !dut.in_valid);
      assert (!dut.dsp_in_ready || header_state || register_state || (table_state && !dut.frozen));
      assert (!dut.in_valid || header_state || register_state || table_state);
      assert (!dut.in_valid || !table_state || !dut.wr_pending);
      // the entry recorded on the take edge is the word held in a table packet
      // that completes an entry
      assert (dut.entry_load == (dut.in_valid && table_state && dut.entry_complete));
      // the registered write request follows the slot and the freeze
      assert (dut.table_wr_req == (dut.wr_pending && !dut.frozen));
      // no stall: a valid word is consumed in its first cycle
      assert (!dut.in_valid || dut.consume);
      // the property
      assert (!dut.in_valid || dut.in_data == last_input);
    end
  end
endmodule
