// units cut out of the top-level proof: their outputs are left undriven and
// made free on every step (setundef -undriven -anyseq)

module rx_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] rx_in_data,
  input  logic        rx_in_valid,
  output logic [95:0] rx_out_data,
  output logic        rx_out_valid,
  output logic [47:0] rx_stage1_data,
  output logic        rx_stage1_valid
);
endmodule

module pn_gen (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [31:0] pn_rd_data,
  input  logic        next_load,
  input  logic        next_step,
  input  logic        pilot_switch,
  input  logic        round_load,
  input  logic        group_step,
  output logic [7:0]  chip_i,
  output logic [7:0]  chip_q
);
endmodule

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
endmodule

module freq_comb #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         clk_on,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [7:0]   phase_step,
  input  logic [4:0]   energy_shift,
  input  logic         dump_next,
  input  logic [2:0]   dump_seg,
  input  logic         pair_valid,
  input  logic [3:0]   pair_index,
  input  logic [20:0]  pair_tag,
  input  logic [47:0]  pair_data,
  output logic [2:0]   energy_wr_en,
  output logic [26:0]  energy_wr_addr,
  output logic [191:0] energy_wr_data,
  output logic [191:0] energy_wr_mask,
  output logic         cand_valid,
  output logic [15:0]  cand_energy,
  output logic [5:0]   cand_pos,
  output logic [1:0]   cand_bin,
  output logic         cand_end,
  output logic [4:0]   cand_slot,
  output logic [5:0]   cand_index
);
endmodule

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
endmodule

module sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     men,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          din,
  input  logic [BITS-1:0]          mask,
  output logic [BITS-1:0]          dout
);
endmodule
