// Word coalescer (T4, T5)

module sfw_coalesce
  import sfw_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  output logic                                    advance,
  input  logic                                    in_valid,
  input  logic                                    in_flush,
  input  logic [1:0]                              in_beat,
  input  logic [WORD_ADDR_BITS-1:0]               in_base,
  input  logic                                    in_op,
  input  logic [LANES-1:0]                        in_keep,
  input  logic [LANES-1:0][MAP_OFFSET_BITS-1:0]   in_offset,
  input  logic [LANES-1:0][2:0]                   in_byte,
  input  logic [LANES-1:0][MIP_BITS-1:0]          in_mip,
  output logic [ENTRIES-1:0]                      drain_valid,
  output logic [ENTRIES-1:0][1:0]                 drain_bank,
  output logic [ENTRIES-1:0][MAP_OFFSET_BITS-1:0] drain_offset,
  output logic [ENTRIES-1:0][WORD_BITS-1:0]       drain_data,
  output logic [WORD_ADDR_BITS-1:0]               drain_base,
  output logic                                    drain_op,
  input  logic [ENTRIES-1:0]                      drain_taken,
  input  logic [BANKS-1:0]                        bank_credit,
  input  logic [BANKS-1:0]                        bank_send,
  input  logic                                    flush_idle,
  output logic                                    flush_request,
  output logic                                    tables_empty
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int RANK_BITS = $clog2(LANES);
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);
  localparam int MIP_VALUES = 1 << MIP_BITS;
  localparam int BYTES = WORD_BITS / 8;
  localparam int BANK_COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int ROOM_BITS = 1 << LANE_COUNT_BITS;

  // A new word as allocated: bank and word offset
  typedef struct packed {
    logic [1:0]                 bank;
    logic [MAP_OFFSET_BITS-1:0] offset;
  } word_t;

  // T4 registers
  logic                                  t4_valid_q;
  logic                                  t4_flush_q;
  logic [1:0]                            t4_beat_q;
  logic [WORD_ADDR_BITS-1:0]             t4_base_q;
  logic                                  t4_op_q;
  logic [LANES-1:0]                      t4_keep_q;
  logic [LANES-1:0][MAP_OFFSET_BITS-1:0] t4_offset_q;
  logic [LANES-1:0][2:0]                 t4_byte_q;
  logic [LANES-1:0][MIP_BITS-1:0]        t4_mip_q;

  // T5 registers
  logic                                  t5_valid_q;
  logic                                  t5_flush_q;
  logic [1:0]                            t5_beat_q;
  logic [WORD_ADDR_BITS-1:0]             t5_base_q;
  logic                                  t5_op_q;
  logic [LANE_COUNT_BITS-1:0]            t5_new_count_q;
  logic [LANES-1:0]                      t5_lane_valid_q;
  logic [LANES-1:0][2:0]                 t5_byte_q;
  logic [LANES-1:0]                      t5_byte_leader_q;
  logic [LANES-1:0][7:0]                 t5_value_q;
  logic [LANES-1:0][ENTRIES-1:0]         t5_table_hit_q;
  logic [LANES-1:0][LANES-1:0]           t5_previous_hit_q;
  logic [LANES-1:0]                      t5_allocate_q;
  logic [LANES-1:0][RANK_BITS-1:0]       t5_rank_q;
  logic [LANES-1:0]                      t5_new_valid_q;
  word_t [LANES-1:0]                     t5_new_word_q;
  logic [BANKS-1:0][LANE_COUNT_BITS-1:0] t5_bank_new_q;

  // Entry of the first new word of the beat that left T5 last
  logic [ENTRIES-1:0]                    previous_start_q;

  // Fill table, written by T5
  logic                                  fill_closed_q;
  logic [COUNT_BITS-1:0]                 fill_count_q;
  logic [ENTRIES-1:0]                    fill_start_q;
  logic [ROOM_BITS-1:0]                  fill_room_q;
  logic [BANKS-1:0][BANK_COUNT_BITS-1:0] fill_bank_count_q;
  logic [ENTRIES-1:0]                    fill_valid_q;
  word_t [ENTRIES-1:0]                   fill_word_q;
  logic [ENTRIES-1:0][WORD_BITS-1:0]     fill_data_q;
  logic [WORD_ADDR_BITS-1:0]             fill_base_q;
  logic                                  fill_op_q;

  // Drain table, loaded from the fill table when it closes
  logic [ENTRIES-1:0]                    drain_valid_q;
  logic [BANKS-1:0][BANK_COUNT_BITS-1:0] drain_bank_count_q;
  word_t [ENTRIES-1:0]                   drain_word_q;
  logic [ENTRIES-1:0][WORD_BITS-1:0]     drain_data_q;
  logic [WORD_ADDR_BITS-1:0]             drain_base_q;
  logic                                  drain_op_q;

  // ---------------------------------------------------------------------------
  // T4: compare

  logic                                  continuing;
  logic [ENTRIES-1:0]                    open_valid;
  logic [LANES-1:0][LANES-1:0]           same_word;
  logic [LANES-1:0][LANES-1:0]           same_cell;
  logic [LANES-1:0][ENTRIES-1:0]         table_hit;
  logic [LANES-1:0][LANES-1:0]           previous_hit;
  logic [LANES-1:0]                      follower;
  logic [LANES-1:0]                      byte_leader;
  logic [LANES-1:0]                      allocate;
  logic [LANES-1:0]                      new_leader;
  logic [LANES-1:0][LANES-1:0]           before_leader;
  logic [LANES-1:0][RANK_BITS-1:0]       rank;
  logic [LANE_COUNT_BITS-1:0]            new_count;
  logic [LANES-1:0]                      new_valid;
  word_t [LANES-1:0]                     new_word;
  logic [LANES-1:0][MIP_VALUES-1:0]      mip_hot;
  logic [LANES-1:0][MIP_VALUES-1:0]      group_mips;
  logic [LANES-1:0][7:0]                 value;
  logic [LANES-1:0][1:0]                 bank;
  logic [BANKS-1:0][LANE_COUNT_BITS-1:0] bank_new;

  // Lowest set bit of a mip set
  function automatic logic [MIP_BITS-1:0] lowest_mip(input logic [MIP_VALUES-1:0] mips);
    lowest_mip = '0;
    for (int m = MIP_VALUES - 1; m >= 0; m--) begin
      if (mips[m]) begin
        lowest_mip = MIP_BITS'(m);
      end
    end
  endfunction

  // Count set bits
  function automatic logic [LANE_COUNT_BITS-1:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int k = 0; k < LANES; k++) begin
      count_ones = count_ones + LANE_COUNT_BITS'(bits[k]);
    end
  endfunction

  // Load T4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t4_valid_q <= 1'b0;
    end else if (advance) begin
      t4_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t4_flush_q <= in_flush;
      t4_beat_q <= in_beat;
      t4_base_q <= in_base;
      t4_op_q <= in_op;
      t4_keep_q <= in_keep;
      t4_offset_q <= in_offset;
      t4_byte_q <= in_byte;
      t4_mip_q <= in_mip;
    end
  end

  // Match only within a wave, and not against a closed table
  // A beat 0 starts a new wave, so it matches nothing but its own lanes.
  assign continuing = t4_beat_q != 2'd0;
  assign open_valid = fill_valid_q & {ENTRIES{!fill_closed_q}};

  // Compare lanes pairwise
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other < lane) begin : g_below
        assign same_word[lane][other] = t4_keep_q[lane] & t4_keep_q[other]
                                        & (t4_offset_q[lane] == t4_offset_q[other]);
      end else if (other == lane) begin : g_self
        assign same_word[lane][other] = t4_keep_q[lane];
      end else begin : g_above
        assign same_word[lane][other] = same_word[other][lane];
      end
      assign same_cell[lane][other] = same_word[lane][other] & (t4_byte_q[lane] == t4_byte_q[other]);
    end
    assign mip_hot[lane] = MIP_VALUES'(1) << t4_mip_q[lane];
  end

  // Compare lanes with the open words and with the new words of T5
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign table_hit[lane][entry] = t4_keep_q[lane] & continuing & open_valid[entry]
                                      & (t4_offset_q[lane] == fill_word_q[entry].offset);
    end
    for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
      assign previous_hit[lane][slot] = t4_keep_q[lane] & continuing & t5_valid_q & t5_new_valid_q[slot]
                                        & (t4_offset_q[lane] == t5_new_word_q[slot].offset);
    end
  end

  // Find the lowest lane of each word and of each cell
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic seen;
      follower[lane] = 1'b0;
      byte_leader[lane] = t4_keep_q[lane];
      seen = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        seen = seen | same_word[lane][other];
        before_leader[lane][other] = (other < lane) & !seen;
        if (other < lane) begin
          follower[lane] = follower[lane] | same_word[lane][other];
          byte_leader[lane] = byte_leader[lane] & !same_cell[lane][other];
        end
      end
    end
  end

  // Rank new words in lane order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      allocate[lane] = t4_keep_q[lane] & !(|table_hit[lane]) & !(|previous_hit[lane]);
      new_leader[lane] = allocate[lane] & !follower[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = RANK_BITS'(count_ones(new_leader & before_leader[lane]));
    end
    new_count = count_ones(new_leader);
  end

  // Pick the bank from the low bits of the word address
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    logic [5:0] low_line;

    assign low_line = 6'((t4_base_q[8:0] + t4_offset_q[lane][8:0]) >> 3);
    assign bank[lane] = bank_of(LINE_ADDR_BITS'(low_line));
  end

  // Count the new words of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] in_bank;
      for (int lane = 0; lane < LANES; lane++) begin
        in_bank[lane] = new_leader[lane] & (bank[lane] == 2'(b));
      end
      bank_new[b] = count_ones(in_bank);
    end
  end

  // List the new words in rank order
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      new_valid[slot] = LANE_COUNT_BITS'(slot) < new_count;
      new_word[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (new_leader[lane] && rank[lane] == RANK_BITS'(slot)) begin
          new_word[slot] = new_word[slot] | {bank[lane], t4_offset_q[lane]};
        end
      end
    end
  end

  // Merge the lanes of each cell
  // A min-mip cell takes the lowest mip of the set, a mip-used cell the whole
  // set, which fits a byte because its mips are clamped to 7.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_mips[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (same_cell[lane][other]) begin
          group_mips[lane] = group_mips[lane] | mip_hot[other];
        end
      end
      if (t4_op_q == OP_OR) begin
        value[lane] = group_mips[lane][7:0];
      end else begin
        value[lane] = 8'(lowest_mip(group_mips[lane]));
      end
    end
  end

  // Load T5
  logic complete;
  logic process_all;
  logic process_hits;

  assign advance = !t5_valid_q | complete;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t5_valid_q <= 1'b0;
      t5_lane_valid_q <= '0;
      t5_new_valid_q <= '0;
    end else if (advance) begin
      t5_valid_q <= t4_valid_q;
      t5_lane_valid_q <= t4_keep_q;
      t5_new_valid_q <= new_valid;
    end else if (process_hits) begin
      t5_lane_valid_q <= t5_lane_valid_q & t5_allocate_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t5_flush_q <= t4_flush_q;
      t5_beat_q <= t4_beat_q;
      t5_base_q <= t4_base_q;
      t5_op_q <= t4_op_q;
      t5_new_count_q <= new_count;
      t5_byte_q <= t4_byte_q;
      t5_byte_leader_q <= byte_leader;
      t5_value_q <= value;
      t5_table_hit_q <= table_hit;
      t5_previous_hit_q <= previous_hit;
      t5_allocate_q <= allocate;
      t5_rank_q <= rank;
      t5_new_word_q <= new_word;
      t5_bank_new_q <= bank_new;
    end
  end

  // ---------------------------------------------------------------------------
  // T5: merge or allocate

  logic                           drain_free;
  logic                           copy;
  logic                           usable;
  logic [COUNT_BITS-1:0]          fill_count;
  logic [COUNT_BITS:0]            fill_total;
  logic                           overflow;
  logic                           fill_empty;
  logic [ROOM_BITS-1:0]           fill_room;
  logic [ROOM_BITS-1:0]           room_after;
  logic                           close_fill;
  logic [ENTRIES-1:0]             fill_start;
  logic [LANES-1:0][ENTRIES-1:0]  target;
  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [LANES-1:0][BYTES-1:0]    lane_bytes;
  logic [ENTRIES-1:0]             entry_write;
  logic [ENTRIES-1:0]             entry_hit_write;
  logic [ENTRIES-1:0]             entry_allocate;
  word_t [ENTRIES-1:0]            placed_word;
  logic [ENTRIES-1:0]             placed_valid;
  logic [ENTRIES-1:0][WORD_BITS-1:0] merged;
  logic [7:0]                     identity;

  // Hand a closed table to the drain side once the last one has left
  // The fill table then counts as empty on the same edge. Whether the drain
  // side empties on this edge is told from its per-bank counts and the banks'
  // credits, not from the crossbar's pick, to keep the pick off this path.
  always_comb begin
    drain_free = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (drain_bank_count_q[b] > BANK_COUNT_BITS'(1)) begin
        drain_free = 1'b0;
      end
      if (drain_bank_count_q[b] == BANK_COUNT_BITS'(1) && !bank_credit[b]) begin
        drain_free = 1'b0;
      end
    end
  end

  assign copy = fill_closed_q & drain_free;
  assign usable = !fill_closed_q | copy;
  assign fill_count = fill_closed_q ? '0 : fill_count_q;
  assign fill_total = (COUNT_BITS + 1)'(fill_count) + (COUNT_BITS + 1)'(t5_new_count_q);

  // Tell overflow from registered room, to keep the add off the stall path
  // Bit k is set while k more words fit. Counts above LANES never occur.
  assign fill_empty = fill_closed_q | fill_start_q[0];
  assign fill_room = fill_closed_q ? ROOM_BITS'((1 << (LANES + 1)) - 1) : fill_room_q;
  assign overflow = !fill_room[t5_new_count_q];

  always_comb begin
    room_after = '0;
    for (int k = 0; k <= LANES; k++) begin
      room_after[k] = fill_total + (COUNT_BITS + 1)'(k) <= (COUNT_BITS + 1)'(ENTRIES);
    end
  end

  // Decide what the beat in T5 does this cycle
  // A beat 0 that finds words of an unfinished wave closes that table first.
  // On overflow the words already in the table take their lanes, the table
  // closes, and the new words wait in T5 for the next table.
  always_comb begin
    complete = 1'b0;
    process_all = 1'b0;
    process_hits = 1'b0;
    close_fill = 1'b0;
    flush_request = 1'b0;
    if (t5_valid_q) begin
      if (t5_flush_q) begin
        close_fill = !fill_closed_q && fill_count_q != '0;
        complete = flush_idle;
        flush_request = flush_idle;
      end else if (!usable) begin
        complete = 1'b0;
      end else if (t5_beat_q == 2'd0 && !fill_empty) begin
        close_fill = 1'b1;
      end else if (overflow) begin
        process_hits = 1'b1;
        close_fill = 1'b1;
      end else begin
        process_all = 1'b1;
        complete = 1'b1;
        close_fill = (t5_beat_q == 2'd3) && (fill_total != '0);
      end
    end
  end

  // Find each lane's entry
  assign fill_start = fill_closed_q ? ENTRIES'(1) : fill_start_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ENTRIES-1:0] previous_target;
      previous_target = '0;
      for (int slot = 0; slot < LANES; slot++) begin
        if (t5_previous_hit_q[lane][slot]) begin
          previous_target = previous_target | (previous_start_q << slot);
        end
      end
      target[lane] = t5_table_hit_q[lane] | previous_target
                     | (t5_allocate_q[lane] ? (fill_start << t5_rank_q[lane]) : '0);
    end
  end

  // Place the new words after the open ones
  always_comb begin
    word_t [ENTRIES-1:0] shifted_word;
    logic [ENTRIES-1:0]  shifted_valid;
    shifted_word = '0;
    shifted_valid = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      shifted_word[slot] = t5_new_word_q[slot];
      shifted_valid[slot] = t5_new_valid_q[slot];
    end
    for (int step = 0; step < COUNT_BITS; step++) begin
      if (fill_count[step]) begin
        shifted_word = shifted_word << ((1 << step) * $bits(word_t));
        shifted_valid = shifted_valid << (1 << step);
      end
    end
    placed_word = shifted_word;
    placed_valid = shifted_valid;
  end

  assign entry_allocate = placed_valid & {ENTRIES{process_all}};

  // Spread each byte leader's value into its byte
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < BYTES; position++) begin
        lane_bytes[lane][position] = t5_byte_leader_q[lane] & (t5_byte_q[lane] == 3'(position));
        lane_word[lane][8*position +: 8] = lane_bytes[lane][position] ? t5_value_q[lane] : '0;
      end
    end
  end

  // Merge the lanes into each entry
  // Each cell has one byte leader in the beat, so a byte takes at most one value.
  // A min-mip byte holds a mip (0 to 15) or the identity 0xFF, so bit 4 marks
  // the identity and four bits decide the minimum.
  assign identity = identity_of(t5_op_q);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [WORD_BITS-1:0] incoming;
      logic [BYTES-1:0]     incoming_bytes;
      incoming = '0;
      incoming_bytes = '0;
      entry_write[entry] = 1'b0;
      entry_hit_write[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (t5_lane_valid_q[lane] && target[lane][entry]) begin
          entry_write[entry] = 1'b1;
          entry_hit_write[entry] = entry_hit_write[entry] | !t5_allocate_q[lane];
          incoming = incoming | lane_word[lane];
          incoming_bytes = incoming_bytes | lane_bytes[lane];
        end
      end
      for (int position = 0; position < BYTES; position++) begin
        logic [7:0] old_byte;
        logic [7:0] new_byte;
        old_byte = placed_valid[entry] ? identity : fill_data_q[entry][8*position +: 8];
        new_byte = incoming[8*position +: 8];
        if (!incoming_bytes[position]) begin
          merged[entry][8*position +: 8] = old_byte;
        end else if (t5_op_q == OP_OR) begin
          merged[entry][8*position +: 8] = old_byte | new_byte;
        end else if (old_byte[4] || new_byte[3:0] < old_byte[3:0]) begin
          merged[entry][8*position +: 8] = new_byte;
        end else begin
          merged[entry][8*position +: 8] = old_byte;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table state

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_closed_q <= 1'b0;
      fill_count_q <= '0;
      fill_start_q <= ENTRIES'(1);
      fill_room_q <= ROOM_BITS'((1 << (LANES + 1)) - 1);
      fill_valid_q <= '0;
      drain_valid_q <= '0;
      fill_bank_count_q <= '0;
      drain_bank_count_q <= '0;
      previous_start_q <= '0;
    end else begin
      if (close_fill) begin
        fill_closed_q <= 1'b1;
      end else if (copy) begin
        fill_closed_q <= 1'b0;
      end
      if (process_all) begin
        fill_count_q <= fill_total[COUNT_BITS-1:0];
        fill_start_q <= fill_start << t5_new_count_q;
        fill_room_q <= room_after;
      end else if (copy) begin
        fill_count_q <= '0;
        fill_start_q <= ENTRIES'(1);
        fill_room_q <= ROOM_BITS'((1 << (LANES + 1)) - 1);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (process_all) begin
          fill_bank_count_q[b] <= (copy ? '0 : fill_bank_count_q[b]) + BANK_COUNT_BITS'(t5_bank_new_q[b]);
        end else if (copy) begin
          fill_bank_count_q[b] <= '0;
        end
        if (copy) begin
          drain_bank_count_q[b] <= fill_bank_count_q[b];
        end else begin
          drain_bank_count_q[b] <= drain_bank_count_q[b] - BANK_COUNT_BITS'(bank_send[b]);
        end
      end
      fill_valid_q <= (copy ? '0 : fill_valid_q) | entry_allocate;
      drain_valid_q <= copy ? fill_valid_q : (drain_valid_q & ~drain_taken);
      if (process_all) begin
        previous_start_q <= fill_start;
      end
    end
  end

  // Write merged words and new entries into the fill table
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if ((process_all && entry_write[entry]) || (process_hits && entry_hit_write[entry])) begin
        fill_data_q[entry] <= merged[entry];
      end
      if (entry_allocate[entry]) begin
        fill_word_q[entry] <= placed_word[entry];
      end
    end
    if (process_all || process_hits) begin
      fill_base_q <= t5_base_q;
      fill_op_q <= t5_op_q;
    end
  end

  // Copy a closed table to the drain side
  always_ff @(posedge clk) begin
    if (copy) begin
      drain_word_q <= fill_word_q;
      drain_data_q <= fill_data_q;
      drain_base_q <= fill_base_q;
      drain_op_q <= fill_op_q;
    end
  end

  always_comb begin
    drain_valid = drain_valid_q;
    drain_data = drain_data_q;
    drain_base = drain_base_q;
    drain_op = drain_op_q;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_bank[entry] = drain_word_q[entry].bank;
      drain_offset[entry] = drain_word_q[entry].offset;
    end
  end

  assign tables_empty = !fill_closed_q && fill_count_q == '0 && drain_valid_q == '0;

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the table bookkeeping
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(process_all && fill_total > (COUNT_BITS + 1)'(ENTRIES)))
        else $error("coalesce: table overfilled");
      assert (overflow == (fill_total > (COUNT_BITS + 1)'(ENTRIES)))
        else $error("coalesce: room flags disagree with the count");
      assert ((drain_taken & ~drain_valid_q) == '0)
        else $error("coalesce: empty drain entry taken");
      assert (drain_free == ((drain_valid_q & ~drain_taken) == '0))
        else $error("coalesce: drain counts disagree with the drain table");
    end
  end

endmodule
