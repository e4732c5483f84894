-- Bank read-merge-write pipeline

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

  -- The first read-out is issued at the fourth edge after allocation, when
  -- the victim line's last in-flight write has committed.
  READOUT_DELAY: 3;

type
  line_t: scalarset(3);
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  value_t: 0..IDENTITY;
  update_value_t: 0..IDENTITY-1;
  entry_t: 0..ENTRIES-1;
  budget_t: 0..UPDATES;
  age_t: 0..WRITE_LATENCY;
  delay_t: 0..READOUT_DELAY;

  update_t: record
    valid: boolean;
    line: line_t;
    word: word_t;
    value: value_t;
    way: way_t;
    written: boolean;
    capture: boolean;
    entry: entry_t;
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
    captured: array [word_t] of boolean;
    claimed: array [word_t] of boolean;
    data: array [word_t] of value_t;
    expect: array [word_t] of value_t;
    delay: delay_t;
    sending: boolean;
    next: word_t;
  end;

  readout_t: record
    valid: boolean;
    entry: entry_t;
    word: word_t;
    data: value_t;
  end;

var
  pins: update_t;
  b0: update_t;
  b1: update_t;
  b2: update_t;
  b3: update_t;
  write_register: write_t;
  b6: write_t;
  b7: write_t;
  tags: array [way_t] of tag_t;
  oldest: way_t;
  macro: array [way_t] of array [word_t] of value_t;
  readout: array [way_t] of readout_t;
  entries: array [entry_t] of entry_state_t;
  updates_left: budget_t;

  -- Reference cache, updated at once when an update passes B1
  reference: array [way_t] of array [word_t] of value_t;

function Min(a: value_t; b: value_t): value_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function FreeEntries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A row waits while its victim word is written, uncaptured and unclaimed
function Waiting(e: entry_t; way: way_t; word: word_t): boolean;
begin
  return entries[e].valid & entries[e].way = way & entries[e].written[word]
       & !entries[e].captured[word] & !entries[e].claimed[word];
end;

-- Collisions of the update in B3 with the writes after it
function HitsWriteRegister(): boolean;
begin
  return write_register.valid & write_register.way = b3.way & write_register.word = b3.word;
end;

function HitsB6(): boolean;
begin
  return b6.valid & b6.way = b3.way & b6.word = b3.word;
end;

function HitsB7(): boolean;
begin
  return b7.valid & b7.way = b3.way & b7.word = b3.word;
end;

function Drained(): boolean;
begin
  return !b0.valid & !b1.valid & !b2.valid & !b3.valid & !write_register.valid
       & forall w: way_t do !readout[w].valid end
       & forall e: entry_t do !entries[e].valid end;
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

-- One clock edge of the bank
procedure Clock(evc_ready: boolean);
var
  next_b1: update_t;
  hit: boolean;
  way: way_t;
  allocated: boolean;
  new_entry: entry_t;
  found: boolean;
  previous: value_t;
  next_write: write_t;
  sender: entry_t;
  sending: boolean;
  ready_line: boolean;
  word: word_t;
begin
  -- Tag compare, allocation and capture mark at B1
  ClearUpdate(next_b1);
  allocated := false;
  if b0.valid then
    hit := false;
    for w: way_t do
      if tags[w].valid & tags[w].line = b0.line then
        hit := true;
        way := w;
      end;
    end;

    next_b1 := b0;
    undefine next_b1.line;
    next_b1.age := b0.age + 1;
    if hit then
      next_b1.way := way;
      next_b1.written := tags[way].written[b0.word];
    else
      way := oldest;
      next_b1.way := way;
      next_b1.written := false;

      -- Move a written victim into a free eviction entry
      if tags[way].valid & exists x: word_t do tags[way].written[x] end then
        found := false;
        for e: entry_t do
          if !found & !entries[e].valid then
            found := true;
            new_entry := e;
          end;
        end;
        if !found then
          error "miss with a written victim and no free eviction entry";
        end;
        allocated := true;
        entries[new_entry].valid := true;
        entries[new_entry].line := tags[way].line;
        entries[new_entry].way := way;
        entries[new_entry].delay := READOUT_DELAY;
        entries[new_entry].sending := false;
        entries[new_entry].next := 0;
        for x: word_t do
          entries[new_entry].written[x] := tags[way].written[x];
          entries[new_entry].captured[x] := false;
          entries[new_entry].claimed[x] := false;
          if tags[way].written[x] then
            entries[new_entry].expect[x] := reference[way][x];
          end;
        end;
      end;

      -- Allocate without a fill
      tags[way].valid := true;
      tags[way].line := b0.line;
      for x: word_t do
        tags[way].written[x] := false;
        undefine reference[way][x];
      end;
    end;

    -- Apply the update to the reference cache
    if next_b1.written then
      reference[way][b0.word] := Min(reference[way][b0.word], b0.value);
    else
      reference[way][b0.word] := b0.value;
    end;
    next_b1.expect := reference[way][b0.word];
    tags[way].written[b0.word] := true;
    oldest := (way = 0) ? 1 : 0;

    -- Mark the update to capture the victim word its write will overwrite
    next_b1.capture := false;
    for e: entry_t do
      if Waiting(e, way, b0.word) then
        if next_b1.capture then
          error "update matches two eviction entries";
        end;
        next_b1.capture := true;
        next_b1.entry := e;
      end;
    end;
    if next_b1.capture then
      entries[next_b1.entry].claimed[b0.word] := true;
    else
      undefine next_b1.entry;
    end;
  end;

  -- Eviction output, one word an edge, one line at a time
  sending := false;
  for e: entry_t do
    if entries[e].valid & entries[e].sending then
      sending := true;
      sender := e;
    end;
  end;
  for e: entry_t do
    ready_line := entries[e].valid
                & forall x: word_t do entries[e].written[x] -> entries[e].captured[x] end;
    if !sending & ready_line then
      sending := true;
      sender := e;
    end;
  end;
  if sending & evc_ready then
    word := entries[sender].next;
    if entries[sender].written[word] then
      if entries[sender].data[word] != entries[sender].expect[word] then
        error "evicted word differs from the reference";
      end;
    end;
    if word = WORDS - 1 then
      ClearEntry(entries[sender]);
    else
      entries[sender].sending := true;
      entries[sender].next := word + 1;
    end;
  end;

  -- Read-out results land in their entries
  for w: way_t do
    if readout[w].valid then
      if entries[readout[w].entry].captured[readout[w].word] then
        error "victim word captured twice";
      end;
      entries[readout[w].entry].data[readout[w].word] := readout[w].data;
      entries[readout[w].entry].captured[readout[w].word] := true;
      ClearReadout(readout[w]);
    end;
  end;

  -- Background read-out on ways whose read port is idle this edge
  for w: way_t do
    if !(b1.valid & b1.way = w) then
      for e: entry_t do
        if !readout[w].valid & entries[e].valid & entries[e].way = w
           & entries[e].delay = 0 then
          for x: word_t do
            if !readout[w].valid & Waiting(e, w, x) then
              readout[w].valid := true;
              readout[w].entry := e;
              readout[w].word := x;
              readout[w].data := macro[w][x];
              entries[e].claimed[x] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Count down the read-out delay, the new entry excepted
  for e: entry_t do
    if entries[e].valid & entries[e].delay > 0 & !(allocated & e = new_entry) then
      entries[e].delay := entries[e].delay - 1;
    end;
  end;

  -- Merge at B4 on the newest colliding write, else the macro data
  ClearWrite(next_write);
  if b3.valid then
    previous := b3.read_data;
    if HitsB7() then
      previous := b7.value;
    end;
    if HitsB6() then
      previous := b6.value;
    end;
    if HitsWriteRegister() then
      previous := write_register.value;
    end;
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

    -- Capture the victim word before this write overwrites it
    if b3.capture then
      if entries[b3.entry].captured[b3.word] then
        error "victim word captured twice";
      end;
      entries[b3.entry].data[b3.word] := previous;
      entries[b3.entry].captured[b3.word] := true;
    end;
  end;

  -- B2 samples the macro read before this edge's write
  b3 := b2;
  if b2.valid then
    b3.age := b2.age + 1;
  end;
  b2 := b1;
  if b1.valid then
    b2.age := b1.age + 1;
    b2.read_data := macro[b1.way][b1.word];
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

-- Start with two fully written lines resident and the third line absent
startstate "two written lines"
begin
  ClearUpdate(pins);
  ClearUpdate(b0);
  ClearUpdate(b1);
  ClearUpdate(b2);
  ClearUpdate(b3);
  ClearWrite(write_register);
  ClearWrite(b6);
  ClearWrite(b7);
  for w: way_t do
    ClearReadout(readout[w]);
  end;
  for e: entry_t do
    ClearEntry(entries[e]);
  end;
  undefine tags;
  for w: way_t do
    tags[w].valid := true;
    for x: word_t do
      tags[w].written[x] := true;
      macro[w][x] := RESIDENT;
      reference[w][x] := RESIDENT;
    end;
  end;
  for l: line_t do
    if isundefined(tags[0].line) then
      tags[0].line := l;
    elsif isundefined(tags[1].line) then
      tags[1].line := l;
    end;
  end;
  oldest := 0;
  updates_left := UPDATES;
end;

-- Updates may arrive only while a free entry is reserved for each one not past B1
ruleset line: line_t; word: word_t; value: update_value_t; ready: boolean do
  rule "update"
    updates_left > 0 & FreeEntries() >= (b0.valid ? 2 : 1)
  ==>
  begin
    pins.valid := true;
    pins.line := line;
    pins.word := word;
    pins.value := value;
    pins.age := 0;
    updates_left := updates_left - 1;
    Clock(ready);
  end;
end;

ruleset ready: boolean do
  rule "idle"
    !(updates_left = 0 & Drained())
  ==>
  begin
    Clock(ready);
  end;
end;

invariant "a line is held in one way only"
  forall w: way_t do
    forall v: way_t do
      (w != v & tags[w].valid & tags[v].valid) -> tags[w].line != tags[v].line
    end
  end;

invariant "at most one eviction entry waits for a row"
  forall w: way_t do
    forall x: word_t do
      forall e: entry_t do
        forall f: entry_t do
          (e != f & Waiting(e, w, x)) -> !Waiting(f, w, x)
        end
      end
    end
  end;

liveness "pipeline and eviction entries drain"
  updates_left = 0 & Drained();

-- Collisions the run must reach

cover "merge takes the write register"
  b3.valid & b3.written & HitsWriteRegister();

cover "merge takes B6"
  b3.valid & b3.written & HitsB6() & !HitsWriteRegister();

cover "merge takes B7 after a same-edge read and write"
  b3.valid & b3.written & HitsB7() & !HitsB6() & !HitsWriteRegister();

cover "marked update captures a victim word"
  b3.valid & b3.capture;

cover "read-out in flight"
  exists w: way_t do readout[w].valid end;

cover "two eviction entries from one way"
  entries[0].valid & entries[1].valid & entries[0].way = entries[1].way;

cover "evicted line allocated again before its entry drains"
  exists e: entry_t do
    exists w: way_t do
      entries[e].valid & tags[w].valid & tags[w].line = entries[e].line
    end
  end;
