module slp_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slp_wake_req,
  input  logic       slp_corr_ack,
  input  logic       result_valid,
  input  logic       result_found,
  input  logic [9:0] result_timing,
  input  logic [1:0] result_bin,
  output logic       slp_wake_ack,
  output logic       slp_corr_req,
  output logic [9:0] slp_corr_timing,
  output logic [1:0] slp_corr_bin,
  output logic       slp_corr_found,
  output logic       wake_accept
);

  logic       wake_sync;
  logic       ack_sync;
  logic       pending;
  logic       pending_found;
  logic [9:0] pending_timing;
  logic [1:0] pending_bin;
  logic       load_new;
  logic       load_pending;

  sync_2ff u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slp_wake_req),
    .q     (wake_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slp_corr_ack),
    .q     (ack_sync)
  );

  // wake handshake
  assign wake_accept = wake_sync & ~slp_wake_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slp_wake_ack <= 1'b0;
    end else begin
      slp_wake_ack <= wake_sync;
    end
  end

  // result handshake
  // a result that meets a wake on the same edge is dropped, so the sleep
  // controller never sees a correction raised by the edge that starts a new capture.
  assign load_new = result_valid & ~wake_accept & ~ack_sync & ~slp_corr_req & ~pending;
  assign load_pending = pending & ~wake_accept & ~ack_sync & ~slp_corr_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slp_corr_req <= 1'b0;
      slp_corr_found <= 1'b0;
      slp_corr_timing <= '0;
      slp_corr_bin <= '0;
    end else if (wake_accept) begin
      if (slp_corr_req) begin
        slp_corr_req <= 1'b0;
        slp_corr_found <= 1'b0;
        slp_corr_timing <= '0;
        slp_corr_bin <= '0;
      end
    end else if (load_new) begin
      slp_corr_req <= 1'b1;
      slp_corr_found <= result_found;
      slp_corr_timing <= result_timing;
      slp_corr_bin <= result_bin;
    end else if (load_pending) begin
      slp_corr_req <= 1'b1;
      slp_corr_found <= pending_found;
      slp_corr_timing <= pending_timing;
      slp_corr_bin <= pending_bin;
    end else if (slp_corr_req && ack_sync) begin
      slp_corr_req <= 1'b0;
    end
  end

  // result waiting for the previous acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_found <= 1'b0;
      pending_timing <= '0;
      pending_bin <= '0;
    end else if (wake_accept) begin
      pending <= 1'b0;
    end else if (result_valid && !load_new) begin
      pending <= 1'b1;
      pending_found <= result_found;
      pending_timing <= result_timing;
      pending_bin <= result_bin;
    end else if (load_pending) begin
      pending <= 1'b0;
    end
  end

endmodule
