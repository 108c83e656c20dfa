// clock edges of one gate, and those that its latch lets through
module gate_activity_count (
  input logic clk_in,
  input logic enable,
  input logic test_enable,
  input logic clk_out
);

  longint total = 0;
  longint passed = 0;
  longint unknown = 0;
  longint pulses = 0;

  // The enables are read before the edge's nonblocking updates, which is the
  // value that the latch holds as the clock rises.
  always @(posedge clk_in) begin
    total++;
    if ((enable | test_enable) === 1'b1) begin
      passed++;
    end else if ((enable | test_enable) !== 1'b0) begin
      unknown++;
    end
  end

  always @(posedge clk_out) begin
    pulses++;
  end

`ifdef GATE_ACTIVITY_OPEN_ALL
  // every gate held open
  initial force clock_gate.enable = 1'b1;
`endif

  final begin
    $display("GATE_ACTIVITY %m %0d %0d %0d %0d", passed, total, unknown, pulses);
  end

endmodule

bind clock_gate gate_activity_count u_gate_activity (.*);

`ifdef GATE_ACTIVITY_OPEN
// one gate held open, named by its path below trammel_srch
module gate_activity_open;
  initial force `GATE_ACTIVITY_OPEN.enable = 1'b1;
endmodule

bind trammel_srch gate_activity_open u_gate_activity_open ();
`endif
