// Written bits of valid lines

module tags_written
  import sfw_pkg::*;
#(
  parameter int WAYS = 5
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      tag_sweep_q,
  input logic [SET_BITS-1:0]       sweep_set_q,
  input logic [SETS-1:0]           sweep_select_q,
  input logic [WAYS-1:0]           valid_q   [SETS],
  input logic [WORDS_PER_LINE-1:0] written_q [SETS][WAYS]
);

  // Start in reset
  logic reset_seen_q;

  reset_start u_start (.clk, .rst_n, .reset_n (rst_n), .armed (reset_seen_q));

  // Check the sweep position
  always_comb begin
    if (reset_seen_q) begin
      sweep_position: assert (sweep_select_q == SETS'(1) << sweep_set_q);
    end
  end

  // Check every valid line of the sets swept
  logic clean_line;

  always_comb begin
    clean_line = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if ((!tag_sweep_q || sweep_set_q > SET_BITS'(s)) && valid_q[s][w] && written_q[s][w] == '0) begin
          clean_line = 1'b1;
        end
      end
    end
    if (reset_seen_q) begin
      valid_lines_written: assert (!clean_line);
    end
  end

  // Reach a valid line after the sweep
  logic valid_line;

  always_comb begin
    valid_line = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      valid_line = valid_line | (valid_q[s] != '0);
    end
    line_after_sweep: cover (reset_seen_q && !tag_sweep_q && valid_line);
  end

endmodule

bind sfw_bank_tags tags_written #(.WAYS (WAYS)) u_written (.*);
