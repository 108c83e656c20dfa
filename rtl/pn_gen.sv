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

  logic [14:0] next_i;
  logic [14:0] next_q;
  logic [14:0] seed_i;
  logic [14:0] seed_q;
  logic [14:0] run_i;
  logic [14:0] run_q;

  // eight chips of each generator per call
  function automatic logic [14:0] step_i(input logic [14:0] x);
    logic [14:0] s;
    s = x;
    for (int n = 0; n < 8; n++) begin
      s = {s[13] ^ s[9] ^ s[8] ^ s[7] ^ s[5] ^ s[0], s[14:1]};
    end
    return s;
  endfunction

  function automatic logic [14:0] step_q(input logic [14:0] x);
    logic [14:0] s;
    s = x;
    for (int n = 0; n < 8; n++) begin
      s = {s[12] ^ s[11] ^ s[10] ^ s[6] ^ s[5] ^ s[4] ^ s[3] ^ s[0], s[14:1]};
    end
    return s;
  endfunction

  logic clk_next;
  logic clk_seed;
  logic clk_run;

  // next pilot: table entry, then 8 chips per step
  clock_gate u_gate_next (
    .clk_in      (clk),
    .enable      (next_load | next_step),
    .test_enable (scan_en),
    .clk_out     (clk_next)
  );

  always_ff @(posedge clk_next) begin
    if (next_load) begin
      next_i <= pn_rd_data[14:0];
      next_q <= pn_rd_data[30:16];
    end else begin
      next_i <= step_i(next_i);
      next_q <= step_q(next_q);
    end
  end

  clock_gate u_gate_seed (
    .clk_in      (clk),
    .enable      (pilot_switch),
    .test_enable (scan_en),
    .clk_out     (clk_seed)
  );

  always_ff @(posedge clk_seed) begin
    seed_i <= next_i;
    seed_q <= next_q;
  end

  // every round restarts at chip 0 of the window
  clock_gate u_gate_run (
    .clk_in      (clk),
    .enable      (round_load | group_step),
    .test_enable (scan_en),
    .clk_out     (clk_run)
  );

  always_ff @(posedge clk_run) begin
    if (round_load) begin
      run_i <= seed_i;
      run_q <= seed_q;
    end else begin
      run_i <= step_i(run_i);
      run_q <= step_q(run_q);
    end
  end

  assign chip_i = run_i[7:0];
  assign chip_q = run_q[7:0];

endmodule
