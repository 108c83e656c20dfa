module dsp_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_table_n,
  input  logic        scan_en,

  input  logic [31:0] dsp_in_data,
  input  logic        dsp_in_valid,
  output logic        dsp_in_ready,
  output logic [31:0] dsp_out_data,
  output logic        dsp_out_valid,
  input  logic        dsp_out_ready,

  input  logic        wake_accept,
  input  logic        capture_active,
  input  logic        capture_end,
  input  logic        search_start,
  input  logic        search_done,
  input  logic        search_abort,
  input  logic        search_half,
  input  logic [5:0]  pilots_done,
  input  logic [7:0]  wake_count,

  input  logic        finish_valid,
  input  logic        finish_found,
  input  logic        finish_edge,
  input  logic [9:0]  finish_timing,
  input  logic [1:0]  finish_bin,
  input  logic        drift_cancel,

  input  logic        peak_wr_en,
  input  logic        peak_wr_half,
  output logic        report_rd_req,
  output logic [7:0]  report_rd_addr,
  input  logic        report_rd_gnt,
  input  logic [31:0] peak_rd_data,

  output logic        table_wr_req,
  output logic        table_wr_pn,
  output logic [8:0]  table_wr_addr,
  output logic [63:0] table_wr_data,
  input  logic        table_wr_gnt,

  output logic [7:0]  cfg_phase_step,
  output logic [4:0]  cfg_energy_shift,
  output logic [15:0] search_threshold,
`ifdef TRAMMEL_FAST_GRADE
  output logic [1:0]  search_finger_limit,
  output logic        search_clock_rate
`else
  output logic [1:0]  search_finger_limit
`endif
);

  localparam logic [7:0]  MARKER = 8'hA5;
  localparam logic [31:0] ID_VALUE = 32'h54524D01;
  localparam logic [31:0] LOST_ENTRY = 32'h0000FFFF;

  typedef enum logic [2:0] {
    RX_HEADER,
    RX_REG_DATA,
    RX_TABLE,
    RX_HOLD,
    RX_READ_WAIT
  } rx_state_t;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_REPLY_HEADER,
    TX_REPLY_VALUE,
    TX_REPORT_HEADER,
    TX_REPORT_ENTRY
  } tx_state_t;

  // registers
  logic [15:0] threshold;
  logic [1:0]  finger_limit;
`ifdef TRAMMEL_FAST_GRADE
  logic        clock_rate;
`endif
  logic [15:0] packet_timeout;
  logic [7:0]  search_number;
  logic [7:0]  lost_reports;
  logic [7:0]  bad_packets;
  logic [7:0]  truncated_packets;
  logic [21:0] result;
  logic [1:0]  activity;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic        busy_now;

  // receive
  rx_state_t   rx_state;
  rx_state_t   rx_state_next;
  logic        take;
  logic        in_valid;
  logic [31:0] in_data;
  logic        consume;
  logic        frozen;
  logic        frozen_next;
  logic [7:0]  reg_addr;
  logic        table_pn;
  logic [8:0]  table_addr;
  logic [8:0]  table_left;
  logic        second_word;
  logic [31:0] low_word;
  logic        wr_pending;
  logic [15:0] idle_left;
  logic        idle_zero;
  logic        packet_open;
  logic        idle_cycle;
  logic        truncate;
  logic        tables_open;

  logic        header_marker_ok;
  logic [3:0]  header_type;
  logic        header_register_ok;
  logic        header_offsets_ok;
  logic        header_pn_ok;
  logic        header_bad;
  logic        entry_complete;

  logic        reg_write;
  logic        status_clear;
  logic        bad_increment;
  logic        truncate_increment;
  logic [1:0]  lost_increment;

  // reply slot
  logic        reply_busy;
  logic        reply_started;
  logic        reply_new;
  logic [7:0]  reply_addr;
  logic [31:0] reply_value;
  logic        reply_done;
  logic        reply_first;
  logic [7:0]  read_addr;

  // reports
  logic        report_event;
  logic        report_found;
  logic        wait_valid;
  logic [7:0]  wait_number;
  logic [5:0]  wait_pilots;
  logic        wait_aborted;
  logic        wait_tables;
  logic        wait_found;
  logic        wait_half;
  logic        wait_seen_start;
  logic        start_report;
  logic        start_reply;
  logic [7:0]  report_number;
  logic [5:0]  report_pilots;
  logic        report_aborted;
  logic        report_tables;
  logic        report_found_flag;
  logic        report_half;
  logic        report_seen_start;
  logic        report_lost;
  logic [7:0]  entry;
  logic        overwrite;
  logic        lost_now;
  logic        entry_from_memory;

  // send queue
  tx_state_t   tx_state;
  logic [3:0][31:0] slot_data;
  logic [3:0]  slot_full;
  logic [3:0]  slot_reply_end;
  logic [1:0]  alloc_pointer;
  logic [1:0]  pop_pointer;
  logic [2:0]  alloc_count;
  logic        can_alloc;
  logic        push;
  logic [31:0] push_word;
  logic        push_reply_end;
  logic        read_issue;
  logic        alloc;
  logic        pop;
  logic        out_load;
  logic        out_reply_end;
  logic        read1_valid;
  logic [1:0]  read1_slot;
  logic        read2_valid;
  logic [1:0]  read2_slot;

  // activity
  always_comb begin
    phase_next = phase;
    if (search_abort || finish_valid || drift_cancel) begin
      phase_next = 2'd0;
    end else if (search_done) begin
      phase_next = 2'd3;
    end else if (search_start) begin
      phase_next = 2'd2;
    end
  end

  assign busy_now = capture_active | search_start | (phase != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      activity <= 2'd0;
    end else begin
      phase <= phase_next;
      activity <= capture_active ? 2'd1 : phase_next;
    end
  end

  // input register
  assign take = dsp_in_valid & dsp_in_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      in_data <= dsp_in_data;
    end
  end

  // header decode
  assign header_marker_ok = in_data[31:24] == MARKER;
  assign header_type = in_data[23:20];
  assign header_register_ok = in_data[19:8] == 12'd0;
  assign header_offsets_ok = (in_data[19:12] == 8'd0) & ({1'b0, in_data[5:0]} + {1'b0, in_data[11:6]} <= 7'd63);
  assign header_pn_ok = (in_data[19:18] == 2'd0) & ({1'b0, in_data[8:0]} + {1'b0, in_data[17:9]} <= 10'd511);

  always_comb begin
    header_bad = 1'b1;
    if (header_marker_ok) begin
      case (header_type)
        4'd1: header_bad = ~header_register_ok;
        4'd2: header_bad = ~header_register_ok;
        4'd3: header_bad = ~header_offsets_ok;
        4'd4: header_bad = ~header_pn_ok;
        default: header_bad = 1'b1;
      endcase
    end
  end

  assign entry_complete = table_pn | second_word;

  // receive sequence
  assign idle_cycle = packet_open & dsp_in_ready & ~dsp_in_valid;
  assign truncate = idle_cycle & idle_zero;
  assign packet_open = (rx_state == RX_REG_DATA) | (rx_state == RX_TABLE);

  always_comb begin
    rx_state_next = rx_state;
    consume = 1'b0;
    reg_write = 1'b0;
    reply_new = 1'b0;
    read_addr = in_data[7:0];
    bad_increment = 1'b0;
    truncate_increment = 1'b0;
    case (rx_state)
      RX_HEADER: begin
        if (in_valid) begin
          consume = 1'b1;
          if (header_bad) begin
            bad_increment = 1'b1;
          end else begin
            case (header_type)
              4'd1: rx_state_next = RX_REG_DATA;
              4'd2: begin
                if (reply_busy) begin
                  rx_state_next = RX_READ_WAIT;
                end else begin
                  reply_new = 1'b1;
                end
              end
              default: rx_state_next = busy_now ? RX_HOLD : RX_TABLE;
            endcase
          end
        end
      end

      RX_REG_DATA: begin
        if (in_valid) begin
          consume = 1'b1;
          reg_write = 1'b1;
          rx_state_next = RX_HEADER;
        end else if (truncate) begin
          truncate_increment = 1'b1;
          rx_state_next = RX_HEADER;
        end
      end

      RX_TABLE: begin
        if (in_valid) begin
          if (!entry_complete || !wr_pending) begin
            consume = 1'b1;
            if (entry_complete && table_left == 9'd0) begin
              rx_state_next = RX_HEADER;
            end
          end
        end else if (truncate) begin
          truncate_increment = 1'b1;
          rx_state_next = RX_HEADER;
        end
      end

      RX_HOLD: begin
        if (!busy_now) begin
          rx_state_next = RX_TABLE;
        end
      end

      RX_READ_WAIT: begin
        read_addr = reg_addr;
        if (!reply_busy) begin
          reply_new = 1'b1;
          rx_state_next = RX_HEADER;
        end
      end

      default: rx_state_next = RX_HEADER;
    endcase
  end

  assign frozen_next = capture_end | (frozen & busy_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_HEADER;
      in_valid <= 1'b0;
      dsp_in_ready <= 1'b0;
      frozen <= 1'b0;
      reg_addr <= '0;
      table_left <= '0;
      second_word <= 1'b0;
      idle_left <= '0;
      idle_zero <= 1'b0;
      tables_open <= 1'b0;
    end else begin
      rx_state <= rx_state_next;
      in_valid <= take | (in_valid & ~consume);
      frozen <= frozen_next;

      // one word at a time, so that a header is decoded before the next word is taken
      dsp_in_ready <= ~take & ~(in_valid & ~consume)
                    & ((rx_state_next == RX_HEADER) | (rx_state_next == RX_REG_DATA)
                       | ((rx_state_next == RX_TABLE) & ~frozen_next));

      if (rx_state == RX_HEADER && in_valid) begin
        reg_addr <= in_data[7:0];
        second_word <= 1'b0;
        table_left <= (header_type == 4'd4) ? in_data[17:9] : {3'b000, in_data[11:6]};
      end else if (rx_state == RX_TABLE && consume) begin
        second_word <= ~table_pn & ~second_word;
        if (entry_complete) begin
          table_left <= table_left - 9'd1;
        end
      end

      // pause timer, truncation on the idle cycle that finds it at zero; only a
      // held table packet stops it, and a hold starts the count again
      if (take || !packet_open || (rx_state == RX_TABLE && frozen)) begin
        idle_left <= packet_timeout;
        idle_zero <= packet_timeout == 16'd0;
      end else if (idle_cycle && !idle_zero) begin
        idle_left <= idle_left - 16'd1;
        idle_zero <= idle_left == 16'd1;
      end

      if (capture_end) begin
        tables_open <= (rx_state == RX_TABLE) | (rx_state == RX_HOLD) | wr_pending
                     | ((rx_state == RX_HEADER) & in_valid & ~header_bad & header_type[2]);
      end
    end
  end

  // The table and the entry address have no reset: every header loads them
  // before a table word reads them, and rst_n must not move them in the cycle
  // after an entry's last word is taken, since the entry register loads them
  // on the edge that ends it.
  always_ff @(posedge clk) begin
    if (rx_state == RX_HEADER && in_valid) begin
      table_pn <= header_type == 4'd4;
      table_addr <= (header_type == 4'd4) ? in_data[8:0] : {3'b000, in_data[5:0]};
    end else if (rx_state == RX_TABLE && consume && entry_complete) begin
      table_addr <= table_addr + 9'd1;
    end
  end

  logic low_load;
  logic clk_low_word;

  assign low_load = (rx_state == RX_TABLE) & consume & ~entry_complete;

  clock_gate u_gate_low_word (
    .clk_in      (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .clk_out     (clk_low_word)
  );

  always_ff @(posedge clk_low_word) begin
    low_word <= in_data;
  end

  // table write slot
  // A complete entry is written even when rst_n falls while it waits, so the
  // slot and its request take the table reset, which is late and on edges.
  // The edge that takes an entry's last word records the entry in entry_load,
  // which also takes the table reset, so that rst_n falling in the next cycle
  // does not drop it. The slot is always free then: a pending write is
  // granted in its own cycle, and a frozen link takes no word.
  logic entry_load;
  logic wr_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      entry_load <= 1'b0;
    end else begin
      entry_load <= take & (rx_state == RX_TABLE) & entry_complete;
    end
  end

  always_comb begin
    wr_pending_next = wr_pending;
    if (entry_load) begin
      wr_pending_next = 1'b1;
    end else if (table_wr_req && table_wr_gnt) begin
      wr_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      wr_pending <= 1'b0;
      table_wr_req <= 1'b0;
    end else begin
      wr_pending <= wr_pending_next;
      table_wr_req <= wr_pending_next & ~frozen_next;
    end
  end

  logic clk_entry;

  clock_gate u_gate_entry (
    .clk_in      (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .clk_out     (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    table_wr_pn <= table_pn;
    table_wr_addr <= table_addr;
    table_wr_data <= table_pn ? {32'd0, in_data} : {in_data, low_word};
  end

  // register file
  assign status_clear = reg_write & (reg_addr == 8'h10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h0100;
      cfg_phase_step <= 8'h08;
      cfg_energy_shift <= 5'h0C;
      packet_timeout <= 16'h0400;
      search_threshold <= 16'h0100;
      finger_limit <= '0;
      search_finger_limit <= '0;
`ifdef TRAMMEL_FAST_GRADE
      clock_rate <= 1'b0;
      search_clock_rate <= 1'b0;
`endif
      search_number <= '0;
      result <= '0;
    end else begin
      if (reg_write) begin
        case (reg_addr)
          8'h01: threshold <= in_data[15:0];
          8'h02: cfg_phase_step <= in_data[7:0];
          8'h03: cfg_energy_shift <= in_data[4:0];
          8'h04: packet_timeout <= in_data[15:0];
`ifdef TRAMMEL_FAST_GRADE
          8'h05: clock_rate <= in_data[0];
`endif
          8'h06: finger_limit <= in_data[1:0];
          default: ;
        endcase
      end
      if (search_start) begin
        search_threshold <= threshold;
        search_finger_limit <= finger_limit;
`ifdef TRAMMEL_FAST_GRADE
        search_clock_rate <= clock_rate;
`endif
        search_number <= search_number + 8'd1;
      end
      if (finish_valid && !wake_accept) begin
        result <= {wake_count, finish_timing, finish_bin, finish_edge, finish_found};
      end
    end
  end

  // status counters
  // a clearing write keeps the events of its own cycle, so that none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_reports <= '0;
      bad_packets <= '0;
      truncated_packets <= '0;
    end else begin
      lost_reports <= saturate_add(status_clear ? 8'd0 : lost_reports, lost_increment);
      bad_packets <= saturate_add(status_clear ? 8'd0 : bad_packets, {1'b0, bad_increment});
      truncated_packets <= saturate_add(status_clear ? 8'd0 : truncated_packets, {1'b0, truncate_increment});
    end
  end

  function automatic logic [7:0] saturate_add(input logic [7:0] count, input logic [1:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {7'd0, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address)
      8'h00: return ID_VALUE;
      8'h01: return {16'd0, threshold};
      8'h02: return {24'd0, cfg_phase_step};
      8'h03: return {27'd0, cfg_energy_shift};
      8'h04: return {16'd0, packet_timeout};
`ifdef TRAMMEL_FAST_GRADE
      8'h05: return {31'd0, clock_rate};
`endif
      8'h06: return {30'd0, finger_limit};
      8'h10: return {truncated_packets, bad_packets, lost_reports, search_number};
      8'h11: return {10'd0, result};
      8'h12: return {30'd0, activity};
      default: return 32'd0;
    endcase
  endfunction

  // reply slot, free once the reply's last word is taken
  assign reply_done = dsp_out_valid & dsp_out_ready & out_reply_end;

  logic clk_reply;

  clock_gate u_gate_reply (
    .clk_in      (clk),
    .enable      (reply_new),
    .test_enable (scan_en),
    .clk_out     (clk_reply)
  );

  always_ff @(posedge clk_reply or negedge rst_n) begin
    if (!rst_n) begin
      reply_addr <= '0;
      reply_value <= '0;
    end else begin
      reply_addr <= read_addr;
      reply_value <= register_value(read_addr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_busy <= 1'b0;
      reply_started <= 1'b0;
    end else begin
      if (reply_new) begin
        reply_busy <= 1'b1;
        reply_started <= 1'b0;
      end else if (reply_done) begin
        reply_busy <= 1'b0;
      end
      if (start_reply) begin
        reply_started <= 1'b1;
      end
    end
  end

  // report events
  assign report_event = search_abort | finish_valid | drift_cancel;
  assign report_found = finish_valid & finish_found & ~wake_accept;
  assign start_reply = (tx_state == TX_IDLE) & reply_busy & ~reply_started & (~wait_valid | reply_first);
  // a waiting report stays replaceable until the packet ahead has been taken whole
  assign start_report = (tx_state == TX_IDLE) & wait_valid & ~start_reply
                      & (alloc_count == 3'd0) & ~dsp_out_valid;

  logic clk_wait;

  clock_gate u_gate_wait (
    .clk_in      (clk),
    .enable      (report_event),
    .test_enable (scan_en),
    .clk_out     (clk_wait)
  );

  always_ff @(posedge clk_wait or negedge rst_n) begin
    if (!rst_n) begin
      wait_number <= '0;
      wait_pilots <= '0;
      wait_aborted <= 1'b0;
      wait_tables <= 1'b0;
      wait_found <= 1'b0;
      wait_half <= 1'b0;
    end else begin
      wait_number <= search_number;
      wait_pilots <= pilots_done;
      wait_aborted <= search_abort;
      wait_tables <= tables_open;
      wait_found <= report_found;
      wait_half <= search_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_first <= 1'b0;
      wait_valid <= 1'b0;
      wait_seen_start <= 1'b0;
    end else begin
      if (report_event) begin
        reply_first <= 1'b1;
      end else if (reply_new) begin
        reply_first <= 1'b0;
      end

      if (report_event) begin
        wait_valid <= 1'b1;
        wait_seen_start <= 1'b0;
      end else if (start_report) begin
        wait_valid <= 1'b0;
      end else if (search_start) begin
        wait_seen_start <= 1'b1;
      end
    end
  end

  // overtaken report detection
  // only a write after a later search start counts, because the aborted search
  // of this report may still finish a peak write of its own half.
  assign overwrite = peak_wr_en & (peak_wr_half == report_half) & report_seen_start
                   & ((tx_state == TX_REPORT_HEADER) | (tx_state == TX_REPORT_ENTRY));
  assign lost_now = report_lost | overwrite;
  assign lost_increment = {1'b0, report_event & wait_valid & ~start_report}
                        + {1'b0, overwrite & ~report_lost};

  // send sequence
  assign can_alloc = alloc_count != 3'd4;
  assign entry_from_memory = entry < {report_pilots, 2'b00};
  assign report_rd_req = (tx_state == TX_REPORT_ENTRY) & can_alloc & ~lost_now & entry_from_memory;
  assign report_rd_addr = {report_half, entry[6:0]};
  assign read_issue = report_rd_req & report_rd_gnt;

  always_comb begin
    push = 1'b0;
    push_word = 32'd0;
    push_reply_end = 1'b0;
    case (tx_state)
      TX_REPLY_HEADER: begin
        push = can_alloc;
        push_word = {MARKER, 4'd9, 12'd0, reply_addr};
      end
      TX_REPLY_VALUE: begin
        push = can_alloc;
        push_word = reply_value;
        push_reply_end = 1'b1;
      end
      TX_REPORT_HEADER: begin
        push = can_alloc;
        push_word = {MARKER, 4'd8, report_number, report_pilots, report_aborted, report_tables,
                     report_found_flag, 3'b000};
      end
      TX_REPORT_ENTRY: begin
        push = can_alloc & (lost_now | ~entry_from_memory);
        push_word = lost_now ? LOST_ENTRY : 32'd0;
      end
      default: ;
    endcase
  end

  assign alloc = push | read_issue;

  logic report_load;
  logic clk_report;

  assign report_load = start_report;

  clock_gate u_gate_report (
    .clk_in      (clk),
    .enable      (report_load),
    .test_enable (scan_en),
    .clk_out     (clk_report)
  );

  always_ff @(posedge clk_report or negedge rst_n) begin
    if (!rst_n) begin
      report_number <= '0;
      report_pilots <= '0;
      report_aborted <= 1'b0;
      report_tables <= 1'b0;
      report_found_flag <= 1'b0;
      report_half <= 1'b0;
    end else begin
      report_number <= wait_number;
      report_pilots <= wait_pilots;
      report_aborted <= wait_aborted;
      report_tables <= wait_tables;
      report_found_flag <= wait_found;
      report_half <= wait_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      entry <= '0;
      report_seen_start <= 1'b0;
      report_lost <= 1'b0;
    end else begin
      if (overwrite) begin
        report_lost <= 1'b1;
      end
      if (search_start) begin
        report_seen_start <= 1'b1;
      end
      case (tx_state)
        TX_IDLE: begin
          if (start_reply) begin
            tx_state <= TX_REPLY_HEADER;
          end else if (start_report) begin
            tx_state <= TX_REPORT_HEADER;
            report_seen_start <= wait_seen_start | search_start;
            report_lost <= 1'b0;
          end
        end
        TX_REPLY_HEADER: begin
          if (alloc) begin
            tx_state <= TX_REPLY_VALUE;
          end
        end
        TX_REPLY_VALUE: begin
          if (alloc) begin
            tx_state <= TX_IDLE;
          end
        end
        TX_REPORT_HEADER: begin
          if (alloc) begin
            tx_state <= TX_REPORT_ENTRY;
            entry <= '0;
          end
        end
        TX_REPORT_ENTRY: begin
          if (alloc) begin
            entry <= entry + 8'd1;
            if (entry == 8'd127) begin
              tx_state <= TX_IDLE;
            end
          end
        end
        default: tx_state <= TX_IDLE;
      endcase
    end
  end

  // send queue with slots reserved in order, filled by constants or by peak-list reads
  assign out_load = ~dsp_out_valid | dsp_out_ready;
  assign pop = out_load & slot_full[pop_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      alloc_pointer <= '0;
      pop_pointer <= '0;
      alloc_count <= '0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read1_slot <= '0;
      read2_slot <= '0;
      dsp_out_valid <= 1'b0;
      out_reply_end <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read1_slot <= alloc_pointer;
      read2_valid <= read1_valid;
      read2_slot <= read1_slot;

      if (pop) begin
        slot_full[pop_pointer] <= 1'b0;
        pop_pointer <= pop_pointer + 2'd1;
      end
      if (push) begin
        slot_full[alloc_pointer] <= 1'b1;
      end
      if (read2_valid) begin
        slot_full[read2_slot] <= 1'b1;
      end
      if (alloc) begin
        alloc_pointer <= alloc_pointer + 2'd1;
      end
      alloc_count <= alloc_count + {2'b00, alloc} - {2'b00, pop};

      if (out_load) begin
        dsp_out_valid <= slot_full[pop_pointer];
        out_reply_end <= slot_full[pop_pointer] & slot_reply_end[pop_pointer];
      end
    end
  end

  // one gate a send slot
  logic clk_out_data;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_load;
    logic clk_slot;

    assign slot_load = (push & (alloc_pointer == 2'(s))) | (read2_valid & (read2_slot == 2'(s)));

    clock_gate u_gate_slot (
      .clk_in      (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .clk_out     (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      if (read2_valid && read2_slot == 2'(s)) begin
        slot_data[s] <= peak_rd_data;
        slot_reply_end[s] <= 1'b0;
      end else begin
        slot_data[s] <= push_word;
        slot_reply_end[s] <= push_reply_end;
      end
    end
  end

  // The gate opens while a word waits in the slots. The ready input only
  // selects the data, so that no port drives a gate's enable.
  clock_gate u_gate_out_data (
    .clk_in      (clk),
    .enable      (slot_full[pop_pointer]),
    .test_enable (scan_en),
    .clk_out     (clk_out_data)
  );

  always_ff @(posedge clk_out_data) begin
    if (out_load) begin
      dsp_out_data <= slot_data[pop_pointer];
    end
  end

endmodule
