// Bank tags and replacement

module sfw_bank_tags
  import sfw_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      b0_valid,
  input  logic [TAG_BITS-1:0]       b0_tag,
  input  logic [SET_BITS-1:0]       b0_set,
  input  logic [SETS-1:0]           b0_set_select,
  input  logic [2:0]                b0_word,
  input  logic                      b0_op,

  output logic [WAYS-1:0]           way_select,
  output logic                      word_written,
  output logic                      victim_take,
  output logic                      victim_word_written,
  output logic [2:0]                victim_first_word,

  output logic                      alloc_valid,
  output logic [WAYS-1:0]           alloc_way,
  output logic [SET_BITS-1:0]       alloc_set,
  output logic [TAG_BITS-1:0]       alloc_tag,
  output logic                      alloc_op,
  output logic [WORDS_PER_LINE-1:0] alloc_written,

  input  logic                      evict_full,
  input  logic                      evict_idle,
  input  logic                      pipe_empty,
  input  logic                      flush_request,
  output logic                      flush_done_q,
  output logic                      ready_q
);

  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  // Age matrix bit of the pair first < second, set while first is the older way
  function automatic int pair_index(input int first, input int second);
    return first * WAYS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Line state
  logic [TAG_BITS-1:0]       tag_q     [SETS][WAYS];
  logic [WORDS_PER_LINE-1:0] written_q [SETS][WAYS];
  logic [WAYS-1:0]           op_q      [SETS];
  logic [WAYS-1:0]           valid_q   [SETS];
  logic [PAIRS-1:0]          older_q   [SETS];

  // Sweep control
  logic                tag_sweep_q;
  logic [SET_BITS-1:0] sweep_set_q;
  logic [SETS-1:0]     sweep_select_q;
  logic                flush_pending_q;
  logic                flush_sweep_q;
  logic                flush_look_q;
  logic [WAYS-1:0]     flush_dirty_q;
  logic                flush_drain_q;

  // B1 lookup
  logic [WAYS-1:0]           valid_row;
  logic [WAYS-1:0]           op_row;
  logic [PAIRS-1:0]          older_row;
  logic [WAYS-1:0]           hit;
  logic [WAYS-1:0]           lru;
  logic [WAYS-1:0]           written_column;
  logic                      hit_any;
  logic                      miss;
  logic [TAG_BITS-1:0]       victim_tag;
  logic                      victim_op;
  logic [WORDS_PER_LINE-1:0] victim_written;
  logic [2:0]                first_written [WAYS];
  logic                      victim_dirty;
  logic [WORDS_PER_LINE-1:0] word_bit;
  logic [PAIRS-1:0]          touched_row;

  // Read the set and compare tags in every way
  logic [TAG_BITS-1:0] tag_row [WAYS];
  logic [WORDS_PER_LINE-1:0] written_row [WAYS];

  always_comb begin
    valid_row = '0;
    op_row = '0;
    older_row = '0;
    for (int w = 0; w < WAYS; w++) begin
      tag_row[w] = '0;
      written_row[w] = '0;
    end
    for (int s = 0; s < SETS; s++) begin
      valid_row = valid_row | ({WAYS{b0_set_select[s]}} & valid_q[s]);
      op_row = op_row | ({WAYS{b0_set_select[s]}} & op_q[s]);
      older_row = older_row | ({PAIRS{b0_set_select[s]}} & older_q[s]);
      for (int w = 0; w < WAYS; w++) begin
        tag_row[w] = tag_row[w] | ({TAG_BITS{b0_set_select[s]}} & tag_q[s][w]);
        written_row[w] = written_row[w] | ({WORDS_PER_LINE{b0_set_select[s]}} & written_q[s][w]);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = valid_row[w] & (tag_row[w] == b0_tag) & (op_row[w] == b0_op);
      written_column[w] = written_row[w][b0_word];
    end
    hit_any = |hit;
    miss = b0_valid & !hit_any;
  end

  // Find the oldest way
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      lru[i] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j > i) begin
          lru[i] = lru[i] & older_row[pair_index(i, j)];
        end else if (j < i) begin
          lru[i] = lru[i] & !older_row[pair_index(j, i)];
        end
      end
    end
  end

  // Find each way's lowest written word
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      first_written[w] = '0;
      for (int k = WORDS_PER_LINE - 1; k >= 0; k--) begin
        if (written_row[w][k]) begin
          first_written[w] = 3'(k);
        end
      end
    end
  end

  // Select the way and its victim
  always_comb begin
    way_select = hit_any ? hit : lru;
    word_written = |(hit & written_column);
    victim_tag = '0;
    victim_op = 1'b0;
    victim_written = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_tag = victim_tag | ({TAG_BITS{lru[w]}} & tag_row[w]);
      victim_op = victim_op | (lru[w] & op_row[w]);
      victim_written = victim_written | ({WORDS_PER_LINE{lru[w]}} & written_row[w]);
    end
    victim_first_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_first_word = victim_first_word | ({3{lru[w]}} & first_written[w]);
    end
    victim_dirty = |(lru & valid_row) & |victim_written;
    victim_take = miss & victim_dirty;
    victim_word_written = victim_written[b0_word];
    word_bit = WORDS_PER_LINE'(1) << b0_word;
  end

  // Make the selected way the newest
  always_comb begin
    touched_row = older_row;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (way_select[i]) begin
          touched_row[pair_index(i, j)] = 1'b0;
        end else if (way_select[j]) begin
          touched_row[pair_index(i, j)] = 1'b1;
        end
      end
    end
  end

  // Flush sweep, which looks at a set one cycle and then evicts its dirty lines one a cycle
  logic [WAYS-1:0]           sweep_valid_row;
  logic [WAYS-1:0]           sweep_op_row;
  logic [WAYS-1:0]           sweep_dirty;
  logic [WAYS-1:0]           sweep_pick;
  logic                      sweep_owner;
  logic                      sweep_evict;
  logic                      sweep_advance;
  logic                      flush_start;
  logic [TAG_BITS-1:0]       sweep_tag;
  logic                      sweep_op;
  logic [WORDS_PER_LINE-1:0] sweep_written;

  // Read the swept set
  always_comb begin
    sweep_valid_row = '0;
    sweep_op_row = '0;
    sweep_tag = '0;
    sweep_op = 1'b0;
    sweep_written = '0;
    sweep_dirty = '0;
    sweep_pick = flush_dirty_q & ~(flush_dirty_q - WAYS'(1));
    for (int s = 0; s < SETS; s++) begin
      sweep_valid_row = sweep_valid_row | ({WAYS{sweep_select_q[s]}} & valid_q[s]);
      sweep_op_row = sweep_op_row | ({WAYS{sweep_select_q[s]}} & op_q[s]);
      for (int w = 0; w < WAYS; w++) begin
        sweep_dirty[w] = sweep_dirty[w] | (sweep_select_q[s] & |written_q[s][w]);
        sweep_tag = sweep_tag | ({TAG_BITS{sweep_select_q[s] & sweep_pick[w]}} & tag_q[s][w]);
        sweep_written = sweep_written | ({WORDS_PER_LINE{sweep_select_q[s] & sweep_pick[w]}} & written_q[s][w]);
      end
    end
    sweep_dirty = sweep_dirty & sweep_valid_row;
    sweep_op = |(sweep_pick & sweep_op_row);
  end

  // Hold the sweep while an update is in B1, so that one entry is taken a cycle at most
  always_comb begin
    sweep_owner = flush_sweep_q & !b0_valid;
    sweep_evict = sweep_owner & !flush_look_q & |flush_dirty_q & !evict_full;
    sweep_advance = sweep_owner & !flush_look_q & !(|flush_dirty_q);
    flush_start = flush_pending_q & pipe_empty & !tag_sweep_q & !flush_sweep_q & !flush_drain_q;
  end

  // Request an eviction entry
  always_comb begin
    alloc_valid = victim_take | sweep_evict;
    if (sweep_owner) begin
      alloc_way = sweep_pick;
      alloc_set = sweep_set_q;
      alloc_tag = sweep_tag;
      alloc_op = sweep_op;
      alloc_written = sweep_written;
    end else begin
      alloc_way = lru;
      alloc_set = b0_set;
      alloc_tag = victim_tag;
      alloc_op = victim_op;
      alloc_written = victim_written;
    end
  end

  // Decode line writes
  logic [WAYS-1:0] line_write [SETS];
  logic [WAYS-1:0] line_clear [SETS];
  logic [SETS-1:0] row_touch;
  logic [SETS-1:0] row_reset;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      row_touch[s] = b0_valid & b0_set_select[s];
      row_reset[s] = tag_sweep_q & sweep_select_q[s];
      line_write[s] = {WAYS{row_touch[s]}} & way_select;
      line_clear[s] = {WAYS{sweep_select_q[s]}}
                    & ({WAYS{tag_sweep_q | sweep_advance}} | ({WAYS{sweep_evict}} & sweep_pick));
    end
  end

  // Write the tag and op of the selected way, unchanged on a hit
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (line_write[s][w]) begin
          tag_q[s][w] <= b0_tag;
          op_q[s][w] <= b0_op;
        end
      end
    end
  end

  // Update valid and written bits, which the sweeps clear instead of a reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (line_clear[s][w]) begin
          valid_q[s][w] <= 1'b0;
          written_q[s][w] <= '0;
        end else if (line_write[s][w]) begin
          valid_q[s][w] <= 1'b1;
          written_q[s][w] <= ({WORDS_PER_LINE{hit_any}} & written_q[s][w]) | word_bit;
        end
      end
    end
  end

  // Update ages, ordered by way number after reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (row_reset[s]) begin
        older_q[s] <= '1;
      end else if (row_touch[s]) begin
        older_q[s] <= touched_row;
      end
    end
  end

  // Sequence the sweeps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_sweep_q <= 1'b1;
      sweep_set_q <= '0;
      sweep_select_q <= SETS'(1);
      flush_pending_q <= 1'b0;
      flush_sweep_q <= 1'b0;
      flush_look_q <= 1'b0;
      flush_drain_q <= 1'b0;
      flush_done_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= !tag_sweep_q;
      flush_done_q <= flush_drain_q & evict_idle;
      if (flush_request) begin
        flush_pending_q <= 1'b1;
      end else if (flush_start) begin
        flush_pending_q <= 1'b0;
      end
      if (tag_sweep_q | sweep_advance) begin
        sweep_set_q <= sweep_set_q + 1'b1;
        sweep_select_q <= {sweep_select_q[SETS-2:0], sweep_select_q[SETS-1]};
      end
      if (tag_sweep_q & sweep_select_q[SETS-1]) begin
        tag_sweep_q <= 1'b0;
      end
      if (flush_start) begin
        flush_sweep_q <= 1'b1;
        flush_look_q <= 1'b1;
      end else if (sweep_owner & flush_look_q) begin
        flush_look_q <= 1'b0;
      end else if (sweep_advance) begin
        flush_look_q <= 1'b1;
        if (sweep_select_q[SETS-1]) begin
          flush_sweep_q <= 1'b0;
          flush_drain_q <= 1'b1;
        end
      end
      if (flush_drain_q & evict_idle) begin
        flush_drain_q <= 1'b0;
      end
    end
  end

  // Hold the dirty lines of the swept set
  always_ff @(posedge clk) begin
    if (sweep_owner & flush_look_q) begin
      flush_dirty_q <= sweep_dirty;
    end else if (sweep_evict) begin
      flush_dirty_q <= flush_dirty_q & ~sweep_pick;
    end
  end

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the hit vector
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n & b0_valid) begin
      assert ((hit & (hit - WAYS'(1))) == '0)
        else $error("sfw_bank_tags: update hits more than one way");
    end
  end

endmodule
