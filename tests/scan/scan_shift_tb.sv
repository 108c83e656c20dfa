`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  trammel_srch dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .rx_in_data      (96'd0),
    .rx_in_valid     (1'b0),
    .rx_out_data     (),
    .rx_out_valid    (),
    .fa_data         (),
    .fa_valid        (),
    .fa_ready        (1'b0),
    .dsp_in_data     (32'd0),
    .dsp_in_valid    (1'b0),
    .dsp_in_ready    (),
    .dsp_out_data    (),
    .dsp_out_valid   (),
    .dsp_out_ready   (1'b0),
    .slp_wake_req    (1'b0),
    .slp_wake_ack    (),
    .slp_corr_req    (),
    .slp_corr_ack    (1'b0),
    .slp_corr_timing (),
    .slp_corr_bin    (),
    .slp_corr_found  (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int span;
  int cycles;

  // sections of span cycles: alternating bits, a walking one placed apart in
  // each chain, a hash of cycle and chain, then ones. span exceeds the longest
  // chain, so every section reaches every scan_out.
  function automatic logic stimulus(int chain, int cycle);
    int section = cycle / span;
    int offset = cycle % span;
    logic [31:0] hash;
    case (section)
      0: return logic'((offset + chain) % 2);
      1: return offset == 5 * chain + 3;
      2: begin
        hash = 32'(cycle) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA6B;
        hash ^= hash >> 15;
        hash *= 32'h2C1B3C6D;
        hash ^= hash >> 12;
        return hash[9];
      end
      default: return 1'b1;
    endcase
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int total_mismatches;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
      span = length[chain] + 16 > span ? length[chain] + 16 : span;
    end
    cycles = 4 * span;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // drive mid-cycle, check just before the rising edge
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) continue;
        expected = stimulus(chain, cycle - length[chain]) ^ logic'(inverted[chain]);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches != 0) begin
      $display("scan shift: FAIL, %0d mismatches in %0d cycles", total_mismatches, cycles);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d cycles", cycles);
    $finish;
  end

endmodule
