// Bank eviction entries and credits

module sfw_bank_evict
  import sfw_pkg::*;
#(
  parameter int WAYS = 4,
  parameter int ENTRIES = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           b0_valid,
  input  logic [SET_BITS-1:0]            b0_set,
  input  logic [2:0]                     b0_word,
  input  logic [WAYS-1:0]                way_select,
  input  logic                           word_written,
  input  logic                           victim_take,
  input  logic                           victim_word_written,
  input  logic [2:0]                     victim_first_word,
  output logic                           mark_capture,
  output logic [ENTRIES-1:0]             mark_entry,
  output logic [2:0]                     mark_word,

  input  logic                           alloc_valid,
  input  logic [WAYS-1:0]                alloc_way,
  input  logic [SET_BITS-1:0]            alloc_set,
  input  logic [TAG_BITS-1:0]            alloc_tag,
  input  logic                           alloc_op,
  input  logic [WORDS_PER_LINE-1:0]      alloc_written,

  input  logic                           capture_valid,
  input  logic [ENTRIES-1:0]             capture_entry,
  input  logic [2:0]                     capture_word,
  input  logic [WORD_BITS-1:0]           capture_data,

  input  logic [WAYS-1:0]                update_read,
  output logic [WAYS-1:0]                drain_enable,
  output logic [WAYS-1:0][SET_BITS+2:0]  drain_address,
  input  logic [WAYS-1:0][WORD_BITS-1:0] read_data,

  output logic                           evc_valid,
  input  logic                           evc_ready,
  output logic [EVC_ADDR_BITS-1:0]       evc_addr,
  output logic [2:0]                     evc_word,
  output logic [WORD_BITS-1:0]           evc_data,
  output logic                           evc_op,

  input  logic                           ready,
  output logic                           credit_q,
  output logic                           full,
  output logic                           idle
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(BANK_CREDITS + 1);

  // Hold read-out for three cycles after an entry is taken, so that its first read samples the macro
  // after the victim's last write
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // Entry state
  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0]        entry_op_q;
  logic [WAYS-1:0]           entry_way_q     [ENTRIES];
  logic [SET_BITS-1:0]       entry_set_q     [ENTRIES];
  logic [TAG_BITS-1:0]       entry_tag_q     [ENTRIES];
  logic [WORDS_PER_LINE-1:0] entry_written_q [ENTRIES];
  logic [WORDS_PER_LINE-1:0] entry_need_q    [ENTRIES];
  logic [WORDS_PER_LINE-1:0] entry_unread_q  [ENTRIES];
  logic [1:0]                entry_settle_q  [ENTRIES];
  logic [WORD_BITS-1:0]      entry_data_q    [ENTRIES][WORDS_PER_LINE];

  // Queue order, output and read-out state
  logic [ENTRIES-1:0]    head_q;
  logic [ENTRIES-1:0]    tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [2:0]            out_word_q;
  logic [ENTRIES-1:0]    land_q;
  logic [2:0]            land_word_q [ENTRIES];
  logic [CREDIT_BITS-1:0] outstanding_q;

  // Eviction output register
  logic                     evc_valid_q;
  logic [EVC_ADDR_BITS-1:0] evc_addr_q;
  logic [2:0]               evc_word_q;
  logic [WORD_BITS-1:0]     evc_data_q;
  logic                     evc_op_q;
  logic                     evc_written_q;

  // Pick each entry's lowest word that is neither read nor being captured
  logic [ENTRIES-1:0]        drain_ready;
  logic [WORDS_PER_LINE-1:0] drain_candidates [ENTRIES];
  logic [2:0]                drain_word [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drain_candidates[e] = entry_need_q[e] & entry_unread_q[e];
      drain_ready[e] = entry_valid_q[e] & (entry_settle_q[e] == 2'd0) & |drain_candidates[e];
      drain_word[e] = '0;
      for (int k = WORDS_PER_LINE - 1; k >= 0; k--) begin
        if (drain_candidates[e][k]) begin
          drain_word[e] = 3'(k);
        end
      end
    end
  end

  // Mark the update that captures a waiting victim word
  // An update that overwrites a waiting word captures it. An update that reads nothing of its own, one that
  // allocates or writes an unwritten word, reads a waiting word of the victim that its line replaced, which
  // sits in the same set and way: an allocating update takes its victim's lowest written word, and a later
  // update of the new line the entry's lowest word that is neither read nor being captured. Every update of
  // the new line thus removes one word from the read-out, and a victim needs the way's read port only for
  // the words that the new line's updates leave.
  logic [ENTRIES-1:0] row_waiting;
  logic [ENTRIES-1:0] line_waiting;
  logic [ENTRIES-1:0] line_pick;
  logic [2:0]         line_word;
  logic               new_capture;
  logic               old_capture;
  logic               first_capture;
  logic               line_capture;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_waiting[e] = entry_valid_q[e] & (entry_set_q[e] == b0_set) & entry_need_q[e][b0_word]
                     & |(entry_way_q[e] & way_select);
      line_waiting[e] = entry_valid_q[e] & (entry_set_q[e] == b0_set) & |drain_candidates[e]
                      & |(entry_way_q[e] & way_select);
    end
    line_pick = line_waiting & ~(line_waiting - ENTRIES'(1));
    line_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_word = line_word | ({3{line_pick[e]}} & drain_word[e]);
    end
    first_capture = victim_take & !victim_word_written & !(|row_waiting);
    new_capture = victim_take & victim_word_written | first_capture;
    old_capture = !word_written & |row_waiting;
    line_capture = !victim_take & !word_written & !(|row_waiting) & |line_waiting;
    mark_capture = b0_valid & (new_capture | old_capture | line_capture);
    if (new_capture) begin
      mark_entry = tail_q;
    end else if (line_capture) begin
      mark_entry = line_pick;
    end else begin
      mark_entry = row_waiting;
    end
    if (first_capture) begin
      mark_word = victim_first_word;
    end else if (line_capture) begin
      mark_word = line_word;
    end else begin
      mark_word = b0_word;
    end
  end

  // Grant each way's read port to one entry when no update reads that way
  logic [ENTRIES-1:0] drain_grant [WAYS];
  logic [ENTRIES-1:0] drain_issue;

  always_comb begin
    drain_issue = '0;
    for (int w = 0; w < WAYS; w++) begin
      drain_grant[w] = '0;
      drain_address[w] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (drain_ready[e] & entry_way_q[e][w]) begin
          drain_grant[w] = ENTRIES'(1) << e;
        end
      end
      drain_enable[w] = |drain_grant[w] & !update_read[w];
      for (int e = 0; e < ENTRIES; e++) begin
        if (drain_grant[w][e]) begin
          drain_address[w] = drain_address[w] | {entry_set_q[e], drain_word[e]};
        end
      end
      if (drain_enable[w]) begin
        drain_issue = drain_issue | drain_grant[w];
      end
    end
  end

  // Select each entry's way for landing read data
  logic [WORD_BITS-1:0] land_data [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      land_data[e] = '0;
      for (int w = 0; w < WAYS; w++) begin
        land_data[e] = land_data[e] | ({WORD_BITS{entry_way_q[e][w]}} & read_data[w]);
      end
    end
  end

  // Decode word loads, first capture wins
  logic [WORDS_PER_LINE-1:0] capture_hit [ENTRIES];
  logic [WORDS_PER_LINE-1:0] land_hit    [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < WORDS_PER_LINE; k++) begin
        capture_hit[e][k] = capture_valid & capture_entry[e] & (capture_word == 3'(k))
                          & entry_valid_q[e] & entry_need_q[e][k];
        land_hit[e][k] = land_q[e] & (land_word_q[e] == 3'(k)) & entry_need_q[e][k]
                       & !capture_hit[e][k];
      end
    end
  end

  // Select the head entry's next word
  logic                 head_valid;
  logic                 head_waiting;
  logic                 head_written;
  logic                 head_op;
  logic [SET_BITS-1:0]  head_set;
  logic [TAG_BITS-1:0]  head_tag;
  logic [WORD_BITS-1:0] head_data;
  logic                 out_load;
  logic                 out_last;

  always_comb begin
    head_valid = |(head_q & entry_valid_q);
    head_waiting = 1'b0;
    head_written = 1'b0;
    head_op = 1'b0;
    head_set = '0;
    head_tag = '0;
    head_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_waiting = head_waiting | (head_q[e] & entry_need_q[e][out_word_q]);
      head_written = head_written | (head_q[e] & entry_written_q[e][out_word_q]);
      head_op = head_op | (head_q[e] & entry_op_q[e]);
      head_set = head_set | ({SET_BITS{head_q[e]}} & entry_set_q[e]);
      head_tag = head_tag | ({TAG_BITS{head_q[e]}} & entry_tag_q[e]);
      head_data = head_data | ({WORD_BITS{head_q[e]}} & entry_data_q[e][out_word_q]);
    end
    out_load = head_valid & !head_waiting & (!evc_valid_q | evc_ready);
    out_last = out_load & (out_word_q == 3'(WORDS_PER_LINE - 1));
  end

  // Take the tail entry for a new victim
  logic               alloc_take;
  logic [ENTRIES-1:0] tail_free;

  always_comb begin
    alloc_take = alloc_valid & (count_q != COUNT_BITS'(ENTRIES));
    tail_free = tail_q & ~entry_valid_q;
  end

  // Load a free tail entry every cycle, so that only its valid bit waits for the B1 result
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (tail_free[e]) begin
        entry_op_q[e] <= alloc_op;
        entry_way_q[e] <= alloc_way;
        entry_set_q[e] <= alloc_set;
        entry_tag_q[e] <= alloc_tag;
        entry_written_q[e] <= alloc_written;
      end
    end
  end

  // Track words still to be read or captured, and words whose read or capture is under way
  logic [WORDS_PER_LINE-1:0] mark_bit;

  always_comb begin
    mark_bit = {WORDS_PER_LINE{mark_capture}} & (WORDS_PER_LINE'(1) << mark_word);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (tail_free[e]) begin
        entry_need_q[e] <= alloc_written;
        entry_unread_q[e] <= alloc_written & ~({WORDS_PER_LINE{mark_entry[e]}} & mark_bit);
        entry_settle_q[e] <= SETTLE_CYCLES;
      end else begin
        entry_need_q[e] <= entry_need_q[e] & ~(capture_hit[e] | land_hit[e]);
        if (drain_issue[e]) begin
          entry_unread_q[e][drain_word[e]] <= 1'b0;
        end
        if (mark_entry[e] & mark_capture) begin
          entry_unread_q[e][mark_word] <= 1'b0;
        end
        if (entry_settle_q[e] != 2'd0) begin
          entry_settle_q[e] <= entry_settle_q[e] - 2'd1;
        end
      end
    end
  end

  // Store captured and read words
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < WORDS_PER_LINE; k++) begin
        if (capture_hit[e][k]) begin
          entry_data_q[e][k] <= capture_data;
        end else if (land_hit[e][k]) begin
          entry_data_q[e][k] <= land_data[e];
        end
      end
    end
  end

  // Keep read-out in flight for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_q <= '0;
    end else begin
      land_q <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      land_word_q[e] <= drain_word[e];
    end
  end

  // Advance the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      head_q <= ENTRIES'(1);
      tail_q <= ENTRIES'(1);
      count_q <= '0;
      out_word_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q | ({ENTRIES{alloc_take}} & tail_q)) & ~({ENTRIES{out_last}} & head_q);
      if (alloc_take) begin
        tail_q <= {tail_q[ENTRIES-2:0], tail_q[ENTRIES-1]};
      end
      if (out_last) begin
        head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
      end
      count_q <= count_q + COUNT_BITS'(alloc_take) - COUNT_BITS'(out_last);
      if (out_load) begin
        out_word_q <= out_word_q + 3'd1;
      end
    end
  end

  // Load the eviction output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evc_valid_q <= 1'b0;
    end else if (out_load) begin
      evc_valid_q <= 1'b1;
    end else if (evc_ready) begin
      evc_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      evc_addr_q <= {head_tag, head_set};
      evc_word_q <= out_word_q;
      evc_data_q <= head_data;
      evc_op_q <= head_op;
      evc_written_q <= head_written;
    end
  end

  // Send the identity value for unwritten words
  always_comb begin
    evc_valid = evc_valid_q;
    evc_addr = evc_addr_q;
    evc_word = evc_word_q;
    evc_op = evc_op_q;
    if (evc_written_q) begin
      evc_data = evc_data_q;
    end else begin
      evc_data = {(WORD_BITS / 8){identity_of(evc_op_q)}};
    end
  end

  // Return credits
  logic                   credit_grant;
  logic [COUNT_BITS-1:0]  free_entries;

  always_comb begin
    free_entries = COUNT_BITS'(ENTRIES) - count_q;
    credit_grant = ready
                 & (outstanding_q < CREDIT_BITS'(BANK_CREDITS))
                 & ((COUNT_BITS + 1)'(outstanding_q) + (COUNT_BITS + 1)'(alloc_valid)
                    < (COUNT_BITS + 1)'(free_entries));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      credit_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + CREDIT_BITS'(credit_grant) - CREDIT_BITS'(b0_valid);
      credit_q <= credit_grant;
    end
  end

  always_comb begin
    full = (count_q == COUNT_BITS'(ENTRIES));
    idle = (count_q == '0) & !evc_valid_q;
  end

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check credits, entries and capture targets
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(b0_valid && outstanding_q == '0))
        else $error("sfw_bank_evict: update arrived with no credit outstanding");
      assert (!(alloc_valid && full))
        else $error("sfw_bank_evict: allocation found no free eviction entry");
      assert (!(b0_valid && old_capture && !new_capture && (row_waiting & (row_waiting - ENTRIES'(1))) != '0))
        else $error("sfw_bank_evict: more than one entry waits for one row");
    end
  end

endmodule
