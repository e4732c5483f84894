// Reset at the start of a proof

module reset_start (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_n,
  output logic armed
);

  logic first_cycle_q = 1'b1;
  logic armed_q = 1'b0;

  // Hold reset in the first cycle
  always_ff @(posedge clk) begin
    first_cycle_q <= 1'b0;
  end

  always_comb begin
    if (first_cycle_q) begin
      assume (!rst_n);
    end
  end

  // Arm the checks once the logic under proof has seen its reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
