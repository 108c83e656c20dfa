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

  localparam int ABITS = $clog2(WORDS);

  logic            macro_men;
  logic            macro_ren;
  logic [BITS-1:0] macro_dout;

  assign macro_men = men & ~scan_en;
  assign macro_ren = men & ~wen;

  // macro by size
  if (WORDS == 256 && BITS == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ABITS{1'b0}}),
      .A_BIST_DIN  ({BITS{1'b0}}),
      .A_BIST_BM   ({BITS{1'b0}})
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ABITS{1'b0}}),
      .A_BIST_DIN  ({BITS{1'b0}}),
      .A_BIST_BM   ({BITS{1'b0}})
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ABITS{1'b0}}),
      .A_BIST_DIN  ({BITS{1'b0}}),
      .A_BIST_BM   ({BITS{1'b0}})
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ABITS{1'b0}}),
      .A_BIST_DIN  ({BITS{1'b0}}),
      .A_BIST_BM   ({BITS{1'b0}})
    );
  end

  // read register at the macro pins
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
