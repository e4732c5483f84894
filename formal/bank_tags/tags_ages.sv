// Ages at the end of the tag sweep

module tags_ages
  import sfw_pkg::*;
#(
  parameter int WAYS = 5,
  parameter int PAIRS = WAYS * (WAYS - 1) / 2
) (
  input logic                clk,
  input logic                rst_n,
  input logic                b0_valid,
  input logic                tag_sweep_q,
  input logic [SET_BITS-1:0] sweep_set_q,
  input logic [SETS-1:0]     sweep_select_q,
  input logic [PAIRS-1:0]    older_q [SETS]
);

  // Start in reset
  logic reset_seen_q;
  logic tag_sweep_last_q;

  reset_start u_start (.clk, .rst_n, .reset_n (rst_n), .armed (reset_seen_q));

  always_ff @(posedge clk) begin
    tag_sweep_last_q <= tag_sweep_q;
  end

  // Keep updates out of the tag sweep, as the credits job proves for the bank
  always_comb begin
    if (reset_seen_q && tag_sweep_q) begin
      assume (!b0_valid);
    end
  end

  // Check the sweep position
  always_comb begin
    if (reset_seen_q) begin
      sweep_position: assert (sweep_select_q == SETS'(1) << sweep_set_q);
    end
  end

  // Check the ages of the sets swept so far, and of all sets once the sweep ends
  logic swept_set_aged;
  logic any_set_aged;

  always_comb begin
    swept_set_aged = 1'b0;
    any_set_aged = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      if (older_q[s] != '1) begin
        any_set_aged = 1'b1;
        if (sweep_set_q > SET_BITS'(s)) begin
          swept_set_aged = 1'b1;
        end
      end
    end
    if (reset_seen_q && tag_sweep_q) begin
      swept_ages_reset: assert (!swept_set_aged);
    end
    if (reset_seen_q && tag_sweep_last_q && !tag_sweep_q) begin
      ages_reset_after_sweep: assert (!any_set_aged);
    end
  end

  // Reach the end of the sweep
  always_comb begin
    sweep_end: cover (reset_seen_q && tag_sweep_last_q && !tag_sweep_q);
  end

endmodule

bind sfw_bank_tags tags_ages #(.WAYS (WAYS)) u_ages (.*);
