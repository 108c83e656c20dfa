module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_table_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : stages[1];

  // The table memories' request registers take a reset that falls on an edge,
  // three edges after rst_n, so that a held table entry is written first and
  // no input of those memories moves inside a cycle.
  logic [2:0] table_stages;

  always_ff @(posedge clk) begin
    table_stages <= {table_stages[1:0], rst_n};
  end

  assign rst_table_n = table_stages[2];

endmodule
