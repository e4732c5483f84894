// Victim capture against the stored word

module bank_capture_check
  import sfw_pkg::*;
#(
  parameter int WAYS = 5,
  parameter int ENTRIES = 6
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic                           reset_stage2_n,
  input logic                           upd_valid,
  input logic                           upd_credit,
  input logic                           ctl_flush,
  input logic                           ctl_flush_done,
  input logic                           ctl_ready,
  input logic [WAYS-1:0][6:0]           track,
  input logic                           capture_valid,
  input logic [ENTRIES-1:0]             capture_entry,
  input logic [2:0]                     capture_word,
  input logic [WORD_BITS-1:0]           capture_data,
  input logic [ENTRIES-1:0]             entry_valid_q,
  input logic [WAYS-1:0]                entry_way_q [ENTRIES],
  input logic [SET_BITS-1:0]            entry_set_q [ENTRIES],
  input logic [WORDS_PER_LINE-1:0]      entry_need_q [ENTRIES],
  input logic [WORD_BITS-1:0]           entry_data_q [ENTRIES][WORDS_PER_LINE]
);

  logic armed;

  // Start in reset
  reset_start u_start (.clk, .rst_n, .reset_n (reset_stage2_n), .armed);

  // Send an update only while holding a credit, and drop the credits in reset
  logic [3:0] credits;

  credit_rule u_credits (.clk, .reset_n (reset_stage2_n), .upd_credit, .upd_valid, .credits_held (credits));

  // Start a flush only while ready and idle, and send no update until it is done
  logic flushing;

  always_ff @(posedge clk) begin
    if (!reset_stage2_n || ctl_flush_done) begin
      flushing <= 1'b0;
    end else if (ctl_flush) begin
      flushing <= 1'b1;
    end
  end

  always_comb begin
    if (ctl_flush) begin
      assume (ctl_ready && !flushing);
    end
    if (ctl_flush || flushing) begin
      assume (!upd_valid);
    end
  end

  // Capture into a word that no longer waits only the value it holds
  // The check covers the row that the entry's way tracks.
  always_comb begin
    if (armed && capture_valid) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (capture_entry[e] && entry_valid_q[e] && !entry_need_q[e][capture_word]
              && entry_way_q[e][w] && track[w] == {entry_set_q[e], capture_word}) begin
            assert (capture_data == entry_data_q[e][capture_word]);
          end
        end
      end
    end
  end

endmodule

bind sfw_bank bank_capture_check #(.WAYS(WAYS), .ENTRIES(ENTRIES)) u_bank_capture_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .reset_stage2_n (reset_stage2_n),
  .upd_valid      (upd_valid),
  .upd_credit     (upd_credit),
  .ctl_flush      (ctl_flush),
  .ctl_flush_done (ctl_flush_done),
  .ctl_ready      (ctl_ready),
  .track          ({g_way[4].u_data.track, g_way[3].u_data.track, g_way[2].u_data.track,
                    g_way[1].u_data.track, g_way[0].u_data.track}),
  .capture_valid  (capture_valid),
  .capture_entry  (capture_entry),
  .capture_word   (capture_word),
  .capture_data   (capture_data),
  .entry_valid_q  (u_evict.entry_valid_q),
  .entry_way_q    (u_evict.entry_way_q),
  .entry_set_q    (u_evict.entry_set_q),
  .entry_need_q   (u_evict.entry_need_q),
  .entry_data_q   (u_evict.entry_data_q)
);
