// Dumps the top level's ports over a window of the workload, for layout's power pricing.
module port_dump;

  initial begin
    int from;
    int cycles;
    if (!$value$plusargs("dump_from=%d", from)) from = 8000;
    if (!$value$plusargs("dump_cycles=%d", cycles)) cycles = 2100;
    repeat (from) @(posedge pasig_rxc_tb.core_clk);
    $dumpfile("workload.vcd");
    $dumpvars(1, pasig_rxc_tb.dut);
    repeat (cycles) @(posedge pasig_rxc_tb.core_clk);
    $dumpoff;
  end

endmodule

bind pasig_rxc_tb port_dump u_port_dump ();
