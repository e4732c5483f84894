-- Bank and top message protocol

const
  WAYS: 2;
  WORDS: 2;
  CREDITS: 2;
  ENTRIES: 2;
  UPDATES: 4;
  FLUSHES: 2;

  -- Updates carry one value below the identity. The merge arithmetic is
  -- checked in the pipeline model, and a second value here keeps the model
  -- from finishing inside its time-out.
  IDENTITY: 1;
  CHANNEL: CREDITS + 1;

type
  line_t: scalarset(3);
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  value_t: 0..IDENTITY;
  update_value_t: 0..IDENTITY-1;
  entry_t: 0..ENTRIES-1;
  credit_t: 0..CREDITS;
  slot_t: 0..CHANNEL-1;
  fill_t: 0..CHANNEL;

  -- Updates merged into a held word, kept only to check ownership
  count_t: 0..UPDATES;

  kind_t: enum { UPDATE, FLUSH };

  message_t: record
    kind: kind_t;
    line: line_t;
    word: word_t;
    value: value_t;
    count: count_t;
  end;

  beat_t: record
    valid: boolean;
    line: line_t;
    word: word_t;
    written: boolean;
    value: value_t;
    count: count_t;
  end;

  line_state_t: record
    valid: boolean;
    line: line_t;
    written: array [word_t] of boolean;
    data: array [word_t] of value_t;
    count: array [word_t] of count_t;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    written: array [word_t] of boolean;
    data: array [word_t] of value_t;
    count: array [word_t] of count_t;
    next: word_t;
  end;

  queue_line_t: record
    valid: boolean;
    line: line_t;
    filled: array [word_t] of boolean;
    read: array [word_t] of boolean;
    half: array [word_t] of beat_t;
  end;

  bank_mode_t: enum { BANK_RUN, BANK_SWEEP, BANK_DRAIN };
  flush_stage_t: enum { FLUSH_IDLE, FLUSH_AT_T6, FLUSH_IN_BANKS, FLUSH_DRAIN };

var
  -- Request side and crossbar
  updates_left: count_t;
  flushes_left: 0..FLUSHES;
  flush_stage: flush_stage_t;
  crossbar: beat_t;
  credits: credit_t;

  -- Wires between the levels
  to_bank: array [slot_t] of message_t;
  to_bank_fill: fill_t;
  credit_wire: credit_t;
  flush_done_wire: boolean;

  -- Bank
  bank_mode: bank_mode_t;
  sweep_way: way_t;
  outstanding: credit_t;
  tags: array [way_t] of line_state_t;
  oldest: way_t;
  entries: array [entry_t] of entry_state_t;
  sending: boolean;
  sender: entry_t;
  eviction: beat_t;

  -- Top after the bank
  mid_line: boolean;
  assembly_line: line_t;
  assembly_word: word_t;
  assembly: beat_t;
  queue: queue_line_t;
  l2_out: beat_t;

  -- L2 image and the reference it must reach
  l2: array [line_t] of array [word_t] of value_t;
  l2_count: array [line_t] of array [word_t] of count_t;
  reference: array [line_t] of array [word_t] of value_t;
  sent: array [line_t] of array [word_t] of count_t;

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

function UpdatesToBank(): fill_t;
var
  count: fill_t;
begin
  count := 0;
  for s: slot_t do
    if s < to_bank_fill & to_bank[s].kind = UPDATE then
      count := count + 1;
    end;
  end;
  return count;
end;

function Dirty(way: way_t): boolean;
begin
  return tags[way].valid & exists x: word_t do tags[way].written[x] end;
end;

-- Updates held for each word outside L2, counted place by place
function Conserved(): boolean;
var
  held: array [line_t] of array [word_t] of 0..4 * UPDATES;
begin
  for l: line_t do
    for x: word_t do
      held[l][x] := l2_count[l][x];
    end;
  end;
  if crossbar.valid then
    held[crossbar.line][crossbar.word] := held[crossbar.line][crossbar.word] + crossbar.count;
  end;
  for s: slot_t do
    if s < to_bank_fill & to_bank[s].kind = UPDATE then
      held[to_bank[s].line][to_bank[s].word] := held[to_bank[s].line][to_bank[s].word]
                                                + to_bank[s].count;
    end;
  end;
  for w: way_t do
    for x: word_t do
      if tags[w].valid & tags[w].written[x] then
        held[tags[w].line][x] := held[tags[w].line][x] + tags[w].count[x];
      end;
    end;
  end;
  for e: entry_t do
    for x: word_t do
      if entries[e].valid & entries[e].written[x] then
        held[entries[e].line][x] := held[entries[e].line][x] + entries[e].count[x];
      end;
    end;
  end;
  if eviction.valid & eviction.written then
    held[eviction.line][eviction.word] := held[eviction.line][eviction.word] + eviction.count;
  end;
  if assembly.valid & assembly.written then
    held[assembly.line][assembly.word] := held[assembly.line][assembly.word] + assembly.count;
  end;
  for x: word_t do
    if queue.valid & queue.filled[x] & !queue.read[x] & queue.half[x].written then
      held[queue.line][x] := held[queue.line][x] + queue.half[x].count;
    end;
  end;
  if l2_out.valid & l2_out.written then
    held[l2_out.line][l2_out.word] := held[l2_out.line][l2_out.word] + l2_out.count;
  end;
  return forall l: line_t do forall x: word_t do held[l][x] = sent[l][x] end end;
end;

-- Lowest value held for each word anywhere, L2 included
function Merged(): boolean;
var
  low: array [line_t] of array [word_t] of value_t;
begin
  low := l2;
  if crossbar.valid then
    low[crossbar.line][crossbar.word] := Min(low[crossbar.line][crossbar.word], crossbar.value);
  end;
  for s: slot_t do
    if s < to_bank_fill & to_bank[s].kind = UPDATE then
      low[to_bank[s].line][to_bank[s].word] := Min(low[to_bank[s].line][to_bank[s].word],
                                                   to_bank[s].value);
    end;
  end;
  for w: way_t do
    for x: word_t do
      if tags[w].valid & tags[w].written[x] then
        low[tags[w].line][x] := Min(low[tags[w].line][x], tags[w].data[x]);
      end;
    end;
  end;
  for e: entry_t do
    for x: word_t do
      if entries[e].valid & entries[e].written[x] then
        low[entries[e].line][x] := Min(low[entries[e].line][x], entries[e].data[x]);
      end;
    end;
  end;
  if eviction.valid & eviction.written then
    low[eviction.line][eviction.word] := Min(low[eviction.line][eviction.word], eviction.value);
  end;
  if assembly.valid & assembly.written then
    low[assembly.line][assembly.word] := Min(low[assembly.line][assembly.word], assembly.value);
  end;
  for x: word_t do
    if queue.valid & queue.filled[x] & !queue.read[x] & queue.half[x].written then
      low[queue.line][x] := Min(low[queue.line][x], queue.half[x].value);
    end;
  end;
  if l2_out.valid & l2_out.written then
    low[l2_out.line][l2_out.word] := Min(low[l2_out.line][l2_out.word], l2_out.value);
  end;
  return low = reference;
end;

function TopEmpty(): boolean;
begin
  return !assembly.valid & !queue.valid & !l2_out.valid;
end;

procedure ClearBeat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearLine(var t: line_state_t);
begin
  undefine t;
  t.valid := false;
end;

procedure ClearEntry(var e: entry_state_t);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearQueue();
begin
  undefine queue;
  queue.valid := false;
end;

procedure Reset();
begin
  updates_left := UPDATES;
  flushes_left := FLUSHES;
  flush_stage := FLUSH_IDLE;
  ClearBeat(crossbar);
  credits := 0;
  undefine to_bank;
  to_bank_fill := 0;
  credit_wire := 0;
  flush_done_wire := false;
  bank_mode := BANK_RUN;
  undefine sweep_way;
  outstanding := 0;
  for w: way_t do
    ClearLine(tags[w]);
  end;
  oldest := 0;
  for e: entry_t do
    ClearEntry(entries[e]);
  end;
  sending := false;
  undefine sender;
  ClearBeat(eviction);
  mid_line := false;
  undefine assembly_line;
  undefine assembly_word;
  ClearBeat(assembly);
  ClearQueue();
  ClearBeat(l2_out);
  for l: line_t do
    for x: word_t do
      l2[l][x] := IDENTITY;
      l2_count[l][x] := 0;
      reference[l][x] := IDENTITY;
      sent[l][x] := 0;
    end;
  end;
end;

-- Move a written line into a free eviction entry
procedure Evict(way: way_t);
var
  found: boolean;
  slot: entry_t;
begin
  found := false;
  for e: entry_t do
    if !found & !entries[e].valid then
      found := true;
      slot := e;
    end;
  end;
  if !found then
    error "written victim with no free eviction entry";
  end;
  entries[slot].valid := true;
  entries[slot].line := tags[way].line;
  entries[slot].next := 0;
  for x: word_t do
    entries[slot].written[x] := tags[way].written[x];
    if tags[way].written[x] then
      entries[slot].data[x] := tags[way].data[x];
      entries[slot].count[x] := tags[way].count[x];
    end;
  end;
end;

-- Tag compare, allocation and merge, B1 to B5 in one step
procedure Apply(m: message_t);
var
  hit: boolean;
  way: way_t;
begin
  hit := false;
  for w: way_t do
    if tags[w].valid & tags[w].line = m.line then
      hit := true;
      way := w;
    end;
  end;
  if !hit then
    way := oldest;
    if Dirty(way) then
      Evict(way);
    end;
    ClearLine(tags[way]);
    tags[way].valid := true;
    tags[way].line := m.line;
    for x: word_t do
      tags[way].written[x] := false;
    end;
  end;
  if tags[way].written[m.word] then
    tags[way].data[m.word] := Min(tags[way].data[m.word], m.value);
    tags[way].count[m.word] := tags[way].count[m.word] + m.count;
  else
    tags[way].written[m.word] := true;
    tags[way].data[m.word] := m.value;
    tags[way].count[m.word] := m.count;
  end;
  oldest := (way = 0) ? 1 : 0;
end;

startstate "reset"
begin
  Reset();
end;

-- Request side

ruleset line: line_t; word: word_t; value: update_value_t do
  rule "wave update reaches the crossbar"
    updates_left > 0 & flush_stage = FLUSH_IDLE & !crossbar.valid
  ==>
  begin
    crossbar.valid := true;
    crossbar.line := line;
    crossbar.word := word;
    crossbar.written := true;
    crossbar.value := value;
    crossbar.count := 1;
    updates_left := updates_left - 1;
    reference[line][word] := Min(reference[line][word], value);
    sent[line][word] := sent[line][word] + 1;
  end;
end;

-- The last flush is kept for after the last update
rule "flush packet reaches T6"
  flush_stage = FLUSH_IDLE & (flushes_left > 1 | (flushes_left = 1 & updates_left = 0))
==>
begin
  flush_stage := FLUSH_AT_T6;
  flushes_left := flushes_left - 1;
end;

-- Crossbar, credit counter and flush handshake

rule "crossbar sends an update on a credit"
  crossbar.valid & credits > 0
==>
begin
  if to_bank_fill = CHANNEL then
    error "update wires overrun";
  end;
  to_bank[to_bank_fill].kind := UPDATE;
  to_bank[to_bank_fill].line := crossbar.line;
  to_bank[to_bank_fill].word := crossbar.word;
  to_bank[to_bank_fill].value := crossbar.value;
  to_bank[to_bank_fill].count := crossbar.count;
  to_bank_fill := to_bank_fill + 1;
  credits := credits - 1;
  ClearBeat(crossbar);
end;

-- T6 waits for the crossbar to empty but not for credits
rule "T6 pulses ctl_flush"
  flush_stage = FLUSH_AT_T6 & !crossbar.valid
==>
begin
  if to_bank_fill = CHANNEL then
    error "ctl_flush overruns the wires";
  end;
  to_bank[to_bank_fill].kind := FLUSH;
  to_bank_fill := to_bank_fill + 1;
  flush_stage := FLUSH_IN_BANKS;
end;

rule "top receives upd_credit"
  credit_wire > 0
==>
begin
  if credits = CREDITS then
    error "credit received with the counter full";
  end;
  credits := credits + 1;
  credit_wire := credit_wire - 1;
end;

rule "top receives ctl_flush_done"
  flush_done_wire
==>
begin
  if flush_stage != FLUSH_IN_BANKS then
    error "ctl_flush_done with no flush in the banks";
  end;
  flush_done_wire := false;
  flush_stage := FLUSH_DRAIN;
end;

rule "top pulses req_flush_done"
  flush_stage = FLUSH_DRAIN & TopEmpty()
==>
begin
  for l: line_t do
    for x: word_t do
      if l2_count[l][x] != sent[l][x] then
        error "req_flush_done before every earlier update reached L2";
      end;
      if l2[l][x] != reference[l][x] then
        error "L2 word differs from the merge of its updates after the flush";
      end;
    end;
  end;
  flush_stage := FLUSH_IDLE;
end;

-- A reset after the last flush starts the next run, so a finished run is no deadlock
rule "reset after the last flush"
  updates_left = 0 & flushes_left = 0 & flush_stage = FLUSH_IDLE
==>
begin
  Reset();
end;

-- Bank

rule "bank returns a credit"
  outstanding < CREDITS & outstanding < FreeEntries()
==>
begin
  outstanding := outstanding + 1;
  credit_wire := credit_wire + 1;
end;

rule "bank receives from the top"
  to_bank_fill > 0
==>
var
  m: message_t;
begin
  m := to_bank[0];
  for s: slot_t do
    if s + 1 < to_bank_fill then
      to_bank[s] := to_bank[s + 1];
    end;
  end;
  to_bank_fill := to_bank_fill - 1;
  undefine to_bank[to_bank_fill];

  switch m.kind
  case UPDATE:
    if bank_mode != BANK_RUN then
      error "update received during a flush";
    end;
    if outstanding = 0 then
      error "update received without a credit";
    end;
    if FreeEntries() < outstanding then
      error "update received without a reserved eviction entry";
    end;
    outstanding := outstanding - 1;
    Apply(m);
  case FLUSH:
    if bank_mode != BANK_RUN then
      error "ctl_flush received during a flush";
    end;
    bank_mode := BANK_SWEEP;
    sweep_way := 0;
  end;
end;

-- The sweep takes every written line and clears its valid bit
rule "flush sweep takes a way"
  bank_mode = BANK_SWEEP & (!Dirty(sweep_way) | FreeEntries() > 0)
==>
begin
  if Dirty(sweep_way) then
    Evict(sweep_way);
  end;
  ClearLine(tags[sweep_way]);
  if sweep_way = WAYS - 1 then
    bank_mode := BANK_DRAIN;
    undefine sweep_way;
  else
    sweep_way := sweep_way + 1;
  end;
end;

rule "bank pulses ctl_flush_done"
  bank_mode = BANK_DRAIN & FreeEntries() = ENTRIES & !eviction.valid
==>
begin
  if flush_done_wire then
    error "second ctl_flush_done before the first was taken";
  end;
  flush_done_wire := true;
  bank_mode := BANK_RUN;
end;

-- Entries leave one line at a time, word 0 first
ruleset e: entry_t do
  rule "eviction entry loads the output register"
    !eviction.valid & entries[e].valid & (!sending | sender = e)
  ==>
  var
    x: word_t;
  begin
    x := entries[e].next;
    eviction.valid := true;
    eviction.line := entries[e].line;
    eviction.word := x;
    eviction.written := entries[e].written[x];
    if entries[e].written[x] then
      eviction.value := entries[e].data[x];
      eviction.count := entries[e].count[x];
      entries[e].written[x] := false;
      undefine entries[e].data[x];
      undefine entries[e].count[x];
    else
      eviction.value := IDENTITY;
      eviction.count := 0;
    end;
    if x = WORDS - 1 then
      ClearEntry(entries[e]);
      sending := false;
      undefine sender;
    else
      entries[e].next := x + 1;
      sending := true;
      sender := e;
    end;
  end;
end;

-- Assembly register, write-back queue and L2 output

rule "top takes an eviction word"
  eviction.valid & !assembly.valid
==>
begin
  if mid_line & (eviction.line != assembly_line | eviction.word != assembly_word) then
    error "eviction word out of order";
  end;
  if !mid_line & eviction.word != 0 then
    error "eviction line does not start with word 0";
  end;
  if eviction.word = WORDS - 1 then
    mid_line := false;
    undefine assembly_line;
    undefine assembly_word;
  else
    mid_line := true;
    assembly_line := eviction.line;
    assembly_word := eviction.word + 1;
  end;
  assembly := eviction;
  ClearBeat(eviction);
end;

rule "assembly register writes the queue"
  assembly.valid & (assembly.word != 0 | !queue.valid)
==>
begin
  if assembly.word = 0 then
    undefine queue;
    queue.valid := true;
    queue.line := assembly.line;
    for x: word_t do
      queue.filled[x] := false;
      queue.read[x] := false;
    end;
  end;
  queue.filled[assembly.word] := true;
  queue.half[assembly.word] := assembly;
  ClearBeat(assembly);
end;

ruleset x: word_t do
  rule "queue read to the L2 output"
    !l2_out.valid & queue.valid & queue.filled[x] & !queue.read[x]
    & (x = 0 | queue.read[x - 1])
  ==>
  begin
    l2_out := queue.half[x];
    queue.read[x] := true;
    undefine queue.half[x];
    if x = WORDS - 1 then
      ClearQueue();
    end;
  end;
end;

-- L2 may take this write at any later step
rule "L2 takes a write"
  l2_out.valid
==>
begin
  l2[l2_out.line][l2_out.word] := Min(l2[l2_out.line][l2_out.word], l2_out.value);
  l2_count[l2_out.line][l2_out.word] := l2_count[l2_out.line][l2_out.word] + l2_out.count;
  ClearBeat(l2_out);
end;

-- Properties

invariant "a line is held in one way only"
  forall w: way_t do
    forall v: way_t do
      (w != v & tags[w].valid & tags[v].valid) -> tags[w].line != tags[v].line
    end
  end;

invariant "every update sent is held in exactly one place"
  Conserved();

invariant "the lowest held value of every word is the merge of its updates"
  Merged();

invariant "credits handed out match those at the top and in flight"
  outstanding = credits + credit_wire + UpdatesToBank();

invariant "no credit is outstanding without a reserved eviction entry"
  bank_mode = BANK_RUN -> outstanding <= FreeEntries();

liveness "every run reaches its last flush"
  updates_left = 0 & flushes_left = 0 & flush_stage = FLUSH_IDLE;

-- Collisions the run must reach

cover "both eviction entries busy"
  FreeEntries() = 0;

cover "update held at the crossbar for want of a credit"
  crossbar.valid & credits = 0;

cover "line resident while an older copy is on its way to L2"
  exists w: way_t do
    tags[w].valid
    & ((exists e: entry_t do entries[e].valid & entries[e].line = tags[w].line end)
       | (eviction.valid & eviction.line = tags[w].line)
       | (queue.valid & queue.line = tags[w].line)
       | (l2_out.valid & l2_out.line = tags[w].line))
  end;

cover "flush sweep waits for a free entry"
  bank_mode = BANK_SWEEP & Dirty(sweep_way) & FreeEntries() = 0;

cover "ctl_flush reaches the bank with credits at the top"
  bank_mode = BANK_SWEEP & credits > 0;

cover "credits outstanding beyond the free entries during a flush"
  bank_mode != BANK_RUN & outstanding > FreeEntries();
