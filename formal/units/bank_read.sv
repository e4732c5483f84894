// Way 2 read data consumers

module bank_read_check
  import sfw_pkg::*;
#(
  parameter int WAYS = 5,
  parameter int ENTRIES = 6,
  parameter int WAY = 2
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic                           reset_stage2_n,
  input logic [WAYS-1:0]                update_read,
  input logic [WAYS-1:0]                drain_enable,
  input logic                           b2_valid_q,
  input logic [WAYS-1:0]                b2_way_q,
  input logic                           b2_written_q,
  input logic                           b2_capture_q,
  input logic [WAYS-1:0]                entry_way_q [ENTRIES],
  input logic [WORDS_PER_LINE-1:0]      land_hit [ENTRIES]
);

  logic armed;
  logic read_enable;

  // Start in reset
  reset_start u_start (.clk, .rst_n, .reset_n (reset_stage2_n), .armed);

  // Enable of the way's macro as the RTL drives it
  assign read_enable = update_read[WAY] | drain_enable[WAY];

  always_ff @(posedge clk) begin
    if (armed) begin
      // Sample the way in B2 for a merge or a capture only after a read
      if (b2_valid_q && b2_way_q[WAY] && (b2_written_q || b2_capture_q)) begin
        assert ($past(read_enable));
      end

      // Land a read-out from the way only after a read
      for (int e = 0; e < ENTRIES; e++) begin
        if (land_hit[e] != '0 && entry_way_q[e][WAY]) begin
          assert ($past(read_enable));
        end
      end
    end
  end

endmodule

bind sfw_bank bank_read_check #(.WAYS(WAYS), .ENTRIES(ENTRIES)) u_bank_read_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .reset_stage2_n (reset_stage2_n),
  .update_read    (update_read),
  .drain_enable   (drain_enable),
  .b2_valid_q     (u_merge.b2_valid_q),
  .b2_way_q       (u_merge.b2_way_q),
  .b2_written_q   (u_merge.b2_written_q),
  .b2_capture_q   (u_merge.b2_capture_q),
  .entry_way_q    (u_evict.entry_way_q),
  .land_hit       (u_evict.land_hit)
);
