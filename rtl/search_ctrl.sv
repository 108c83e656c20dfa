module search_ctrl #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_table_n,
  input  logic        scan_en,
  input  logic        search_start,
  input  logic        search_abort,
  input  logic [7:0]  cfg_phase_step,
  input  logic [4:0]  cfg_energy_shift,
  input  logic [63:0] off_rd_data,
  input  logic        pilot_written,
  output logic        array_clk_en,
  output logic        peak_clk_en_search,
  output logic        snap_rd_en,
  output logic [7:0]  snap_rd_addr,
  output logic        off_rd_en,
  output logic [5:0]  off_rd_addr,
  output logic        pn_rd_en,
  output logic [8:0]  pn_rd_addr,
  output logic        search_busy,
  output logic        search_done,
  output logic        search_half,
  output logic [5:0]  pilots_done,
  output logic        engine_flush,
  output logic [7:0]  phase_step,
  output logic [4:0]  energy_shift,
  output logic        line_valid,
  output logic        line_compute,
  output logic        line_first,
  output logic        line_last,
  output logic [20:0] line_tag,
  output logic        pn_next_load,
  output logic        pn_next_step,
  output logic        pn_switch,
  output logic        pn_round_load,
  output logic        pn_group_step
);

  localparam int ROUNDS = (64 + LANES - 1) / LANES;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int SEGP = (PAIRS > 8) ? PAIRS : 8;
  localparam int GAP = SEGP - 8;
  localparam int FILL = (LANES == 16) ? 1 : ((LANES <= 18) ? 2 : 3);
  localparam int LAST_LINE = 127 + FILL;

  logic       busy;
  logic       start_q;
  logic       clk_en;
  logic       half_next;

  logic [6:0] scan_idx;
  logic [5:0] found;
  logic       off_v1;
  logic       off_v2;
  logic [5:0] off_i1;
  logic [5:0] off_i2;
  logic       capture;
  logic       scan_open;
  logic       scan_end;
  logic [6:0] entry_win;

  logic       next_hold;
  logic [5:0] next_index;
  logic [6:0] next_win;
  logic [4:0] next_slot;
  logic       pn_v1;
  logic       pn_v2;
  logic       seeded;
  logic [2:0] step_left;
  logic       next_ready;

  logic       cur_active;
  logic [5:0] cur_index;
  logic [4:0] cur_slot;
  logic [6:0] cur_win;
  logic [2:0] round;
  logic [7:0] line_cnt;
  logic [7:0] line_addr;
  logic [5:0] base_pos;
  logic [3:0] gap_cnt;
  logic       issue;
  logic       line_is_compute;
  logic [6:0] group;
  logic       round_end;
  logic       pilot_end;
  logic       switch_now;
  logic [5:0] base_next;
  logic       drain_done;

  logic       a_valid;
  logic       a_compute;
  logic       a_first;
  logic       a_last;
  logic [20:0] a_tag;
  logic       b_valid;
  logic       b_compute;
  logic       b_first;
  logic       b_last;
  logic [20:0] b_tag;
  logic       d_valid;
  logic       d_compute;

  // offset-list scan
  assign entry_win = (off_rd_data[15:9] > 7'd124) ? 7'd124 : off_rd_data[15:9];
  assign capture = off_v2 & off_rd_data[16];
  assign scan_open = busy & ~next_hold & ~scan_idx[6] & (found != 6'd32);
  assign scan_end = (scan_idx[6] | (found == 6'd32)) & ~off_rd_en & ~off_v1 & ~off_v2;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      scan_idx <= '0;
      found <= '0;
      off_v1 <= 1'b0;
      off_v2 <= 1'b0;
    end else if (search_start || search_abort) begin
      scan_idx <= '0;
      found <= '0;
      off_v1 <= 1'b0;
      off_v2 <= 1'b0;
    end else if (capture) begin
      // reads already in flight are dropped and issued again later
      scan_idx <= {1'b0, off_i2} + 7'd1;
      found <= found + 6'd1;
      off_v1 <= 1'b0;
      off_v2 <= 1'b0;
    end else begin
      if (scan_open) begin
        scan_idx <= scan_idx + 7'd1;
      end
      off_v1 <= off_rd_en;
      off_v2 <= off_v1;
    end
  end

  // table read enables take the table reset, so that rst_n never moves them inside a cycle
  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      off_rd_en <= 1'b0;
      pn_rd_en <= 1'b0;
    end else begin
      off_rd_en <= scan_open & ~search_start & ~search_abort & ~capture;
      pn_rd_en <= capture & ~search_start & ~search_abort;
    end
  end

  always_ff @(posedge clk) begin
    off_rd_addr <= scan_idx[5:0];
    off_i1 <= off_rd_addr;
    off_i2 <= off_i1;
  end

  // next pilot and its PN seed
  assign next_ready = next_hold & seeded & (step_left == 3'd0);
  assign pn_next_load = pn_v2;
  assign pn_next_step = seeded & (step_left != 3'd0);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      next_hold <= 1'b0;
      pn_v1 <= 1'b0;
      pn_v2 <= 1'b0;
      seeded <= 1'b0;
      step_left <= '0;
    end else if (search_start || search_abort) begin
      next_hold <= 1'b0;
      pn_v1 <= 1'b0;
      pn_v2 <= 1'b0;
      seeded <= 1'b0;
      step_left <= '0;
    end else begin
      pn_v1 <= pn_rd_en;
      pn_v2 <= pn_v1;
      if (capture) begin
        next_hold <= 1'b1;
      end else if (switch_now) begin
        next_hold <= 1'b0;
      end
      if (pn_v2) begin
        seeded <= 1'b1;
        step_left <= next_win[2:0];
      end else if (switch_now) begin
        seeded <= 1'b0;
      end else if (pn_next_step) begin
        step_left <= step_left - 3'd1;
      end
    end
  end

  logic clk_next;

  clock_gate u_gate_next (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (clk_next)
  );

  always_ff @(posedge clk_next) begin
    next_index <= off_i2;
    next_win <= entry_win;
    next_slot <= found[4:0];
    pn_rd_addr <= off_rd_data[8:0] + {5'd0, entry_win[6:3]};
  end

  // line issue
  assign issue = cur_active & (gap_cnt == 4'd0);
  assign line_is_compute = (line_cnt >= 8'(FILL));
  assign group = 7'(line_cnt - 8'(FILL));
  assign round_end = issue & (line_cnt == 8'(LAST_LINE));
  assign pilot_end = round_end & (round == 3'(ROUNDS - 1));
  assign switch_now = busy & next_ready & (~cur_active | pilot_end);
  assign pn_switch = switch_now;
  assign base_next = base_pos + 6'(LANES);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cur_active <= 1'b0;
      gap_cnt <= '0;
      round <= '0;
      line_cnt <= '0;
    end else if (search_start || search_abort) begin
      cur_active <= 1'b0;
      gap_cnt <= '0;
      round <= '0;
      line_cnt <= '0;
    end else begin
      if (gap_cnt != 4'd0) begin
        gap_cnt <= gap_cnt - 4'd1;
      end else if (issue && line_is_compute && (group[2:0] == 3'd7)) begin
        gap_cnt <= 4'(GAP);
      end
      if (switch_now) begin
        cur_active <= 1'b1;
        round <= '0;
        line_cnt <= '0;
      end else if (pilot_end) begin
        cur_active <= 1'b0;
      end else if (round_end) begin
        round <= round + 3'd1;
        line_cnt <= '0;
      end else if (issue) begin
        line_cnt <= line_cnt + 8'd1;
      end
    end
  end

  logic clk_current;

  clock_gate u_gate_current (
    .clk_in      (clk),
    .enable      (switch_now | round_end | issue),
    .test_enable (scan_en),
    .clk_out     (clk_current)
  );

  always_ff @(posedge clk_current) begin
    if (switch_now) begin
      cur_index <= next_index;
      cur_slot <= next_slot;
      cur_win <= next_win;
      base_pos <= '0;
      line_addr <= {1'b0, next_win};
    end else if (round_end) begin
      base_pos <= base_next;
      line_addr <= {1'b0, cur_win} + {6'd0, base_next[5:4]};
    end else begin
      line_addr <= line_addr + 8'd1;
    end
  end

  // line tokens, aligned with the snapshot data two cycles after the read
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      line_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (search_start || search_abort) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      line_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      line_valid <= b_valid;
      d_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    snap_rd_addr <= line_addr;
    a_compute <= line_is_compute;
    a_first <= (group[2:0] == 3'd0);
    a_last <= (group[2:0] == 3'd7);
    a_tag <= {group[6:3], base_pos, cur_slot, cur_index};
    b_compute <= a_compute;
    b_first <= a_first;
    b_last <= a_last;
    b_tag <= a_tag;
    line_compute <= b_compute;
    line_first <= b_first;
    line_last <= b_last;
    line_tag <= b_tag;
    d_compute <= line_compute;
  end

  assign snap_rd_en = a_valid;
  assign pn_round_load = d_valid & ~d_compute;
  assign pn_group_step = d_valid & d_compute;

  // search state
  assign drain_done = busy & scan_end & ~next_hold & ~cur_active & (pilots_done == found);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      start_q <= 1'b0;
      clk_en <= 1'b0;
      half_next <= 1'b0;
      search_half <= 1'b0;
      search_done <= 1'b0;
      pilots_done <= '0;
    end else begin
      start_q <= search_start;
      clk_en <= search_start | busy;
      search_done <= drain_done & ~search_start & ~search_abort;
      if (search_start) begin
        busy <= 1'b1;
        search_half <= half_next;
        half_next <= ~half_next;
        pilots_done <= '0;
      end else begin
        if (search_abort || drain_done) begin
          busy <= 1'b0;
        end
        pilots_done <= pilots_done + {5'd0, pilot_written};
      end
    end
  end

  logic clk_copy;

  clock_gate u_gate_copy (
    .clk_in      (clk),
    .enable      (search_start),
    .test_enable (scan_en),
    .clk_out     (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    phase_step <= cfg_phase_step;
    energy_shift <= cfg_energy_shift;
  end

  assign search_busy = busy;
  assign array_clk_en = clk_en;
  assign peak_clk_en_search = clk_en;
  assign engine_flush = start_q | search_abort;

endmodule
