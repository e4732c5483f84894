// Bank read-merge-write pipeline

module sfw_bank_merge
  import sfw_pkg::*;
#(
  parameter int WAYS = 4,
  parameter int ENTRIES = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           b0_valid,
  input  logic [WAYS-1:0]                b0_way,
  input  logic [SET_BITS-1:0]            b0_set,
  input  logic [2:0]                     b0_word,
  input  logic [WORD_BITS-1:0]           b0_data,
  input  logic                           b0_op,
  input  logic                           b0_written,
  input  logic                           b0_capture,
  input  logic [ENTRIES-1:0]             b0_capture_entry,
  input  logic [2:0]                     b0_read_word,

  output logic [WAYS-1:0]                read_enable,
  output logic [SET_BITS+2:0]            read_address,
  input  logic [WAYS-1:0][WORD_BITS-1:0] read_data,

  output logic [WAYS-1:0]                write_enable,
  output logic [SET_BITS+2:0]            write_address,
  output logic [WORD_BITS-1:0]           write_data,

  output logic                           capture_valid,
  output logic [ENTRIES-1:0]             capture_entry,
  output logic [2:0]                     capture_word,
  output logic [WORD_BITS-1:0]           capture_data,

  output logic                           busy
);

  // Old-word sources of the merge
  localparam int FROM_WRITE = 0;
  localparam int FROM_B6 = 1;
  localparam int FROM_B7 = 2;
  localparam int FROM_MACRO = 3;

  function automatic logic same_row(
    input logic                valid,
    input logic [WAYS-1:0]     way_a,
    input logic [SET_BITS-1:0] set_a,
    input logic [2:0]          word_a,
    input logic [WAYS-1:0]     way_b,
    input logic [SET_BITS-1:0] set_b,
    input logic [2:0]          word_b
  );
    return valid & |(way_a & way_b) & (set_a == set_b) & (word_a == word_b);
  endfunction

  function automatic logic [WORD_BITS-1:0] merge_word(
    input logic                 op,
    input logic [WORD_BITS-1:0] old_word,
    input logic [WORD_BITS-1:0] update
  );
    logic [WORD_BITS-1:0] result;
    for (int b = 0; b < WORD_BITS / 8; b++) begin
      if (op == OP_OR) begin
        result[8*b +: 8] = old_word[8*b +: 8] | update[8*b +: 8];
      end else if (old_word[8*b +: 8] < update[8*b +: 8]) begin
        result[8*b +: 8] = old_word[8*b +: 8];
      end else begin
        result[8*b +: 8] = update[8*b +: 8];
      end
    end
    return result;
  endfunction

  // B1 register: drives the macro read
  logic                 b1_valid_q;
  logic [WAYS-1:0]      b1_way_q;
  logic [SET_BITS-1:0]  b1_set_q;
  logic [2:0]           b1_word_q;
  logic [WORD_BITS-1:0] b1_data_q;
  logic                 b1_op_q;
  logic                 b1_written_q;
  logic                 b1_capture_q;
  logic [ENTRIES-1:0]   b1_capture_entry_q;
  logic [2:0]           b1_read_word_q;

  // B2 register: read in flight
  logic                 b2_valid_q;
  logic [WAYS-1:0]      b2_way_q;
  logic [SET_BITS-1:0]  b2_set_q;
  logic [2:0]           b2_word_q;
  logic [WORD_BITS-1:0] b2_data_q;
  logic                 b2_op_q;
  logic                 b2_written_q;
  logic                 b2_capture_q;
  logic [ENTRIES-1:0]   b2_capture_entry_q;
  logic [2:0]           b2_read_word_q;

  // B3 register: read data and forwarding selects
  logic                 b3_valid_q;
  logic [WAYS-1:0]      b3_way_q;
  logic [SET_BITS-1:0]  b3_set_q;
  logic [2:0]           b3_word_q;
  logic [WORD_BITS-1:0] b3_data_q;
  logic                 b3_op_q;
  logic                 b3_written_q;
  logic                 b3_capture_q;
  logic [ENTRIES-1:0]   b3_capture_entry_q;
  logic [2:0]           b3_read_word_q;
  logic [WORD_BITS-1:0] b3_read_q;
  logic [3:0]           b3_source_q;

  // Write register and history
  logic                 write_valid_q;
  logic [WAYS-1:0]      write_way_q;
  logic [SET_BITS-1:0]  write_set_q;
  logic [2:0]           write_word_q;
  logic [WORD_BITS-1:0] write_data_q;
  logic                 b6_valid_q;
  logic [WAYS-1:0]      b6_way_q;
  logic [SET_BITS-1:0]  b6_set_q;
  logic [2:0]           b6_word_q;
  logic [WORD_BITS-1:0] b6_data_q;
  logic [WORD_BITS-1:0] b7_data_q;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid_q <= 1'b0;
      b2_valid_q <= 1'b0;
      b3_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      b6_valid_q <= 1'b0;
    end else begin
      b1_valid_q <= b0_valid;
      b2_valid_q <= b1_valid_q;
      b3_valid_q <= b2_valid_q;
      write_valid_q <= b3_valid_q;
      b6_valid_q <= write_valid_q;
    end
  end

  // B1: take the lookup result
  always_ff @(posedge clk) begin
    b1_way_q <= b0_way;
    b1_set_q <= b0_set;
    b1_word_q <= b0_word;
    b1_data_q <= b0_data;
    b1_op_q <= b0_op;
    b1_written_q <= b0_written;
    b1_capture_q <= b0_capture;
    b1_capture_entry_q <= b0_capture_entry;
    b1_read_word_q <= b0_read_word;
  end

  // B2: read the hit way for a merge or a capture
  // An update that does neither leaves the read port to the eviction read-out. A capture can read another
  // word of the victim than the one that the update writes.
  always_comb begin
    read_enable = {WAYS{b1_valid_q & (b1_written_q | b1_capture_q)}} & b1_way_q;
    read_address = {b1_set_q, b1_read_word_q};
  end

  always_ff @(posedge clk) begin
    b2_way_q <= b1_way_q;
    b2_set_q <= b1_set_q;
    b2_word_q <= b1_word_q;
    b2_data_q <= b1_data_q;
    b2_op_q <= b1_op_q;
    b2_written_q <= b1_written_q;
    b2_capture_q <= b1_capture_q;
    b2_capture_entry_q <= b1_capture_entry_q;
    b2_read_word_q <= b1_read_word_q;
  end

  // B3: select the read data and find the newest colliding write. Each older write moves on by one
  // register before B4, so a match with B3 selects the write register, the write register B6, and B6 B7.
  logic [WORD_BITS-1:0] read_word;
  logic                 collide_b3;
  logic                 collide_write;
  logic                 collide_b6;
  logic [3:0]           source;

  always_comb begin
    read_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      read_word = read_word | ({WORD_BITS{b2_way_q[w]}} & read_data[w]);
    end
    collide_b3 = same_row(b3_valid_q, b3_way_q, b3_set_q, b3_word_q, b2_way_q, b2_set_q, b2_read_word_q);
    collide_write = same_row(write_valid_q, write_way_q, write_set_q, write_word_q, b2_way_q, b2_set_q, b2_read_word_q);
    collide_b6 = same_row(b6_valid_q, b6_way_q, b6_set_q, b6_word_q, b2_way_q, b2_set_q, b2_read_word_q);
    source = '0;
    if (collide_b3) begin
      source[FROM_WRITE] = 1'b1;
    end else if (collide_write) begin
      source[FROM_B6] = 1'b1;
    end else if (collide_b6) begin
      source[FROM_B7] = 1'b1;
    end else begin
      source[FROM_MACRO] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b3_way_q <= b2_way_q;
    b3_set_q <= b2_set_q;
    b3_word_q <= b2_word_q;
    b3_data_q <= b2_data_q;
    b3_op_q <= b2_op_q;
    b3_written_q <= b2_written_q;
    b3_capture_q <= b2_capture_q;
    b3_capture_entry_q <= b2_capture_entry_q;
    b3_read_word_q <= b2_read_word_q;
    b3_read_q <= read_word;
    b3_source_q <= source;
  end

  // B4: merge into the write register, which closes the one-cycle loop
  logic [WORD_BITS-1:0] old_word;
  logic [WORD_BITS-1:0] merged;

  always_comb begin
    old_word = ({WORD_BITS{b3_source_q[FROM_WRITE]}} & write_data_q)
             | ({WORD_BITS{b3_source_q[FROM_B6]}} & b6_data_q)
             | ({WORD_BITS{b3_source_q[FROM_B7]}} & b7_data_q)
             | ({WORD_BITS{b3_source_q[FROM_MACRO]}} & b3_read_q);
    if (b3_written_q) begin
      merged = merge_word(b3_op_q, old_word, b3_data_q);
    end else begin
      merged = b3_data_q;
    end
  end

  always_ff @(posedge clk) begin
    write_way_q <= b3_way_q;
    write_set_q <= b3_set_q;
    write_word_q <= b3_word_q;
    write_data_q <= merged;
  end

  // Capture the victim word for its eviction entry
  always_comb begin
    capture_valid = b3_valid_q & b3_capture_q;
    capture_entry = b3_capture_entry_q;
    capture_word = b3_read_word_q;
    capture_data = old_word;
  end

  // B5: write the macro
  always_comb begin
    write_enable = {WAYS{write_valid_q}} & write_way_q;
    write_address = {write_set_q, write_word_q};
    write_data = write_data_q;
  end

  // B6, B7: keep the committed writes, B7 only for its data
  always_ff @(posedge clk) begin
    b6_way_q <= write_way_q;
    b6_set_q <= write_set_q;
    b6_word_q <= write_word_q;
    b6_data_q <= write_data_q;
    b7_data_q <= b6_data_q;
  end

  always_comb begin
    busy = b1_valid_q | b2_valid_q | b3_valid_q | write_valid_q;
  end

endmodule
