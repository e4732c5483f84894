// Bank op pin against a second bank

module bank_op_pair
  import sfw_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     upd_valid,
  input logic [UPD_ADDR_BITS-1:0] upd_addr,
  input logic [WORD_BITS-1:0]     upd_data,
  input logic                     upd_op_a,
  input logic                     upd_op_b,
  input logic                     evc_ready,
  input logic                     ctl_flush,
  input logic                     scan_en,
  input logic [SCAN_BANK_CHAINS-1:0] scan_in
);

  localparam int WAYS = 5;

  logic                        credit_a, credit_b;
  logic                        evc_valid_a, evc_valid_b;
  logic [EVC_ADDR_BITS-1:0]    evc_addr_a, evc_addr_b;
  logic [2:0]                  evc_word_a, evc_word_b;
  logic [WORD_BITS-1:0]        evc_data_a, evc_data_b;
  logic                        evc_word_en_a, evc_word_en_b;
  logic                        evc_op_a, evc_op_b;
  logic                        done_a, done_b;
  logic                        ready_a, ready_b;
  logic [SCAN_BANK_CHAINS-1:0] scan_out_a, scan_out_b;

  sfw_bank #(.WAYS(WAYS)) a (
    .clk, .rst_n, .upd_valid, .upd_addr, .upd_data, .upd_op(upd_op_a), .upd_credit(credit_a),
    .evc_valid(evc_valid_a), .evc_ready, .evc_addr(evc_addr_a), .evc_word(evc_word_a),
    .evc_data(evc_data_a), .evc_word_en(evc_word_en_a), .evc_op(evc_op_a),
    .ctl_flush, .ctl_flush_done(done_a), .ctl_ready(ready_a), .scan_en, .scan_in, .scan_out(scan_out_a)
  );

  sfw_bank #(.WAYS(WAYS)) b (
    .clk, .rst_n, .upd_valid, .upd_addr, .upd_data, .upd_op(upd_op_b), .upd_credit(credit_b),
    .evc_valid(evc_valid_b), .evc_ready, .evc_addr(evc_addr_b), .evc_word(evc_word_b),
    .evc_data(evc_data_b), .evc_word_en(evc_word_en_b), .evc_op(evc_op_b),
    .ctl_flush, .ctl_flush_done(done_b), .ctl_ready(ready_b), .scan_en, .scan_in, .scan_out(scan_out_b)
  );

  // Start in reset
  logic armed;

  reset_start u_start (.clk, .rst_n, .reset_n (a.reset_stage2_n || b.reset_stage2_n), .armed);

  // Send an update only while holding a credit, and drop the credits in reset
  logic [3:0] credits;

  credit_rule u_credits (.clk, .reset_n (a.reset_stage2_n), .upd_credit (credit_a), .upd_valid, .credits_held (credits));

  // Give both banks the same op with every update, and any op between them
  always_comb begin
    if (upd_valid) begin
      assume (upd_op_a == upd_op_b);
    end
  end

  // Give both banks the same macro read data
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    always_comb begin
      assume (a.g_way[w].u_data.read_data == b.g_way[w].u_data.read_data);
    end
  end

  // Check the pins once the second reset stage has acted
  always_comb begin
    if (armed) begin
      assert (credit_a == credit_b);
      assert (evc_valid_a == evc_valid_b);
      assert (done_a == done_b);
      assert (ready_a == ready_b);
      assert (evc_word_en_a == evc_word_en_b);
      assert (scan_out_a == scan_out_b);
      if (evc_valid_a) begin
        assert (evc_addr_a == evc_addr_b);
        assert (evc_word_a == evc_word_b);
        assert (evc_data_a == evc_data_b);
        assert (evc_op_a == evc_op_b);
      end
    end
  end

  // Check the macro ports
  for (genvar w = 0; w < WAYS; w++) begin : g_port
    always_comb begin
      if (armed) begin
        assert (a.g_way[w].u_data.read_enable == b.g_way[w].u_data.read_enable);
        if (a.g_way[w].u_data.read_enable) begin
          assert (a.g_way[w].u_data.read_address == b.g_way[w].u_data.read_address);
        end
        assert (a.g_way[w].u_data.write_enable == b.g_way[w].u_data.write_enable);
        if (a.g_way[w].u_data.write_enable) begin
          assert (a.g_way[w].u_data.write_address == b.g_way[w].u_data.write_address);
          assert (a.g_way[w].u_data.write_data == b.g_way[w].u_data.write_data);
        end
      end
    end
  end

  // Hold the same long-lived state in both banks, for the induction
  localparam int ENTRIES = 6;

  always_comb begin
    if (armed) begin
      assert (a.reset_stage2_n == b.reset_stage2_n);
      assert (a.b0_valid_q == b.b0_valid_q);
      assert (a.flush_request_q == b.flush_request_q);
      assert (a.u_tags.tag_sweep_q == b.u_tags.tag_sweep_q);
      assert (a.u_tags.sweep_set_q == b.u_tags.sweep_set_q);
      assert (a.u_tags.sweep_select_q == b.u_tags.sweep_select_q);
      assert (a.u_tags.flush_pending_q == b.u_tags.flush_pending_q);
      assert (a.u_tags.flush_sweep_q == b.u_tags.flush_sweep_q);
      assert (a.u_tags.flush_look_q == b.u_tags.flush_look_q);
      assert (a.u_tags.flush_drain_q == b.u_tags.flush_drain_q);
      if (a.u_tags.flush_sweep_q && !a.u_tags.flush_look_q) begin
        assert (a.u_tags.flush_dirty_q == b.u_tags.flush_dirty_q);
      end
      assert (a.u_evict.entry_valid_q == b.u_evict.entry_valid_q);
      assert (a.u_evict.head_q == b.u_evict.head_q);
      assert (a.u_evict.tail_q == b.u_evict.tail_q);
      assert (a.u_evict.count_q == b.u_evict.count_q);
      assert (a.u_evict.out_word_q == b.u_evict.out_word_q);
      assert (a.u_evict.land_q == b.u_evict.land_q);
      assert (a.u_evict.outstanding_q == b.u_evict.outstanding_q);
      assert (a.u_evict.evc_valid_q == b.u_evict.evc_valid_q);
      if (a.u_evict.evc_valid_q) begin
        assert (a.u_evict.evc_written_q == b.u_evict.evc_written_q);
        if (a.u_evict.evc_written_q) begin
          assert (a.u_evict.evc_data_q == b.u_evict.evc_data_q);
        end
      end
    end
  end

  // Keep the first bank idle during its tag sweep, with its credits counted
  always_comb begin
    if (armed) begin
      assert (a.u_evict.outstanding_q == credits + 4'(a.upd_credit) + 4'(a.b0_valid_q));
      assert (a.b0_set_select_q == SETS'(1) << a.b0_set_q);
      assert (a.u_tags.sweep_select_q == SETS'(1) << a.u_tags.sweep_set_q);
      if (a.u_tags.tag_sweep_q) begin
        assert (a.u_evict.outstanding_q == '0);
        assert (!a.ctl_ready);
        assert (!a.u_tags.flush_sweep_q && !a.u_tags.flush_drain_q);
        assert (!a.merge_busy && !a.u_merge.b6_valid_q);
        assert (a.u_evict.entry_valid_q == '0 && !a.u_evict.evc_valid_q);
      end
    end
  end

  // Keep the first bank's eviction queue a ring from the head
  logic [ENTRIES-1:0] ring;
  logic [ENTRIES-1:0] ring_next;

  always_comb begin
    ring = '0;
    ring_next = a.u_evict.head_q;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < a.u_evict.count_q) begin
        ring = ring | ring_next;
        ring_next = {ring_next[ENTRIES-2:0], ring_next[ENTRIES-1]};
      end
    end
    if (armed) begin
      assert (a.u_evict.head_q != '0 && (a.u_evict.head_q & (a.u_evict.head_q - 1'b1)) == '0);
      assert (a.u_evict.count_q <= ENTRIES);
      assert (a.u_evict.entry_valid_q == ring);
      assert (a.u_evict.tail_q == ring_next);
    end
  end

  // Hold the same writes in flight in both banks
  logic b7_valid_q;

  always_ff @(posedge clk) begin
    b7_valid_q <= a.reset_stage2_n && a.u_merge.b6_valid_q;
  end

  always_comb begin
    if (armed) begin
      assert (a.u_merge.b1_valid_q == b.u_merge.b1_valid_q);
      assert (a.u_merge.b2_valid_q == b.u_merge.b2_valid_q);
      assert (a.u_merge.b3_valid_q == b.u_merge.b3_valid_q);
      assert (a.u_merge.write_valid_q == b.u_merge.write_valid_q);
      assert (a.u_merge.b6_valid_q == b.u_merge.b6_valid_q);
      if (a.u_merge.b1_valid_q) begin
        assert (a.u_merge.b1_way_q == b.u_merge.b1_way_q);
        assert (a.u_merge.b1_set_q == b.u_merge.b1_set_q);
        assert (a.u_merge.b1_word_q == b.u_merge.b1_word_q);
        assert (a.u_merge.b1_data_q == b.u_merge.b1_data_q);
        assert (a.u_merge.b1_op_q == b.u_merge.b1_op_q);
        assert (a.u_merge.b1_written_q == b.u_merge.b1_written_q);
        assert (a.u_merge.b1_capture_q == b.u_merge.b1_capture_q);
        assert (a.u_merge.b1_capture_entry_q == b.u_merge.b1_capture_entry_q);
        assert (a.u_merge.b1_read_word_q == b.u_merge.b1_read_word_q);
      end
      if (a.u_merge.b2_valid_q) begin
        assert (a.u_merge.b2_way_q == b.u_merge.b2_way_q);
        assert (a.u_merge.b2_set_q == b.u_merge.b2_set_q);
        assert (a.u_merge.b2_word_q == b.u_merge.b2_word_q);
        assert (a.u_merge.b2_data_q == b.u_merge.b2_data_q);
        assert (a.u_merge.b2_op_q == b.u_merge.b2_op_q);
        assert (a.u_merge.b2_written_q == b.u_merge.b2_written_q);
        assert (a.u_merge.b2_capture_q == b.u_merge.b2_capture_q);
        assert (a.u_merge.b2_capture_entry_q == b.u_merge.b2_capture_entry_q);
        assert (a.u_merge.b2_read_word_q == b.u_merge.b2_read_word_q);
      end
      if (a.u_merge.b3_valid_q) begin
        assert (a.u_merge.b3_way_q == b.u_merge.b3_way_q);
        assert (a.u_merge.b3_set_q == b.u_merge.b3_set_q);
        assert (a.u_merge.b3_word_q == b.u_merge.b3_word_q);
        assert (a.u_merge.b3_data_q == b.u_merge.b3_data_q);
        assert (a.u_merge.b3_op_q == b.u_merge.b3_op_q);
        assert (a.u_merge.b3_written_q == b.u_merge.b3_written_q);
        assert (a.u_merge.b3_capture_q == b.u_merge.b3_capture_q);
        assert (a.u_merge.b3_capture_entry_q == b.u_merge.b3_capture_entry_q);
        assert (a.u_merge.b3_read_word_q == b.u_merge.b3_read_word_q);
        assert (a.u_merge.b3_read_q == b.u_merge.b3_read_q);
        assert (a.u_merge.b3_source_q == b.u_merge.b3_source_q);
        assert (!a.u_merge.b3_source_q[0] || a.u_merge.write_valid_q);
        assert (!a.u_merge.b3_source_q[1] || a.u_merge.b6_valid_q);
        assert (!a.u_merge.b3_source_q[2] || b7_valid_q);
      end
      if (a.u_merge.write_valid_q) begin
        assert (a.u_merge.write_way_q == b.u_merge.write_way_q);
        assert (a.u_merge.write_set_q == b.u_merge.write_set_q);
        assert (a.u_merge.write_word_q == b.u_merge.write_word_q);
        assert (a.u_merge.write_data_q == b.u_merge.write_data_q);
      end
      if (a.u_merge.b6_valid_q) begin
        assert (a.u_merge.b6_way_q == b.u_merge.b6_way_q);
        assert (a.u_merge.b6_set_q == b.u_merge.b6_set_q);
        assert (a.u_merge.b6_word_q == b.u_merge.b6_word_q);
        assert (a.u_merge.b6_data_q == b.u_merge.b6_data_q);
      end
      if (b7_valid_q) begin
        assert (a.u_merge.b7_data_q == b.u_merge.b7_data_q);
      end
    end
  end

  // Hold the same B0 register in both banks, the op only with an update
  always_comb begin
    if (armed) begin
      assert (a.b0_tag_q == b.b0_tag_q);
      assert (a.b0_set_q == b.b0_set_q);
      assert (a.b0_set_select_q == b.b0_set_select_q);
      assert (a.b0_word_q == b.b0_word_q);
      assert (a.b0_data_q == b.b0_data_q);
      if (a.b0_valid_q) begin
        assert (a.b0_op_q == b.b0_op_q);
      end
    end
  end

  // Compare the lines of every swept set
  // The first bank's ages also form a strict order and its valid lines differ
  // in tag or op, so that the way picked is one-hot.
  function automatic logic is_older(input logic [9:0] older, input int first, input int second);
    if (first < second) begin
      return older[first * WAYS - first * (first + 1) / 2 + second - first - 1];
    end
    return !older[second * WAYS - second * (second + 1) / 2 + first - second - 1];
  endfunction

  for (genvar set = 0; set < SETS; set++) begin : g_set
    always_comb begin
      if (armed && (!a.u_tags.tag_sweep_q || set < a.u_tags.sweep_set_q)) begin
        for (int i = 0; i < WAYS; i++) begin
          for (int j = 0; j < WAYS; j++) begin
            for (int k = 0; k < WAYS; k++) begin
              if (i != j && j != k && i != k && is_older(a.u_tags.older_q[set], i, j)
                  && is_older(a.u_tags.older_q[set], j, k)) begin
                assert (is_older(a.u_tags.older_q[set], i, k));
              end
            end
            if (i < j && a.u_tags.valid_q[set][i] && a.u_tags.valid_q[set][j]) begin
              assert (a.u_tags.tag_q[set][i] != a.u_tags.tag_q[set][j]
                      || a.u_tags.op_q[set][i] != a.u_tags.op_q[set][j]);
            end
          end
        end
      end
    end

    always_comb begin
      if (armed && a.u_tags.tag_sweep_q && set < a.u_tags.sweep_set_q) begin
        assert (a.u_tags.valid_q[set] == '0);
      end
      if (armed && (!a.u_tags.tag_sweep_q || set < a.u_tags.sweep_set_q)) begin
        assert (a.u_tags.valid_q[set] == b.u_tags.valid_q[set]);
        assert (a.u_tags.older_q[set] == b.u_tags.older_q[set]);
        for (int w = 0; w < WAYS; w++) begin
          assert (a.u_tags.written_q[set][w] == b.u_tags.written_q[set][w]);
          if (a.u_tags.valid_q[set][w]) begin
            assert (a.u_tags.tag_q[set][w] == b.u_tags.tag_q[set][w]);
            assert (a.u_tags.op_q[set][w] == b.u_tags.op_q[set][w]);
          end
        end
      end
    end
  end

  // Compare the valid eviction entries and their stored words
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_comb begin
      if (armed && a.u_evict.entry_valid_q[e]) begin
        assert ((a.u_evict.entry_need_q[e] & ~a.u_evict.entry_written_q[e]) == '0);
        assert ((a.u_evict.entry_unread_q[e] & ~a.u_evict.entry_written_q[e]) == '0);
        assert (a.u_evict.entry_way_q[e] != '0
                && (a.u_evict.entry_way_q[e] & (a.u_evict.entry_way_q[e] - 1'b1)) == '0);
      end
      if (armed && a.u_evict.land_q[e]) begin
        assert (a.u_evict.land_word_q[e] == b.u_evict.land_word_q[e]);
      end
      if (armed && a.u_evict.entry_valid_q[e]) begin
        assert (a.u_evict.entry_op_q[e] == b.u_evict.entry_op_q[e]);
        assert (a.u_evict.entry_way_q[e] == b.u_evict.entry_way_q[e]);
        assert (a.u_evict.entry_set_q[e] == b.u_evict.entry_set_q[e]);
        assert (a.u_evict.entry_tag_q[e] == b.u_evict.entry_tag_q[e]);
        assert (a.u_evict.entry_written_q[e] == b.u_evict.entry_written_q[e]);
        assert (a.u_evict.entry_need_q[e] == b.u_evict.entry_need_q[e]);
        assert (a.u_evict.entry_unread_q[e] == b.u_evict.entry_unread_q[e]);
        assert (a.u_evict.entry_settle_q[e] == b.u_evict.entry_settle_q[e]);
        for (int k = 0; k < WORDS_PER_LINE; k++) begin
          if (a.u_evict.entry_written_q[e][k] && !a.u_evict.entry_need_q[e][k]) begin
            assert (a.u_evict.entry_data_q[e][k] == b.u_evict.entry_data_q[e][k]);
          end
        end
      end
    end
  end

endmodule
