module pn_gen_scan_off (
  input  logic clk,
  input  logic [31:0] pn_rd_data,
  input  logic next_load,
  input  logic next_step,
  input  logic pilot_switch,
  input  logic round_load,
  input  logic group_step,
  output logic [7:0] chip_i,
  output logic [7:0] chip_q
);

  // the unit with scan off, on the ports of release 1.3
  pn_gen u_unit (
    .clk             (clk),
    .scan_en         (1'b0),
    .pn_rd_data      (pn_rd_data),
    .next_load       (next_load),
    .next_step       (next_step),
    .pilot_switch    (pilot_switch),
    .round_load      (round_load),
    .group_step      (group_step),
    .chip_i          (chip_i),
    .chip_q          (chip_q)
  );

endmodule
