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

  logic [95:0] stage1_data;
  logic        stage1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_data <= '0;
      rx_out_valid <= 1'b0;
      rx_out_data <= '0;
    end else begin
      stage1_valid <= rx_in_valid;
      stage1_data <= rx_in_data;
      rx_out_valid <= stage1_valid;
      rx_out_data <= stage1_data;
    end
  end

  // antenna 0 tap for the capture
  assign rx_stage1_data = stage1_data[47:0];
  assign rx_stage1_valid = stage1_valid;

endmodule
