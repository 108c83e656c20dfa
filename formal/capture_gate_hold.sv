// Capture clock gate: every edge that the gate blocks is an edge on which
// snap_capture would change nothing.
//
// The capture unit runs here on the free clock. Its gate in the top level
// (u_gate_capture) opens an edge only when wake_accept or clock_hold was high in
// the cycle before it. The property states that on every other edge no
// register of snap_capture changes; with it, the gate's test enable held at 1
// (sign-off mutant 9) gives the same state and outputs as the real gate.
// Assumption: reset is low in the first cycle and high after it (reset acts
// without a clock edge, so the gate does not matter to it). wake_accept and the
// sample bus are free inputs, which covers every value that the top gives them.
module capture_gate_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        wake_accept,
  input logic [47:0] rx_stage1_data,
  input logic        rx_stage1_valid
);
  logic        snap_wr_en;
  logic [1:0]  snap_wr_bank;
  logic [7:0]  snap_wr_addr;
  logic [31:0] snap_wr_data;
  logic        capture_end;
  logic        search_start;
  logic        capture_active;
  logic        clock_hold;
  logic [7:0]  wake_count;

  // the unit's own gates take the same clock with the unit open
  snap_capture dut (.*, .clk_free(clk), .clk_on(1'b1), .scan_en(1'b0));

  // every register of snap_capture (its outputs are registers or decode them)
  logic [119:0] state_now, state_past;
  assign state_now = {dut.capturing, dut.first_pending, dut.edge_count, dut.word_count,
                      dut.wake_count, dut.sample_valid, dut.sample_byte, dut.sample_index,
                      dut.pack, dut.snap_wr_en, dut.snap_wr_bank, dut.snap_wr_addr,
                      dut.snap_wr_data, dut.capture_end, dut.search_start};

  logic started = 1'b0;
  logic closed_past;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    state_past <= state_now;
    closed_past <= ~(wake_accept | clock_hold);
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    else
      assume (rst_n);
    // strengthening invariant for the induction: a first word is awaited only
    // in a capture that has taken no word yet
    if (started)
      assert (!dut.first_pending || (dut.capturing && dut.word_count == 12'd0));
    // the property
    if (started && closed_past)
      assert (state_now == state_past);
  end
endmodule
