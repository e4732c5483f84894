// Descriptor table (T1)

module sfw_desc_table
  import sfw_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       advance,
  input  logic                       beat_valid,
  input  logic [BEAT_BITS-1:0]       beat_data,
  output logic                       out_valid,
  output logic                       out_flush,
  output logic [1:0]                 out_beat,
  output logic [MIP_BITS-1:0]        out_min_lod,
  output logic [LANES*LANE_BITS-1:0] out_lanes,
  output descriptor_t                out_descriptor
);

  // The reserved top 32 descriptor bits are not held
  localparam int HELD_BITS = DESC_BITS - 32;

  // The reserved header bit is ignored.
  // verilator lint_off UNUSEDSIGNAL
  header_t header;
  // verilator lint_on UNUSEDSIGNAL
  logic take;
  logic is_wave;
  logic is_flush;
  logic is_write;
  logic read;

  logic                       valid_q;
  logic                       flush_q;
  logic [1:0]                 beat_q;
  logic [MIP_BITS-1:0]        min_lod_q;
  logic [LANES*LANE_BITS-1:0] lanes_q;
  logic                       fresh_q;
  logic [HELD_BITS-1:0]       held_q;
  logic [WORD_BITS-1:0]       read_low;
  logic [WORD_BITS-1:0]       read_high;

  // Decode the beat leaving the ingress
  assign header = header_t'(beat_data[BEAT_BITS-1 -: HEADER_BITS]);
  assign take = advance & beat_valid;
  assign is_wave = header.kind == KIND_WAVE;
  assign is_flush = header.kind == KIND_FLUSH;
  assign is_write = header.kind == KIND_DESC_WRITE;
  assign read = take & is_wave & (header.beat == 2'd0);

  // Descriptor bits 63:0 and 127:64
  sfw_ram_128x64 u_desc_low (
    .clk     (clk),
    .ce_in   (read | (take & is_write)),
    .we_in   (is_write),
    .addr_in (header.index),
    .wd_in   (beat_data[WORD_BITS-1:0]),
    .rd_out  (read_low)
  );

  sfw_ram_128x64 u_desc_high (
    .clk     (clk),
    .ce_in   (read | (take & is_write)),
    .we_in   (is_write),
    .addr_in (header.index),
    .wd_in   (beat_data[2*WORD_BITS-1:WORD_BITS]),
    .rd_out  (read_high)
  );

  // Track the beat while the macros read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= read;
      if (advance) begin
        valid_q <= take & (is_wave | is_flush);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      flush_q <= is_flush;
      beat_q <= header.beat;
      min_lod_q <= header.min_lod;
      lanes_q <= beat_data[LANES*LANE_BITS-1:0];
    end
  end

  // Hold the descriptor for beats 1 to 3
  // The copy is taken on the edge after every read, also when the beat stalls,
  // because the macro output is not relied on past that edge.
  always_ff @(posedge clk) begin
    if (fresh_q) begin
      held_q <= HELD_BITS'({read_high, read_low});
    end
  end

  assign out_valid = valid_q;
  assign out_flush = flush_q;
  assign out_beat = beat_q;
  assign out_min_lod = min_lod_q;
  assign out_lanes = lanes_q;
  assign out_descriptor = fresh_q ? descriptor_t'({read_high, read_low}) : descriptor_t'(DESC_BITS'(held_q));

endmodule
