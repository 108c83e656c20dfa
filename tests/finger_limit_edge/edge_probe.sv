// prints the DSP link's register writes and search starts by edge, with the
// values before the edge

module edge_probe;

  longint edge_number = 0;

  always @(posedge trammel_srch_tb.clk) begin
    edge_number <= edge_number + 1;
    if (trammel_srch_tb.dut.u_dsp_link.reg_write)
      $display("PROBE write edge %0d addr %02h data %08h", edge_number,
               trammel_srch_tb.dut.u_dsp_link.reg_addr, trammel_srch_tb.dut.u_dsp_link.in_data);
    if (trammel_srch_tb.dut.u_dsp_link.search_start)
      $display("PROBE start edge %0d", edge_number);
  end

endmodule
