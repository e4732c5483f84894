// Write-back queue (T7)

module sfw_wbq
  import sfw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [BANKS-1:0]                     evc_valid,
  output logic [BANKS-1:0]                     evc_ready,
  input  logic [BANKS-1:0][EVC_ADDR_BITS-1:0]  evc_addr,
  input  logic [BANKS-1:0][2:0]                evc_word,
  input  logic [BANKS-1:0][WORD_BITS-1:0]      evc_data,
  input  logic [BANKS-1:0]                     evc_word_en,
  input  logic [BANKS-1:0]                     evc_op,
  input  logic                                 read_credit,
  output logic                                 read_issue,
  output logic                                 read_valid,
  output logic                                 read_half,
  output logic [LINE_ADDR_BITS-1:0]            read_line,
  output logic                                 read_op,
  output logic [L2_WORDS-1:0]                  read_enable,
  output logic [L2_DATA_BITS-1:0]              read_low,
  output logic [L2_DATA_BITS-1:0]              read_high,
  output logic                                 idle
);

  localparam int SLOTS = 64;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int HALVES = 2;

  // Assembly registers, one a bank
  logic [WORD_BITS-1:0]        word_q [BANKS][L2_WORDS];
  logic [L2_WORDS-1:0]         word_enable_q [BANKS];
  logic [LINE_ADDR_BITS-1:0]   line_q [BANKS];
  logic [BANKS-1:0]            line_op_q;
  logic [BANKS-1:0]            half_q;
  logic [2:0]                  expect_q [BANKS];
  logic [BANKS-1:0]            full_q;
  logic [BANKS-1:0]            full_d;
  logic [BANKS-1:0]            spill_valid_q;
  logic [BANKS-1:0]            spill_valid_d;
  logic [WORD_BITS-1:0]        spill_data_q [BANKS];
  logic [BANKS-1:0]            spill_enable_q;
  logic [BANKS-1:0]            spill_half_q;
  logic [BANKS-1:0]            reserved_q;
  logic [SLOT_BITS-1:0]        line_slot_q [BANKS];
  logic [BANKS-1:0]            ready_q;

  // Queue state
  logic [SLOT_BITS:0]          used_q;
  logic [SLOT_BITS-1:0]        tail_q;
  logic [SLOT_BITS-1:0]        head_q;
  logic                        head_half_q;
  logic [SLOTS-1:0]            low_written_q;
  logic [SLOTS-1:0]            high_written_q;
  logic [LINE_ADDR_BITS-1:0]   meta_line_q [SLOTS];
  logic [SLOTS-1:0]            meta_op_q;
  logic [L2_WORDS-1:0]         meta_low_enable_q [SLOTS];
  logic [L2_WORDS-1:0]         meta_high_enable_q [SLOTS];
  logic [1:0]                  turn_q [HALVES];

  // Read register outputs
  logic                        read_valid_q;
  logic                        read_half_q;
  logic [LINE_ADDR_BITS-1:0]   read_line_q;
  logic                        read_op_q;
  logic [L2_WORDS-1:0]         read_enable_q;

  logic [BANKS-1:0]            arrive;
  logic [BANKS-1:0]            blocked;
  logic [BANKS-1:0]            to_slot;
  logic [BANKS-1:0]            to_spill;
  logic [BANKS-1:0]            unspill;
  logic [BANKS-1:0]            complete;
  logic [BANKS-1:0]            request;
  logic [LINE_ADDR_BITS-1:0]   arriving_line [BANKS];

  // ---------------------------------------------------------------------------
  // Assembly

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SET_BITS-1:0] set;

    // Rebuild the line address from tag, set and bank number
    assign set = evc_addr[b][SET_BITS-1:0];
    assign arriving_line[b] = {evc_addr[b], 2'(b) ^ set[1:0] ^ set[3:2]};

    // Take a word whenever the bank sees ready
    // While a complete half waits for its queue write, the first word of the
    // next half waits in the spill register, so the bank can keep sending
    // while the write is arbitrated a cycle after the half completes.
    assign arrive[b] = evc_valid[b] & ready_q[b];
    assign blocked[b] = full_q[b] & !reserved_q[b];
    assign to_slot[b] = arrive[b] & !blocked[b];
    assign to_spill[b] = arrive[b] & blocked[b];
    assign unspill[b] = reserved_q[b] & spill_valid_q[b];
    assign complete[b] = to_slot[b] & (evc_word[b][1:0] == 2'd3);

    // Ask for a queue write for a waiting half
    assign request[b] = full_q[b] & !reserved_q[b];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (to_slot[b]) begin
        word_q[b][evc_word[b][1:0]] <= evc_data[b];
        word_enable_q[b][evc_word[b][1:0]] <= evc_word_en[b];
        line_q[b] <= arriving_line[b];
        line_op_q[b] <= evc_op[b];
        half_q[b] <= evc_word[b][2];
      end else if (unspill[b]) begin
        half_q[b] <= spill_half_q[b];
      end

      // Move the spilled word in when the half leaves
      // A word arriving on the same edge never goes to slot 0, because the
      // spilled word is the first of its half.
      if (unspill[b]) begin
        word_q[b][0] <= spill_data_q[b];
        word_enable_q[b][0] <= spill_enable_q[b];
      end

      if (to_spill[b]) begin
        spill_data_q[b] <= evc_data[b];
        spill_enable_q[b] <= evc_word_en[b];
        spill_half_q[b] <= evc_word[b][2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue writes reserved last cycle

  logic [HALVES-1:0]                  write_now;
  logic [HALVES-1:0][BANKS-1:0]       write_bank;
  logic [SLOT_BITS-1:0]               write_slot [HALVES];
  logic [L2_DATA_BITS-1:0]            write_data [HALVES];
  logic [L2_WORDS-1:0]                write_enable [HALVES];
  logic [LINE_ADDR_BITS-1:0]          write_line;
  logic                               write_op;

  always_comb begin
    write_line = '0;
    write_op = 1'b0;
    for (int m = 0; m < HALVES; m++) begin
      write_slot[m] = '0;
      write_data[m] = '0;
      write_enable[m] = '0;
      for (int b = 0; b < BANKS; b++) begin
        write_bank[m][b] = reserved_q[b] & (half_q[b] == 1'(m));
        if (write_bank[m][b]) begin
          write_slot[m] = write_slot[m] | line_slot_q[b];
          write_enable[m] = write_enable[m] | word_enable_q[b];
          for (int word = 0; word < L2_WORDS; word++) begin
            write_data[m][WORD_BITS*word +: WORD_BITS] = write_data[m][WORD_BITS*word +: WORD_BITS] | word_q[b][word];
          end
          if (m == 0) begin
            write_line = write_line | line_q[b];
            write_op = write_op | line_op_q[b];
          end
        end
      end
      write_now[m] = |write_bank[m];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue read

  logic                  head_written;
  logic                  read_now;
  logic [SLOT_BITS-1:0]  next_head;
  logic                  next_half;
  logic                  next_written;
  logic [HALVES-1:0]     read_next;

  // Read the oldest half once it is written and L2 has room
  assign head_written = head_half_q ? high_written_q[head_q] : low_written_q[head_q];
  assign read_now = head_written & read_credit & !write_now[head_half_q];

  // Predict next cycle's read so that it goes ahead of queue writes
  assign next_head = (read_now && head_half_q) ? head_q + 1'b1 : head_q;
  assign next_half = read_now ? !head_half_q : head_half_q;
  assign next_written = (next_half ? high_written_q[next_head] : low_written_q[next_head])
                        | (write_now[next_half] & (write_slot[next_half] == next_head));

  always_comb begin
    for (int m = 0; m < HALVES; m++) begin
      read_next[m] = next_written & (next_half == 1'(m)) & read_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Write arbitration for next cycle

  logic [HALVES-1:0][BANKS-1:0] candidate;
  logic [HALVES-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0]             granted;
  logic [1:0]                   granted_index [HALVES];
  logic                         slot_free;

  assign slot_free = used_q != (SLOT_BITS + 1)'(SLOTS);

  // Take turns among the banks
  always_comb begin
    for (int m = 0; m < HALVES; m++) begin
      logic found;
      found = 1'b0;
      grant[m] = '0;
      granted_index[m] = '0;
      for (int b = 0; b < BANKS; b++) begin
        candidate[m][b] = request[b] & (half_q[b] == 1'(m)) & !read_next[m] & ((m == 1) | slot_free);
      end
      for (int offset = 0; offset < BANKS; offset++) begin
        logic [1:0] index;
        index = turn_q[m] + 2'(offset);
        if (candidate[m][index] && !found) begin
          found = 1'b1;
          grant[m][index] = 1'b1;
          granted_index[m] = index;
        end
      end
    end
    granted = grant[0] | grant[1];
  end

  assign full_d = complete | (full_q & ~reserved_q);
  assign spill_valid_d = to_spill | (spill_valid_q & ~reserved_q);

  // ---------------------------------------------------------------------------
  // Control state

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_q <= '0;
      spill_valid_q <= '0;
      reserved_q <= '0;
      ready_q <= '0;
      used_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      head_half_q <= 1'b0;
      low_written_q <= '0;
      high_written_q <= '0;
      read_valid_q <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        expect_q[b] <= '0;
      end
      for (int m = 0; m < HALVES; m++) begin
        turn_q[m] <= '0;
      end
    end else begin
      full_q <= full_d;
      spill_valid_q <= spill_valid_d;
      reserved_q <= granted;
      ready_q <= ~(full_d & ~granted & spill_valid_d);
      read_valid_q <= read_now;

      // Count words of each line
      for (int b = 0; b < BANKS; b++) begin
        if (arrive[b]) begin
          expect_q[b] <= evc_word[b] + 1'b1;
        end
      end

      // Move the round-robin turn past the winner
      for (int m = 0; m < HALVES; m++) begin
        if (grant[m] != '0) begin
          turn_q[m] <= granted_index[m] + 1'b1;
        end
      end

      // Allocate a slot with each low half and free it with the high half's read
      if (grant[0] != '0) begin
        tail_q <= tail_q + 1'b1;
      end
      used_q <= used_q + (SLOT_BITS + 1)'(grant[0] != '0) - (SLOT_BITS + 1)'(read_now & head_half_q);

      // Mark halves written
      if (write_now[0]) begin
        low_written_q[write_slot[0]] <= 1'b1;
      end
      if (write_now[1]) begin
        high_written_q[write_slot[1]] <= 1'b1;
      end

      // Advance the read position
      if (read_now) begin
        head_half_q <= !head_half_q;
        if (head_half_q) begin
          head_q <= head_q + 1'b1;
          low_written_q[head_q] <= 1'b0;
          high_written_q[head_q] <= 1'b0;
        end
      end
    end
  end

  // Give a new line its slot
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant[0][b]) begin
        line_slot_q[b] <= tail_q;
      end
    end
  end

  // Store the metadata of each half
  always_ff @(posedge clk) begin
    if (write_now[0]) begin
      meta_line_q[write_slot[0]] <= write_line;
      meta_op_q[write_slot[0]] <= write_op;
      meta_low_enable_q[write_slot[0]] <= write_enable[0];
    end
    if (write_now[1]) begin
      meta_high_enable_q[write_slot[1]] <= write_enable[1];
    end
  end

  // Register the metadata of the half being read
  always_ff @(posedge clk) begin
    if (read_now) begin
      read_half_q <= head_half_q;
      read_line_q <= meta_line_q[head_q];
      read_op_q <= meta_op_q[head_q];
      read_enable_q <= head_half_q ? meta_high_enable_q[head_q] : meta_low_enable_q[head_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue macros, low and high half of each line

  sfw_ram_64x256 u_queue_low (
    .clk     (clk),
    .ce_in   (write_now[0] | (read_now & !head_half_q)),
    .we_in   (write_now[0]),
    .addr_in (write_now[0] ? write_slot[0] : head_q),
    .wd_in   (write_data[0]),
    .rd_out  (read_low)
  );

  sfw_ram_64x256 u_queue_high (
    .clk     (clk),
    .ce_in   (write_now[1] | (read_now & head_half_q)),
    .we_in   (write_now[1]),
    .addr_in (write_now[1] ? write_slot[1] : head_q),
    .wd_in   (write_data[1]),
    .rd_out  (read_high)
  );

  assign evc_ready = ready_q;
  assign read_issue = read_now;
  assign read_valid = read_valid_q;
  assign read_half = read_half_q;
  assign read_line = read_line_q;
  assign read_op = read_op_q;
  assign read_enable = read_enable_q;

  always_comb begin
    idle = used_q == '0;
    for (int b = 0; b < BANKS; b++) begin
      idle = idle & !full_q[b] & (expect_q[b] == '0);
    end
  end

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the word order and the assembly registers
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!arrive[b] || evc_word[b] == expect_q[b])
          else $error("wbq: bank %0d sent word %0d, expected %0d", b, evc_word[b], expect_q[b]);
        assert (!(to_spill[b] && spill_valid_q[b]))
          else $error("wbq: bank %0d word overwrote the spill register", b);
        assert (!(to_spill[b] && evc_word[b][1:0] != 2'd0))
          else $error("wbq: bank %0d spilled a word other than the first of its half", b);
      end
      assert (used_q <= (SLOT_BITS + 1)'(SLOTS))
        else $error("wbq: queue overflow");
    end
  end

endmodule
