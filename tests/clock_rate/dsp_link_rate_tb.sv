`timescale 1ns / 1ps

// Inputs change after a falling edge and ports are read at one. Without
// TRAMMEL_FAST_GRADE the bench checks that address 0x05 stays unused.

module dsp_link_rate_tb;

  localparam realtime PERIOD = 6.357;
  localparam int RESET_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [7:0] THRESHOLD = 8'h01;
  localparam logic [7:0] PKT_TIMEOUT = 8'h04;
  localparam logic [7:0] CLOCK_RATE = 8'h05;
  localparam logic [7:0] FINGER_LIMIT = 8'h06;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [31:0] dsp_in_data = '0;
  logic        dsp_in_valid = 1'b0;
  logic        dsp_in_ready;
  logic [31:0] dsp_out_data;
  logic        dsp_out_valid;

  logic        capture_active = 1'b0;
  logic        capture_end = 1'b0;
  logic        search_start = 1'b0;
  logic        search_done = 1'b0;
  logic        finish_valid = 1'b0;

  logic        report_rd_req;
  logic [7:0]  report_rd_addr;
  logic        table_wr_req;
  logic        table_wr_pn;
  logic [8:0]  table_wr_addr;
  logic [63:0] table_wr_data;
  logic [7:0]  cfg_phase_step;
  logic [4:0]  cfg_energy_shift;
  logic [15:0] search_threshold;
  logic [1:0]  search_finger_limit;
  logic        search_clock_rate;

  dsp_link dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_table_n         (rst_n),
    .scan_en             (1'b0),
    .dsp_in_data         (dsp_in_data),
    .dsp_in_valid        (dsp_in_valid),
    .dsp_in_ready        (dsp_in_ready),
    .dsp_out_data        (dsp_out_data),
    .dsp_out_valid       (dsp_out_valid),
    .dsp_out_ready       (1'b1),
    .wake_accept         (1'b0),
    .capture_active      (capture_active),
    .capture_end         (capture_end),
    .search_start        (search_start),
    .search_done         (search_done),
    .search_abort        (1'b0),
    .search_half         (1'b0),
    .pilots_done         (6'd0),
    .wake_count          (8'd0),
    .finish_valid        (finish_valid),
    .finish_found        (1'b0),
    .finish_edge         (1'b0),
    .finish_timing       (10'd0),
    .finish_bin          (2'd0),
    .drift_cancel        (1'b0),
    .peak_wr_en          (1'b0),
    .peak_wr_half        (1'b0),
    .report_rd_req       (report_rd_req),
    .report_rd_addr      (report_rd_addr),
    .report_rd_gnt       (1'b1),
    .peak_rd_data        (32'd0),
    .table_wr_req        (table_wr_req),
    .table_wr_pn         (table_wr_pn),
    .table_wr_addr       (table_wr_addr),
    .table_wr_data       (table_wr_data),
    .table_wr_gnt        (1'b1),
    .cfg_phase_step      (cfg_phase_step),
    .cfg_energy_shift    (cfg_energy_shift),
    .search_threshold    (search_threshold),
`ifdef TRAMMEL_FAST_GRADE
    .search_finger_limit (search_finger_limit),
    .search_clock_rate   (search_clock_rate)
`else
    .search_finger_limit (search_finger_limit)
`endif
  );

`ifndef TRAMMEL_FAST_GRADE
  assign search_clock_rate = 1'b0;
`endif

  always #(PERIOD / 2) clk = ~clk;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
      $error("check failed: %s: %s", name, detail);
    end
  endtask

  // the edges of register writes and of search starts
  longint cycle = 0;
  longint write_cycle = -1;
  logic [7:0] write_addr;
  longint start_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.reg_write) begin
      write_cycle = cycle;
      write_addr = dut.reg_addr;
    end
    if (search_start) begin
      start_cycle = cycle;
    end
  end

  // replies and reports on dsp_out, which is always ready
  logic [7:0]  reply_addr_q [$];
  logic [31:0] reply_value_q [$];
  int          out_left = 0;
  bit          out_is_reply = 0;
  logic [7:0]  out_reply_addr;
  int          reports = 0;
  int          bad_out = 0;

  always @(negedge clk) begin
    if (rst_n && dsp_out_valid) begin
      if (out_left == 0) begin
        if (dsp_out_data[31:24] == 8'hA5 && dsp_out_data[23:20] == 4'd9) begin
          out_is_reply = 1;
          out_reply_addr = dsp_out_data[7:0];
          out_left = 1;
        end else if (dsp_out_data[31:24] == 8'hA5 && dsp_out_data[23:20] == 4'd8) begin
          out_is_reply = 0;
          out_left = 128;
          reports++;
        end else begin
          bad_out++;
          $display("bench: unexpected word %08h on dsp_out", dsp_out_data);
        end
      end else begin
        out_left--;
        if (out_is_reply) begin
          reply_addr_q.push_back(out_reply_addr);
          reply_value_q.push_back(dsp_out_data);
        end
      end
    end
  end

  // DSP packets
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(output bit ok);
    int waited = 0;
    while (!dsp_in_ready && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    ok = dsp_in_ready;
  endtask

  task automatic send_word(input logic [31:0] word);
    bit ok;
    wait_ready(ok);
    if (!ok) begin
      check("dsp_in_ready rises", 0, $sformatf("no ready for %08h", word));
      return;
    end
    dsp_in_data = word;
    dsp_in_valid = 1'b1;
    @(negedge clk);
    dsp_in_valid = 1'b0;
    dsp_in_data = '0;
  endtask

  function automatic logic [31:0] write_header(input logic [7:0] address);
    return {8'hA5, 4'd1, 12'd0, address};
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    send_word(write_header(address));
    send_word(data);
    wait_cycles(2);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    send_word({8'hA5, 4'd2, 12'd0, address});
    while (reply_value_q.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    value = 'x;
    if (reply_value_q.size() != 0) begin
      value = reply_value_q.pop_front();
      if (reply_addr_q.pop_front() != address) begin
        value = 'x;
      end
    end
  endtask

  task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(name, value === expected, $sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // A capture that ends and a search that starts as snap_capture drives
  // them. With with_write set, the data word of a write to address is
  // presented so that the write falls lead edges before the start edge.
  task automatic capture_and_start(input bit with_write, input logic [7:0] address, input logic [31:0] data,
                                   input int lead);
    bit ok;
    capture_active = 1'b1;
    wait_cycles(4);
    if (with_write) begin
      send_word(write_header(address));
      wait_cycles(3);
      wait_ready(ok);
      dsp_in_data = data;
      dsp_in_valid = 1'b1;
      for (int k = lead; k > 0; k--) begin
        @(negedge clk);
        dsp_in_valid = 1'b0;
      end
    end
    capture_end = 1'b1;
    @(negedge clk);
    dsp_in_valid = 1'b0;
    capture_end = 1'b0;
    capture_active = 1'b0;
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
  endtask

  task automatic finish_search();
    wait_cycles(20);
    search_done = 1'b1;
    @(negedge clk);
    search_done = 1'b0;
    wait_cycles(10);
    finish_valid = 1'b1;
    @(negedge clk);
    finish_valid = 1'b0;
    wait_cycles(150);
  endtask

`ifdef TRAMMEL_FAST_GRADE
  task automatic run_grade();
    expect_register("reset: CLOCK_RATE reads 0", CLOCK_RATE, 32'd0);
    check("reset: the search copy is 0", search_clock_rate === 1'b0, $sformatf("copy %b", search_clock_rate));

    // bit 0 alone
    write_register(CLOCK_RATE, 32'h0000_0001);
    expect_register("CLOCK_RATE: a write of 1 reads 1", CLOCK_RATE, 32'h0000_0001);
    check("CLOCK_RATE: the copy waits for a search start", search_clock_rate === 1'b0,
          $sformatf("copy %b before any start", search_clock_rate));
    write_register(CLOCK_RATE, 32'hFFFF_FFFE);
    expect_register("CLOCK_RATE: a write of FFFFFFFE reads 0", CLOCK_RATE, 32'd0);
    write_register(CLOCK_RATE, 32'hFFFF_FFFF);
    expect_register("CLOCK_RATE: a write of FFFFFFFF reads 1", CLOCK_RATE, 32'h0000_0001);
    write_register(CLOCK_RATE, 32'h8000_0000);
    expect_register("CLOCK_RATE: a write of 80000000 reads 0", CLOCK_RATE, 32'd0);

    // the copy at search start, and a write during the search
    write_register(CLOCK_RATE, 32'h0000_0001);
    capture_and_start(0, CLOCK_RATE, 0, 0);
    check("copy: a start copies 1", search_clock_rate === 1'b1, $sformatf("copy %b", search_clock_rate));
    write_register(CLOCK_RATE, 32'd0);
    check("copy: a write of 0 during the search leaves the copy at 1", search_clock_rate === 1'b1,
          $sformatf("copy %b", search_clock_rate));
    expect_register("copy: a read during the search returns the register (0)", CLOCK_RATE, 32'd0);
    finish_search();
    check("copy: still 1 when the search has ended", search_clock_rate === 1'b1,
          $sformatf("copy %b", search_clock_rate));
    capture_and_start(0, CLOCK_RATE, 0, 0);
    check("copy: the next start copies 0", search_clock_rate === 1'b0, $sformatf("copy %b", search_clock_rate));
    write_register(CLOCK_RATE, 32'h0000_0001);
    check("copy: a write of 1 during the search leaves the copy at 0", search_clock_rate === 1'b0,
          $sformatf("copy %b", search_clock_rate));
    finish_search();

    // a write on the start edge is not in that search's copy, one edge earlier it is
    write_register(CLOCK_RATE, 32'd0);
    capture_and_start(1, CLOCK_RATE, 32'h0000_0001, 0);
    check("edge: the write and the start fall on one edge", write_cycle == start_cycle && write_addr == CLOCK_RATE,
          $sformatf("write at edge %0d to %02h, start at edge %0d", write_cycle, write_addr, start_cycle));
    check("edge: a write on the start edge is not in the copy", search_clock_rate === 1'b0,
          $sformatf("copy %b", search_clock_rate));
    finish_search();
    capture_and_start(1, CLOCK_RATE, 32'd0, 1);
    check("edge: the write falls one edge before the start", write_cycle == start_cycle - 1,
          $sformatf("write at edge %0d, start at edge %0d", write_cycle, start_cycle));
    check("edge: a write one edge before the start is in the copy", search_clock_rate === 1'b0,
          $sformatf("copy %b", search_clock_rate));
    finish_search();
    capture_and_start(0, CLOCK_RATE, 0, 0);
    finish_search();

    // the address decode against the neighbours and the aliases of 0x05
    write_register(CLOCK_RATE, 32'h0000_0001);
    write_register(FINGER_LIMIT, 32'd0);
    write_register(PKT_TIMEOUT, 32'h0000_0400);
    write_register(8'h07, 32'd0);
    write_register(8'h15, 32'd0);
    write_register(8'h45, 32'd0);
    write_register(8'h85, 32'd0);
    expect_register("decode: writes of 0 elsewhere leave CLOCK_RATE at 1", CLOCK_RATE, 32'h0000_0001);
    expect_register("decode: 0x15 reads 0", 8'h15, 32'd0);
    expect_register("decode: 0x45 reads 0", 8'h45, 32'd0);
    expect_register("decode: 0x85 reads 0", 8'h85, 32'd0);
    expect_register("decode: 0x07 reads 0", 8'h07, 32'd0);
    write_register(FINGER_LIMIT, 32'h0000_0003);
    write_register(THRESHOLD, 32'h0000_1235);
    write_register(CLOCK_RATE, 32'd0);
    expect_register("decode: a write to 0x05 leaves FINGER_LIMIT", FINGER_LIMIT, 32'h0000_0003);
    expect_register("decode: a write to 0x05 leaves THRESHOLD", THRESHOLD, 32'h0000_1235);
    expect_register("decode: a write to 0x05 leaves PKT_TIMEOUT", PKT_TIMEOUT, 32'h0000_0400);
    write_register(CLOCK_RATE, 32'h0000_0001);
    write_register(FINGER_LIMIT, 32'd0);
    expect_register("decode: FINGER_LIMIT reads 0 beside CLOCK_RATE 1", FINGER_LIMIT, 32'd0);
    capture_and_start(0, CLOCK_RATE, 0, 0);
    check("decode: the start copies CLOCK_RATE 1 and FINGER_LIMIT 0",
          search_clock_rate === 1'b1 && search_finger_limit === 2'd0,
          $sformatf("copies %b and %0d", search_clock_rate, search_finger_limit));
    finish_search();

    // reset returns the register and its copy to 0
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(4);
    check("reset: the copy returns to 0", search_clock_rate === 1'b0, $sformatf("copy %b", search_clock_rate));
    expect_register("reset: CLOCK_RATE returns to 0", CLOCK_RATE, 32'd0);
  endtask
`else
  task automatic run_default();
    expect_register("default: 0x05 reads 0 after reset", CLOCK_RATE, 32'd0);
    write_register(CLOCK_RATE, 32'hFFFF_FFFF);
    expect_register("default: 0x05 reads 0 after a write of FFFFFFFF", CLOCK_RATE, 32'd0);
    write_register(FINGER_LIMIT, 32'h0000_0002);
    expect_register("default: 0x05 reads 0 beside FINGER_LIMIT 2", CLOCK_RATE, 32'd0);
    write_register(CLOCK_RATE, 32'h0000_0001);
    expect_register("default: a write to 0x05 leaves FINGER_LIMIT", FINGER_LIMIT, 32'h0000_0002);
    expect_register("default: a write to 0x05 leaves PKT_TIMEOUT", PKT_TIMEOUT, 32'h0000_0400);
    capture_and_start(0, CLOCK_RATE, 0, 0);
    finish_search();
  endtask
`endif

  initial begin
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

`ifdef TRAMMEL_FAST_GRADE
    run_grade();
`else
    run_default();
`endif
    check("the DSP link sent only replies and reports", bad_out == 0 && out_left == 0 && reports > 0,
          $sformatf("%0d unexpected words, %0d reports, %0d words missing", bad_out, reports, out_left));

    $display("%0d passed, %0d failed", passed, failed);
    $display("DONE %0d checks", passed + failed);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL watchdog: the bench did not finish");
    $fatal(1, "watchdog");
  end

endmodule
