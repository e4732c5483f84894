// Coalescer entry load checks

module coalesce_check
  import sfw_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int ENTRY = 11
) (
  input logic                              clk,
  input logic                              reset_n,
  input logic                              advance,
  input logic                              in_valid,
  input logic                              in_flush,
  input logic [1:0]                        in_beat,
  input logic [LANES-1:0]                  in_keep,
  input logic                              process_all,
  input logic                              process_hits,
  input logic                              copy,
  input logic [ENTRIES-1:0]                entry_write,
  input logic [ENTRIES-1:0]                entry_hit_write,
  input logic [ENTRIES-1:0]                entry_allocate,
  input logic [ENTRIES-1:0]                placed_valid,
  input logic [ENTRIES-1:0]                fill_valid_q,
  input logic [ENTRIES-1:0]                drain_valid_q,
  input logic                              fill_closed_q,
  input logic [$clog2(ENTRIES+1)-1:0]      fill_count_q,
  input logic [ENTRIES-1:0]                fill_start_q,
  input logic [15:0]                       fill_room_q,
  input logic [3:0]                        t5_new_count_q,
  input logic [LANES-1:0]                  t5_new_valid_q,
  input logic [ENTRIES-1:0]                previous_start_q,
  input logic                              t4_valid_q,
  input logic                              t4_flush_q,
  input logic [1:0]                        t4_beat_q,
  input logic [LANES-1:0]                  t4_keep_q,
  input logic                              t5_valid_q,
  input logic                              t5_flush_q,
  input logic [1:0]                        t5_beat_q,
  input logic [LANES-1:0]                  t5_lane_valid_q,
  input logic [LANES-1:0]                  t5_allocate_q,
  input logic [LANES-1:0][2:0]             t5_rank_q,
  input logic [LANES-1:0]                  allocate,
  input logic [LANES-1:0][2:0]             rank,
  input logic [3:0]                        new_count,
  input logic [LANES-1:0][LANES-1:0]       t5_previous_hit_q,
  input logic [LANES-1:0][ENTRIES-1:0]     t5_table_hit_q,
  input logic [ENTRIES-1:0][WORD_BITS-1:0] fill_data_q,
  input logic [ENTRIES-1:0][WORD_BITS-1:0] merged
);

  logic armed;
  logic load;

  // Start in reset
  reset_start u_start (.clk, .rst_n (reset_n), .reset_n (reset_n), .armed);

  // Take the beats of each wave in order, 0 to 3, with no flush between
  logic [1:0] next_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_beat <= 2'd0;
    end else if (advance && in_valid) begin
      next_beat <= in_flush ? 2'd0 : in_beat + 2'd1;
    end
  end

  always_comb begin
    if (reset_n && in_valid) begin
      if (in_flush) begin
        assume (next_beat == 2'd0);
      end else begin
        assume (in_beat == next_beat);
      end
    end
  end

  // Keep no lane of an empty or flush beat once decode has advanced after reset
  logic [1:0] age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= 2'd0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (reset_n && age == 2'd0) begin
      assume (!in_valid);
    end
    if (reset_n && age != 2'd0 && (!in_valid || in_flush)) begin
      assume (in_keep == '0);
    end
  end

  assign load = (process_all && entry_write[ENTRY]) || (process_hits && entry_hit_write[ENTRY]);

  always_comb begin
    if (armed && reset_n) begin
      // Keep a valid entry unchanged when it is not loaded
      if (fill_valid_q[ENTRY] && !load) begin
        assert (merged[ENTRY] == fill_data_q[ENTRY]);
      end

      // Load an entry that becomes valid
      if (entry_allocate[ENTRY]) begin
        assert (load);
      end

      // Read the old word only from a valid entry
      if (load && !placed_valid[ENTRY]) begin
        assert (fill_valid_q[ENTRY]);
      end
    end
  end

  // Keep the beats in T4 and T5 in wave order
  logic [1:0] t4_next;
  logic [1:0] t5_next;

  assign t4_next = t4_flush_q ? 2'd0 : t4_beat_q + 2'd1;
  assign t5_next = t5_flush_q ? 2'd0 : t5_beat_q + 2'd1;

  always_comb begin
    if (armed && reset_n) begin
      if (t4_valid_q) begin
        assert (next_beat == t4_next);
        assert (t4_flush_q || t4_beat_q == t5_next || !t5_valid_q);
        assert (!t4_flush_q || t5_next == 2'd0 || !t5_valid_q);
      end else if (t5_valid_q) begin
        assert (next_beat == t5_next);
      end
    end
  end

  // Carry lanes only in valid wave beats once the reset garbage has left
  always_comb begin
    if (armed && reset_n && age <= 2'd1) begin
      assert (!t4_valid_q);
    end
    if (armed && reset_n && age <= 2'd2) begin
      assert (!t5_valid_q && !fill_closed_q && fill_count_q == '0);
    end
    if (armed && reset_n && age == 2'd3) begin
      assert (t4_keep_q == '0 || (t4_valid_q && !t4_flush_q));
      assert (t5_lane_valid_q == '0 || (t5_valid_q && !t5_flush_q));
    end
  end

  // Hold the fill table as a prefix of valid entries
  always_comb begin
    if (armed && reset_n) begin
      assert (fill_count_q <= ENTRIES);
      assert (fill_start_q == ENTRIES'(1) << fill_count_q);
      assert (fill_valid_q == ENTRIES'(((ENTRIES + 1)'(1) << fill_count_q) - 1));
      assert ((previous_start_q & (previous_start_q - 1'b1)) == '0);
      for (int k = 0; k < 16; k++) begin
        assert (fill_room_q[k] == (k <= LANES && fill_count_q + k <= ENTRIES));
      end
      if (age == 2'd3) begin
        assert (t5_new_count_q <= LANES);
        assert (t5_new_valid_q == LANES'((9'(1) << t5_new_count_q) - 1));
      end
    end
  end

  // Rank the new words of T4 below their count
  // Assume it here, because yices is slow on the popcounts. The coalesce_rank
  // job proves it for every T4 state with z3.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (allocate[lane]) begin
        assume (rank[lane] < new_count);
      end
    end
  end

  // Rank each new word of T5 below the new word count, and give it no hit
  always_comb begin
    if (armed && reset_n && age == 2'd3) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (t5_allocate_q[lane]) begin
          assert (t5_lane_valid_q[lane]);
          assert (t5_table_hit_q[lane] == '0 && t5_previous_hit_q[lane] == '0);
          assert (t5_rank_q[lane] < t5_new_count_q);
        end
      end
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot < t5_new_count_q) begin
          logic found;
          found = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            found = found | (t5_allocate_q[lane] && t5_rank_q[lane] == 3'(slot));
          end
          assert (found);
        end
      end
    end
  end

  // Aim the waiting hits of T5 at valid entries of an open table
  always_comb begin
    if (armed && reset_n && t5_valid_q) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (t5_lane_valid_q[lane] && !t5_allocate_q[lane]) begin
          assert (!fill_closed_q);
          assert ((t5_table_hit_q[lane] & ~fill_valid_q) == '0);
          for (int slot = 0; slot < LANES; slot++) begin
            if (t5_previous_hit_q[lane][slot]) begin
              assert (((previous_start_q << slot) & ~fill_valid_q) == '0);
            end
          end
        end
      end
    end
  end

  // Copy the word to the drain side with its valid bit
  always_ff @(posedge clk) begin
    if (armed && reset_n && $past(reset_n) && $past(copy)) begin
      assert (drain_valid_q[ENTRY] == $past(fill_valid_q[ENTRY]));
    end
  end

endmodule

bind sfw_coalesce coalesce_check #(.ENTRIES(ENTRIES)) u_coalesce_check (
  .clk             (clk),
  .reset_n         (reset_n),
  .advance         (advance),
  .in_valid        (in_valid),
  .in_flush        (in_flush),
  .in_beat         (in_beat),
  .in_keep         (in_keep),
  .process_all     (process_all),
  .process_hits    (process_hits),
  .copy            (copy),
  .entry_write     (entry_write),
  .entry_hit_write (entry_hit_write),
  .entry_allocate  (entry_allocate),
  .placed_valid    (placed_valid),
  .fill_valid_q    (fill_valid_q),
  .drain_valid_q   (drain_valid_q),
  .fill_closed_q     (fill_closed_q),
  .fill_count_q      (fill_count_q),
  .fill_start_q      (fill_start_q),
  .fill_room_q       (fill_room_q),
  .t5_new_count_q    (t5_new_count_q),
  .t5_new_valid_q    (t5_new_valid_q),
  .previous_start_q  (previous_start_q),
  .t4_valid_q        (t4_valid_q),
  .t4_flush_q        (t4_flush_q),
  .t4_beat_q         (t4_beat_q),
  .t4_keep_q         (t4_keep_q),
  .t5_valid_q        (t5_valid_q),
  .t5_flush_q        (t5_flush_q),
  .t5_beat_q         (t5_beat_q),
  .t5_lane_valid_q   (t5_lane_valid_q),
  .t5_allocate_q     (t5_allocate_q),
  .t5_rank_q         (t5_rank_q),
  .allocate          (allocate),
  .rank              (rank),
  .new_count         (new_count),
  .t5_previous_hit_q (t5_previous_hit_q),
  .t5_table_hit_q    (t5_table_hit_q),
  .fill_data_q     (fill_data_q),
  .merged          (merged)
);
