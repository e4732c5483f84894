// Credit rule of the bank's update port

module credit_rule (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       upd_credit,
  input  logic       upd_valid,
  output logic [3:0] credits_held
);

  // Count the credits that the top holds, dropped at the edge that resets the bank
  logic [3:0] credits_held_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_held_q <= '0;
    end else begin
      credits_held_q <= credits_held_q + 4'(upd_credit) - 4'(upd_valid);
    end
  end

  assign credits_held = credits_held_q;

  // Send updates only with a credit
  always_comb begin
    assume (!upd_valid || credits_held_q != '0);
  end

endmodule
