// Almond-SFW testbench classes

package sfw_tb_pkg;

  import sfw_pkg::*;

  typedef logic [WORD_ADDR_BITS-1:0] word_addr_t;
  typedef logic [LINE_ADDR_BITS-1:0] line_addr_t;
  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // Case file records
  localparam int RECORD_BITS = 320;
  localparam int EXPECT_BITS = 104;
  localparam logic [7:0] RECORD_HEADER = 8'h01;
  localparam logic [7:0] RECORD_BEAT = 8'h10;
  localparam logic [7:0] RECORD_IDLE = 8'h11;
  localparam logic [7:0] RECORD_L2 = 8'h12;
  localparam logic [7:0] RECORD_REGION = 8'h13;
  localparam logic [7:0] RECORD_WAIT_FLUSH = 8'h14;
  localparam logic [7:0] RECORD_END = 8'hFF;
  localparam logic [15:0] CASE_MAGIC = 16'h5F3A;
  localparam logic [39:0] EXPECT_END = '1;

  // L2 ready modes
  localparam int L2_READY = 0;
  localparam int L2_LOW = 1;
  localparam int L2_RANDOM = 2;
  localparam int L2_BURSTS = 3;
  localparam int L2_MANUAL = 4;

  // Word arithmetic
  function automatic word_t identity_word(input logic op);
    return {8{identity_of(op)}};
  endfunction

  function automatic word_t merge_word(input word_t old_value, input word_t update, input logic op);
    word_t result;
    for (int b = 0; b < 8; b++) begin
      if (op == OP_OR)
        result[8*b +: 8] = old_value[8*b +: 8] | update[8*b +: 8];
      else if (old_value[8*b +: 8] < update[8*b +: 8])
        result[8*b +: 8] = old_value[8*b +: 8];
      else
        result[8*b +: 8] = update[8*b +: 8];
    end
    return result;
  endfunction

  // A value holds an update when merging the update changes nothing.
  function automatic bit holds(input word_t value, input word_t update, input logic op);
    return merge_word(value, update, op) == value;
  endfunction

  // Beat fields
  function automatic header_t header_of(input beat_t beat);
    return header_t'(beat[BEAT_BITS-1 -: HEADER_BITS]);
  endfunction

  function automatic lane_t lane_of(input beat_t beat, input int number);
    return lane_t'(beat[LANE_BITS*number +: LANE_BITS]);
  endfunction

  function automatic beat_t make_beat(input logic [1:0] kind, input logic [1:0] number,
                                      input logic [DESC_INDEX_BITS-1:0] index, input logic [MIP_BITS-1:0] min_lod);
    header_t header;
    beat_t beat;
    header = '{kind: kind, beat: number, index: index, min_lod: min_lod, reserved: 1'b0};
    beat = '0;
    beat[BEAT_BITS-1 -: HEADER_BITS] = header;
    return beat;
  endfunction

  function automatic beat_t descriptor_beat(input logic [DESC_INDEX_BITS-1:0] index, input descriptor_t desc);
    beat_t beat;
    beat = make_beat(KIND_DESC_WRITE, 2'd0, index, 4'd0);
    beat[DESC_BITS-1:0] = desc;
    return beat;
  endfunction

  function automatic beat_t flush_beat();
    return make_beat(KIND_FLUSH, 2'd0, '0, 4'd0);
  endfunction

  // Decode one lane
  function automatic bit decode_lane(input descriptor_t desc, input lane_t lane, input logic [MIP_BITS-1:0] min_lod,
                                     output word_addr_t address, output word_t value);
    logic [COORD_BITS-1:0] cell_x;
    logic [COORD_BITS-1:0] cell_y;
    logic [63:0] cell_index;
    logic [MIP_BITS-1:0] mip;
    logic [MIP_BITS-1:0] top_mip;
    address = '0;
    value = '0;
    if (!lane.active)
      return 0;
    cell_x = lane.u >> desc.shift_u;
    cell_y = lane.v >> desc.shift_v;
    if ({1'b0, cell_x} >= desc.width || {1'b0, cell_y} >= desc.height)
      return 0;
    cell_index = 64'(cell_y) * 64'(desc.pitch) + 64'(cell_x);
    cell_index = cell_index & ((64'd1 << CELL_INDEX_BITS) - 1);

    // Clamp the mip
    mip = lane.lod[7:4];
    if (mip < min_lod)
      mip = min_lod;
    top_mip = (desc.mip_count == 4'd0) ? 4'd0 : desc.mip_count - 4'd1;
    if (mip > top_mip)
      mip = top_mip;
    if (desc.map_type == OP_OR && mip > 4'd7)
      mip = 4'd7;

    value = identity_word(desc.map_type);
    value[8*cell_index[2:0] +: 8] = (desc.map_type == OP_OR) ? 8'd1 << mip : {4'd0, mip};
    address = desc.base + word_addr_t'(cell_index >> 3);
    return 1;
  endfunction

  // Deterministic generator, so a seed repeats a run in every simulator
  class sfw_random;
    local longint unsigned state;

    function new(input longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int unsigned between(input int unsigned low, input int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    word_addr_t low;
    logic [WORD_ADDR_BITS:0] count;
    logic op;
  } region_t;

  // L2 memory of sparse 64-bit words, each map region starting at its identity value
  class sfw_l2_memory;
    word_t words[word_addr_t];
    region_t regions[$];

    function bit inside_region(input region_t region, input word_addr_t address);
      return address >= region.low && {1'b0, address} < {1'b0, region.low} + region.count;
    endfunction

    function void declare(input word_addr_t low, input logic [WORD_ADDR_BITS:0] count, input logic op);
      region_t region;
      word_addr_t stale[$];
      region = '{low: low, count: count, op: op};
      foreach (words[address])
        if (inside_region(region, address))
          stale.push_back(address);
      foreach (stale[i])
        words.delete(stale[i]);
      regions.push_back(region);
    endfunction

    // Find the op of the newest region that holds a word
    function bit region_op(input word_addr_t address, output logic op);
      op = OP_MIN;
      for (int i = regions.size() - 1; i >= 0; i--)
        if (inside_region(regions[i], address)) begin
          op = regions[i].op;
          return 1;
        end
      return 0;
    endfunction

    function word_t read(input word_addr_t address);
      logic op;
      if (words.exists(address))
        return words[address];
      if (region_op(address, op))
        return identity_word(op);
      return '0;
    endfunction

    function void write(input word_addr_t address, input word_t data, input logic op);
      words[address] = merge_word(read(address), data, op);
    endfunction
  endclass

  typedef struct {
    int unsigned flush_tag;
    word_addr_t address;
    word_t value;
    logic op;
  } pending_t;

  // Scoreboard of accepted packets, expected image and L2 write checks
  class sfw_scoreboard;
    sfw_l2_memory l2;

    // Descriptor table and ingress. Each index lists every descriptor that the table may hold, because a
    // write that no flush has confirmed may be lost to a reset.
    descriptor_t choices[DESC_ENTRIES][$];
    descriptor_t before_write[DESC_ENTRIES][$];
    bit unconfirmed[DESC_ENTRIES];
    bit table_written[DESC_ENTRIES];
    bit wave_open;
    int unsigned next_beat;
    descriptor_t wave_choices[$];
    logic [MIP_BITS-1:0] wave_min_lod;

    // Expected image
    word_t expect_all[word_addr_t];
    word_t expect_confirmed[word_addr_t];
    logic line_op[line_addr_t];
    pending_t pending[$];

    // Counts
    int unsigned beats;
    int unsigned waves;
    int unsigned descriptor_writes;
    int unsigned reserved_packets;
    int unsigned beats_discarded;
    int unsigned lanes_kept;
    int unsigned lanes_dropped;
    int unsigned flushes_accepted;
    int unsigned flushes_done;
    int unsigned flushes_cancelled;
    int unsigned l2_writes;
    longint unsigned wave_cycles[$];

    function new(input sfw_l2_memory memory);
      l2 = memory;
      foreach (table_written[i]) begin
        table_written[i] = 0;
        unconfirmed[i] = 0;
      end
      wave_open = 0;
      next_beat = 0;
      beats = 0;
      waves = 0;
      descriptor_writes = 0;
      reserved_packets = 0;
      beats_discarded = 0;
      lanes_kept = 0;
      lanes_dropped = 0;
      flushes_accepted = 0;
      flushes_done = 0;
      flushes_cancelled = 0;
      l2_writes = 0;
    endfunction

    // An optional update may reach L2 but need not, so it widens the bound and is never waited for.
    function string add_update(input word_addr_t address, input word_t value, input logic op, input bit optional);
      logic region_type;
      line_addr_t line;
      if (!l2.region_op(address, region_type) || region_type != op)
        return $sformatf("bench error: word %h is outside every region of map type %0d", address, op);
      line = line_addr_t'(address >> 3);
      if (line_op.exists(line) && line_op[line] != op)
        return $sformatf("bench error: line %h is used by maps of both types", line);
      line_op[line] = op;
      expect_all[address] = expect_all.exists(address) ? merge_word(expect_all[address], value, op) : value;
      if (!optional)
        pending.push_back('{flush_tag: flushes_accepted, address: address, value: value, op: op});
      return "";
    endfunction

    // Decode a beat with every descriptor that its wave may use
    function string decode_beat(input beat_t beat);
      word_addr_t address;
      word_t value;
      string error;
      bit optional;
      optional = wave_choices.size() > 1;
      foreach (wave_choices[choice]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (decode_lane(wave_choices[choice], lane_of(beat, lane), wave_min_lod, address, value)) begin
            if (choice == 0)
              lanes_kept++;
            error = add_update(address, value, wave_choices[choice].map_type, optional);
            if (error != "")
              return error;
          end else if (choice == 0) begin
            lanes_dropped++;
          end
        end
      end
      return "";
    endfunction

    // Take one accepted beat
    function string accept_beat(input beat_t beat, input longint unsigned cycle);
      header_t header;
      header = header_of(beat);
      beats++;
      case (header.kind)
        KIND_DESC_WRITE: begin
          if (!unconfirmed[header.index])
            before_write[header.index] = choices[header.index];
          unconfirmed[header.index] = 1;
          choices[header.index] = '{descriptor_t'(beat[DESC_BITS-1:0])};
          table_written[header.index] = 1;
          descriptor_writes++;
        end
        KIND_FLUSH: flushes_accepted++;
        KIND_WAVE: begin
          if (header.beat == 2'd0) begin
            if (!table_written[header.index] || choices[header.index].size() == 0)
              return $sformatf("bench error: wave uses descriptor %0d before it was written", header.index);
            wave_choices = choices[header.index];
            wave_min_lod = header.min_lod;
            wave_open = 1;
            waves++;
            wave_cycles.push_back(cycle);
          end else if (!wave_open || header.beat != next_beat) begin
            beats_discarded++;
            return "";
          end
          next_beat = header.beat + 1;
          if (header.beat == 2'd3)
            wave_open = 0;
          return decode_beat(beat);
        end
        default: reserved_packets++;
      endcase
      return "";
    endfunction

    // Drop a wave in progress when reset reaches the ingress
    function void reset_ingress();
      wave_open = 0;
      next_beat = 0;
    endfunction

    // Once reset has acted, unflushed updates may be lost and open flushes never complete. A descriptor
    // write that no flush has confirmed then holds its old or its new descriptor.
    function void reset_discard();
      pending.delete();
      flushes_cancelled += flushes_accepted - flushes_done;
      flushes_done = flushes_accepted;
      foreach (unconfirmed[index])
        if (unconfirmed[index]) begin
          foreach (before_write[index][i])
            choices[index].push_back(before_write[index][i]);
          before_write[index].delete();
          unconfirmed[index] = 0;
        end
    endfunction

    // Check and apply one accepted half-line
    function string check_l2_write(input line_addr_t line, input logic half, input logic op, input logic [3:0] enables,
                                   input logic [L2_DATA_BITS-1:0] data);
      word_addr_t address;
      word_t bound;
      word_t word;
      l2_writes++;
      if (enables != 4'b1111)
        return $sformatf("L2 write to line %h half %0d has word enables %b, expected 1111", line, half, enables);
      if (!line_op.exists(line))
        return $sformatf("L2 write to line %h half %0d, which no accepted lane touched", line, half);
      if (line_op[line] != op)
        return $sformatf("L2 write to line %h with op %0d, the map type is %0d", line, op, line_op[line]);
      for (int i = 0; i < L2_WORDS; i++) begin
        address = {line, half, 2'(i)};
        word = data[WORD_BITS*i +: WORD_BITS];
        bound = expect_all.exists(address) ? expect_all[address] : identity_word(op);
        if (!holds(bound, word, op))
          return $sformatf("L2 write word %h = %h is not a merge of accepted updates (all of them give %h)",
                           address, word, bound);
        l2.write(address, word, op);
      end
      return "";
    endfunction

    // Every update taken before the flush beat must be in L2 when req_flush_done pulses.
    function string flush_done();
      pending_t later[$];
      int unsigned flush_number;
      word_t image;
      if (flushes_done >= flushes_accepted)
        return $sformatf("req_flush_done pulsed with no flush outstanding (%0d accepted, %0d done)",
                         flushes_accepted, flushes_done);
      flush_number = flushes_done;
      foreach (pending[i]) begin
        if (pending[i].flush_tag > flush_number) begin
          later.push_back(pending[i]);
        end else begin
          image = l2.read(pending[i].address);
          if (!holds(image, pending[i].value, pending[i].op))
            return $sformatf("req_flush_done for flush %0d before word %h reached L2 (L2 %h, update %h)",
                             flush_number + 1, pending[i].address, image, pending[i].value);
          expect_confirmed[pending[i].address] = expect_confirmed.exists(pending[i].address) ?
              merge_word(expect_confirmed[pending[i].address], pending[i].value, pending[i].op) : pending[i].value;
        end
      end
      pending = later;
      flushes_done++;

      // Confirm the descriptor writes taken before the flush beat
      foreach (unconfirmed[index])
        if (unconfirmed[index]) begin
          before_write[index].delete();
          unconfirmed[index] = 0;
        end
      return "";
    endfunction

    // Start a map region again from its identity value, as software does when it reuses a map
    function string reinit_region(input word_addr_t low, input logic [WORD_ADDR_BITS:0] count, input logic op);
      region_t region;
      word_addr_t stale[$];
      line_addr_t stale_lines[$];
      region = '{low: low, count: count, op: op};
      foreach (pending[i])
        if (l2.inside_region(region, pending[i].address))
          return $sformatf("bench error: region at %h is declared again before its updates were flushed", low);
      foreach (expect_all[address])
        if (l2.inside_region(region, address))
          stale.push_back(address);
      foreach (stale[i]) begin
        expect_all.delete(stale[i]);
        expect_confirmed.delete(stale[i]);
      end
      foreach (line_op[line])
        if (l2.inside_region(region, {line, 3'd0}) || l2.inside_region(region, {line, 3'd7}))
          stale_lines.push_back(line);
      foreach (stale_lines[i])
        line_op.delete(stale_lines[i]);
      l2.declare(low, count, op);
      return "";
    endfunction

    // The final image lies between the confirmed and the complete merge, and equals the complete one when no
    // reset intervened.
    function string final_check(output int unsigned checked, output int unsigned lost);
      logic op;
      word_t initial_value;
      word_t complete;
      word_t confirmed;
      word_t image;
      checked = 0;
      lost = 0;
      if (pending.size() != 0)
        return $sformatf("%0d accepted updates were never covered by a completed flush", pending.size());
      if (flushes_done != flushes_accepted)
        return $sformatf("%0d flushes never completed", flushes_accepted - flushes_done);
      foreach (expect_all[address]) begin
        void'(l2.region_op(address, op));
        initial_value = identity_word(op);
        complete = merge_word(initial_value, expect_all[address], op);
        confirmed = expect_confirmed.exists(address) ? merge_word(initial_value, expect_confirmed[address], op)
                                                     : initial_value;
        image = l2.read(address);
        checked++;
        if (!holds(complete, image, op) || !holds(image, confirmed, op))
          return $sformatf("final L2 word %h = %h, expected %h (at least %h after resets)",
                           address, image, complete, confirmed);
        if (image != complete)
          lost++;
      end
      return "";
    endfunction

    // Give an expected word as the reference model lists it
    function word_t expected_word(input word_addr_t address, output bit present);
      logic op;
      present = expect_all.exists(address);
      void'(l2.region_op(address, op));
      return present ? merge_word(identity_word(op), expect_all[address], op) : identity_word(op);
    endfunction
  endclass

endpackage
