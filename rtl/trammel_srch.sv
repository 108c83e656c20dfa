module trammel_srch #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [95:0] rx_in_data,
  input  logic        rx_in_valid,
  output logic [95:0] rx_out_data,
  output logic        rx_out_valid,

  output logic [47:0] fa_data,
  output logic        fa_valid,
  input  logic        fa_ready,

  input  logic [31:0] dsp_in_data,
  input  logic        dsp_in_valid,
  output logic        dsp_in_ready,
  output logic [31:0] dsp_out_data,
  output logic        dsp_out_valid,
  input  logic        dsp_out_ready,

  input  logic        slp_wake_req,
  output logic        slp_wake_ack,
  output logic        slp_corr_req,
  input  logic        slp_corr_ack,
  output logic [9:0]  slp_corr_timing,
  output logic [1:0]  slp_corr_bin,
  output logic        slp_corr_found,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and reset
  logic rst_sync_n;
  logic rst_table_n;
  logic clk_capture;
  logic clk_array;
  logic clk_peak;
  logic capture_clk_en;
  logic array_clk_en;
  logic peak_clk_en;
  logic peak_clk_en_search;

  // sample bus and capture
  logic [47:0] rx_stage1_data;
  logic        rx_stage1_valid;
  logic        wake_accept;
  logic        capture_wr_en;
  logic [1:0]  capture_wr_bank;
  logic [7:0]  capture_wr_addr;
  logic [31:0] capture_wr_data;
  logic        capture_end;
  logic        capture_search_start;
  logic        capture_active;
  logic        capture_clock_hold;
  logic [7:0]  wake_count;

  // engine boundary
  logic         search_start;
  logic         search_abort;
  logic [7:0]   cfg_phase_step;
  logic [4:0]   cfg_energy_shift;
  logic [127:0] snap_rd_data;
  logic [63:0]  off_rd_data;
  logic [31:0]  pn_rd_data;
  logic         snap_rd_en;
  logic [7:0]   snap_rd_addr;
  logic         off_rd_en;
  logic [5:0]   off_rd_addr;
  logic         pn_rd_en;
  logic [8:0]   pn_rd_addr;
  logic [2:0]   energy_wr_en;
  logic [26:0]  energy_wr_addr;
  logic [191:0] energy_wr_data;
  logic [191:0] energy_wr_mask;
  logic         peak_wr_en;
  logic [7:0]   peak_wr_addr;
  logic [31:0]  peak_wr_data;
  logic         search_busy;
  logic         search_done;
  logic         search_half;
  logic [5:0]   pilots_done;

  // drift estimator
  logic         drift_peak_req;
  logic [7:0]   drift_peak_addr;
  logic         drift_peak_gnt;
  logic [2:0]   drift_energy_en;
  logic [8:0]   drift_energy_addr;
  logic [191:0] energy_rd_data;
  logic         drift_off_req;
  logic [5:0]   drift_off_addr;
  logic         drift_off_gnt;
  logic         finish_valid;
  logic         finish_found;
  logic         finish_edge;
  logic [9:0]   finish_timing;
  logic [1:0]   finish_bin;
  logic         drift_cancel;
  logic         drift_clock_request;
  logic [15:0]  search_threshold;
  logic [1:0]   search_finger_limit;
`ifdef TRAMMEL_FAST_GRADE
  logic         search_clock_rate;
`endif

  // dsp link
  logic         report_rd_req;
  logic [7:0]   report_rd_addr;
  logic         report_rd_gnt;
  logic [31:0]  peak_rd_data;
  logic         table_wr_req;
  logic         table_wr_pn;
  logic [8:0]   table_wr_addr;
  logic [63:0]  table_wr_data;
  logic         table_wr_gnt;

  // memories
  logic [7:0]   snap_addr;

  assign scan_out = 8'h00;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n),
    .rst_table_n (rst_table_n)
  );

  // gated clocks
  assign capture_clk_en = wake_accept | capture_clock_hold;
  assign peak_clk_en = peak_clk_en_search | drift_clock_request;

  clock_gate u_gate_capture (
    .clk_in      (clk),
    .enable      (capture_clk_en),
    .test_enable (test_mode),
    .clk_out     (clk_capture)
  );

  clock_gate u_gate_array (
    .clk_in      (clk),
    .enable      (array_clk_en),
    .test_enable (test_mode),
    .clk_out     (clk_array)
  );

  clock_gate u_gate_peak (
    .clk_in      (clk),
    .enable      (peak_clk_en),
    .test_enable (test_mode),
    .clk_out     (clk_peak)
  );

  // sample bus
  rx_pass u_rx_pass (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .rx_in_data      (rx_in_data),
    .rx_in_valid     (rx_in_valid),
    .rx_out_data     (rx_out_data),
    .rx_out_valid    (rx_out_valid),
    .rx_stage1_data  (rx_stage1_data),
    .rx_stage1_valid (rx_stage1_valid)
  );

  // sleep controller
  slp_if u_slp_if (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slp_wake_req    (slp_wake_req),
    .slp_corr_ack    (slp_corr_ack),
    .result_valid    (finish_valid),
    .result_found    (finish_found),
    .result_timing   (finish_timing),
    .result_bin      (finish_bin),
    .slp_wake_ack    (slp_wake_ack),
    .slp_corr_req    (slp_corr_req),
    .slp_corr_timing (slp_corr_timing),
    .slp_corr_bin    (slp_corr_bin),
    .slp_corr_found  (slp_corr_found),
    .wake_accept     (wake_accept)
  );

  // snapshot capture
  snap_capture u_snap_capture (
    .clk             (clk_capture),
    .clk_free        (clk),
    .clk_on          (capture_clk_en),
    .scan_en         (scan_en),
    .rst_n           (rst_sync_n),
    .wake_accept     (wake_accept),
    .rx_stage1_data  (rx_stage1_data),
    .rx_stage1_valid (rx_stage1_valid),
    .snap_wr_en      (capture_wr_en),
    .snap_wr_bank    (capture_wr_bank),
    .snap_wr_addr    (capture_wr_addr),
    .snap_wr_data    (capture_wr_data),
    .capture_end     (capture_end),
    .search_start    (capture_search_start),
    .capture_active  (capture_active),
    .clock_hold      (capture_clock_hold),
    .wake_count      (wake_count)
  );

  // search start and abort
  // a wake in the cycle after capture end restarts the capture instead, so that
  // the engine never sees a start and an abort together.
  assign search_start = capture_search_start & ~wake_accept;
  assign search_abort = wake_accept & search_busy & ~search_done;

  // search engine
  logic         engine_flush;
  logic [7:0]   search_phase_step;
  logic [4:0]   search_energy_shift;
  logic         line_valid;
  logic         line_compute;
  logic         line_first;
  logic         line_last;
  logic [20:0]  line_tag;
  logic         pn_next_load;
  logic         pn_next_step;
  logic         pn_switch;
  logic         pn_round_load;
  logic         pn_group_step;
  logic [7:0]   pn_chip_i;
  logic [7:0]   pn_chip_q;
  logic         seg_dump_next;
  logic [2:0]   seg_dump_seg;
  logic         pair_valid;
  logic [3:0]   pair_index;
  logic [20:0]  pair_tag;
  logic [47:0]  pair_data;
  logic         cand_valid;
  logic [15:0]  cand_energy;
  logic [5:0]   cand_pos;
  logic [1:0]   cand_bin;
  logic         cand_end;
  logic [4:0]   cand_slot;
  logic [5:0]   cand_index;
  logic         pilot_written;

  search_ctrl #(
    .LANES (LANES)
  ) u_search_ctrl (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .rst_table_n        (rst_table_n),
    .scan_en            (scan_en),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .cfg_phase_step     (cfg_phase_step),
    .cfg_energy_shift   (cfg_energy_shift),
    .off_rd_data        (off_rd_data),
    .pilot_written      (pilot_written),
    .array_clk_en       (array_clk_en),
    .peak_clk_en_search (peak_clk_en_search),
    .snap_rd_en         (snap_rd_en),
    .snap_rd_addr       (snap_rd_addr),
    .off_rd_en          (off_rd_en),
    .off_rd_addr        (off_rd_addr),
    .pn_rd_en           (pn_rd_en),
    .pn_rd_addr         (pn_rd_addr),
    .search_busy        (search_busy),
    .search_done        (search_done),
    .search_half        (search_half),
    .pilots_done        (pilots_done),
    .engine_flush       (engine_flush),
    .phase_step         (search_phase_step),
    .energy_shift       (search_energy_shift),
    .line_valid         (line_valid),
    .line_compute       (line_compute),
    .line_first         (line_first),
    .line_last          (line_last),
    .line_tag           (line_tag),
    .pn_next_load       (pn_next_load),
    .pn_next_step       (pn_next_step),
    .pn_switch          (pn_switch),
    .pn_round_load      (pn_round_load),
    .pn_group_step      (pn_group_step)
  );

  pn_gen u_pn_gen (
    .clk          (clk),
    .scan_en      (scan_en),
    .pn_rd_data   (pn_rd_data),
    .next_load    (pn_next_load),
    .next_step    (pn_next_step),
    .pilot_switch (pn_switch),
    .round_load   (pn_round_load),
    .group_step   (pn_group_step),
    .chip_i       (pn_chip_i),
    .chip_q       (pn_chip_q)
  );

  corr_array #(
    .LANES (LANES)
  ) u_corr_array (
    .clk          (clk_array),
    .clk_free     (clk),
    .clk_on       (array_clk_en),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .flush        (engine_flush),
    .snap_rd_data (snap_rd_data),
    .line_valid   (line_valid),
    .line_compute (line_compute),
    .line_first   (line_first),
    .line_last    (line_last),
    .line_tag     (line_tag),
    .chip_i       (pn_chip_i),
    .chip_q       (pn_chip_q),
    .dump_next    (seg_dump_next),
    .dump_seg     (seg_dump_seg),
    .pair_valid   (pair_valid),
    .pair_index   (pair_index),
    .pair_tag     (pair_tag),
    .pair_data    (pair_data)
  );

  freq_comb #(
    .LANES (LANES)
  ) u_freq_comb (
    .clk            (clk_array),
    .clk_free       (clk),
    .clk_on         (array_clk_en),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .flush          (engine_flush),
    .phase_step     (search_phase_step),
    .energy_shift   (search_energy_shift),
    .dump_next      (seg_dump_next),
    .dump_seg       (seg_dump_seg),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .pair_tag       (pair_tag),
    .pair_data      (pair_data),
    .energy_wr_en   (energy_wr_en),
    .energy_wr_addr (energy_wr_addr),
    .energy_wr_data (energy_wr_data),
    .energy_wr_mask (energy_wr_mask),
    .cand_valid     (cand_valid),
    .cand_energy    (cand_energy),
    .cand_pos       (cand_pos),
    .cand_bin       (cand_bin),
    .cand_end       (cand_end),
    .cand_slot      (cand_slot),
    .cand_index     (cand_index)
  );

  peak_track u_peak_track (
    .clk           (clk_peak),
    .rst_sync_n    (rst_sync_n),
    .flush         (engine_flush),
    .search_half   (search_half),
    .cand_valid    (cand_valid),
    .cand_energy   (cand_energy),
    .cand_pos      (cand_pos),
    .cand_bin      (cand_bin),
    .cand_end      (cand_end),
    .cand_slot     (cand_slot),
    .cand_index    (cand_index),
    .peak_wr_en    (peak_wr_en),
    .peak_wr_addr  (peak_wr_addr),
    .peak_wr_data  (peak_wr_data),
    .pilot_written (pilot_written)
  );

  // drift estimator
  drift_est u_drift_est (
    .clk            (clk_peak),
    .clk_free       (clk),
    .rst_n          (rst_sync_n),
    .rst_table_n    (rst_table_n),
    .wake_accept    (wake_accept),
    .search_done    (search_done),
    .search_half    (search_half),
    .pilots_done    (pilots_done),
    .threshold      (search_threshold),
    .finger_limit   (search_finger_limit),
`ifdef TRAMMEL_FAST_GRADE
    .clock_rate     (search_clock_rate),
`endif
    .wake_count     (wake_count),
    .peak_rd_req    (drift_peak_req),
    .peak_rd_addr   (drift_peak_addr),
    .peak_rd_gnt    (drift_peak_gnt),
    .peak_rd_data   (peak_rd_data),
    .energy_rd_en   (drift_energy_en),
    .energy_rd_addr (drift_energy_addr),
    .energy_rd_data (energy_rd_data),
    .off_rd_req     (drift_off_req),
    .off_rd_addr    (drift_off_addr),
    .off_rd_gnt     (drift_off_gnt),
    .off_rd_data    (off_rd_data[15:0]),
    .finish_valid   (finish_valid),
    .finish_found   (finish_found),
    .finish_edge    (finish_edge),
    .finish_timing  (finish_timing),
    .finish_bin     (finish_bin),
    .cancel         (drift_cancel),
    .clock_request  (drift_clock_request),
    .fa_data        (fa_data),
    .fa_valid       (fa_valid),
    .fa_ready       (fa_ready)
  );

  // dsp link
  dsp_link u_dsp_link (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .rst_table_n      (rst_table_n),
    .scan_en          (scan_en),
    .dsp_in_data      (dsp_in_data),
    .dsp_in_valid     (dsp_in_valid),
    .dsp_in_ready     (dsp_in_ready),
    .dsp_out_data     (dsp_out_data),
    .dsp_out_valid    (dsp_out_valid),
    .dsp_out_ready    (dsp_out_ready),
    .wake_accept      (wake_accept),
    .capture_active   (capture_active),
    .capture_end      (capture_end),
    .search_start     (search_start),
    .search_done      (search_done),
    .search_abort     (search_abort),
    .search_half      (search_half),
    .pilots_done      (pilots_done),
    .wake_count       (wake_count),
    .finish_valid     (finish_valid),
    .finish_found     (finish_found),
    .finish_edge      (finish_edge),
    .finish_timing    (finish_timing),
    .finish_bin       (finish_bin),
    .drift_cancel     (drift_cancel),
    .peak_wr_en       (peak_wr_en),
    .peak_wr_half     (peak_wr_addr[7]),
    .report_rd_req    (report_rd_req),
    .report_rd_addr   (report_rd_addr),
    .report_rd_gnt    (report_rd_gnt),
    .peak_rd_data     (peak_rd_data),
    .table_wr_req     (table_wr_req),
    .table_wr_pn      (table_wr_pn),
    .table_wr_addr    (table_wr_addr),
    .table_wr_data    (table_wr_data),
    .table_wr_gnt     (table_wr_gnt),
    .cfg_phase_step   (cfg_phase_step),
    .cfg_energy_shift (cfg_energy_shift),
    .search_threshold (search_threshold),
`ifdef TRAMMEL_FAST_GRADE
    .search_finger_limit (search_finger_limit),
    .search_clock_rate (search_clock_rate)
`else
    .search_finger_limit (search_finger_limit)
`endif
  );

  // snapshot banks
  logic [3:0] snap_write;

  assign snap_write[0] = capture_wr_en & (capture_wr_bank == 2'd0);
  assign snap_write[1] = capture_wr_en & (capture_wr_bank == 2'd1);
  assign snap_write[2] = capture_wr_en & (capture_wr_bank == 2'd2);
  assign snap_write[3] = capture_wr_en & (capture_wr_bank == 2'd3);
  assign snap_addr = snap_rd_en ? snap_rd_addr : capture_wr_addr;

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_snap0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (snap_rd_en | snap_write[0]),
    .wen     (~snap_rd_en & snap_write[0]),
    .addr    (snap_addr),
    .din     (capture_wr_data),
    .mask    ({32{1'b1}}),
    .dout    (snap_rd_data[31:0])
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_snap1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (snap_rd_en | snap_write[1]),
    .wen     (~snap_rd_en & snap_write[1]),
    .addr    (snap_addr),
    .din     (capture_wr_data),
    .mask    ({32{1'b1}}),
    .dout    (snap_rd_data[63:32])
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_snap2 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (snap_rd_en | snap_write[2]),
    .wen     (~snap_rd_en & snap_write[2]),
    .addr    (snap_addr),
    .din     (capture_wr_data),
    .mask    ({32{1'b1}}),
    .dout    (snap_rd_data[95:64])
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_snap3 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (snap_rd_en | snap_write[3]),
    .wen     (~snap_rd_en & snap_write[3]),
    .addr    (snap_addr),
    .din     (capture_wr_data),
    .mask    ({32{1'b1}}),
    .dout    (snap_rd_data[127:96])
  );

  // energy memories
  sram_sp #(
    .WORDS (512),
    .BITS  (64)
  ) u_energy0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (energy_wr_en[0] | drift_energy_en[0]),
    .wen     (energy_wr_en[0]),
    .addr    (energy_wr_en[0] ? energy_wr_addr[8:0] : drift_energy_addr),
    .din     (energy_wr_data[63:0]),
    .mask    (energy_wr_mask[63:0]),
    .dout    (energy_rd_data[63:0])
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (64)
  ) u_energy1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (energy_wr_en[1] | drift_energy_en[1]),
    .wen     (energy_wr_en[1]),
    .addr    (energy_wr_en[1] ? energy_wr_addr[17:9] : drift_energy_addr),
    .din     (energy_wr_data[127:64]),
    .mask    (energy_wr_mask[127:64]),
    .dout    (energy_rd_data[127:64])
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (64)
  ) u_energy2 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (energy_wr_en[2] | drift_energy_en[2]),
    .wen     (energy_wr_en[2]),
    .addr    (energy_wr_en[2] ? energy_wr_addr[26:18] : drift_energy_addr),
    .din     (energy_wr_data[191:128]),
    .mask    (energy_wr_mask[191:128]),
    .dout    (energy_rd_data[191:128])
  );

  // offset list, search read before drift estimator before table writes
  assign drift_off_gnt = drift_off_req & ~off_rd_en;
  assign table_wr_gnt = table_wr_req & (table_wr_pn ? ~pn_rd_en : ~(off_rd_en | drift_off_req));

  sram_sp #(
    .WORDS (64),
    .BITS  (64)
  ) u_offsets (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (off_rd_en | drift_off_req | (table_wr_req & ~table_wr_pn)),
    .wen     (~off_rd_en & ~drift_off_req & table_wr_req & ~table_wr_pn),
    .addr    (off_rd_en ? off_rd_addr : (drift_off_req ? drift_off_addr : table_wr_addr[5:0])),
    .din     (table_wr_data),
    .mask    ({64{1'b1}}),
    .dout    (off_rd_data)
  );

  // pn-state table
  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_pnstate (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (pn_rd_en | (table_wr_req & table_wr_pn)),
    .wen     (~pn_rd_en & table_wr_req & table_wr_pn),
    .addr    (pn_rd_en ? pn_rd_addr : table_wr_addr),
    .din     (table_wr_data[31:0]),
    .mask    ({32{1'b1}}),
    .dout    (pn_rd_data)
  );

  // peak list, tracker writes before drift reads before report reads
  assign drift_peak_gnt = drift_peak_req & ~peak_wr_en;
  assign report_rd_gnt = report_rd_req & ~peak_wr_en & ~drift_peak_req;

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_peaks (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (peak_wr_en | drift_peak_req | report_rd_req),
    .wen     (peak_wr_en),
    .addr    (peak_wr_en ? peak_wr_addr : (drift_peak_req ? drift_peak_addr : report_rd_addr)),
    .din     (peak_wr_data),
    .mask    ({32{1'b1}}),
    .dout    (peak_rd_data)
  );

endmodule
