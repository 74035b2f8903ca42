// ----------------------------------------------------------------------------
// scan_shift_tb.v    scan shift through every chain of a level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 17;
  parameter CYCLES = 64;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  reg  [CHAINS-1:0] pattern [0:CYCLES-1];
  integer           cycle;
  integer           trace;

  // Shift mode: both clocks at 10 ns in phase, resets released, scan_en high.
  // A partition's resets and data inputs are left open, since scan_en
  // selects SI at every flop and enables every clock gate.
`ifdef SCAN_PARTITION
  `SCAN_PARTITION dut (
    .clk         (clk),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  salina_sar dut (
    .clk         (clk),
    .apb_pclk    (clk),
    .rst_n       (1'b1),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // scan_in changes after the falling edge, and scan_out is sampled 1 ns
  // ahead of the rising edge
  initial begin
    $readmemb(`SCAN_PATTERN, pattern);
    trace = $fopen(`SCAN_TRACE, "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(trace, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fdisplay(trace, "END");
    $fclose(trace);
    $finish;
  end

endmodule
