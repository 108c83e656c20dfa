module drift_est (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         rst_table_n,
  input  logic         wake_accept,
  input  logic         search_done,
  input  logic         search_half,
  input  logic [5:0]   pilots_done,
  input  logic [15:0]  threshold,
  input  logic [1:0]   finger_limit,
`ifdef TRAMMEL_FAST_GRADE
  input  logic         clock_rate,
`endif
  input  logic [7:0]   wake_count,

  output logic         peak_rd_req,
  output logic [7:0]   peak_rd_addr,
  input  logic         peak_rd_gnt,
  input  logic [31:0]  peak_rd_data,

  output logic [2:0]   energy_rd_en,
  output logic [8:0]   energy_rd_addr,
  input  logic [191:0] energy_rd_data,

  output logic         off_rd_req,
  output logic [5:0]   off_rd_addr,
  input  logic         off_rd_gnt,
  input  logic [15:0]  off_rd_data,

  output logic         finish_valid,
  output logic         finish_found,
  output logic         finish_edge,
  output logic [9:0]   finish_timing,
  output logic [1:0]   finish_bin,
  output logic         cancel,
  output logic         clock_request,

  output logic [47:0]  fa_data,
  output logic         fa_valid,
  input  logic         fa_ready
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    PICK,
    ENERGY,
    DIVIDE_SETUP,
    DIVIDE_LOAD,
    DIVIDE_DRIFT,
    TIMING,
    DIVIDE_TIMING,
    OFFSETS,
    FINISH
  } state_t;

  state_t state;

  // finger list, strongest first
  logic        entry_valid  [4];
  logic [15:0] entry_energy [4];
  logic [5:0]  entry_index  [4];
  logic [1:0]  entry_bin    [4];
  logic [5:0]  entry_pos    [4];
  logic [4:0]  entry_place  [4];
  logic [8:0]  entry_pn     [4];
  logic [6:0]  entry_window [4];
  logic [2:0]  entry_count;

  logic        scan_half;
  logic [7:0]  scan_total;
  logic [7:0]  issue_index;
  logic        read1_valid;
  logic [4:0]  read1_place;
  logic        read2_valid;
  logic [4:0]  read2_place;

  logic        new_qualifies;
  logic [3:0]  ahead;

  logic [1:0]  energy_step;
  logic [1:0]  path_bin_sel;
  logic [15:0] early;
  logic [15:0] late;
  logic [5:0]  early_pos;
  logic [5:0]  late_pos;
  logic [63:0] energy_word;

  logic [25:0] remainder;
  logic [25:0] divisor;
  logic [8:0]  quotient;
  logic [3:0]  divide_count;
  logic        numerator_negative;
  logic signed [6:0]  drift;
`ifdef TRAMMEL_FAST_GRADE
  logic        [13:0] timing_base;
  logic        [13:0] drift_term;
  logic        [13:0] timing_dividend;
`else
  logic signed [12:0] position_term;
  logic signed [12:0] count_term;
  logic signed [12:0] drift_term;
  logic signed [12:0] t96;
`endif
  logic        divide_fits;
  logic [17:0] denominator;
  logic [15:0] difference;
  logic        denominator_zero;

  logic [2:0]  offset_issue;
  logic        offset1_valid;
  logic [1:0]  offset1_index;
  logic        offset2_valid;
  logic [1:0]  offset2_index;
  logic [6:0]  window_read;

  logic        fa_load;
  logic        fa_source;
  logic [2:0]  fa_left;
  logic [1:0]  fa_pointer;
  logic [10:0] fa_position;
  logic [2:0]  fa_count;

  // peak list scan
  assign peak_rd_req = (state == SCAN) && (issue_index != scan_total);
  assign peak_rd_addr = {scan_half, issue_index[6:0]};

  assign new_qualifies = read2_valid & peak_rd_data[31] & (peak_rd_data[15:0] >= threshold);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] = entry_valid[i] & (entry_energy[i] >= peak_rd_data[15:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read1_place <= '0;
      read2_place <= '0;
    end else begin
      read1_valid <= peak_rd_req & peak_rd_gnt & ~wake_accept;
      read1_place <= issue_index[6:2];
      read2_valid <= read1_valid & ~wake_accept;
      read2_place <= read1_place;
    end
  end

  // sorted insert, equal energies keep scan order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry_valid[i] <= 1'b0;
      end
      entry_count <= '0;
    end else if (state == IDLE && search_done) begin
      for (int i = 0; i < 4; i++) begin
        entry_valid[i] <= 1'b0;
      end
      entry_count <= '0;
    end else if (state == SCAN && new_qualifies) begin
      entry_valid[0] <= 1'b1;
      for (int i = 1; i < 4; i++) begin
        if (!ahead[i]) begin
          entry_valid[i] <= ahead[i-1] | entry_valid[i-1];
        end
      end
      if (entry_count != 3'd4) begin
        entry_count <= entry_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN && new_qualifies) begin
      if (!ahead[0]) begin
        entry_energy[0] <= peak_rd_data[15:0];
        entry_index[0] <= peak_rd_data[30:25];
        entry_bin[0] <= peak_rd_data[24:23];
        entry_pos[0] <= peak_rd_data[22:17];
        entry_place[0] <= read2_place;
      end
      for (int i = 1; i < 4; i++) begin
        if (!ahead[i] && ahead[i-1]) begin
          entry_energy[i] <= peak_rd_data[15:0];
          entry_index[i] <= peak_rd_data[30:25];
          entry_bin[i] <= peak_rd_data[24:23];
          entry_pos[i] <= peak_rd_data[22:17];
          entry_place[i] <= read2_place;
        end else if (!ahead[i]) begin
          entry_energy[i] <= entry_energy[i-1];
          entry_index[i] <= entry_index[i-1];
          entry_bin[i] <= entry_bin[i-1];
          entry_pos[i] <= entry_pos[i-1];
          entry_place[i] <= entry_place[i-1];
        end
      end
    end
    if (offset2_valid) begin
      entry_pn[offset2_index] <= off_rd_data[8:0];
      entry_window[offset2_index] <= window_read;
    end
  end

  // early and late energies of the strongest path
  assign early_pos = entry_pos[0] - 6'd1;
  assign late_pos = entry_pos[0] + 6'd1;
  assign path_bin_sel = entry_bin[0] + 2'd1;

  always_comb begin
    energy_rd_en = 3'b000;
    energy_rd_addr = {entry_place[0], early_pos[5:2]};
    if (state == ENERGY && energy_step == 2'd1) begin
      energy_rd_addr = {entry_place[0], late_pos[5:2]};
    end
    if (state == ENERGY && !energy_step[1]) begin
      energy_rd_en[path_bin_sel] = 1'b1;
    end
  end

  always_comb begin
    case (path_bin_sel)
      2'd0: energy_word = energy_rd_data[63:0];
      2'd1: energy_word = energy_rd_data[127:64];
      default: energy_word = energy_rd_data[191:128];
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ENERGY && energy_step == 2'd2) begin
      early <= energy_word[16*early_pos[1:0] +: 16];
    end
    if (state == ENERGY && energy_step == 2'd3) begin
      late <= energy_word[16*late_pos[1:0] +: 16];
    end
  end

  // finger table lookups
  // The request and its address are registers, and the request takes the table
  // reset on the free clock, so that rst_n never moves the offset list's inputs
  // inside a cycle and a reset that stops this unit's clock still drops it.
  logic       offset_load;
  logic [1:0] offset_slot;

  assign offset_load = (state == OFFSETS) & (offset_issue != entry_count) & ~wake_accept
                     & (~off_rd_req | off_rd_gnt);
  assign window_read = (off_rd_data[15:9] > 7'd124) ? 7'd124 : off_rd_data[15:9];

  always_ff @(posedge clk_free) begin
    if (!rst_table_n) begin
      off_rd_req <= 1'b0;
    end else begin
      off_rd_req <= offset_load | (off_rd_req & ~off_rd_gnt & ~wake_accept & (state == OFFSETS));
    end
  end

  always_ff @(posedge clk) begin
    if (offset_load) begin
      off_rd_addr <= entry_index[offset_issue[1:0]];
      offset_slot <= offset_issue[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset1_valid <= 1'b0;
      offset2_valid <= 1'b0;
      offset1_index <= '0;
      offset2_index <= '0;
    end else begin
      offset1_valid <= off_rd_req & off_rd_gnt & ~wake_accept;
      offset1_index <= offset_slot;
      offset2_valid <= offset1_valid & ~wake_accept;
      offset2_index <= offset1_index;
    end
  end

  // sequence
`ifdef TRAMMEL_FAST_GRADE
  assign drift_term = 14'(drift) << 2;
  assign timing_dividend = timing_base - drift_term;
`else
  assign position_term = signed'(13'(entry_pos[0]) * 13'd48);
  assign count_term = signed'({5'd0, wake_count});
  assign drift_term = 13'(drift);
  assign t96 = 13'sd1536 - position_term - drift_term - count_term;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_half <= 1'b0;
      scan_total <= '0;
      issue_index <= '0;
      energy_step <= '0;
      numerator_negative <= 1'b0;
      drift <= '0;
      offset_issue <= '0;
      finish_found <= 1'b0;
      finish_edge <= 1'b0;
      finish_timing <= '0;
      finish_bin <= '0;
      cancel <= 1'b0;
    end else begin
      cancel <= 1'b0;
      if (wake_accept) begin
        if ((state != IDLE && state != FINISH) || (state == IDLE && search_done)) begin
          cancel <= 1'b1;
        end
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (search_done) begin
              state <= SCAN;
              scan_half <= search_half;
              scan_total <= {pilots_done, 2'b00};
              issue_index <= '0;
            end
          end

          SCAN: begin
            if (peak_rd_req && peak_rd_gnt) begin
              issue_index <= issue_index + 8'd1;
            end
            if (issue_index == scan_total && !read1_valid && !read2_valid) begin
              state <= PICK;
            end
          end

          PICK: begin
            finish_found <= entry_valid[0];
            finish_bin <= entry_valid[0] ? entry_bin[0] : 2'b00;
            finish_edge <= entry_valid[0] & (entry_pos[0] == 6'd0 || entry_pos[0] == 6'd63);
            finish_timing <= '0;
            drift <= '0;
            energy_step <= '0;
            offset_issue <= '0;
            if (!entry_valid[0]) begin
              state <= FINISH;
            end else if (entry_pos[0] == 6'd0 || entry_pos[0] == 6'd63) begin
              state <= TIMING;
            end else begin
              state <= ENERGY;
            end
          end

          ENERGY: begin
            energy_step <= energy_step + 2'd1;
            if (energy_step == 2'd3) begin
              state <= DIVIDE_SETUP;
            end
          end

          DIVIDE_SETUP: begin
            numerator_negative <= late < early;
            state <= DIVIDE_LOAD;
          end

          DIVIDE_LOAD: begin
            state <= DIVIDE_DRIFT;
          end

          DIVIDE_DRIFT: begin
            if (divide_count == 4'd0) begin
              // a zero denominator cannot follow from a candidate, keep d at 0 then
              if (denominator_zero) begin
                drift <= '0;
              end else if (numerator_negative) begin
                drift <= -7'(signed'({1'b0, quotient[5:0]}));
              end else begin
                drift <= 7'(signed'({1'b0, quotient[5:0]}));
              end
              state <= TIMING;
            end
          end

          TIMING: begin
            state <= DIVIDE_TIMING;
          end

          DIVIDE_TIMING: begin
            if (divide_count == 4'd0) begin
              finish_timing <= 10'(quotient) - 10'd147;
              state <= OFFSETS;
            end
          end

          OFFSETS: begin
            if (offset_load) begin
              offset_issue <= offset_issue + 3'd1;
            end
            if (offset_issue == entry_count && !off_rd_req && !offset1_valid && !offset2_valid) begin
              state <= FINISH;
            end
          end

          FINISH: begin
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // restoring divider, nine quotient bits, numerator 24 * |l - e|
  // floor((t96 + 6) / 12) is taken as (t96 + 1770) / 12 - 147 so that the dividend is positive
  assign divide_fits = remainder >= divisor;
  assign denominator = {1'b0, entry_energy[0], 1'b0} - {2'b00, early} - {2'b00, late};

  always_ff @(posedge clk) begin
    if (state == DIVIDE_SETUP) begin
      difference <= (late >= early) ? (late - early) : (early - late);
      divisor <= 26'({denominator, 8'd0});
      denominator_zero <= denominator == 18'd0;
    end else if (state == DIVIDE_LOAD) begin
      remainder <= {5'd0, difference, 4'd0} + {6'd0, difference, 3'd0};
      quotient <= '0;
      divide_count <= 4'd9;
    end else if (state == TIMING) begin
`ifdef TRAMMEL_FAST_GRADE
      remainder <= 26'(timing_dividend);
      divisor <= 26'd12288;
`else
      remainder <= 26'(t96 + 13'sd1770);
      divisor <= 26'd3072;
`endif
      quotient <= '0;
      divide_count <= 4'd9;
    end else if ((state == DIVIDE_DRIFT || state == DIVIDE_TIMING) && divide_count != 4'd0) begin
      if (divide_fits) begin
        remainder <= remainder - divisor;
      end
      quotient <= {quotient[7:0], divide_fits};
      divisor <= divisor >> 1;
      divide_count <= divide_count - 4'd1;
    end
  end

`ifdef TRAMMEL_FAST_GRADE
  // In 1/384 chip floor((t384 + 24) / 48) is taken as (t384 + 7080) / 48 - 147,
  // with t384 = 4 * (1536 - 48k - d) - m * count and m = 4 at 96 or 3 at 128
  // cycles a chip. All but 4d is summed while the path is picked, so that the
  // timing state subtracts one term only.
  always_ff @(posedge clk) begin
    if (state == PICK) begin
      timing_base <= 14'd13224 - 14'(entry_pos[0]) * 14'd192 - 14'({wake_count, 2'b00})
                   + (clock_rate ? 14'(wake_count) : 14'd0);
    end
  end

`endif
  assign finish_valid = state == FINISH;

  // finger output register
  assign fa_load = ~fa_valid | fa_ready;
  assign fa_source = (fa_left != 3'd0) & ~wake_accept;
  assign fa_position = {entry_window[fa_pointer], 4'b0000} + {5'b00000, entry_pos[fa_pointer]};

  // words to send, capped by the finger limit of this search
  assign fa_count = (finger_limit != 2'd0 && {1'b0, finger_limit} < entry_count) ? {1'b0, finger_limit} : entry_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fa_valid <= 1'b0;
      fa_left <= '0;
      fa_pointer <= '0;
    end else begin
      if (fa_load) begin
        fa_valid <= fa_source;
      end
      if (wake_accept) begin
        fa_left <= '0;
      end else if (state == FINISH) begin
        fa_left <= fa_count;
        fa_pointer <= '0;
      end else if (fa_load && fa_source) begin
        fa_left <= fa_left - 3'd1;
        fa_pointer <= fa_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fa_load && fa_source) begin
      fa_data <= {fa_pointer, fa_left == 3'd1, entry_index[fa_pointer], entry_pn[fa_pointer],
                  fa_position, entry_bin[fa_pointer], 1'b0, entry_energy[fa_pointer]};
    end
  end

  assign clock_request = search_done | (state != IDLE) | cancel | fa_valid | (fa_left != 3'd0);

endmodule
