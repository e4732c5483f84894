-- Bank pipeline with the RTL capture rule

const
  WAYS: 2;
  WORDS: 2;
  ENTRIES: 2;
  UPDATES: 4;
  IDENTITY: 2;
  WRITE_LATENCY: 6;

  -- Resident words start at the higher update value so a later update can
  -- still lower them.
  RESIDENT: 1;

  -- An entry taken at one edge issues its first read-out at the fourth edge
  -- after it, as the RTL's settle counter does.
  SETTLE_CYCLES: 3;

  -- The RTL asserts that at most one entry waits for the row of a later
  -- update. Set this to true to mark every waiting entry instead, as the
  -- multi-hot capture entry vector does when the assertion is ignored.
  MARK_EVERY_WAITING_ENTRY: false;

  -- Every state must drain within DRAIN_EDGES edges with no update and
  -- evc_ready high, which implies the liveness property. rumur proves the
  -- liveness property in one thread after the search, and that proof does
  -- not finish at the larger sizes, so they set PROVE_LIVENESS to false.
  DRAIN_EDGES: 10 + 2 * ENTRIES * WORDS;
  PROVE_LIVENESS: true;

type
  line_t: scalarset(WAYS + 1);
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  value_t: 0..IDENTITY;
  update_value_t: 0..IDENTITY-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  budget_t: 0..UPDATES;
  age_t: 0..WRITE_LATENCY;
  settle_t: 0..SETTLE_CYCLES;

  update_t: record
    valid: boolean;
    line: line_t;
    word: word_t;
    read_word: word_t;
    value: value_t;
    way: way_t;
    written: boolean;
    capture: boolean;
    new_capture: boolean;
    mark: array [entry_t] of boolean;
    read_data: value_t;
    expect: value_t;
    age: age_t;
  end;

  write_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
    value: value_t;
    expect: value_t;
    age: age_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    written: array [word_t] of boolean;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    written: array [word_t] of boolean;
    need: array [word_t] of boolean;
    unread: array [word_t] of boolean;
    settle: settle_t;
    data: array [word_t] of value_t;
    expect: array [word_t] of value_t;
  end;

  readout_t: record
    valid: boolean;
    entry: entry_t;
    word: word_t;
    data: value_t;
  end;

  bank_t: record
    pins: update_t;
    b0: update_t;
    b1: update_t;
    b2: update_t;
    b3: update_t;
    write_register: write_t;
    b6: write_t;
    b7: write_t;
    tags: array [way_t] of tag_t;
    rank: array [way_t] of rank_t;
    macro: array [way_t] of array [word_t] of value_t;
    readout: array [way_t] of readout_t;
    entries: array [entry_t] of entry_state_t;
    head: entry_t;
    tail: entry_t;
    out_word: word_t;
    evc_valid: boolean;
    updates_left: budget_t;

    -- Reference cache, updated at once when an update passes B1
    reference: array [way_t] of array [word_t] of value_t;
  end;

var
  bank: bank_t;

function Min(a: value_t; b: value_t): value_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function FreeEntries(var s: bank_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for e: entry_t do
    if !s.entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function NextEntry(e: entry_t): entry_t;
begin
  return (e = ENTRIES - 1) ? 0 : e + 1;
end;

-- Rank 0 is the newest way and rank WAYS-1 the oldest
function Oldest(var s: bank_t): way_t;
var
  oldest: way_t;
begin
  for w: way_t do
    if s.rank[w] = WAYS - 1 then
      oldest := w;
    end;
  end;
  return oldest;
end;

function LowestWritten(var t: tag_t): word_t;
begin
  for x: word_t do
    if t.written[x] then
      return x;
    end;
  end;
  return 0;
end;

function ToRead(var e: entry_state_t): boolean;
begin
  return exists x: word_t do e.need[x] & e.unread[x] end;
end;

function LowestToRead(var e: entry_state_t): word_t;
begin
  for x: word_t do
    if e.need[x] & e.unread[x] then
      return x;
    end;
  end;
  return 0;
end;

procedure Touch(var s: bank_t; way: way_t);
begin
  for w: way_t do
    if s.rank[w] < s.rank[way] then
      s.rank[w] := s.rank[w] + 1;
    end;
  end;
  s.rank[way] := 0;
end;

-- Collisions of the row that the update in B3 read with the writes after it
function HitsWriteRegister(var s: bank_t): boolean;
begin
  return s.write_register.valid & s.write_register.way = s.b3.way
       & s.write_register.word = s.b3.read_word;
end;

function HitsB6(var s: bank_t): boolean;
begin
  return s.b6.valid & s.b6.way = s.b3.way & s.b6.word = s.b3.read_word;
end;

function HitsB7(var s: bank_t): boolean;
begin
  return s.b7.valid & s.b7.way = s.b3.way & s.b7.word = s.b3.read_word;
end;

function Drained(var s: bank_t): boolean;
begin
  return !s.b0.valid & !s.b1.valid & !s.b2.valid & !s.b3.valid & !s.write_register.valid
       & !s.evc_valid
       & forall w: way_t do !s.readout[w].valid end
       & forall e: entry_t do !s.entries[e].valid end;
end;

procedure ClearUpdate(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure ClearWrite(var x: write_t);
begin
  undefine x;
  x.valid := false;
end;

procedure ClearEntry(var e: entry_state_t);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearReadout(var r: readout_t);
begin
  undefine r;
  r.valid := false;
end;

-- One clock edge of the bank. Every decision reads the state before the
-- edge, and the registers are written afterwards.
procedure Clock(var s: bank_t; evc_ready: boolean);
var
  hit: boolean;
  way: way_t;
  victim: way_t;
  word_written: boolean;
  victim_take: boolean;
  first_capture: boolean;
  read_word: word_t;
  new_capture: boolean;
  old_capture: boolean;
  line_capture: boolean;
  line_found: boolean;
  line_entry: entry_t;
  waiting: array [entry_t] of boolean;
  waiting_count: count_t;
  full: boolean;
  next_b1: update_t;
  previous: value_t;
  next_write: write_t;
  capture_hit: array [entry_t] of boolean;
  land_hit: array [way_t] of boolean;
  issue: array [way_t] of readout_t;
  out_load: boolean;
  out_last: boolean;
  landing: entry_t;
begin
  alias
    pins: s.pins;
    b0: s.b0;
    b1: s.b1;
    b2: s.b2;
    b3: s.b3;
    write_register: s.write_register;
    b6: s.b6;
    b7: s.b7;
    tags: s.tags;
    rank: s.rank;
    macro: s.macro;
    readout: s.readout;
    entries: s.entries;
    head: s.head;
    tail: s.tail;
    out_word: s.out_word;
    evc_valid: s.evc_valid;
    reference: s.reference;
  do
    -- Look up the tags at B1
    if b0.valid then
      hit := false;
      for w: way_t do
        if tags[w].valid & tags[w].line = b0.line then
          hit := true;
          way := w;
        end;
      end;
      victim := Oldest(s);
      if !hit then
        way := victim;
      end;
      word_written := hit & tags[way].written[b0.word];
      victim_take := !hit & tags[victim].valid
                   & exists x: word_t do tags[victim].written[x] end;
      full := FreeEntries(s) = 0;

      -- Find the entries of the way that still need this row
      waiting_count := 0;
      for e: entry_t do
        waiting[e] := entries[e].valid & entries[e].way = way & entries[e].need[b0.word];
        if waiting[e] then
          waiting_count := waiting_count + 1;
        end;
      end;
      old_capture := !word_written & waiting_count > 0;

      -- Capture the lowest written victim word when no entry waits for the update row
      first_capture := victim_take & !tags[victim].written[b0.word] & waiting_count = 0;
      new_capture := (victim_take & tags[victim].written[b0.word]) | first_capture;

      -- Find the lowest entry of the way with a word neither read nor marked
      line_found := false;
      for e: entry_t do
        if !line_found & entries[e].valid & entries[e].way = way & ToRead(entries[e]) then
          line_found := true;
          line_entry := e;
        end;
      end;

      -- Capture that entry's lowest such word when the update reads nothing of its own
      line_capture := !victim_take & !word_written & waiting_count = 0 & line_found;
      if first_capture then
        read_word := LowestWritten(tags[victim]);
      elsif line_capture then
        read_word := LowestToRead(entries[line_entry]);
      else
        read_word := b0.word;
      end;
      if old_capture & !new_capture & waiting_count > 1 & !MARK_EVERY_WAITING_ENTRY then
        error "more than one entry waits for one row";
      end;
      if victim_take & full then
        error "allocation found no free eviction entry";
      end;
    end;

    -- Capture at B4, first capture wins
    for e: entry_t do
      capture_hit[e] := false;
    end;
    if b3.valid & (b3.written | b3.capture) then
      previous := b3.read_data;
      if HitsB7(s) then
        previous := b7.value;
      end;
      if HitsB6(s) then
        previous := b6.value;
      end;
      if HitsWriteRegister(s) then
        previous := write_register.value;
      end;
      if b3.capture then
        for e: entry_t do
          capture_hit[e] := b3.mark[e] & entries[e].valid & entries[e].need[b3.read_word];
        end;
      end;
    end;

    -- Land read-out data unless a capture lands on the same word
    for w: way_t do
      land_hit[w] := false;
      if readout[w].valid then
        landing := readout[w].entry;
        land_hit[w] := entries[landing].need[readout[w].word]
                     & !(capture_hit[landing] & b3.read_word = readout[w].word);
      end;
    end;

    -- Issue one read-out a way, lowest entry and word first, where B1 leaves the port idle
    for w: way_t do
      ClearReadout(issue[w]);
      if !(b1.valid & b1.way = w & (b1.written | b1.capture)) then
        for e: entry_t do
          if !issue[w].valid & entries[e].valid & entries[e].way = w & entries[e].settle = 0 then
            for x: word_t do
              if !issue[w].valid & entries[e].need[x] & entries[e].unread[x] then
                issue[w].valid := true;
                issue[w].entry := e;
                issue[w].word := x;
                issue[w].data := macro[w][x];
              end;
            end;
          end;
        end;
      end;
    end;

    -- Load the eviction output register from the head entry
    out_load := entries[head].valid & !entries[head].need[out_word] & (!evc_valid | evc_ready);
    out_last := out_load & out_word = WORDS - 1;
    if out_load & entries[head].written[out_word] then
      if entries[head].data[out_word] != entries[head].expect[out_word] then
        error "evicted word differs from the reference";
      end;
    end;

    -- Store captured and landed words
    for e: entry_t do
      if capture_hit[e] then
        entries[e].data[b3.read_word] := previous;
        entries[e].need[b3.read_word] := false;
      end;
    end;
    for w: way_t do
      if land_hit[w] then
        entries[readout[w].entry].data[readout[w].word] := readout[w].data;
        entries[readout[w].entry].need[readout[w].word] := false;
      end;
      readout[w] := issue[w];
      if issue[w].valid then
        entries[issue[w].entry].unread[issue[w].word] := false;
      end;
    end;

    -- Count down the settle time
    for e: entry_t do
      if entries[e].valid & entries[e].settle > 0 then
        entries[e].settle := entries[e].settle - 1;
      end;
    end;

    -- Advance the output word and free the head after its last word
    if out_load then
      evc_valid := true;
      out_word := (out_word = WORDS - 1) ? 0 : out_word + 1;
    elsif evc_ready then
      evc_valid := false;
    end;
    if out_last then
      ClearEntry(entries[head]);
      head := NextEntry(head);
    end;

    -- Take the tail entry for a written victim and mark the update
    ClearUpdate(next_b1);
    if b0.valid then
      if victim_take then
        entries[tail].valid := true;
        entries[tail].line := tags[victim].line;
        entries[tail].way := victim;
        entries[tail].settle := SETTLE_CYCLES;
        for x: word_t do
          entries[tail].written[x] := tags[victim].written[x];
          entries[tail].need[x] := tags[victim].written[x];
          entries[tail].unread[x] := tags[victim].written[x];
          if tags[victim].written[x] then
            entries[tail].expect[x] := reference[victim][x];
          end;
        end;
      end;

      next_b1 := b0;
      undefine next_b1.line;
      next_b1.way := way;
      next_b1.written := word_written;
      next_b1.read_word := read_word;
      next_b1.age := b0.age + 1;
      next_b1.capture := new_capture | old_capture | line_capture;
      if new_capture then
        next_b1.new_capture := true;
        for e: entry_t do
          next_b1.mark[e] := e = tail;
        end;
      elsif line_capture then
        next_b1.new_capture := false;
        for e: entry_t do
          next_b1.mark[e] := e = line_entry;
        end;
      elsif old_capture then
        next_b1.new_capture := false;
        next_b1.mark := waiting;
      end;

      -- Clear the unread bit of the marked word, in the tail entry as it is loaded
      if next_b1.capture then
        for e: entry_t do
          if next_b1.mark[e] then
            entries[e].unread[read_word] := false;
          end;
        end;
      end;
      if victim_take then
        tail := NextEntry(tail);
      end;

      -- Allocate without a fill
      if !hit then
        tags[way].valid := true;
        tags[way].line := b0.line;
        for x: word_t do
          tags[way].written[x] := false;
          undefine reference[way][x];
        end;
      end;

      -- Apply the update to the reference cache
      if word_written then
        reference[way][b0.word] := Min(reference[way][b0.word], b0.value);
      else
        reference[way][b0.word] := b0.value;
      end;
      next_b1.expect := reference[way][b0.word];
      tags[way].written[b0.word] := true;
      Touch(s, way);
    end;

    -- Merge at B4 on the newest colliding write, else the macro data
    ClearWrite(next_write);
    if b3.valid then
      next_write.valid := true;
      next_write.way := b3.way;
      next_write.word := b3.word;
      if b3.written then
        next_write.value := Min(previous, b3.value);
      else
        next_write.value := b3.value;
      end;
      next_write.expect := b3.expect;
      next_write.age := b3.age + 1;
    end;

    -- B2 samples the macro read before this edge's write
    b3 := b2;
    if b2.valid then
      b3.age := b2.age + 1;
    end;
    b2 := b1;
    if b1.valid then
      b2.age := b1.age + 1;
      if b1.written | b1.capture then
        b2.read_data := macro[b1.way][b1.read_word];
      end;
    end;
    b1 := next_b1;

    -- B5 writes the macro, B6 and B7 keep the write two more cycles
    b7 := b6;
    b6 := write_register;
    undefine b6.expect;
    undefine b6.age;
    if write_register.valid then
      if write_register.age + 1 != WRITE_LATENCY then
        error "update not written six edges after the pins";
      end;
      if write_register.value != write_register.expect then
        error "merged word differs from the reference";
      end;
      macro[write_register.way][write_register.word] := write_register.value;
    end;
    write_register := next_write;

    -- Port register
    b0 := pins;
    if pins.valid then
      b0.age := pins.age + 1;
    end;
    ClearUpdate(pins);
  end;
end;

-- Run the edges with no update and evc_ready high on a copy of the state
function DrainsWithin(s: bank_t): boolean;
var
  copy: bank_t;
begin
  copy := s;
  for edge: 0..DRAIN_EDGES do
    if Drained(copy) then
      return true;
    end;
    Clock(copy, true);
  end;
  return false;
end;

-- Start with every way holding a fully written line, way 0 the oldest
startstate "written lines in every way"
var
  placed: boolean;
begin
  undefine bank;
  ClearUpdate(bank.pins);
  ClearUpdate(bank.b0);
  ClearUpdate(bank.b1);
  ClearUpdate(bank.b2);
  ClearUpdate(bank.b3);
  ClearWrite(bank.write_register);
  ClearWrite(bank.b6);
  ClearWrite(bank.b7);
  for w: way_t do
    ClearReadout(bank.readout[w]);
  end;
  for e: entry_t do
    ClearEntry(bank.entries[e]);
  end;
  bank.head := 0;
  bank.tail := 0;
  bank.out_word := 0;
  bank.evc_valid := false;
  for w: way_t do
    bank.tags[w].valid := true;
    bank.rank[w] := WAYS - 1 - w;
    for x: word_t do
      bank.tags[w].written[x] := true;
      bank.macro[w][x] := RESIDENT;
      bank.reference[w][x] := RESIDENT;
    end;
  end;
  for l: line_t do
    placed := false;
    for w: way_t do
      if !placed & isundefined(bank.tags[w].line) then
        bank.tags[w].line := l;
        placed := true;
      end;
    end;
  end;
  bank.updates_left := UPDATES;
end;

-- Updates may arrive only while a free entry is reserved for each one not past B1
ruleset line: line_t; word: word_t; value: update_value_t; ready: boolean do
  rule "update"
    bank.updates_left > 0 & FreeEntries(bank) >= (bank.b0.valid ? 2 : 1)
  ==>
  begin
    bank.pins.valid := true;
    bank.pins.line := line;
    bank.pins.word := word;
    bank.pins.value := value;
    bank.pins.age := 0;
    bank.updates_left := bank.updates_left - 1;
    Clock(bank, ready);
  end;
end;

ruleset ready: boolean do
  rule "idle"
    !(bank.updates_left = 0 & Drained(bank))
  ==>
  begin
    Clock(bank, ready);
  end;
end;

alias
  b1: bank.b1;
  b2: bank.b2;
  b3: bank.b3;
  tags: bank.tags;
  readout: bank.readout;
  entries: bank.entries;
  head: bank.head;
  tail: bank.tail
do

invariant "a line is held in one way only"
  forall w: way_t do
    forall v: way_t do
      (w != v & tags[w].valid & tags[v].valid) -> tags[w].line != tags[v].line
    end
  end;

invariant "valid entries run from the head to the tail"
  forall e: entry_t do
    entries[e].valid
      = (FreeEntries(bank) = 0
         | (head <= tail & head <= e & e < tail)
         | (tail < head & (head <= e | e < tail)))
  end;

-- The model has one set, so every entry of the update's way is in its set
invariant "an update that reads nothing leaves its way no word to read"
  (b1.valid & !b1.written & !b1.capture)
  -> forall e: entry_t do
       !(entries[e].valid & entries[e].way = b1.way & ToRead(entries[e]))
     end;

-- A read-out may start on the edge that marks its word, but on no later edge
invariant "a read-out lands on a word that is still needed"
  forall w: way_t do
    readout[w].valid
    -> (entries[readout[w].entry].valid & entries[readout[w].entry].need[readout[w].word])
  end;

invariant "no read-out starts after its word was marked for capture"
  forall w: way_t do
    readout[w].valid
    -> !((b2.valid & b2.capture & b2.mark[readout[w].entry] & b2.read_word = readout[w].word)
         | (b3.valid & b3.capture & b3.mark[readout[w].entry] & b3.read_word = readout[w].word))
  end;

invariant "pipeline and eviction entries drain with evc_ready high"
  DrainsWithin(bank);

liveness "pipeline and eviction entries drain"
  !PROVE_LIVENESS | (bank.updates_left = 0 & Drained(bank));

-- Collisions the run must reach

cover "merge takes the write register"
  b3.valid & b3.written & HitsWriteRegister(bank);

cover "merge takes B6"
  b3.valid & b3.written & HitsB6(bank) & !HitsWriteRegister(bank);

cover "merge takes B7 after a same-edge read and write"
  b3.valid & b3.written & HitsB7(bank) & !HitsB6(bank) & !HitsWriteRegister(bank);

cover "allocating update captures a victim word"
  b3.valid & b3.capture & b3.new_capture;

cover "allocating update captures the victim's lowest written word"
  b3.valid & b3.capture & b3.new_capture & b3.read_word != b3.word
  & exists e: entry_t do b3.mark[e] & entries[e].valid & entries[e].need[b3.read_word] end;

cover "later update captures the victim word that it overwrites"
  b3.valid & b3.capture & !b3.new_capture & b3.read_word = b3.word
  & exists e: entry_t do b3.mark[e] & entries[e].valid & entries[e].need[b3.read_word] end;

-- With two-word lines the victim's other word is the one that the new line
-- has not written, so a later update overwrites it or merges and the case
-- cannot occur. The cover holds trivially there.
cover "later update captures another word of its way's entry"
  WORDS < 3
  | (b3.valid & b3.capture & !b3.new_capture & b3.read_word != b3.word
     & exists e: entry_t do b3.mark[e] & entries[e].valid & entries[e].need[b3.read_word] end);

cover "capture dropped after a read-out landed"
  b3.valid & b3.capture
  & exists e: entry_t do b3.mark[e] & entries[e].valid & !entries[e].need[b3.read_word] end;

cover "two eviction entries from one way"
  exists e: entry_t do
    exists f: entry_t do
      e != f & entries[e].valid & entries[f].valid & entries[e].way = entries[f].way
    end
  end;

cover "every eviction entry busy"
  FreeEntries(bank) = 0;

cover "evicted line allocated again before its entry drains"
  exists e: entry_t do
    exists w: way_t do
      entries[e].valid & tags[w].valid & tags[w].line = entries[e].line
    end
  end;

-- With a single marked entry the assertion stops the run at this case instead
cover "two entries marked by one update"
  !MARK_EVERY_WAITING_ENTRY
  | (b1.valid & b1.capture & !b1.new_capture
     & exists e: entry_t do
         exists f: entry_t do e != f & b1.mark[e] & b1.mark[f] end
       end);

end;
