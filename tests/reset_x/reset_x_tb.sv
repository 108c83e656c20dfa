`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime PERIOD = 8.477;
  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 500;

  logic clk = 1'b0;
  logic rst_n;

  logic dsp_in_ready;
  logic dsp_out_valid;
  logic fa_valid;
  logic rx_out_valid;
  logic slp_wake_ack;
  logic slp_corr_req;
  logic slp_corr_found;

  trammel_srch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_in_data      (96'd0),
    .rx_in_valid     (1'b0),
    .rx_out_data     (),
    .rx_out_valid    (rx_out_valid),
    .fa_data         (),
    .fa_valid        (fa_valid),
    .fa_ready        (1'b1),
    .dsp_in_data     (32'd0),
    .dsp_in_valid    (1'b0),
    .dsp_in_ready    (dsp_in_ready),
    .dsp_out_data    (),
    .dsp_out_valid   (dsp_out_valid),
    .dsp_out_ready   (1'b1),
    .slp_wake_req    (1'b0),
    .slp_wake_ack    (slp_wake_ack),
    .slp_corr_req    (slp_corr_req),
    .slp_corr_ack    (1'b0),
    .slp_corr_timing (),
    .slp_corr_bin    (),
    .slp_corr_found  (slp_corr_found),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  always #(PERIOD / 2) clk = ~clk;

  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"dsp_in_ready", "dsp_out_valid", "fa_valid", "rx_out_valid",
                                         "slp_wake_ack", "slp_corr_req", "slp_corr_found"};
  logic [CONTROLS-1:0] controls;
  assign controls = {slp_corr_found, slp_corr_req, slp_wake_ack, rx_out_valid,
                     fa_valid, dsp_out_valid, dsp_in_ready};

  int unknown [CONTROLS];
  int first_cycle [CONTROLS];
  int failures;

  initial begin
    // registers and reset start unknown
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0)
            first_cycle[index] = cycle;
          unknown[index]++;
        end
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("reset x: %s is X or Z in %0d of %0d cycles, first in cycle %0d after reset",
                 NAMES[index], unknown[index], IDLE_CYCLES, first_cycle[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("reset x: FAIL, %0d control outputs unknown after reset", failures);
      $finish;
    end
    $display("reset x: PASS, %0d control outputs known in each of %0d cycles after %0d cycles of reset",
             CONTROLS, IDLE_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
