`timescale 1ns / 1ps

// The write's data word is taken one edge before search_start rises, so that
// reg_write and the start fall on one edge; a monitor checks that they do.
// Inputs change after a falling edge and ports are read at one, so that
// nothing races the rising edge.

module dsp_link_edge_tb;

  localparam realtime PERIOD = 8.477;
  localparam int RESET_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [7:0] THRESHOLD = 8'h01;
  localparam logic [7:0] FINGER_LIMIT = 8'h06;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [31:0] dsp_in_data = '0;
  logic        dsp_in_valid = 1'b0;
  logic        dsp_in_ready;
  logic [31:0] dsp_out_data;
  logic        dsp_out_valid;
  logic        dsp_out_ready = 1'b1;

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
    .dsp_out_ready       (dsp_out_ready),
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
    .search_finger_limit (search_finger_limit)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ------------------------------------------------------------------ checks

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

  // ------------------------------------------------- edge monitor and counter

  longint cycle = 0;

  // what happened on each rising edge where search_start was high: values
  // sampled before the edge (the active region, before any nonblocking update)
  int          starts_seen = 0;
  longint      start_cycle;
  logic        start_reg_write;
  logic [7:0]  start_reg_addr;
  logic [31:0] start_in_data;
  // the last register write, with its edge
  longint      write_cycle = -1;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.reg_write) begin
      write_cycle = cycle;
      write_addr = dut.reg_addr;
      write_data = dut.in_data;
    end
    if (search_start) begin
      starts_seen++;
      start_cycle = cycle;
      start_reg_write = dut.reg_write;
      start_reg_addr = dut.reg_addr;
      start_in_data = dut.in_data;
    end
  end

  // ---------------------------------------------- words sent by the DSP link

  logic [7:0]  reply_addr_q [$];
  logic [31:0] reply_value_q [$];
  int          out_left = 0;       // words still to come in the current packet
  bit          out_is_reply = 0;
  logic [7:0]  out_reply_addr;
  int          reports = 0;
  int          bad_out = 0;

  // dsp_out_ready is always high, so each falling edge with dsp_out_valid high
  // sees one word that is taken on the next rising edge
  always @(negedge clk) begin
    if (rst_n && dsp_out_valid && dsp_out_ready) begin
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

  // --------------------------------------------------------------- stimulus
  // every task starts and ends just after a falling edge

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // waits until dsp_in_ready is high at a falling edge
  task automatic wait_ready(output bit ok);
    int waited = 0;
    while (!dsp_in_ready && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    ok = dsp_in_ready;
  endtask

  // presents a word until it is taken; returns after the edge that takes it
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

  function automatic logic [31:0] read_header(input logic [7:0] address);
    return {8'hA5, 4'd2, 12'd0, address};
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    send_word(write_header(address));
    send_word(data);
    wait_cycles(2);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit ok);
    int waited = 0;
    send_word(read_header(address));
    while (reply_value_q.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    ok = 0;
    value = 'x;
    if (reply_value_q.size() != 0) begin
      ok = reply_addr_q.pop_front() == address;
      value = reply_value_q.pop_front();
    end
  endtask

  // the register and its search copy, zero-extended
  function automatic logic [31:0] register_of(input logic [7:0] address);
    return address == FINGER_LIMIT ? {30'd0, dut.finger_limit} : {16'd0, dut.threshold};
  endfunction

  function automatic logic [31:0] copy_of(input logic [7:0] address);
    return address == FINGER_LIMIT ? {30'd0, search_finger_limit} : {16'd0, search_threshold};
  endfunction

  function automatic logic [31:0] mask_of(input logic [7:0] address);
    return address == FINGER_LIMIT ? 32'h3 : 32'hFFFF;
  endfunction

  // A capture that ends and a search that starts as snap_capture drives them:
  // capture_end in the last cycle of capture_active, search_start in the next.
  // With with_write set, the data word of a register write to address is
  // placed so that the write (reg_write) falls `lead` edges before the start
  // edge: lead 0 puts the write on the start edge itself. The data word is
  // taken one edge before the write, so it is presented lead + 1 cycles before
  // the cycle of search_start.
  task automatic capture_and_start(input bit with_write, input logic [7:0] address,
                                   input logic [31:0] data, input int lead);
    bit ok;
    capture_active = 1'b1;
    wait_cycles(4);
    if (with_write) begin
      send_word(write_header(address));
      wait_cycles(3);
      wait_ready(ok);
      check($sformatf("%s: dsp_in_ready high for the data word %0d edge(s) before the start", name_of(address),
                      lead + 1), ok, "dsp_in_ready stayed low after the header");
      // the data word is taken on the next rising edge, the write one edge later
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

  // a search that completes: search_done, then the result computation ends
  task automatic finish_search();
    wait_cycles(20);
    search_done = 1'b1;
    @(negedge clk);
    search_done = 1'b0;
    wait_cycles(10);
    finish_valid = 1'b1;
    @(negedge clk);
    finish_valid = 1'b0;
    wait_cycles(150);   // the report of 129 words leaves
  endtask

  function automatic string name_of(input logic [7:0] address);
    return address == FINGER_LIMIT ? "FINGER_LIMIT" : "THRESHOLD";
  endfunction

  // One register: old value, value written on the start edge, value written
  // one edge before a later start.
  task automatic run_register(input logic [7:0] address, input logic [31:0] old_value,
                              input logic [31:0] new_value, input logic [31:0] early_value);
    string       name;
    logic [31:0] value;
    bit          ok;
    int          starts_before;
    name = name_of(address);

    // a plain write, copied by the next start
    write_register(address, old_value);
    check($sformatf("%s: register takes the plain write", name),
          register_of(address) == (old_value & mask_of(address)),
          $sformatf("register %0h, written %0h", register_of(address), old_value));
    capture_and_start(0, address, 0, 0);
    check($sformatf("%s: a start copies the register", name),
          copy_of(address) == (old_value & mask_of(address)),
          $sformatf("copy %0h, register %0h", copy_of(address), old_value));
    finish_search();

    // the write on the start edge
    starts_before = starts_seen;
    capture_and_start(1, address, new_value, 0);
    check($sformatf("%s: the write and the start fall on the same edge", name),
          starts_seen == starts_before + 1 && start_reg_write === 1'b1 && start_reg_addr == address
          && start_in_data == new_value && write_cycle == start_cycle,
          $sformatf("start at edge %0d with reg_write %b to %02h of %08h; last write at edge %0d",
                    start_cycle, start_reg_write, start_reg_addr, start_in_data, write_cycle));
    check($sformatf("%s: the copy keeps the value from before the write on the start edge", name),
          copy_of(address) == (old_value & mask_of(address)),
          $sformatf("copy %0h, expected %0h (the write of %0h leaked into it)", copy_of(address),
                    old_value & mask_of(address), new_value & mask_of(address)));
    check($sformatf("%s: the register takes the write on the start edge", name),
          register_of(address) == (new_value & mask_of(address)),
          $sformatf("register %0h, expected %0h", register_of(address), new_value & mask_of(address)));
    read_register(address, value, ok);
    check($sformatf("%s: a read during the search returns the register, not the copy", name),
          ok && value == (new_value & mask_of(address)),
          $sformatf("reply ok %b value %08h, expected %08h", ok, value, new_value & mask_of(address)));
    wait_cycles(5);
    check($sformatf("%s: the copy is unchanged at the end of the search", name),
          copy_of(address) == (old_value & mask_of(address)),
          $sformatf("copy %0h, expected %0h", copy_of(address), old_value & mask_of(address)));
    finish_search();
    capture_and_start(0, address, 0, 0);
    check($sformatf("%s: the next start copies the value written on the earlier start edge", name),
          copy_of(address) == (new_value & mask_of(address)),
          $sformatf("copy %0h, expected %0h", copy_of(address), new_value & mask_of(address)));
    finish_search();

    // the write one edge before a start is in that start's copy
    capture_and_start(1, address, early_value, 1);
    check($sformatf("%s: the write falls one edge before the start", name),
          write_cycle == start_cycle - 1 && write_addr == address && write_data == early_value,
          $sformatf("write at edge %0d to %02h of %08h, start at edge %0d",
                    write_cycle, write_addr, write_data, start_cycle));
    check($sformatf("%s: a write one edge before the start is in the copy", name),
          copy_of(address) == (early_value & mask_of(address)),
          $sformatf("copy %0h, expected %0h", copy_of(address), early_value & mask_of(address)));
    finish_search();
  endtask

  initial begin
    // a falling edge of rst_n, so that registers behind clock gates see the reset
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

    check("reset: FINGER_LIMIT and its copy are 0", dut.finger_limit == 2'd0 && search_finger_limit == 2'd0,
          $sformatf("register %0h, copy %0h", dut.finger_limit, search_finger_limit));
    check("reset: THRESHOLD and its copy are 0x100", dut.threshold == 16'h0100 && search_threshold == 16'h0100,
          $sformatf("register %0h, copy %0h", dut.threshold, search_threshold));

    run_register(FINGER_LIMIT, 32'h0000_0002, 32'h0000_0001, 32'h0000_0003);
    run_register(THRESHOLD, 32'h0000_1234, 32'h0000_BEEF, 32'h0000_0777);

    // the other copy is untouched by each register's test
    check("FINGER_LIMIT's copy is not disturbed by the THRESHOLD writes", search_finger_limit == 2'd3,
          $sformatf("copy %0h, expected 3", search_finger_limit));
    check("the DSP link sent only replies and reports", bad_out == 0 && reports == 8 && out_left == 0,
          $sformatf("%0d unexpected words, %0d reports (8 expected), %0d words missing", bad_out, reports, out_left));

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
