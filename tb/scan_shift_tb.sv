// Scan shift testbench

module scan_shift_tb #(
  parameter int CYCLES = 1400
);

`ifdef SCAN_TOP
  localparam int CHAINS = sfw_pkg::SCAN_CHAINS;
`else
  localparam int CHAINS = sfw_pkg::SCAN_BANK_CHAINS;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string trace_file;
  int trace;

  // The functional inputs stay open, because with scan_en high no flop reads them.
`ifdef SCAN_TOP
  almond_sfw dut (
`else
  sfw_bank dut (
`endif
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5ns clk = ~clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift: give +pattern=FILE and +trace=FILE");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift: cannot write %s", trace_file);
    end
    $display("scan_shift: %0d chains, %0d cycles", CHAINS, CYCLES);

    // Record the outputs, then drive the next inputs
    // Each line of the trace holds scan_out just before the edge that takes
    // the same line of the pattern, so a chain of n flops repeats its input n
    // lines later.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    $fclose(trace);
    $display("scan_shift: trace written to %s", trace_file);
    $finish;
  end

endmodule
