// Almond-SFW top-level testbench

`timescale 1ns / 1ps

module almond_sfw_tb;

  import sfw_pkg::*;
  import sfw_tb_pkg::*;

  localparam int WAVE_LANES = LANES * BEATS_PER_WAVE;
  localparam int CASE_RECORDS = 2048;
  localparam int EXPECT_RECORDS = 4096;
  localparam int RESET_SETTLE_CYCLES = 3;
  localparam int RELEASE_MIN_CYCLES = 18;
  localparam int RELEASE_MAX_CYCLES = 27;
  localparam int FLUSH_WAIT_CYCLES = 6000;

  // Map placement in L2 (word addresses)
  localparam word_addr_t WORKLOAD_BASE = 37'h00_0800_0000;
  localparam word_addr_t RESET_BASE = 37'h00_0900_0000;
  localparam word_addr_t ISOLATED_BASE = 37'h00_0A00_0000;
  localparam word_addr_t RANDOM_MIN_BASE = 37'h00_4000_0000;
  localparam word_addr_t RANDOM_OR_BASE = 37'h00_8000_0000;
  localparam int RANDOM_POOL_WORDS = 1 << 22;

  // Isolated miss case
  localparam int ISOLATED_WARM_LINES = 5;
  localparam int ISOLATED_MISSES = 50;
  localparam int ISOLATED_REWRITES = 10;
  localparam int ISOLATED_TAGS = ISOLATED_WARM_LINES + 7 * ISOLATED_MISSES + ISOLATED_REWRITES;
  localparam int ISOLATED_REFILL_SETS = 5;

  // Run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned ways = 5;
  longint unsigned cycle_limit = 20000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  beat_t req_data = '0;
  logic req_flush_done;
  logic l2_valid;
  logic l2_ready = 1'b0;
  logic [LINE_ADDR_BITS-1:0] l2_addr;
  logic l2_half;
  logic l2_op;
  logic [L2_WORDS-1:0] l2_word_en;
  logic [L2_DATA_BITS-1:0] l2_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  almond_sfw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_flush_done (req_flush_done),
    .l2_valid       (l2_valid),
    .l2_ready       (l2_ready),
    .l2_addr        (l2_addr),
    .l2_half        (l2_half),
    .l2_op          (l2_op),
    .l2_word_en     (l2_word_en),
    .l2_data        (l2_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Scoreboard and generators
  sfw_l2_memory l2_memory;
  sfw_scoreboard board;
  sfw_random stimulus;
  sfw_random l2_random;

  // Monitor state
  longint unsigned cycle = 0;
  int unsigned beats_accepted = 0;
  int unsigned l2_accepts = 0;
  int unsigned stall_cycles = 0;
  bit checks_on = 0;
  bit in_reset = 0;
  bit reset_settling = 0;
  longint unsigned reset_start = 0;
  int unsigned resets = 0;
  bit releasing = 0;
  bit l2_quiet = 0;
  int unsigned release_count = 0;
  bit hold_armed = 0;
  logic [LINE_ADDR_BITS+2+L2_WORDS+L2_DATA_BITS-1:0] held_write = '0;
  line_addr_t last_write_line = '0;
  logic last_write_half = 1'b0;

  // L2 ready pattern
  int unsigned l2_mode = L2_READY;
  int unsigned l2_percent = 100;
  int unsigned l2_low_min = 1;
  int unsigned l2_low_max = 1;
  int unsigned l2_high_min = 1;
  int unsigned l2_high_max = 1;
  int unsigned l2_stretch = 0;
  int unsigned l2_low_left = 0;

  // Case files
  logic [RECORD_BITS-1:0] case_records[CASE_RECORDS];
  logic [EXPECT_BITS-1:0] expect_records[EXPECT_RECORDS];

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1, "bench check failed");
  endtask

  // Clock
  initial begin : clock_source
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Port monitor and checks
  always @(posedge clk) begin : monitor
    string error;
    cycle = cycle + 1;

    // Track reset as the block sees it
    if (rst_n !== 1'b1) begin
      if (req_ready !== 1'b0)
        fail("req_ready is not low while rst_n is low");
      if (!in_reset) begin
        in_reset = 1;
        reset_settling = 1;
        reset_start = cycle;
        resets++;
        board.reset_ingress();
      end
      releasing = 0;
    end else if (in_reset) begin
      in_reset = 0;
      releasing = 1;
      release_count = 0;
    end

    // The reset reaches the control logic through two register stages, so the block may still finish work
    // (L2 writes, a req_flush_done) in the first cycles after rst_n falls.
    if (reset_settling && cycle - reset_start >= RESET_SETTLE_CYCLES) begin
      reset_settling = 0;
      board.reset_discard();
      checks_on = 1;
      l2_quiet = 1;
    end

    // Check that req_ready stays low through the tag sweep
    if (releasing) begin
      release_count++;
      if (req_ready === 1'b1) begin
        if (release_count <= RELEASE_MIN_CYCLES)
          fail($sformatf("req_ready high in cycle %0d after reset, during the tag sweep", release_count));
        releasing = 0;
        $display("reset %0d: req_ready rose %0d cycles after rst_n", resets, release_count);
      end else if (release_count > RELEASE_MAX_CYCLES) begin
        fail($sformatf("req_ready still low in cycle %0d after reset", release_count));
      end
    end

    // Check control outputs for unknowns
    if (checks_on && ($isunknown(req_ready) || $isunknown(l2_valid) || $isunknown(req_flush_done)))
      fail("a control output is unknown after reset");
    if (checks_on && l2_valid === 1'b1 && $isunknown({l2_addr, l2_half, l2_op, l2_word_en, l2_data}))
      fail("an L2 write field is unknown while l2_valid is high");
    if (checks_on && l2_quiet && l2_valid === 1'b1)
      fail("l2_valid is high after reset before any beat was taken");

    // Stall requests from a flush beat up to its pulse, and judge the pulse before this edge's L2 write
    if (checks_on && board.flushes_accepted > board.flushes_done && req_ready === 1'b1)
      fail($sformatf("req_ready is high while flush %0d is open", board.flushes_done + 1));
    if (checks_on && req_flush_done === 1'b1) begin
      error = board.flush_done();
      if (error != "")
        fail(error);
      $display("flush %0d done at cycle %0d", board.flushes_done, cycle);
    end

    // Hold L2 outputs while stalled
    if (checks_on && hold_armed && !in_reset && cycle - reset_start > RESET_SETTLE_CYCLES + 1)
      if (l2_valid !== 1'b1 || {l2_addr, l2_half, l2_op, l2_word_en, l2_data} !== held_write)
        fail("L2 outputs changed while l2_valid was high and l2_ready low");
    hold_armed = l2_valid === 1'b1 && l2_ready !== 1'b1;
    held_write = {l2_addr, l2_half, l2_op, l2_word_en, l2_data};

    // Apply an accepted L2 write
    if (checks_on && l2_valid === 1'b1 && l2_ready === 1'b1) begin
      error = board.check_l2_write(l2_addr, l2_half, l2_op, l2_word_en, l2_data);
      if (error != "")
        fail(error);
      last_write_line = l2_addr;
      last_write_half = l2_half;
      l2_accepts++;
    end

    // Take an accepted request beat
    if (checks_on && req_valid === 1'b1 && req_ready !== 1'b1)
      stall_cycles++;
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      if (rst_n !== 1'b1)
        fail("a beat was accepted while rst_n was low");
      error = board.accept_beat(req_data, cycle);
      if (error != "")
        fail(error);
      beats_accepted++;
      l2_quiet = 0;
    end

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
  end

  // Drive l2_ready
  always @(negedge clk) begin : l2_driver
    if (!checks_on) begin
      l2_ready = 1'b0;
    end else begin
      case (l2_mode)
        L2_READY: l2_ready = 1'b1;
        L2_LOW: begin
          l2_ready = 1'b0;
          if (l2_low_left > 0) begin
            l2_low_left--;
            if (l2_low_left == 0)
              l2_mode = L2_RANDOM;
          end
        end
        L2_RANDOM: l2_ready = l2_random.chance(l2_percent);
        L2_BURSTS: begin
          if (l2_stretch == 0) begin
            l2_ready = !l2_ready;
            l2_stretch = l2_ready ? l2_random.between(l2_high_min, l2_high_max)
                                  : l2_random.between(l2_low_min, l2_low_max);
          end
          l2_stretch--;
        end
        default: ;
      endcase
    end
  end

  task automatic set_l2(input int unsigned mode, input int unsigned first = 0, input int unsigned second = 0,
                        input int unsigned third = 0, input int unsigned fourth = 0);
    l2_mode = mode;
    case (mode)
      L2_LOW: begin
        l2_low_left = first;
        l2_percent = second;
      end
      L2_RANDOM: l2_percent = first;
      L2_BURSTS: begin
        l2_low_min = first;
        l2_low_max = second;
        l2_high_min = third;
        l2_high_max = fourth;
        l2_stretch = 0;
      end
      L2_MANUAL: l2_ready = 1'b0;
      default: ;
    endcase
  endtask

  // Drive requests from the falling edge
  task automatic send_beat(input beat_t beat);
    int unsigned accepted_before;
    accepted_before = beats_accepted;
    req_data = beat;
    req_valid = 1'b1;
    do
      @(negedge clk);
    while (beats_accepted == accepted_before);
    req_valid = 1'b0;
  endtask

  task automatic send_wave(input logic [DESC_INDEX_BITS-1:0] index, input logic [MIP_BITS-1:0] min_lod,
                           input lane_t lanes[WAVE_LANES]);
    beat_t beat;
    for (int number = 0; number < BEATS_PER_WAVE; number++) begin
      beat = make_beat(KIND_WAVE, 2'(number), index, min_lod);
      for (int lane = 0; lane < LANES; lane++)
        beat[LANE_BITS*lane +: LANE_BITS] = lanes[number*LANES + lane];
      send_beat(beat);
    end
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_flushes();
    int unsigned waited;
    waited = 0;
    while (board.flushes_done < board.flushes_accepted) begin
      @(negedge clk);
      waited++;
      if (waited > FLUSH_WAIT_CYCLES)
        fail($sformatf("req_flush_done missing %0d cycles after flush %0d was accepted",
                       FLUSH_WAIT_CYCLES, board.flushes_done + 1));
    end
  endtask

  task automatic flush_and_wait();
    send_beat(flush_beat());
    wait_flushes();
  endtask

  task automatic apply_reset(input int unsigned cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic declare_region(input word_addr_t low, input int unsigned words, input logic op);
    string error;
    error = board.reinit_region(low, (WORD_ADDR_BITS + 1)'(words), op);
    if (error != "")
      fail(error);
  endtask

  function automatic descriptor_t make_map(input word_addr_t base, input int unsigned width,
                                           input int unsigned height, input int unsigned pitch,
                                           input int unsigned mip_count, input logic map_type);
    descriptor_t desc;
    desc = '0;
    desc.base = base;
    desc.width = 15'(width);
    desc.height = 15'(height);
    desc.pitch = 16'(pitch);
    desc.mip_count = 4'(mip_count);
    desc.map_type = map_type;
    return desc;
  endfunction

  function automatic int unsigned map_words(input descriptor_t desc);
    return ((int'(desc.height) - 1) * int'(desc.pitch) + int'(desc.width) - 1) / 8 + 1;
  endfunction

  function automatic lane_t make_lane(input descriptor_t desc, input int unsigned x, input int unsigned y,
                                      input logic [LOD_BITS-1:0] lod);
    lane_t lane;
    lane.active = 1'b1;
    lane.u = COORD_BITS'((x << desc.shift_u) | stimulus.below(1 << desc.shift_u));
    lane.v = COORD_BITS'((y << desc.shift_v) | stimulus.below(1 << desc.shift_v));
    lane.lod = lod;
    return lane;
  endfunction

  // Build lanes over four rows of eight cells, two lanes to each of 16 words
  task automatic block_lanes(input descriptor_t desc, input int unsigned first_row, input int unsigned column,
                             input int unsigned top_mip, output lane_t lanes[WAVE_LANES]);
    for (int lane = 0; lane < WAVE_LANES; lane++)
      lanes[lane] = make_lane(desc, 32 * column + 4 * (lane % LANES) + stimulus.below(4), first_row + lane / LANES,
                              LOD_BITS'(stimulus.below(top_mip + 1) << 4 | stimulus.below(16)));
  endtask

  task automatic send_block(input logic [DESC_INDEX_BITS-1:0] index, input descriptor_t desc,
                            input int unsigned first_row, input int unsigned column);
    lane_t lanes[WAVE_LANES];
    block_lanes(desc, first_row, column, 11, lanes);
    send_wave(index, 4'd0, lanes);
  endtask

  // Run a resident working set of 256 lines at one wave every four cycles
  task automatic run_workload();
    descriptor_t desc;
    int unsigned steady_first;
    int unsigned steady_last;
    real interval;
    cycle_limit = 8000;
    desc = make_map(WORKLOAD_BASE, 256, 64, 256, 12, OP_MIN);
    declare_region(desc.base, map_words(desc), OP_MIN);
    set_l2(L2_READY);
    send_beat(descriptor_beat(7'd0, desc));

    // Warm up every line of the working set once
    $display("workload: warm-up, 128 waves");
    for (int wave = 0; wave < 128; wave++)
      send_block(7'd0, desc, 4 * (wave / 8), wave % 8);

    // Measure over waves that hit resident lines
    $display("workload: steady state, 128 waves");
    steady_first = board.waves;
    for (int wave = 0; wave < 128; wave++)
      send_block(7'd0, desc, 4 * stimulus.below(16), stimulus.below(8));
    steady_last = board.waves - 1;
    interval = real'(board.wave_cycles[steady_last] - board.wave_cycles[steady_first]) /
               real'(steady_last - steady_first);
    $display("workload: %0d steady waves from cycle %0d to %0d", steady_last - steady_first + 1,
             board.wave_cycles[steady_first], board.wave_cycles[steady_last]);
    $display("FIGURE wave_interval_cycles %.2f", interval);
    if (interval > 4.0)
      fail($sformatf("steady waves were taken every %.2f cycles, more than 4.0", interval));
  endtask

  // Find the map row that holds a bank, set and tag, with one line a row and 64 rows to a tag
  function automatic int unsigned isolated_row(input int unsigned bank, input int unsigned line_set,
                                               input int unsigned tag);
    return 64 * tag + 4 * line_set + (bank ^ (line_set % 4) ^ (line_set / 4));
  endfunction

  // Write the warm lines of set 15 at word 0 and each later line at one of words 1 to 7 in turn. A line and
  // its victim then never share a word at 3 to 6 ways, so the victim's word is read out, never captured.
  function automatic int unsigned isolated_word(input int unsigned tag);
    return tag < ISOLATED_WARM_LINES ? 0 : 1 + (tag - 1) % 7;
  endfunction

  // Send a wave whose lanes take the listed words in turn
  task automatic send_targets(input logic [DESC_INDEX_BITS-1:0] index, input descriptor_t desc,
                              input int unsigned rows[$], input int unsigned words[$]);
    lane_t lanes[WAVE_LANES];
    for (int lane = 0; lane < WAVE_LANES; lane++)
      lanes[lane] = make_lane(desc, 8 * words[lane % words.size()] + stimulus.below(8), rows[lane % rows.size()],
                              LOD_BITS'(stimulus.below(256)));
    send_wave(index, 4'd0, lanes);
  endtask

  // Find the warm tag of sets 0 to 14 that sits in a way, once every warm tag has been written there in
  // order. Line t of a set takes way t modulo the way count, and the later of two lines stays.
  function automatic int unsigned warm_tag_of_way(input int unsigned way);
    for (int tag = ISOLATED_WARM_LINES - 1; tag >= 0; tag--)
      if (tag % ways == way)
        return tag;
    return 0;
  endfunction

  // Send four hits to each bank in sets 0 to 14, with one hit of miss_bank replaced by a new line of set 15,
  // or two hits by two words of that line
  // The hits go to tag 0, or with victim_way set to the way of the bank's newest line of set 15, which is
  // the way of its last victim. Set 15's line t is in way t modulo the way count.
  task automatic send_steady_wave(input logic [DESC_INDEX_BITS-1:0] index, input descriptor_t desc,
                                  input int miss_bank, input bit two_words, input bit victim_way,
                                  inout int unsigned next_tag[BANKS]);
    int unsigned rows[$];
    int unsigned words[$];
    int unsigned start[BANKS];
    int unsigned step[BANKS];
    int unsigned miss_slot;
    int unsigned second_slot;
    int unsigned line_set;
    int unsigned hit_tag[BANKS];
    foreach (start[bank]) begin
      hit_tag[bank] = victim_way ? warm_tag_of_way((next_tag[bank] - 1) % ways) : 0;
      start[bank] = stimulus.below(SETS - 1);
      step[bank] = stimulus.between(1, 3);
    end
    miss_slot = stimulus.below(4);
    second_slot = two_words ? (miss_slot + stimulus.between(1, 3)) % 4 : 4;
    for (int slot = 0; slot < 4; slot++)
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank == miss_bank && slot == miss_slot) begin
          rows.push_back(isolated_row(bank, SETS - 1, next_tag[bank]));
          words.push_back(isolated_word(next_tag[bank]));
        end else if (bank == miss_bank && slot == second_slot) begin
          rows.push_back(isolated_row(bank, SETS - 1, next_tag[bank]));
          words.push_back((isolated_word(next_tag[bank]) + 4) % WORDS_PER_LINE);
        end else begin
          line_set = (start[bank] + slot * step[bank]) % (SETS - 1);
          rows.push_back(isolated_row(bank, line_set, hit_tag[bank]));
          words.push_back(stimulus.below(WORDS_PER_LINE));
        end
      end
    if (miss_bank >= 0)
      next_tag[miss_bank]++;
    send_targets(index, desc, rows, words);
  endtask

  // Write every word of tags 0 to 4 in sets 0 to 14, so that each hit in those sets reads its way
  // Each wave takes half a line in every bank. A set's new lines fill its free ways in tag order, so at five
  // ways tag t of sets 0 to 14 is in way t.
  task automatic warm_all_ways(input descriptor_t desc);
    int unsigned rows[$];
    int unsigned words[$];
    for (int tag = 0; tag < ISOLATED_WARM_LINES; tag++)
      for (int line_set = 0; line_set < SETS - 1; line_set++)
        for (int half = 0; half < 2; half++) begin
          rows.delete();
          words.delete();
          for (int word = 4 * half; word < 4 * half + 4; word++)
            for (int bank = 0; bank < BANKS; bank++) begin
              rows.push_back(isolated_row(bank, line_set, tag));
              words.push_back(word);
            end
          send_targets(7'd0, desc, rows, words);
        end
  endtask

  // Send a new line of set 15 in miss_bank that writes words 7 down to 0, with two hits in each bank
  // Once set 15 holds such lines, the victim wrote every word of the new line. The victim's read-out starts
  // four edges after allocation, behind the writes of the next words, which must therefore capture.
  task automatic send_rewrite_wave(input descriptor_t desc, input int unsigned miss_bank,
                                   inout int unsigned next_tag[BANKS]);
    int unsigned rows[$];
    int unsigned words[$];
    for (int word = WORDS_PER_LINE - 1; word >= 0; word--) begin
      rows.push_back(isolated_row(miss_bank, SETS - 1, next_tag[miss_bank]));
      words.push_back(word);
    end
    for (int slot = 0; slot < 2; slot++)
      for (int bank = 0; bank < BANKS; bank++) begin
        rows.push_back(isolated_row(bank, stimulus.below(SETS - 1), stimulus.below(ISOLATED_WARM_LINES)));
        words.push_back(stimulus.below(WORDS_PER_LINE));
      end
    next_tag[miss_bank]++;
    send_targets(7'd0, desc, rows, words);
  endtask

  // Touch every line of line_set but way_tag in each bank, so that way_tag is the oldest
  task automatic send_age_wave(input descriptor_t desc, input int unsigned way_tag, input int unsigned line_set);
    int unsigned rows[$];
    int unsigned words[$];
    for (int tag = 0; tag < ISOLATED_WARM_LINES; tag++)
      if (tag != way_tag)
        for (int bank = 0; bank < BANKS; bank++) begin
          rows.push_back(isolated_row(bank, line_set, tag));
          words.push_back(stimulus.below(WORDS_PER_LINE));
        end
    send_targets(7'd0, desc, rows, words);
  endtask

  // Replace tag way_tag of line_set in one bank twice, while hits on that way in sets 0 to 7 hold the first
  // victim's read-outs back
  // The first new line writes word 7 only. After four hits on the set's other lines it is the oldest again,
  // and the second new line writes word 6, which the first victim wrote and still waits for. That miss
  // must capture word 6 for the older entry, not the first new line's word 7. Tags 5 and 6 of sets 10 to 14
  // are used nowhere else.
  task automatic send_refill_wave(input descriptor_t desc, input int unsigned bank, input int unsigned way_tag,
                                  input int unsigned line_set);
    int unsigned rows[$];
    int unsigned words[$];
    rows.push_back(isolated_row(bank, line_set, ISOLATED_WARM_LINES));
    words.push_back(WORDS_PER_LINE - 1);
    for (int other_set = 0; other_set < 4; other_set++) begin
      rows.push_back(isolated_row(bank, other_set, way_tag));
      words.push_back(stimulus.below(WORDS_PER_LINE));
    end
    for (int tag = 0; tag < ISOLATED_WARM_LINES; tag++)
      if (tag != way_tag) begin
        rows.push_back(isolated_row(bank, line_set, tag));
        words.push_back(stimulus.below(WORDS_PER_LINE));
      end
    rows.push_back(isolated_row(bank, line_set, ISOLATED_WARM_LINES + 1));
    words.push_back(WORDS_PER_LINE - 2);
    for (int other_set = 4; other_set < 8; other_set++) begin
      rows.push_back(isolated_row(bank, other_set, way_tag));
      words.push_back(stimulus.below(WORDS_PER_LINE));
    end
    send_targets(7'd0, desc, rows, words);
  endtask

  // Print a phase's stalls and wave interval
  task automatic phase_figures(input string name, input int unsigned first_wave, input int unsigned stalls_before,
                               output int unsigned stalls, output real interval);
    int unsigned last_wave;
    last_wave = board.waves - 1;
    stalls = stall_cycles - stalls_before;
    interval = real'(board.wave_cycles[last_wave] - board.wave_cycles[first_wave]) /
               real'(last_wave - first_wave);
    $display("isolated_miss: %0d %s waves from cycle %0d to %0d", last_wave - first_wave + 1, name,
             board.wave_cycles[first_wave], board.wave_cycles[last_wave]);
    $display("FIGURE isolated_miss_stall_cycles_%s %0d", name, stalls);
    $display("FIGURE isolated_miss_wave_interval_cycles_%s %.2f", name, interval);
  endtask

  // Print a phase's figures, and flag it if the input was held back
  task automatic report_phase(input string name, input int unsigned first_wave, input int unsigned stalls_before,
                              input int unsigned stall_limit, input real interval_limit, inout bit slow);
    int unsigned stalls;
    real interval;
    phase_figures(name, first_wave, stalls_before, stalls, interval);
    if (stalls > stall_limit || interval > interval_limit) begin
      $display("isolated_miss: %s misses held the input back for %0d cycles, %.2f cycles a wave", name, stalls,
               interval);
      slow = 1;
    end
  endtask

  // Run isolated misses on written lines beside a way that every hit reads
  task automatic run_isolated_miss();
    descriptor_t desc;
    int unsigned next_tag[BANKS];
    int unsigned rows[$];
    int unsigned words[$];
    int unsigned first_wave;
    int unsigned stalls_before;
    int unsigned stalls;
    real interval;
    bit slow;
    cycle_limit = 18000;
    desc = make_map(ISOLATED_BASE, 64, 64 * ISOLATED_TAGS, 64, 12, OP_MIN);
    declare_region(desc.base, map_words(desc), OP_MIN);
    set_l2(L2_READY);
    send_beat(descriptor_beat(7'd0, desc));

    // Fill way 0 of sets 0 to 14 and five lines of set 15 in each bank
    $display("isolated_miss: warm-up, %0d waves", BANKS * (1 + ISOLATED_WARM_LINES));
    for (int bank = 0; bank < BANKS; bank++) begin
      rows.delete();
      words.delete();
      for (int line_set = 0; line_set < SETS - 1; line_set++) begin
        rows.push_back(isolated_row(bank, line_set, 0));
        words.push_back(line_set % WORDS_PER_LINE);
      end
      send_targets(7'd0, desc, rows, words);
      for (int tag = 0; tag < ISOLATED_WARM_LINES; tag++)
        send_targets(7'd0, desc, '{isolated_row(bank, SETS - 1, tag)}, '{isolated_word(tag)});
      next_tag[bank] = ISOLATED_WARM_LINES;
    end
    idle(64);

    // Miss in bank 0 once in 16 waves
    $display("isolated_miss: one bank, %0d waves", 16 * ISOLATED_MISSES);
    slow = 0;
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int wave = 0; wave < 16 * ISOLATED_MISSES; wave++) begin
      send_steady_wave(7'd0, desc, wave % 16 == 15 ? 0 : -1, 0, 0, next_tag);
      if (wave % 200 == 199)
        $display("isolated_miss: one bank, wave %0d at cycle %0d", wave + 1, cycle);
    end
    report_phase("one_bank", first_wave, stalls_before, 0, 4.0, slow);
    idle(64);

    // Miss in each bank once in 16 cycles, one bank a wave
    $display("isolated_miss: all banks, %0d waves", 4 * ISOLATED_MISSES);
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int wave = 0; wave < 4 * ISOLATED_MISSES; wave++)
      send_steady_wave(7'd0, desc, wave % BANKS, 0, 0, next_tag);
    report_phase("all_banks", first_wave, stalls_before, 0, 4.0, slow);
    idle(64);

    // Miss in bank 0 once in 16 waves with two written words a line
    // A victim's second word needs a read, while every cycle's update in bank 0 reads a way
    $display("isolated_miss: two words, %0d waves", 16 * ISOLATED_MISSES);
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int wave = 0; wave < 16 * ISOLATED_MISSES; wave++)
      send_steady_wave(7'd0, desc, wave % 16 == 15 ? 0 : -1, 1, 0, next_tag);
    report_phase("two_words", first_wave, stalls_before, 0, 4.0, slow);
    idle(64);

    // Fill every way of sets 0 to 14
    $display("isolated_miss: all ways, %0d waves", 2 * ISOLATED_WARM_LINES * (SETS - 1));
    warm_all_ways(desc);
    idle(64);

    // Miss with two written words a line while every hit reads the way of the bank's last victim, in bank 0
    // once in 16 waves, and then in each bank once in 16 cycles, one bank a wave
    $display("isolated_miss: victim way, one bank, %0d waves", 16 * ISOLATED_MISSES);
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int wave = 0; wave < 16 * ISOLATED_MISSES; wave++)
      send_steady_wave(7'd0, desc, wave % 16 == 15 ? 0 : -1, 1, 1, next_tag);
    report_phase("victim_way_one_bank", first_wave, stalls_before, 0, 4.0, slow);
    idle(64);

    $display("isolated_miss: victim way, all banks, %0d waves", 8 * ISOLATED_MISSES);
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int wave = 0; wave < 8 * ISOLATED_MISSES; wave++)
      send_steady_wave(7'd0, desc, wave % BANKS, 1, 1, next_tag);
    report_phase("victim_way_all_banks", first_wave, stalls_before, 0, 4.0, slow);
    idle(64);

    // Rewrite the victim's words right after each miss in set 15
    // Their figures carry no bound, because each miss puts eight updates into one bank.
    $display("isolated_miss: rewrite, %0d waves", BANKS * ISOLATED_REWRITES);
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int wave = 0; wave < BANKS * ISOLATED_REWRITES; wave++)
      send_rewrite_wave(desc, wave % BANKS, next_tag);
    phase_figures("rewrite", first_wave, stalls_before, stalls, interval);
    idle(64);

    // Refill one way twice in each of sets 10 to 14, a different way in each set
    $display("isolated_miss: refill, %0d waves", (1 + BANKS) * ISOLATED_REFILL_SETS);
    first_wave = board.waves;
    stalls_before = stall_cycles;
    for (int round = 0; round < ISOLATED_REFILL_SETS; round++) begin
      send_age_wave(desc, round, SETS - 1 - ISOLATED_REFILL_SETS + round);
      for (int bank = 0; bank < BANKS; bank++)
        send_refill_wave(desc, bank, round, SETS - 1 - ISOLATED_REFILL_SETS + round);
    end
    phase_figures("refill", first_wave, stalls_before, stalls, interval);

    if (slow)
      fail("isolated misses on written lines lowered req_ready");
  endtask

  // Play a directed case from the reference model
  task automatic run_case(input string name);
    string path;
    logic [7:0] opcode;
    logic [RECORD_BITS-9:0] payload;
    int unsigned count;
    string error;
    cycle_limit = 30000;
    foreach (case_records[i])
      case_records[i] = '0;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_records);
    if (case_records[0][RECORD_BITS-1 -: 8] != RECORD_HEADER || case_records[0][15:0] != CASE_MAGIC)
      fail({"case file ", path, " is missing or has no header"});
    count = case_records[0][31:16];
    if (count > CASE_RECORDS || case_records[count-1][RECORD_BITS-1 -: 8] != RECORD_END)
      fail({"case file ", path, " does not end where its header says"});
    $display("case %s: %0d records", name, count);

    for (int i = 1; i < count - 1; i++) begin
      opcode = case_records[i][RECORD_BITS-1 -: 8];
      payload = case_records[i][RECORD_BITS-9:0];
      case (opcode)
        RECORD_BEAT: send_beat(payload[BEAT_BITS-1:0]);
        RECORD_IDLE: idle(payload[31:0]);
        RECORD_L2: set_l2(payload[7:0], payload[23:8], payload[39:24], payload[55:40], payload[71:56]);
        RECORD_REGION: begin
          error = board.reinit_region(payload[36:0], payload[74:37], payload[75]);
          if (error != "")
            fail(error);
        end
        RECORD_WAIT_FLUSH: wait_flushes();
        default: fail($sformatf("case file %s record %0d has unknown opcode %h", path, i, opcode));
      endcase
      if (i % 100 == 0)
        $display("case %s: record %0d at cycle %0d", name, i, cycle);
    end
    if (board.beats_discarded != 0)
      fail($sformatf("bench error: %0d beats of case %s were discarded", board.beats_discarded, name));
  endtask

  // Compare the bench expectation and the L2 image with the reference model's image
  task automatic check_model_image(input string name);
    string path;
    word_addr_t address;
    word_t value;
    word_t expected;
    bit present;
    int unsigned words;
    bit ended;
    foreach (expect_records[i])
      expect_records[i] = '0;
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_records);
    words = 0;
    ended = 0;
    foreach (expect_records[i]) begin
      if (expect_records[i][EXPECT_BITS-1 -: 40] == EXPECT_END) begin
        if (expect_records[i][63:0] != 64'(words))
          fail({"expected image ", path, " ends with a wrong word count"});
        ended = 1;
        break;
      end
      address = expect_records[i][64 +: WORD_ADDR_BITS];
      value = expect_records[i][63:0];
      expected = board.expected_word(address, present);
      if (!present || expected != value)
        fail($sformatf("reference model gives word %h = %h, bench expects %h", address, value, expected));
      if (l2_memory.read(address) != value)
        fail($sformatf("final L2 word %h = %h, reference model gives %h", address, l2_memory.read(address), value));
      words++;
    end
    if (!ended)
      fail({"expected image ", path, " is missing or has no end record"});
    if (words != board.expect_all.num())
      fail($sformatf("reference model has %0d words, bench expects %0d", words, board.expect_all.num()));
    $display("reference model: %0d words agree with the bench expectation and the L2 image", words);
  endtask

  // Random map inside the pool of its type
  function automatic descriptor_t random_map();
    descriptor_t desc;
    int unsigned width;
    int unsigned height;
    int unsigned pitch;
    int unsigned choice;
    logic map_type;
    map_type = stimulus.below(2) == 1;
    width = stimulus.between(1, 600);
    height = stimulus.between(1, 300);
    choice = stimulus.below(100);
    if (choice < 70)
      pitch = width + stimulus.below(64);
    else if (choice < 90)
      pitch = 64 << stimulus.below(5);
    else
      pitch = stimulus.between(1, width);
    if (pitch < width && choice < 90)
      pitch = width;
    desc = make_map(map_type == OP_OR ? RANDOM_OR_BASE : RANDOM_MIN_BASE, width, height, pitch,
                    stimulus.below(16), map_type);
    desc.shift_u = 4'(stimulus.below(4));
    desc.shift_v = 4'(stimulus.below(4));
    desc.base = desc.base + word_addr_t'(stimulus.below(RANDOM_POOL_WORDS - map_words(desc)));
    return desc;
  endfunction

  // Mix random waves, descriptors, flushes and L2 back-pressure
  task automatic run_random();
    descriptor_t maps[8];
    logic [DESC_INDEX_BITS-1:0] indices[8];
    int unsigned anchor_x[8];
    int unsigned anchor_y[8];
    lane_t lanes[WAVE_LANES];
    int unsigned pick;
    int unsigned choice;
    cycle_limit = 20000;
    declare_region(RANDOM_MIN_BASE, RANDOM_POOL_WORDS, OP_MIN);
    declare_region(RANDOM_OR_BASE, RANDOM_POOL_WORDS, OP_OR);
    set_l2(L2_RANDOM, 70);
    for (int k = 0; k < 8; k++) begin
      indices[k] = DESC_INDEX_BITS'(k * 37 + seed * 11);
      maps[k] = random_map();
      anchor_x[k] = 0;
      anchor_y[k] = 0;
      send_beat(descriptor_beat(indices[k], maps[k]));
    end

    for (int wave = 0; wave < 160; wave++) begin
      choice = stimulus.below(100);
      pick = stimulus.below(8);
      if (choice < 4) begin
        send_beat(flush_beat());
        if (stimulus.chance(50))
          wait_flushes();
      end else if (choice < 9) begin
        maps[pick] = random_map();
        send_beat(descriptor_beat(indices[pick], maps[pick]));
      end else if (choice < 12) begin
        case (stimulus.below(4))
          0: set_l2(L2_READY);
          1: set_l2(L2_RANDOM, stimulus.between(20, 90));
          2: set_l2(L2_BURSTS, 10, 80, 2, 20);
          default: set_l2(L2_BURSTS, 1, 4, 1, 4);
        endcase
      end else if (choice < 14) begin
        send_beat(make_beat(2'd3, 2'(stimulus.below(4)), DESC_INDEX_BITS'(stimulus.below(128)), 4'd0) |
                  beat_t'({stimulus.next(), stimulus.next()}));
      end else if (choice < 24) begin
        idle(stimulus.between(1, 6));
      end
      if (wave % 40 == 0)
        $display("random: wave %0d at cycle %0d", wave, cycle);

      // Place lanes near an anchor that moves now and then
      if (stimulus.chance(40)) begin
        anchor_x[pick] = stimulus.below(maps[pick].width);
        anchor_y[pick] = stimulus.below(maps[pick].height);
      end
      for (int lane = 0; lane < WAVE_LANES; lane++) begin
        lanes[lane] = make_lane(maps[pick], anchor_x[pick] + stimulus.below(12), anchor_y[pick] + stimulus.below(4),
                                LOD_BITS'(stimulus.below(256)));
        if (stimulus.chance(8))
          lanes[lane].active = 1'b0;
        if (stimulus.chance(4))
          lanes[lane].u = COORD_BITS'(stimulus.below(1 << COORD_BITS));
      end
      send_wave(indices[pick], stimulus.chance(70) ? 4'd0 : 4'(stimulus.below(16)), lanes);
    end
    set_l2(L2_RANDOM, 50);
  endtask

  // Reset in traffic, with a one-cycle pulse, between half-lines and before a partial wave
  task automatic run_reset();
    descriptor_t grid;
    descriptor_t used;
    descriptor_t late;
    descriptor_t rows;
    descriptor_t kept;
    descriptor_t cut;
    lane_t lanes[WAVE_LANES];
    beat_t beat;
    int unsigned discarded;
    int unsigned waited;
    int unsigned line_set;
    int unsigned column;
    bit split;
    cycle_limit = 20000;
    grid = make_map(RESET_BASE, 256, 64, 256, 12, OP_MIN);
    used = make_map(RESET_BASE + 37'h10_0000, 256, 64, 256, 8, OP_OR);
    late = make_map(RESET_BASE + 37'h20_0000, 256, 64, 256, 8, OP_OR);
    declare_region(grid.base, map_words(grid), OP_MIN);
    declare_region(used.base, map_words(used), OP_OR);
    declare_region(late.base, map_words(late), OP_OR);
    set_l2(L2_READY);
    send_beat(descriptor_beat(7'd1, grid));
    send_beat(descriptor_beat(7'd2, used));
    flush_and_wait();

    // Hold a wave beat valid across a reset, so it is offered in the first cycle after it
    $display("reset: beat held across a reset");
    rst_n = 1'b0;
    fork
      begin
        idle(3);
        rst_n = 1'b1;
      end
    join_none
    send_block(7'd1, grid, 0, 0);
    flush_and_wait();

    // Reset in mid-traffic under L2 back-pressure
    $display("reset: in mid-traffic under L2 back-pressure");
    set_l2(L2_BURSTS, 10, 60, 2, 10);
    fork
      for (int wave = 0; wave < 30; wave++)
        if (wave % 2 == 0)
          send_block(7'd1, grid, 4 * stimulus.below(12), stimulus.below(8));
        else
          send_block(7'd2, used, 4 * stimulus.below(12), stimulus.below(8));
      begin
        idle(90);
        apply_reset(5);
      end
    join
    flush_and_wait();

    // One-cycle reset pulse in traffic
    $display("reset: one-cycle pulse in traffic");
    set_l2(L2_RANDOM, 60);
    fork
      for (int wave = 0; wave < 20; wave++)
        send_block(7'(1 + wave % 2), wave % 2 ? used : grid, 4 * stimulus.below(12), stimulus.below(8));
      begin
        idle(45);
        apply_reset(1);
      end
    join
    flush_and_wait();

    // Reset while the second half of a line waits on L2
    $display("reset: between the two half-lines of a line");
    set_l2(L2_MANUAL);
    send_block(7'd1, grid, 4 * stimulus.below(12), stimulus.below(8));
    send_block(7'd2, used, 4 * stimulus.below(12), stimulus.below(8));
    send_beat(flush_beat());
    split = 0;
    for (int attempt = 0; attempt < 64 && !split; attempt++) begin
      waited = 0;
      while (l2_valid !== 1'b1) begin
        idle(1);
        if (++waited > 500)
          fail("no L2 write offered while the flush was open");
      end
      l2_ready = 1'b1;
      idle(1);
      l2_ready = 1'b0;
      if (l2_valid === 1'b1 && l2_addr == last_write_line && l2_half != last_write_half) begin
        $display("reset: line %h half %0d taken, half %0d waiting", l2_addr, last_write_half, l2_half);
        apply_reset(2);
        split = 1;
      end
    end
    if (!split)
      fail("the two halves of a line never stood one after the other on L2");
    set_l2(L2_RANDOM, 60);
    for (int wave = 0; wave < 4; wave++)
      send_block(7'd2, used, 4 * stimulus.below(12), stimulus.below(8));
    flush_and_wait();

    // Send beats 1 to 3 of a wave whose beat 0 was taken before a reset, with a descriptor write among them
    $display("reset: partial wave after reset");
    block_lanes(grid, 48, 0, 11, lanes);
    beat = make_beat(KIND_WAVE, 2'd0, 7'd1, 4'd0);
    for (int lane = 0; lane < LANES; lane++)
      beat[LANE_BITS*lane +: LANE_BITS] = lanes[lane];
    send_beat(beat);
    apply_reset(2);
    discarded = board.beats_discarded;
    for (int number = 1; number < BEATS_PER_WAVE; number++) begin
      if (number == 3)
        send_beat(descriptor_beat(7'd3, late));
      beat = make_beat(KIND_WAVE, 2'(number), 7'd1, 4'd0);
      for (int lane = 0; lane < LANES; lane++)
        beat[LANE_BITS*lane +: LANE_BITS] = lanes[number*LANES + lane];
      send_beat(beat);
    end
    send_block(7'd3, late, 0, 2);
    send_block(7'd1, grid, 52, 3);
    if (board.beats_discarded != discarded + 3)
      fail("bench error: the monitor did not discard the three stray beats");
    flush_and_wait();

    // Reset in each cycle of a flush's way to the banks. Right after the tag sweep, two waves write two
    // words of one line in every set of bank 0, and the flush behind them must wait for all of them. A
    // bank that kept the cut flush would be sweeping while these updates arrive.
    $display("reset: at each cycle after a flush beat");
    rows = make_map(RESET_BASE + 37'h50_0000, 4096, 2, 4096, 12, OP_MIN);
    declare_region(rows.base, map_words(rows), OP_MIN);
    send_beat(descriptor_beat(7'd5, rows));
    flush_and_wait();
    set_l2(L2_READY);
    for (int offset = 0; offset < 16; offset++) begin
      send_beat(flush_beat());
      idle(offset);
      apply_reset(1);
      for (int row = 0; row < 2; row++) begin
        for (int lane = 0; lane < WAVE_LANES; lane++) begin
          line_set = lane % SETS;
          column = 4 * line_set + (line_set % 4 ^ line_set / 4);
          lanes[lane] = make_lane(rows, 64 * column + 8 * (lane / SETS), row, LOD_BITS'(stimulus.below(256)));
        end
        send_wave(7'd5, 4'd0, lanes);
        idle(6);
      end
      flush_and_wait();
    end

    // Cut a descriptor write off by reset while it waits behind two waves of 32 words in bank 0. The
    // table must then hold the old descriptor or the new one, and the two differ in both halves.
    $display("reset: descriptor write waiting in the ingress");
    kept = make_map(RESET_BASE + 37'h30_0000, 256, 64, 256, 12, OP_MIN);
    cut = make_map(RESET_BASE + 37'h40_0000, 256, 64, 256, 2, OP_MIN);
    declare_region(kept.base, map_words(kept), OP_MIN);
    declare_region(cut.base, map_words(cut), OP_MIN);
    send_beat(descriptor_beat(7'd4, kept));
    flush_and_wait();
    for (int lane = 0; lane < WAVE_LANES; lane++)
      lanes[lane] = make_lane(grid, 8 * (lane % 8), 5 * (lane / 8), 8'hA0);
    send_wave(7'd1, 4'd0, lanes);
    send_wave(7'd1, 4'd0, lanes);
    idle(6);
    send_beat(descriptor_beat(7'd4, cut));
    apply_reset(2);
    for (int lane = 0; lane < WAVE_LANES; lane++)
      lanes[lane] = make_lane(kept, 4 * lane, lane % 4, 8'hA0);
    send_wave(7'd4, 4'd0, lanes);
    flush_and_wait();
  endtask

  // Flush, then check the final image
  task automatic finish_run(input bit model_image);
    int unsigned checked;
    int unsigned lost;
    string error;
    if ((l2_mode == L2_LOW && l2_low_left == 0) || l2_mode == L2_MANUAL)
      set_l2(L2_READY);
    flush_and_wait();
    for (int i = 0; i < 20; i++) begin
      idle(1);
      if (l2_valid === 1'b1)
        fail("L2 write offered after the final flush completed");
    end
    error = board.final_check(checked, lost);
    if (error != "")
      fail(error);
    $display("final image: %0d words checked, %0d lost to resets", checked, lost);
    if (model_image)
      check_model_image(test_name);
    $display("summary: %0d beats, %0d waves, %0d descriptor writes, %0d flushes (%0d cancelled by reset)",
             board.beats, board.waves, board.descriptor_writes, board.flushes_accepted, board.flushes_cancelled);
    $display("summary: %0d lanes kept, %0d dropped, %0d L2 writes, %0d resets, %0d cycles, %0d stalled",
             board.lanes_kept, board.lanes_dropped, board.l2_writes, resets, cycle, stall_cycles);
  endtask

  initial begin : test_sequence
    bit model_image;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ways=%d", ways))
      ways = 5;
    l2_memory = new();
    board = new(l2_memory);
    stimulus = new(seed);
    l2_random = new(seed + 1000);
    $display("almond_sfw_tb: test %s, seed %0d", test_name, seed);

    // Reset every run from the start
    idle(8);
    rst_n = 1'b1;
    $display("clock period %.3f ns", period_ns);

    model_image = 0;
    case (test_name)
      "workload": run_workload();
      "isolated_miss": run_isolated_miss();
      "reset": run_reset();
      "random": run_random();
      "same_word", "evict_pressure", "flush", "descriptor", "decode_limits", "overflow": begin
        run_case(test_name);
        model_image = 1;
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run(model_image);
    $display("BENCH PASS");
    $finish;
  end

endmodule
