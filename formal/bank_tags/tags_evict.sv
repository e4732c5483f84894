// Written bits of evicted lines

module tags_evict
  import sfw_pkg::*;
#(
  parameter int WAYS = 5
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      b0_valid,
  input logic                      tag_sweep_q,
  input logic                      flush_sweep_q,
  input logic                      flush_look_q,
  input logic [WAYS-1:0]           flush_dirty_q,
  input logic [SETS-1:0]           sweep_select_q,
  input logic [WORDS_PER_LINE-1:0] written_q [SETS][WAYS],
  input logic                      alloc_valid,
  input logic [WORDS_PER_LINE-1:0] alloc_written
);

  // Start in reset
  logic reset_seen_q;

  reset_start u_start (.clk, .rst_n, .reset_n (rst_n), .armed (reset_seen_q));

  // Check that the two sweeps never overlap and each visits one set at a time
  always_comb begin
    if (reset_seen_q) begin
      sweeps_apart: assert (!(tag_sweep_q && flush_sweep_q));
      sweep_one_set: assert (sweep_select_q != '0 && (sweep_select_q & (sweep_select_q - SETS'(1))) == '0);
    end
  end

  // Check that every line held for the flush sweep keeps a written bit
  logic held_line_clean;

  always_comb begin
    held_line_clean = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < SETS; s++) begin
        if (sweep_select_q[s] && flush_dirty_q[w] && written_q[s][w] == '0) begin
          held_line_clean = 1'b1;
        end
      end
    end
    if (reset_seen_q && flush_sweep_q && !flush_look_q) begin
      held_lines_written: assert (!held_line_clean);
    end
  end

  // Check that no line goes to eviction without a written bit
  always_comb begin
    if (reset_seen_q && alloc_valid) begin
      evicted_lines_written: assert (alloc_written != '0);
    end
  end

  // Reach an eviction by the flush sweep
  always_comb begin
    flush_eviction: cover (reset_seen_q && flush_sweep_q && !b0_valid && alloc_valid);
  end

endmodule

bind sfw_bank_tags tags_evict #(.WAYS (WAYS)) u_evict (.*);
