// times of the events that bound the workload's power windows
module window_events;
  int writes = 0;
  realtime last_write = 0;

  always @(posedge trammel_srch.clk) begin
    if (trammel_srch.wake_accept) begin
      $display("EVENT wake_accept %0.1f", $realtime);
      writes = 0;
    end
    if (trammel_srch.capture_wr_en) begin
      writes++;
      if (writes == 1024) begin
        $display("EVENT last_snapshot_write %0.1f", $realtime);
      end
    end
  end

  always @(posedge trammel_srch.slp_corr_req) begin
    $display("EVENT slp_corr_req %0.1f", $realtime);
  end
endmodule

bind trammel_srch window_events u_window_events ();
