// the kit's latch-based clock gate, for proofs on several clocks
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic open_latch;

  always_latch begin
    if (!clk_in) begin
      open_latch = enable | test_enable;
    end
  end

  assign clk_out = clk_in & open_latch;

endmodule
