`timescale 1ns/1ps

module trammel_srch_bench (
  output logic        clk,
  output logic        rst_n,
  output logic [95:0] rx_in_data,
  output logic        rx_in_valid,
  input  logic [95:0] rx_out_data,
  input  logic        rx_out_valid,
  input  logic [47:0] fa_data,
  input  logic        fa_valid,
  output logic        fa_ready,
  output logic [31:0] dsp_in_data,
  output logic        dsp_in_valid,
  input  logic        dsp_in_ready,
  input  logic [31:0] dsp_out_data,
  input  logic        dsp_out_valid,
  output logic        dsp_out_ready,
  output logic        slp_wake_req,
  input  logic        slp_wake_ack,
  input  logic        slp_corr_req,
  output logic        slp_corr_ack,
  input  logic [9:0]  slp_corr_timing,
  input  logic [1:0]  slp_corr_bin,
  input  logic        slp_corr_found,
  output logic        scan_en,
  output logic        test_mode,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out
);

  localparam int STORE_WORDS = 1 << 20;
  localparam int CAPTURE_WORDS = 4096;
  localparam int DEADLINE = 22000;
  localparam int REGISTER_LATENCY = 16;
  localparam logic [31:0] LOST_ENTRY = 32'h0000FFFF;

  localparam int REPORT_ABORTED = 1;
  localparam int REPORT_LOSSY = 2;
  localparam int REPORT_MUST_LOSE = 4;
  localparam int REPORT_FOUND_FREE = 8;
  localparam int REPORT_TABLES_FREE = 16;
  localparam int REPORT_ABORT_FREE = 32;

  real period;
  logic running = 1'b1;
  logic finished = 1'b0;
  string test_name;
  string cases_dir;
  int script;
  logic verbose;
  int max_errors;
  longint edge_count;
  longint limit_edges;
  int errors;
  int drift_max;
  longint last_drift;

  logic [23:0] store [0:STORE_WORDS-1];

  // clock
  initial begin
    clk = 1'b0;
    period = 8.477;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.477;
    while (running)
      #(period / 2.0) clk = ~clk;
  end

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= max_errors) begin
      $display("FIGURE drift_cycles %0d", drift_max);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  // sampled port history, taken half a cycle after each edge
  logic        in_rst, in_rst_1, in_rst_2;
  logic        in_req;
  logic        in_cack;
  logic [95:0] in_rx_data;
  logic        in_rx_valid;
  logic        in_fa_ready;
  logic [31:0] in_dsp_data;
  logic        in_dsp_valid;
  logic        in_out_ready;

  logic [95:0] prev_rx_data;
  logic        prev_rx_valid;
  logic        prev_fa_valid;
  logic [47:0] prev_fa_data;
  logic        prev_out_valid;
  logic [31:0] prev_out_data;
  logic        prev_in_ready;
  logic        prev_corr_req;
  logic [9:0]  prev_timing;
  logic [1:0]  prev_bin;
  logic        prev_found;
  logic        prev_active;

  // synchronizer models
  logic wake_sync1, wake_sync2, ack_model;
  logic corr_sync1, corr_sync2;
  int   wake_accepts;
  longint ack_rise_edge;
  logic wake_ack_seen;

  // capture stream
  localparam int CAPTURE_IDLE = 0;
  localparam int CAPTURE_WAIT_ACK = 1;
  localparam int CAPTURE_STREAM = 2;
  int     capture_state;
  int     capture_base;
  int     capture_count;
  int     capture_rate;
  int     capture_next;
  longint capture_earliest;
  logic   capture_presented;
  longint capture_end_edge;
  int     captures_done;
  int     rx_mode;

  // DSP input driver
  logic [31:0] dsp_queue_word [$];
  int          dsp_queue_gap [$];
  logic        dsp_queue_first [$];
  logic        dsp_driving;
  int          dsp_pause;
  int          dsp_wait_cycles;
  int          packet_type;
  logic        packet_held;
  longint      packet_header_edge;
  int          replies_outstanding;
  longint      reply_done_edge;

  // expectations
  logic [31:0] reply_address [$];
  logic [31:0] reply_value [$];
  logic [31:0] report_words [$];
  int          report_modes [$];
  logic [47:0] finger_words [$];
  int          finger_tags [$];
  int          corr_found [$];
  int          corr_bin [$];
  int          corr_timing [$];
  int          corr_timed [$];

  // DSP output parser
  int          out_remaining;
  int          out_kind;
  int          out_index;
  int          out_mode;
  int          out_pilots;
  int          out_expected_pilots;
  logic        out_lost;
  logic [31:0] out_expected [0:128];
  logic [31:0] out_reply_value;

  // sleep controller
  int   corr_ack_mode;
  int   corr_ack_delay;
  int   corr_ack_count;
  int   req_drop_in;
  logic req_action_raise;
  logic req_action_drop;
  logic cack_action_raise;
  logic cack_action_drop;
  logic glitch_action;
  logic rst_action_assert;
  logic rst_action_release;
  int   fa_ready_mode;
  int   out_ready_mode;

  function automatic logic [95:0] capture_word(input int index);
    logic [95:0] word;
    logic [23:0] pair;
    word = '0;
    for (int j = 0; j < 4; j++) begin
      pair = store[(capture_base + 4 * index + j) % STORE_WORDS];
      word[12 * j +: 12] = pair[11:0];
      word[48 + 12 * j +: 12] = pair[23:12];
    end
    return word;
  endfunction

  function automatic logic [95:0] random_word();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic ready_pattern(input int mode);
    if (mode == 0)
      return 1'b0;
    if (mode == 1)
      return 1'b1;
    if (mode == 3)
      return ($urandom() % 4) == 0;
    return ($urandom() % 3) != 0;
  endfunction

  task automatic flush_for_reset();
    reply_address.delete();
    reply_value.delete();
    report_words.delete();
    report_modes.delete();
    finger_words.delete();
    finger_tags.delete();
    corr_found.delete();
    corr_bin.delete();
    corr_timing.delete();
    corr_timed.delete();
    dsp_queue_word.delete();
    dsp_queue_gap.delete();
    dsp_queue_first.delete();
    dsp_driving = 1'b0;
    packet_type = 0;
    replies_outstanding = 0;
    out_remaining = 0;
    capture_state = CAPTURE_IDLE;
  endtask

  // output packet checks

  task automatic out_word(input logic [31:0] word);
    if (out_remaining == 0) begin
      if (word[31:24] != 8'hA5) begin
        fail($sformatf("dsp_out header %08h has no marker", word));
      end else if (word[23:20] == 4'd9) begin
        if (reply_address.size() == 0) begin
          fail($sformatf("unexpected register reply %08h", word));
          out_kind = 0;
        end else begin
          if (word != {8'hA5, 4'd9, 12'd0, reply_address[0][7:0]})
            fail($sformatf("reply header %08h, expected address %02h", word, reply_address[0][7:0]));
          out_reply_value = reply_value[0];
          reply_address.pop_front();
          reply_value.pop_front();
          out_kind = 9;
        end
        out_remaining = 1;
      end else if (word[23:20] == 4'd8) begin
        out_remaining = 128;
        out_index = 0;
        out_lost = 1'b0;
        if (report_modes.size() == 0) begin
          fail($sformatf("unexpected search report %08h", word));
          out_kind = 0;
        end else begin
          out_kind = 8;
          out_mode = report_modes.pop_front();
          for (int i = 0; i < 129; i++)
            out_expected[i] = report_words.pop_front();
          out_expected_pilots = out_expected[0][11:6];
          out_pilots = word[11:6];
          check_report_header(word);
        end
      end else begin
        fail($sformatf("dsp_out header %08h of unknown type", word));
      end
    end else begin
      out_remaining--;
      if (out_kind == 9) begin
        if (word != out_reply_value)
          fail($sformatf("register reply %08h, expected %08h", word, out_reply_value));
        replies_outstanding--;
        reply_done_edge = edge_count;
      end else if (out_kind == 8) begin
        check_report_entry(word);
        out_index++;
        if (out_remaining == 0 && (out_mode & REPORT_MUST_LOSE) != 0 && !out_lost)
          fail($sformatf("report %0d was overtaken but carries no lost entry", out_expected[0][19:12]));
      end
    end
  endtask

  task automatic check_report_header(input logic [31:0] word);
    logic [31:0] mask;
    mask = 32'hFFFFFFFF;
    // a wake near the end of the search may abort it or cancel its result
    if ((out_mode & REPORT_ABORT_FREE) != 0 && word[5]) begin
      mask[11:5] = 7'd0;
      if (out_pilots > out_expected_pilots)
        fail($sformatf("aborted report says %0d pilots of %0d", out_pilots, out_expected_pilots));
    end else if ((out_mode & REPORT_ABORTED) != 0) begin
      mask[11:6] = 6'd0;
      if (out_pilots >= out_expected_pilots && out_expected_pilots != 0)
        fail($sformatf("aborted report says %0d pilots of %0d", out_pilots, out_expected_pilots));
    end else begin
      out_pilots = out_expected_pilots;
    end
    if ((out_mode & REPORT_FOUND_FREE) != 0)
      mask[3] = 1'b0;
    if ((out_mode & REPORT_TABLES_FREE) != 0)
      mask[4] = 1'b0;
    if ((word & mask) != (out_expected[0] & mask))
      fail($sformatf("report header %08h, expected %08h", word, out_expected[0]));
  endtask

  task automatic check_report_entry(input logic [31:0] word);
    logic [31:0] expected;
    expected = out_expected[out_index + 1];
    if ((out_index / 4) >= out_pilots)
      expected = 32'd0;
    if ((out_mode & REPORT_LOSSY) != 0 && (out_lost || word == LOST_ENTRY)) begin
      if (word != LOST_ENTRY)
        fail($sformatf("report %0d entry %0d is %08h after a lost entry", out_expected[0][19:12], out_index, word));
      out_lost = 1'b1;
    end else if (word != expected) begin
      fail($sformatf("report %0d entry %0d is %08h, expected %08h", out_expected[0][19:12], out_index, word, expected));
    end
  endtask

  // monitor, half a cycle after each edge

  task automatic monitor();
    logic active;
    logic accept;
    logic transfer_out;
    logic transfer_fa;
    logic transfer_in;
    logic corr_synced;
    int   keep;

    in_rst_2 = in_rst_1;
    in_rst_1 = in_rst;
    in_rst = rst_n;
    in_req = slp_wake_req;
    in_cack = slp_corr_ack;
    in_rx_data = rx_in_data;
    in_rx_valid = rx_in_valid;
    in_fa_ready = fa_ready;
    in_dsp_data = dsp_in_data;
    in_dsp_valid = dsp_in_valid;
    in_out_ready = dsp_out_ready;
    active = !(in_rst && in_rst_1 && in_rst_2);

    if (edge_count > limit_edges) begin
      errors = max_errors - 1;
      fail("watchdog: run past its cycle limit");
    end

    // idle outputs in reset
    if (active) begin
      if (dsp_in_ready || dsp_out_valid || fa_valid || rx_out_valid || slp_wake_ack || slp_corr_req)
        fail($sformatf("port not idle in reset: ready %b out %b fa %b rx %b ack %b corr %b",
                       dsp_in_ready, dsp_out_valid, fa_valid, rx_out_valid, slp_wake_ack, slp_corr_req));
      if (!in_rst)
        flush_for_reset();
    end

    // pass-through
    if (!active && !prev_active) begin
      if (rx_out_valid !== prev_rx_valid || rx_out_data !== prev_rx_data)
        fail($sformatf("rx_out %b/%h, expected %b/%h", rx_out_valid, rx_out_data, prev_rx_valid, prev_rx_data));
    end
    prev_rx_valid = in_rx_valid;
    prev_rx_data = in_rx_data;

    // wake synchronizer and acknowledge
    corr_synced = corr_sync2;
    if (active) begin
      wake_sync1 = 1'b0;
      wake_sync2 = 1'b0;
      corr_sync1 = 1'b0;
      corr_sync2 = 1'b0;
      accept = 1'b0;
      ack_model = 1'b0;
    end else begin
      accept = wake_sync2 && !ack_model;
      ack_model = wake_sync2;
      wake_sync2 = wake_sync1;
      wake_sync1 = in_req;
      corr_sync2 = corr_sync1;
      corr_sync1 = in_cack;
    end
    if (slp_wake_ack !== ack_model)
      fail($sformatf("slp_wake_ack %b, expected %b", slp_wake_ack, ack_model));
    wake_ack_seen = slp_wake_ack;

    // transfers on this edge
    transfer_out = prev_out_valid && in_out_ready && !active;
    transfer_fa = prev_fa_valid && in_fa_ready && !active;
    transfer_in = prev_in_ready && in_dsp_valid && !active;

    // valid/ready stability
    if (!active && prev_out_valid && !in_out_ready && (!dsp_out_valid || dsp_out_data !== prev_out_data))
      fail($sformatf("dsp_out word %08h withdrawn or changed before it was taken", prev_out_data));
    if (!active && prev_fa_valid && !in_fa_ready && (!fa_valid || fa_data !== prev_fa_data))
      fail($sformatf("fa word %012h withdrawn or changed before it was taken", prev_fa_data));

    if (verbose && transfer_out)
      $display("edge %0d: dsp_out %08h", edge_count, prev_out_data);
    if (verbose && transfer_in)
      $display("edge %0d: dsp_in %08h", edge_count, in_dsp_data);
    if (verbose && transfer_fa)
      $display("edge %0d: fa %012h", edge_count, prev_fa_data);
    if (transfer_out)
      out_word(prev_out_data);

    if (transfer_fa) begin
      if (finger_words.size() == 0) begin
        fail($sformatf("unexpected finger word %012h", prev_fa_data));
      end else begin
        if (prev_fa_data != finger_words[0])
          fail($sformatf("finger word %012h, expected %012h", prev_fa_data, finger_words[0]));
        finger_words.pop_front();
        finger_tags.pop_front();
      end
    end

    // result handshake
    if (!active && prev_corr_req) begin
      if (corr_synced || accept) begin
        if (slp_corr_req)
          fail("slp_corr_req stayed high after the acknowledge or a wake");
      end else if (!slp_corr_req) begin
        fail("slp_corr_req fell without acknowledge or wake");
      end
      if (slp_corr_req && (slp_corr_timing !== prev_timing || slp_corr_bin !== prev_bin || slp_corr_found !== prev_found))
        fail("slp_corr result changed while slp_corr_req was high");
      if (accept && (slp_corr_found || slp_corr_timing != 0 || slp_corr_bin != 0))
        fail("wake did not clear the presented result");
    end else if (!active && slp_corr_req) begin
      if (corr_synced)
        fail("slp_corr_req rose while the synchronized acknowledge was high");
      if (corr_found.size() == 0) begin
        fail($sformatf("unexpected result: found %b bin %0d timing %0d", slp_corr_found, slp_corr_bin, slp_corr_timing));
      end else begin
        if (slp_corr_found !== corr_found[0][0] || slp_corr_bin !== corr_bin[0][1:0] || slp_corr_timing !== corr_timing[0][9:0])
          fail($sformatf("result found %b bin %0d timing %03h, expected %b %0d %03h",
                         slp_corr_found, slp_corr_bin, slp_corr_timing,
                         corr_found[0][0], corr_bin[0][1:0], corr_timing[0][9:0]));
        last_drift = edge_count - capture_end_edge;
        $display("result at edge %0d: %0d cycles after capture end", edge_count, last_drift);
        if (corr_timed[0] != 0) begin
          if (last_drift > DEADLINE)
            fail($sformatf("drift deadline missed: %0d cycles", last_drift));
          if (last_drift > drift_max)
            drift_max = last_drift;
        end
        corr_found.pop_front();
        corr_bin.pop_front();
        corr_timing.pop_front();
        corr_timed.pop_front();
      end
      corr_ack_count = 0;
    end

    // a wake drops unpresented fingers and must find no result pending
    if (accept) begin
      wake_accepts++;
      ack_rise_edge = edge_count;
      if (corr_found.size() != 0) begin
        fail("wake accepted while an expected result was never raised");
        corr_found.delete();
        corr_bin.delete();
        corr_timing.delete();
        corr_timed.delete();
      end
      keep = (fa_valid && finger_words.size() != 0) ? 1 : 0;
      while (finger_words.size() > keep) begin
        void'(finger_words.pop_back());
        void'(finger_tags.pop_back());
      end
      if (capture_state == CAPTURE_WAIT_ACK) begin
        capture_state = CAPTURE_STREAM;
        if (capture_count == 0) begin
          if (!in_rx_valid || in_rx_data !== capture_word(0))
            fail("bench: first capture word not on the bus at the wake");
          capture_next = 1;
          capture_earliest = edge_count + 1;
        end else begin
          capture_next = 0;
          capture_earliest = edge_count + capture_count;
        end
      end
    end

    // capture words sampled on this edge
    if (capture_state == CAPTURE_STREAM && capture_presented && in_rx_valid && !accept) begin
      if (capture_next == CAPTURE_WORDS - 1) begin
        capture_end_edge = edge_count;
        capture_state = CAPTURE_IDLE;
        captures_done++;
      end
      capture_next++;
      case (capture_rate)
        0: capture_earliest = edge_count + 48;
        1: capture_earliest = edge_count + 1;
        default: capture_earliest = edge_count + 1 + ($urandom() % 3);
      endcase
    end

    // DSP input words taken on this edge
    if (dsp_driving && !transfer_in && !active)
      dsp_wait_cycles++;
    if (transfer_in) begin
      if (!dsp_driving)
        fail("bench: dsp word taken while none was driven");
      dsp_in_taken(in_dsp_data);
    end
    if (prev_in_ready && !in_dsp_valid)
      dsp_pause++;

    prev_fa_valid = fa_valid;
    prev_fa_data = fa_data;
    prev_out_valid = dsp_out_valid;
    prev_out_data = dsp_out_data;
    prev_in_ready = dsp_in_ready;
    prev_corr_req = slp_corr_req;
    prev_timing = slp_corr_timing;
    prev_bin = slp_corr_bin;
    prev_found = slp_corr_found;
    prev_active = active;
  endtask

  task automatic dsp_in_taken(input logic [31:0] word);
    logic first;
    first = dsp_queue_first[0];
    if (replies_outstanding > 1)
      fail("dsp word taken while a register read waits for the previous reply");
    if (first) begin
      packet_type = (word[31:24] == 8'hA5) ? int'(word[23:20]) : 0;
      packet_header_edge = edge_count;
      packet_held = capture_state != CAPTURE_IDLE;
      if (packet_type == 2 && word[19:8] == 12'h000)
        replies_outstanding++;
    end else if (packet_type == 3 || packet_type == 4) begin
      if (packet_held && (capture_state != CAPTURE_IDLE || edge_count < capture_end_edge + 64))
        fail("table word taken while the packet is held");
      if (!packet_held && capture_end_edge > packet_header_edge
          && edge_count > capture_end_edge + 8 && edge_count < capture_end_edge + 64)
        fail("table word taken during the search after capture end");
    end
    dsp_queue_word.pop_front();
    dsp_queue_gap.pop_front();
    dsp_queue_first.pop_front();
    dsp_driving = 1'b0;
    dsp_pause = 0;
    dsp_wait_cycles = 0;
  endtask

  // drivers, after the monitor

  task automatic drive();
    logic   next_valid;
    logic   register_word;
    logic   apply_async;
    real    offset;

    // DSP input
    if (!dsp_driving && dsp_queue_word.size() != 0 && dsp_pause >= dsp_queue_gap[0]) begin
      dsp_driving = 1'b1;
      dsp_wait_cycles = 0;
    end
    dsp_in_valid <= dsp_driving;
    if (dsp_driving)
      dsp_in_data <= dsp_queue_word[0];
    else
      dsp_in_data <= $urandom();
    if (replies_outstanding > 1)
      dsp_wait_cycles = 0;
    if (dsp_driving && in_rst) begin
      register_word = dsp_queue_first[0] || packet_type == 1;
      if (register_word && replies_outstanding < 2 && dsp_wait_cycles > REGISTER_LATENCY) begin
        fail($sformatf("dsp word %08h not taken within %0d cycles (%0d replies outstanding)", dsp_queue_word[0], REGISTER_LATENCY, replies_outstanding));
        dsp_wait_cycles = 0;
      end
    end

    // ready inputs
    fa_ready <= ready_pattern(fa_ready_mode);
    dsp_out_ready <= ready_pattern(out_ready_mode);

    // sample bus
    next_valid = 1'b0;
    capture_presented = 1'b0;
    if (capture_state == CAPTURE_WAIT_ACK && capture_count == 0) begin
      rx_in_valid <= 1'b1;
      rx_in_data <= capture_word(0);
    end else if (capture_state == CAPTURE_WAIT_ACK) begin
      rx_in_valid <= 1'b0;
      if (rx_mode == 3)
        rx_in_data <= random_word();
    end else if (capture_state == CAPTURE_STREAM) begin
      if (edge_count + 1 >= capture_earliest) begin
        rx_in_valid <= 1'b1;
        rx_in_data <= capture_word(capture_next);
        capture_presented = 1'b1;
      end else begin
        rx_in_valid <= 1'b0;
        if (capture_rate == 3)
          rx_in_data <= random_word();
      end
    end else begin
      case (rx_mode)
        0: next_valid = (edge_count % 48) == 17;
        1: next_valid = 1'b1;
        default: next_valid = ($urandom() % 2) == 0;
      endcase
      rx_in_valid <= next_valid;
      if (next_valid || rx_mode == 3)
        rx_in_data <= random_word();
    end

    // sleep controller
    if (req_drop_in > 0) begin
      req_drop_in--;
      if (req_drop_in == 0)
        req_action_drop = 1'b1;
    end
    if (corr_ack_mode != 0 && slp_corr_req && !slp_corr_ack && !cack_action_raise) begin
      corr_ack_count++;
      if (corr_ack_count >= corr_ack_delay)
        cack_action_raise = 1'b1;
    end
    if (corr_ack_mode == 1 && !slp_corr_req && slp_corr_ack && ($urandom() % 3) == 0)
      cack_action_drop = 1'b1;

    // asynchronous inputs change at an arbitrary point of the cycle
    apply_async = req_action_raise || req_action_drop || cack_action_raise || cack_action_drop
                  || glitch_action || rst_action_assert || rst_action_release;
    if (apply_async) begin
      offset = period * (0.02 + 0.3 * real'($urandom() % 1000) / 1000.0);
      #(offset);
      if (glitch_action) begin
        slp_wake_req = 1'b1;
        #(period * 0.02);
        slp_wake_req = 1'b0;
        glitch_action = 1'b0;
      end
      if (req_action_raise)
        slp_wake_req = 1'b1;
      if (req_action_drop)
        slp_wake_req = 1'b0;
      if (cack_action_raise)
        slp_corr_ack = 1'b1;
      if (cack_action_drop)
        slp_corr_ack = 1'b0;
      if (rst_action_assert)
        rst_n = 1'b0;
      if (rst_action_release)
        rst_n = 1'b1;
      req_action_raise = 1'b0;
      req_action_drop = 1'b0;
      cack_action_raise = 1'b0;
      cack_action_drop = 1'b0;
      rst_action_assert = 1'b0;
      rst_action_release = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    #(period * 0.5);
    monitor();
    #(period * 0.1);
    drive();
  end

  // director

  task automatic next_cycle();
    @(posedge clk);
    #(period * 0.05);
  endtask

  task automatic wait_for(input string what, input longint cycles, ref logic done);
    longint start;
    start = edge_count;
    while (!done) begin
      if (edge_count - start > cycles) begin
        fail($sformatf("timeout waiting for %s", what));
        return;
      end
      next_cycle();
    end
  endtask

  function automatic logic everything_done();
    return dsp_queue_word.size() == 0 && reply_address.size() == 0 && report_modes.size() == 0
           && finger_words.size() == 0 && corr_found.size() == 0 && capture_state == CAPTURE_IDLE
           && out_remaining == 0 && !dsp_driving;
  endfunction

  task automatic do_wake(input int count, input int base, input int rate, input int style);
    longint start;
    int     accepts;
    start = edge_count;
    while (wake_ack_seen || slp_wake_req) begin
      if (edge_count - start > 1000) begin
        fail("wake handshake did not return to idle");
        return;
      end
      next_cycle();
    end
    capture_base = base;
    capture_count = count;
    capture_rate = rate;
    capture_state = CAPTURE_WAIT_ACK;
    accepts = wake_accepts;
    req_action_raise = 1'b1;
    if (style == 1)
      req_drop_in = 2;
    next_cycle();
    start = edge_count;
    while (wake_accepts == accepts) begin
      if (edge_count - start > 20) begin
        fail("wake request not acknowledged");
        capture_state = CAPTURE_IDLE;
        return;
      end
      next_cycle();
    end
    if (style == 0)
      req_drop_in = 1 + $urandom() % 6;
    else if (style == 2)
      req_action_drop = 1'b1;
  endtask

  task automatic do_reset(input int cycles);
    rst_action_assert = 1'b1;
    repeat (cycles) next_cycle();
    rst_action_release = 1'b1;
    next_cycle();
  endtask

  task automatic run_script();
    string  command;
    string  file;
    string  line;
    int     code;
    int     a, b, c, d;
    int     count;
    logic [47:0] word;
    logic   done;
    logic   ready_flag;

    forever begin
      code = $fscanf(script, "%s", command);
      if (code != 1) begin
        fail("script ended without 'end'");
        return;
      end
      if (command.substr(0, 0) == "#") begin
        code = $fgets(line, script);
        continue;
      end
      if (!command.substr(0, 6).compare("expect_") == 0)
        $display("edge %0d: %s", edge_count, command);
      case (command)
        "samples": begin
          code = $fscanf(script, "%s %d", file, a);
          $readmemh({cases_dir, "/", file}, store, a);
        end
        "limit": code = $fscanf(script, "%d", limit_edges);
        "rx": code = $fscanf(script, "%d", rx_mode);
        "idle": begin
          code = $fscanf(script, "%d", a);
          repeat (a) next_cycle();
        end
        "wake": begin
          code = $fscanf(script, "%d %d %d %d", a, b, c, d);
          do_wake(a, b, c, d);
        end
        "wake_late": begin
          code = $fscanf(script, "%d %d %d %d", a, b, c, d);
          while (edge_count + 3 < capture_end_edge + last_drift - a)
            next_cycle();
          do_wake(b, c, d, 0);
        end
        "glitch": begin
          glitch_action = 1'b1;
          next_cycle();
        end
        "wait_capture": begin
          done = 1'b0;
          while (!done) begin
            done = capture_state == CAPTURE_IDLE;
            if (!done)
              next_cycle();
          end
        end
        "dsp": begin
          code = $fscanf(script, "%d %d", a, count);
          for (int i = 0; i < count; i++) begin
            code = $fscanf(script, "%h", word);
            dsp_queue_word.push_back(word[31:0]);
            dsp_queue_gap.push_back(a);
            dsp_queue_first.push_back(i == 0);
          end
        end
        "dsp_wait": begin
          a = 0;
          while ((dsp_queue_word.size() != 0 || dsp_driving) && a < 400000) begin
            next_cycle();
            a++;
          end
          if (a >= 400000)
            fail("timeout waiting for the DSP packets to be taken");
        end
        "expect_reply": begin
          code = $fscanf(script, "%h %h", a, b);
          reply_address.push_back(a);
          reply_value.push_back(b);
        end
        "expect_corr": begin
          code = $fscanf(script, "%d %d %h %d", a, b, c, d);
          corr_found.push_back(a);
          corr_bin.push_back(b);
          corr_timing.push_back(c);
          corr_timed.push_back(d);
        end
        "expect_fa": begin
          code = $fscanf(script, "%d", count);
          for (int i = 0; i < count; i++) begin
            code = $fscanf(script, "%h", word);
            finger_words.push_back(word);
            finger_tags.push_back(wake_accepts);
          end
        end
        "expect_report": begin
          code = $fscanf(script, "%d", a);
          report_modes.push_back(a);
          for (int i = 0; i < 129; i++) begin
            code = $fscanf(script, "%h", word);
            report_words.push_back(word[31:0]);
          end
        end
        "wait_corr": begin
          a = 0;
          while (corr_found.size() != 0 && a < 100000) begin
            next_cycle();
            a++;
          end
          if (a >= 100000)
            fail("timeout waiting for slp_corr_req");
        end
        "wait_idle": begin
          a = 0;
          while (!everything_done() && a < 400000) begin
            next_cycle();
            a++;
          end
          if (a >= 400000)
            fail($sformatf("timeout waiting for idle: %0d replies, %0d reports, %0d fingers, %0d results pending",
                           reply_address.size(), report_modes.size(), finger_words.size(), corr_found.size()));
          repeat (20) next_cycle();
        end
        "reset": begin
          code = $fscanf(script, "%d", a);
          do_reset(a);
        end
        "sleep_reset": begin
          req_action_drop = 1'b1;
          cack_action_drop = 1'b1;
          req_drop_in = 0;
          next_cycle();
        end
        "corr_ack": code = $fscanf(script, "%d %d", corr_ack_mode, corr_ack_delay);
        "fa_ready": code = $fscanf(script, "%d", fa_ready_mode);
        "out_ready": code = $fscanf(script, "%d", out_ready_mode);
        "test_mode": begin
          code = $fscanf(script, "%d", a);
          test_mode = a[0];
        end
        "end": return;
        default: begin
          fail({"unknown script command ", command});
          return;
        end
      endcase
    end
  endtask

  initial begin
    rst_n = 1'b0;
    rx_in_data = '0;
    rx_in_valid = 1'b0;
    fa_ready = 1'b1;
    dsp_in_data = '0;
    dsp_in_valid = 1'b0;
    dsp_out_ready = 1'b1;
    slp_wake_req = 1'b0;
    slp_corr_ack = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    edge_count = 0;
    limit_edges = 3000000;
    errors = 0;
    drift_max = 0;
    last_drift = 0;
    in_rst = 1'b0;
    in_rst_1 = 1'b0;
    in_rst_2 = 1'b0;
    prev_active = 1'b1;
    prev_rx_valid = 1'b0;
    prev_rx_data = '0;
    prev_fa_valid = 1'b0;
    prev_fa_data = '0;
    prev_out_valid = 1'b0;
    prev_out_data = '0;
    prev_in_ready = 1'b0;
    prev_corr_req = 1'b0;
    prev_timing = '0;
    prev_bin = '0;
    prev_found = 1'b0;
    wake_sync1 = 1'b0;
    wake_sync2 = 1'b0;
    ack_model = 1'b0;
    corr_sync1 = 1'b0;
    corr_sync2 = 1'b0;
    wake_accepts = 0;
    ack_rise_edge = 0;
    wake_ack_seen = 1'b0;
    capture_state = CAPTURE_IDLE;
    capture_base = 0;
    capture_count = 0;
    capture_rate = 1;
    capture_next = 0;
    capture_earliest = 0;
    capture_presented = 1'b0;
    capture_end_edge = -100000;
    captures_done = 0;
    rx_mode = 1;
    dsp_driving = 1'b0;
    dsp_pause = 0;
    dsp_wait_cycles = 0;
    packet_type = 0;
    packet_held = 1'b0;
    packet_header_edge = 0;
    replies_outstanding = 0;
    reply_done_edge = -1;
    out_remaining = 0;
    out_kind = 0;
    out_index = 0;
    out_mode = 0;
    out_pilots = 0;
    out_expected_pilots = 0;
    out_lost = 1'b0;
    out_reply_value = '0;
    corr_ack_mode = 1;
    corr_ack_delay = 40;
    corr_ack_count = 0;
    req_drop_in = 0;
    req_action_raise = 1'b0;
    req_action_drop = 1'b0;
    cack_action_raise = 1'b0;
    cack_action_drop = 1'b0;
    glitch_action = 1'b0;
    rst_action_assert = 1'b0;
    rst_action_release = 1'b0;
    fa_ready_mode = 1;
    out_ready_mode = 1;
    for (int i = 0; i < STORE_WORDS; i++)
      store[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
      wait (1'b0);
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    script = $fopen({cases_dir, "/", test_name, ".txt"}, "r");
    if (script == 0) begin
      $display("cannot open %s/%s.txt", cases_dir, test_name);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
      wait (1'b0);
    end

    // power-up reset, released at an arbitrary phase
    repeat (10) next_cycle();
    rst_action_release = 1'b1;
    repeat (4) next_cycle();

    run_script();

    if (!everything_done())
      fail("run ended with expectations pending");
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE drift_cycles %0d", drift_max);
      if (errors != 0) begin
        $display("BENCH FAIL");
        $finish;
      end else begin
        // stop the clock rather than call $finish, so that BENCH PASS is the last line
        $display("BENCH PASS");
        running = 1'b0;
      end
    end
  end

endmodule
