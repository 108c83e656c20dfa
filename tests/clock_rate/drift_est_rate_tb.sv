`timescale 1ns / 1ps

// Inputs change after a falling edge and outputs are read at one. Without
// TRAMMEL_FAST_GRADE the unit has no clock_rate input, and only the cases at
// 96 cycles a chip are run.

module drift_est_rate_tb;

  localparam realtime PERIOD = 6.357;
  localparam int TIMEOUT_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic        search_done = 1'b0;
  logic        search_half = 1'b0;
  logic [5:0]  pilots_done = '0;
  logic [15:0] threshold = 16'd1;
  logic        clock_rate = 1'b0;
  logic [7:0]  wake_count = '0;

  logic         peak_rd_req;
  logic [7:0]   peak_rd_addr;
  logic [31:0]  peak_rd_data;
  logic [2:0]   energy_rd_en;
  logic [8:0]   energy_rd_addr;
  logic [191:0] energy_rd_data;
  logic         off_rd_req;
  logic [5:0]   off_rd_addr;
  logic [15:0]  off_rd_data;

  logic        finish_valid;
  logic        finish_found;
  logic        finish_edge;
  logic [9:0]  finish_timing;
  logic [1:0]  finish_bin;
  logic        cancel;
  logic        clock_request;
  logic [47:0] fa_data;
  logic        fa_valid;

  drift_est dut (
    .clk            (clk),
    .clk_free       (clk),
    .rst_n          (rst_n),
    .rst_table_n    (rst_n),
    .wake_accept    (1'b0),
    .search_done    (search_done),
    .search_half    (search_half),
    .pilots_done    (pilots_done),
    .threshold      (threshold),
    .finger_limit   (2'd0),
`ifdef TRAMMEL_FAST_GRADE
    .clock_rate     (clock_rate),
`endif
    .wake_count     (wake_count),
    .peak_rd_req    (peak_rd_req),
    .peak_rd_addr   (peak_rd_addr),
    .peak_rd_gnt    (peak_rd_req),
    .peak_rd_data   (peak_rd_data),
    .energy_rd_en   (energy_rd_en),
    .energy_rd_addr (energy_rd_addr),
    .energy_rd_data (energy_rd_data),
    .off_rd_req     (off_rd_req),
    .off_rd_addr    (off_rd_addr),
    .off_rd_gnt     (off_rd_req),
    .off_rd_data    (off_rd_data),
    .finish_valid   (finish_valid),
    .finish_found   (finish_found),
    .finish_edge    (finish_edge),
    .finish_timing  (finish_timing),
    .finish_bin     (finish_bin),
    .cancel         (cancel),
    .clock_request  (clock_request),
    .fa_data        (fa_data),
    .fa_valid       (fa_valid),
    .fa_ready       (1'b1)
  );

  always #(PERIOD / 2) clk = ~clk;

  // memories, read two edges after the request as through sram_sp
  logic [31:0] peak_list [256];
  logic [63:0] energy_memory [3][512];
  logic [15:0] offset_list [64];
  logic [31:0] peak_macro;
  logic [63:0] energy_macro [3];
  logic [15:0] offset_macro;

  always @(posedge clk) begin
    if (peak_rd_req) begin
      peak_macro <= peak_list[peak_rd_addr];
    end
    for (int bank = 0; bank < 3; bank++) begin
      if (energy_rd_en[bank]) begin
        energy_macro[bank] <= energy_memory[bank][energy_rd_addr];
      end
    end
    if (off_rd_req) begin
      offset_macro <= offset_list[off_rd_addr];
    end
    peak_rd_data <= peak_macro;
    energy_rd_data <= {energy_macro[2], energy_macro[1], energy_macro[0]};
    off_rd_data <= offset_macro;
  end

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

  int cancels = 0;

  always @(posedge clk) begin
    if (rst_n && cancel) begin
      cancels++;
    end
  end

  // one search result: the path's entry among empty entries, random words
  // around its early and late energies, and a full other half of the peak list
  task automatic load_search(input int half, input int place, input int rank, input int position,
                             input int bin, input int peak, input int early, input int late);
    int bank;
    int address;
    for (int entry = 0; entry < 128; entry++) begin
      peak_list[{half[0], 7'(entry)}] = 32'd0;
      peak_list[{~half[0], 7'(entry)}] = {1'b1, 6'(entry >> 2), 2'd0, 6'd5, 1'b0, 16'hFFFF};
    end
    peak_list[{half[0], 5'(place), 2'(rank)}] = {1'b1, 6'(place), 2'(bin), 6'(position), 1'b0, 16'(peak)};
    for (int b = 0; b < 3; b++) begin
      for (int word = 0; word < 16; word++) begin
        energy_memory[b][{5'(place), 4'(word)}] = {$urandom, $urandom};
      end
    end
    bank = bin + 1;
    if (position > 0 && position < 63) begin
      address = {5'(place), 4'((position - 1) >> 2)};
      energy_memory[bank][address][16 * ((position - 1) % 4) +: 16] = 16'(early);
      address = {5'(place), 4'((position + 1) >> 2)};
      energy_memory[bank][address][16 * ((position + 1) % 4) +: 16] = 16'(late);
    end
  endtask

  task automatic wait_idle(output bit ok);
    int waited = 0;
    while (clock_request && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    ok = !clock_request;
  endtask

  // first timing of each group, against which its second case is compared
  int group_timing [int];

  task automatic run_case(input string name, input int rate, input int count, input int limit,
                          input int pilots, input int half, input int place, input int rank,
                          input int position, input int bin, input int peak, input int early,
                          input int late, input int group, input int relation, input int found,
                          input int expect_edge, input int expect_bin, input int expect_timing);
    string label;
    int    waited;
    int    timing;
    bit    ok;

    label = $sformatf("%s (%0d cycles a chip, count %0d, position %0d, energies %0d %0d %0d)", name,
                      rate ? 128 : 96, count, position, peak, early, late);
    load_search(half, place, rank, position, bin, peak, early, late);
    wake_count = 8'(count);
    clock_rate = rate[0];
    threshold = 16'(limit);
    pilots_done = 6'(pilots);
    search_half = half[0];
    search_done = 1'b1;
    @(negedge clk);
    search_done = 1'b0;

    waited = 0;
    while (!finish_valid && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!finish_valid) begin
      check(label, 0, "no result");
      return;
    end
    timing = int'(signed'(finish_timing));
    check(label, finish_found == found[0] && finish_edge == expect_edge[0] && finish_bin == 2'(expect_bin)
          && timing == expect_timing,
          $sformatf("found %0d edge %0d bin %0d timing %0d, expected %0d %0d %0d %0d", finish_found,
                    finish_edge, signed'(finish_bin), timing, found, expect_edge, expect_bin, expect_timing));

    if (relation == 0) begin
      group_timing[group] = timing;
    end else if (!group_timing.exists(group)) begin
      check($sformatf("%s: group %0d", label, group), 0, "no first case in the group");
    end else if (relation == 1) begin
      check($sformatf("%s: the same correction as count 0 at 128 cycles a chip", name),
            timing == group_timing[group],
            $sformatf("timing %0d against %0d", timing, group_timing[group]));
    end else begin
      check($sformatf("%s: a correction other than at count 0 at 96 cycles a chip", name),
            timing != group_timing[group],
            $sformatf("timing %0d, the same as at count 0", timing));
    end

    @(negedge clk);
    wait_idle(ok);
    if (!ok) begin
      check($sformatf("%s: back to idle", label), 0, "the unit stays busy");
    end
  endtask

  initial begin
    string path;
    string line;
    string word;
    string name;
    int    file;
    int    fields;
    int    cases;
    int    skipped;
    int    rate, count, limit, pilots, half, place, rank, position, bin, peak, early, late;
    int    group, relation, found, expect_edge, expect_bin, expect_timing;

    for (int entry = 0; entry < 64; entry++) begin
      offset_list[entry] = {7'(entry % 125), 9'(3 * entry)};
    end

    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/clock_rate/drift_cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      check("case file", 0, $sformatf("cannot open %s", path));
    end else begin
      cases = 0;
      skipped = 0;
      while ($fgets(line, file)) begin
        if (line.len() < 5 || line.substr(0, 4) != "case ") begin
          continue;
        end
        fields = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", word, name,
                         rate, count, limit, pilots, half, place, rank, position, bin, peak, early, late,
                         group, relation, found, expect_edge, expect_bin, expect_timing);
        if (fields != 20) begin
          check("case file", 0, $sformatf("%0d fields in '%s'", fields, line));
          continue;
        end
        cases++;
`ifndef TRAMMEL_FAST_GRADE
        if (rate != 0) begin
          skipped++;
          continue;
        end
`endif
        run_case(name, rate, count, limit, pilots, half, place, rank, position, bin, peak, early, late,
                 group, relation, found, expect_edge, expect_bin, expect_timing);
      end
      $fclose(file);
      $display("CASES %0d read, %0d skipped", cases, skipped);
    end
    check("no result was cancelled", cancels == 0, $sformatf("%0d cancels", cancels));

    $display("%0d passed, %0d failed", passed, failed);
    $display("DONE %0d checks", passed + failed);
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("FAIL watchdog: the bench did not finish");
    $fatal(1, "watchdog");
  end

endmodule
