// Crossbar update register checks

module xbar_check
  import sfw_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input logic                           clk,
  input logic                           reset_n,
  input logic [BANKS-1:0]               send,
  input logic [BANKS-1:0][ENTRIES-1:0]  pick,
  input logic [ENTRIES-1:0]             drain_valid,
  input logic                           drain_op,
  input logic [BANKS-1:0]               upd_valid,
  input logic [BANKS-1:0]               upd_op
);

  logic armed;

  // Start in reset
  reset_start u_start (.clk, .rst_n (reset_n), .reset_n (reset_n), .armed);

  // Each update on the pins was sent at the edge before, with its own op
  always_ff @(posedge clk) begin
    if (armed) begin
      for (int b = 0; b < BANKS; b++) begin
        if (upd_valid[b]) begin
          assert ($past(send[b]));
          assert (upd_op[b] == $past(drain_op));
        end
      end
    end
  end

  // Only valid drain entries are picked
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      assert ((pick[b] & ~drain_valid) == '0);
    end
  end

endmodule

bind sfw_xbar xbar_check #(.ENTRIES(ENTRIES)) u_xbar_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .send        (send),
  .pick        (pick),
  .drain_valid (drain_valid),
  .drain_op    (drain_op),
  .upd_valid   (upd_valid),
  .upd_op      (upd_op)
);
