// Credits and the tag sweep

module bank_credits (
  input logic clk,
  input logic rst_n,
  input logic reset_stage2_n,
  input logic upd_valid,
  input logic upd_credit,
  input logic ctl_ready,
  input logic tag_sweep_q,
  input logic b0_valid
);

  // Start in reset
  logic reset_seen_q;

  reset_start u_start (.clk, .rst_n, .reset_n (reset_stage2_n), .armed (reset_seen_q));

  // Keep the top's credit rule
  // The count is dropped at the edge that resets the bank. A count dropped one
  // edge earlier, from the pin, would keep a credit returned in the bank's last
  // cycle before reset and let an update into the sweep.
  logic [3:0] credits_held;

  credit_rule u_credits (.clk, .reset_n (reset_stage2_n), .upd_credit, .upd_valid, .credits_held);

  // Check that the sweep returns no credit
  always_comb begin
    if (reset_seen_q && tag_sweep_q) begin
      no_credit_in_sweep: assert (!ctl_ready && !upd_credit && credits_held == '0);
    end
  end

  // Check that no update reaches the tag stage during the sweep
  always_comb begin
    if (reset_seen_q && tag_sweep_q) begin
      no_update_in_sweep: assert (!b0_valid);
    end
  end

  // Reach an update after the sweep
  always_comb begin
    update_after_sweep: cover (reset_seen_q && !tag_sweep_q && b0_valid);
  end

endmodule

bind sfw_bank bank_credits u_credits (.*, .tag_sweep_q (u_tags.tag_sweep_q), .b0_valid (u_tags.b0_valid));
