`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1000;

  logic              clock;
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  string             stimulus_file;
  string             trace_file;
  int                trace;

  // Shift mode holds scan enable and test mode high throughout. Resets stay inactive, since every reset is
  // synchronous and the scan path has no reset term.
  scan_dut u_dut (
    .clock       (clock),
    .reset_n     (1'b1),
    .scan_enable (1'b1),
    .test_enable (1'b1),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // SHIFT
  // A new scan input bit is applied at each falling edge, and every scan output is recorded 0.1 ns before
  // the next rising edge of the 10 ns clock.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN FAIL: +stimulus and +trace are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");

    clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = stimulus[cycle];
      #4.9;
      $fdisplay(trace, "%b", chain_out);
      #0.1;
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end

    $fclose(trace);
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
