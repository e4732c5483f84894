// Unknown-output check after reset

module xcheck_tb;
  import sfw_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [BEAT_BITS-1:0] req_data;
  logic req_flush_done;
  logic l2_valid;
  logic l2_ready = 1'b1;
  logic [LINE_ADDR_BITS-1:0] l2_addr;
  logic l2_half;
  logic l2_op;
  logic [L2_WORDS-1:0] l2_word_en;
  logic [L2_DATA_BITS-1:0] l2_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int flushes = 0;
  bit checking = 1'b0;

  almond_sfw dut (.*);

  always #500ps clk = ~clk;

  // Gather the control outputs of both levels
  logic [18:0] control;

  assign control = {req_ready, req_flush_done, l2_valid,
                    dut.u_bank0.upd_credit, dut.u_bank0.evc_valid, dut.u_bank0.ctl_ready, dut.u_bank0.ctl_flush_done,
                    dut.u_bank1.upd_credit, dut.u_bank1.evc_valid, dut.u_bank1.ctl_ready, dut.u_bank1.ctl_flush_done,
                    dut.u_bank2.upd_credit, dut.u_bank2.evc_valid, dut.u_bank2.ctl_ready, dut.u_bank2.ctl_flush_done,
                    dut.u_bank3.upd_credit, dut.u_bank3.evc_valid, dut.u_bank3.ctl_ready, dut.u_bank3.ctl_flush_done};

  // Check every cycle once reset has ended
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked <= checked + 1;
      if ($isunknown(control)) begin
        unknown <= unknown + 1;
        $display("xcheck: cycle %0d control outputs unknown: %b", cycle, control);
      end
    end
    if (req_flush_done === 1'b1) begin
      flushes <= flushes + 1;
    end
  end

  // Build a flush packet
  function automatic logic [BEAT_BITS-1:0] flush_beat();
    header_t header;
    header = '0;
    header.kind = KIND_FLUSH;
    flush_beat = 'x;
    flush_beat[BEAT_BITS-1 -: HEADER_BITS] = header;
  endfunction

  initial begin
    // Hold reset with every data input unknown
    req_data = 'x;
    repeat (4) @(posedge clk);
    #100ps rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: reset released at cycle %0d", cycle);

    // Idle until the banks are ready
    wait (req_ready === 1'b1);
    $display("xcheck: req_ready at cycle %0d", cycle);

    // Send one flush with unknown lanes and wait for its answer
    @(negedge clk);
    req_valid = 1'b1;
    req_data = flush_beat();
    @(posedge clk);
    #100ps req_valid = 1'b0;
    req_data = 'x;
    repeat (200) @(posedge clk);

    // Report
    $display("xcheck: %0d cycles checked, %0d with unknown control outputs, %0d flush answers", checked, unknown, flushes);
    if (unknown != 0 || checked < 100) begin
      $error("xcheck: FAIL");
    end
    if (flushes != 1) begin
      $error("xcheck: FAIL, expected one req_flush_done pulse");
    end
    $display("xcheck: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2us;
    $error("xcheck: FAIL, watchdog");
    $finish;
  end
endmodule
