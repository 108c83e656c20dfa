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

  // Read register at the macro pins, behind a clock gate of its own. The
  // macro's output moves only at an edge that reads (A_MEN and A_REN high),
  // so the register is clocked only at the edge after such an edge: it then
  // holds what a register clocked at every edge would hold (Specification,
  // Power plan; the assertion below checks it in every bench run).
  logic read_q;
  logic clk_dout;

  always_ff @(posedge clk) begin
    read_q <= macro_men & macro_ren;
  end

  clock_gate u_gate_dout (
    .clk_in      (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .clk_out     (clk_dout)
  );

  always_ff @(posedge clk_dout) begin
    dout <= macro_dout;
  end

`ifndef SYNTHESIS
  // once the register has loaded a read, an edge that the gate stops would
  // have loaded the value that it holds
  logic dout_loaded = 1'b0;
  always_ff @(posedge clk) begin
    if (read_q && !scan_en) begin
      dout_loaded <= 1'b1;
    end
    if (dout_loaded && !read_q && !scan_en) begin
      assert (macro_dout === dout)
        else $error("sram_sp: the gated read register misses a change of the macro output");
    end
  end
`endif

endmodule
