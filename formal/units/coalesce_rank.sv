// Coalescer new word ranks

module coalesce_rank_check
  import sfw_pkg::*;
(
  input logic [LANES-1:0]      allocate,
  input logic [LANES-1:0][2:0] rank,
  input logic [3:0]            new_count
);

  // Rank every new word of T4 below the new word count
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (allocate[lane]) begin
        assert (rank[lane] < new_count);
      end
    end
  end

endmodule

bind sfw_coalesce coalesce_rank_check u_coalesce_rank_check (
  .allocate  (allocate),
  .rank      (rank),
  .new_count (new_count)
);
