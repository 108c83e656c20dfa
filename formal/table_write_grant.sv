// Top level: a table write request of the DSP link is granted in its own cycle.
//
// The grant of trammel_srch yields to the search's offset and PN-state reads
// and to the drift estimator's offset reads. The property is the assumption
// of formal/dsp_take_hold.sv. It holds because every such read falls in a cycle
// in which the link is frozen, and a frozen link requests no write. The
// capture unit, search controller, drift estimator, DSP link, sleep interface
// and reset synchronizer are the RTL, with the kit's clock gates modelled
// (formal/clock_gate_model.sv). The correlator array, combiner, PN generator,
// peak tracker, sample pass and SRAMs are cut out, so their outputs are free
// (formal/top_cut_units.sv). Assumptions: rst_n low in the first cycle and high
// after it, with the table reset's synchronizer empty in that cycle, as after
// rst_n has been low for three edges, and scan_en and test_mode low. Every
// other port is free.
module table_write_grant (
  input logic        clk,
  input logic        rst_n,
  input logic [95:0] rx_in_data,
  input logic        rx_in_valid,
  input logic        fa_ready,
  input logic [31:0] dsp_in_data,
  input logic        dsp_in_valid,
  input logic        dsp_out_ready,
  input logic        slp_wake_req,
  input logic        slp_corr_ack,
  input logic [7:0]  scan_in
);
  logic [95:0] rx_out_data;
  logic        rx_out_valid;
  logic [47:0] fa_data;
  logic        fa_valid;
  logic        dsp_in_ready;
  logic [31:0] dsp_out_data;
  logic        dsp_out_valid;
  logic        slp_wake_ack;
  logic        slp_corr_req;
  logic [9:0]  slp_corr_timing;
  logic [1:0]  slp_corr_bin;
  logic        slp_corr_found;
  logic [7:0]  scan_out;

  trammel_srch dut (.*, .scan_en(1'b0), .test_mode(1'b0));

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // activity of each unit
  logic capture_session, search_busy, search_done, drift_idle;
  logic link_frozen, link_searching, link_estimating;
  assign capture_session = dut.u_snap_capture.capturing | dut.u_snap_capture.sample_valid
                         | dut.u_snap_capture.snap_wr_en | dut.u_snap_capture.capture_end
                         | dut.u_snap_capture.search_start;
  assign search_busy = dut.u_search_ctrl.busy;
  assign search_done = dut.u_search_ctrl.search_done;
  assign drift_idle = dut.u_drift_est.state == 4'd0;   // IDLE
  assign link_frozen = dut.u_dsp_link.frozen;
  assign link_searching = dut.u_dsp_link.phase == 2'd2;
  assign link_estimating = dut.u_dsp_link.phase == 2'd3;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (dut.u_reset_sync.table_stages == 3'b000);
    end else begin
      assume (rst_n);
    end
    if (started) begin
      // strengthening invariants for the induction
      // capture: the last sample ends it, and the search start follows alone
      assert (!(dut.u_snap_capture.sample_valid && dut.u_snap_capture.sample_index == 12'd4095)
              || !dut.u_snap_capture.capturing);
      assert (!dut.u_snap_capture.capture_end
              || !(dut.u_snap_capture.capturing || dut.u_snap_capture.sample_valid));
      assert (!dut.u_snap_capture.search_start
              || !(dut.u_snap_capture.capturing || dut.u_snap_capture.sample_valid
                   || dut.u_snap_capture.snap_wr_en || dut.u_snap_capture.capture_end));
      assert (!dut.u_snap_capture.search_start || (link_frozen && !dut.u_drift_est.cancel));
      // from wake to search start the search and the estimator are idle
      assert (!capture_session || (!search_busy && !search_done && drift_idle));
      // search reads only while busy
      assert (!(dut.u_search_ctrl.off_rd_en || dut.u_search_ctrl.off_v1 || dut.u_search_ctrl.off_v2
                || dut.u_search_ctrl.pn_rd_en) || search_busy);
      // a busy or just finished search: the link is searching and frozen
      assert (!search_busy || (link_searching && link_frozen && drift_idle
                               && !dut.u_drift_est.cancel && !search_done));
      assert (!search_done || (link_searching && link_frozen && drift_idle && !dut.u_drift_est.cancel));
      // an estimate: the link is estimating and frozen
      assert (drift_idle || (link_estimating && link_frozen && !search_busy && !search_done));
      assert (!dut.u_drift_est.cancel || drift_idle);
      // both synchronizers fill with ones from the first stage
      assert (!dut.u_reset_sync.stages[1] || dut.u_reset_sync.stages[0]);
      assert (!dut.u_reset_sync.table_stages[1] || dut.u_reset_sync.table_stages[0]);
      assert (!dut.u_reset_sync.table_stages[2] || dut.u_reset_sync.table_stages[1]);
      // the registered requests: the estimator's only in its offset state, the
      // link's from the slot and the freeze
      assert (!dut.drift_off_req || dut.u_drift_est.state == 4'd9);   // OFFSETS
      assert (dut.table_wr_req == (dut.u_dsp_link.wr_pending && !link_frozen));
      // every table read meets a frozen link
      assert (!(dut.off_rd_en || dut.pn_rd_en || dut.drift_off_req) || link_frozen);
      // the property
      assert (!dut.table_wr_req || dut.table_wr_gnt);
    end
  end
endmodule
