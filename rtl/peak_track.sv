module peak_track (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        flush,
  input  logic        search_half,
  input  logic        cand_valid,
  input  logic [15:0] cand_energy,
  input  logic [5:0]  cand_pos,
  input  logic [1:0]  cand_bin,
  input  logic        cand_end,
  input  logic [4:0]  cand_slot,
  input  logic [5:0]  cand_index,
  output logic        peak_wr_en,
  output logic [7:0]  peak_wr_addr,
  output logic [31:0] peak_wr_data,
  output logic        pilot_written
);

  // entries are ordered by key {valid, energy, inverted position}; a position has one candidate at most
  logic        list_valid [4];
  logic [15:0] list_energy [4];
  logic [5:0]  list_pos [4];
  logic [1:0]  list_bin [4];

  logic [21:0] key_list [4];
  logic [21:0] key_new;
  logic        new_above [4];
  logic [2:0]  rank_list [4];
  logic [2:0]  rank_new;

  logic        writing;
  logic [1:0]  rank_out;
  logic [4:0]  out_slot;
  logic [5:0]  out_index;

  // four comparisons
  // the valid bits decide before the keys, so that the unreset key of an empty entry or
  // candidate (x in a four-state simulation) never reaches a rank.
  always_comb begin
    key_new = {cand_energy, ~cand_pos};
    for (int i = 0; i < 4; i++) begin
      key_list[i] = {list_energy[i], ~list_pos[i]};
      new_above[i] = cand_valid & (~list_valid[i] | (key_new > key_list[i]));
    end
  end

  // rank of every entry among the five, then a select per place
  always_comb begin
    rank_new = '0;
    for (int i = 0; i < 4; i++) begin
      rank_list[i] = 3'(i) + {2'd0, new_above[i]};
      rank_new = rank_new + {2'd0, ~new_above[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      for (int r = 0; r < 4; r++) begin
        list_valid[r] <= 1'b0;
      end
    end else if (flush) begin
      for (int r = 0; r < 4; r++) begin
        list_valid[r] <= 1'b0;
      end
    end else if (writing) begin
      for (int r = 0; r < 3; r++) begin
        list_valid[r] <= list_valid[r + 1];
      end
      list_valid[3] <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        list_valid[r] <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (rank_list[i] == 3'(r)) begin
            list_valid[r] <= list_valid[i];
          end
        end
        if (rank_new == 3'(r)) begin
          list_valid[r] <= cand_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      for (int r = 0; r < 3; r++) begin
        list_energy[r] <= list_energy[r + 1];
        list_pos[r] <= list_pos[r + 1];
        list_bin[r] <= list_bin[r + 1];
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < 4; i++) begin
          if (rank_list[i] == 3'(r)) begin
            list_energy[r] <= list_energy[i];
            list_pos[r] <= list_pos[i];
            list_bin[r] <= list_bin[i];
          end
        end
        if (rank_new == 3'(r)) begin
          list_energy[r] <= cand_energy;
          list_pos[r] <= cand_pos;
          list_bin[r] <= cand_bin;
        end
      end
    end
  end

  // four entries per pilot, the list drains from the top
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      writing <= 1'b0;
      rank_out <= '0;
      peak_wr_en <= 1'b0;
      pilot_written <= 1'b0;
    end else if (flush) begin
      writing <= 1'b0;
      rank_out <= '0;
      peak_wr_en <= 1'b0;
      pilot_written <= 1'b0;
    end else begin
      peak_wr_en <= writing;
      pilot_written <= writing & (rank_out == 2'd3);
      if (cand_end) begin
        writing <= 1'b1;
        rank_out <= '0;
      end else if (writing) begin
        rank_out <= rank_out + 2'd1;
        if (rank_out == 2'd3) begin
          writing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_end) begin
      out_slot <= cand_slot;
      out_index <= cand_index;
    end
    peak_wr_addr <= {search_half, out_slot, rank_out};
    if (list_valid[0]) begin
      peak_wr_data <= {1'b1, out_index, (list_bin[0] == 2'd0) ? 2'b11 : {1'b0, list_bin[0][1]}, list_pos[0], 1'b0, list_energy[0]};
    end else begin
      peak_wr_data <= '0;
    end
  end

endmodule
