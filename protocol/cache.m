-- Page-cache protocol of mub_top, as messages between partitions, mub_cache, the
-- AXI engine and an AXI slave
--
-- Partition p takes the segments s with s mod PARTS = p. Each session of a
-- partition requests a page, may write one entry, and releases the page.
-- Partition 0 holds two segments and gets one session more than partition 1,
-- so that it can evict its own page and fetch it again. Word writes and pg_rel
-- travel to the top through registers of the same depth, so they are one
-- ordered path here. Every message is received by a rule of its own, and a
-- message that the receiver's state does not expect is an error. Data are
-- version numbers per word.

const
  PARTS       : 2;
  BANKS       : 2;
  SEGMENTS    : 3;
  WORDS       : 2;
  SESSIONS    : 3;
  MAX_VERSION : 2;
  PATH        : 2;

  -- Known-bad variants for make model-faults, 0 is the design:
  --   1 the cache acts on pg_rel before the last write is captured
  --   2 the AR of a fetch goes before its victim is read out
  --   3 a fetch does not wait for the B of a write-back of its segment
  --   4 a fetch beat is written into every bank that the engine owns
  --   5 pg_dirty is ignored
  --   6 a flush ends when its last write-back is read out, not at its B
  --   7 an error response closes the open bursts at once
  --   8 the victim may be a bank that a partition owns
  --   9 no victim is taken for a miss while a flush is in progress
  FAULT       : 0;

type
  part_t    : 0 .. PARTS - 1;
  bank_t    : 0 .. BANKS - 1;
  seg_t     : 0 .. SEGMENTS - 1;
  word_t    : 0 .. WORDS - 1;
  beat_t    : 0 .. WORDS;
  version_t : 0 .. MAX_VERSION;
  page_t    : array [word_t] of version_t;

  owner_kind_t : enum { NONE, PARTITION, ENGINE };
  owner_t : record
    kind : owner_kind_t;
    part : part_t;
  end;

  tag_t : record
    valid : boolean;
    seg   : seg_t;
  end;

  part_state_t  : enum { P_IDLE, P_WAIT, P_WORK };
  cache_state_t : enum { C_IDLE, C_MISS, C_GRANTED };
  flush_t       : enum { F_NONE, F_DRAIN, F_WRITEBACK };

  partition_t : record
    state    : part_state_t;
    seg      : seg_t;
    wrote    : boolean;
    sessions : 0 .. SESSIONS;
    flushed  : boolean;
  end;

  path_entry_t : record
    release : boolean;
    word    : word_t;
    value   : version_t;
    dirty   : boolean;
  end;

  path_t : record
    count : 0 .. PATH;
    entry : array [0 .. PATH - 1] of path_entry_t;
  end;

  request_t : record
    valid : boolean;
    seg   : seg_t;
  end;

  client_t : record
    state : cache_state_t;
    bank  : bank_t;
    seg   : seg_t;
  end;

  write_burst_t : record
    open      : boolean;
    evict     : boolean;
    seg       : seg_t;
    bank      : bank_t;
    read      : beat_t;
    committed : beat_t;
    data      : page_t;
  end;

  read_burst_t : record
    open  : boolean;
    seg   : seg_t;
    bank  : bank_t;
    part  : part_t;
    beats : beat_t;
  end;

var
  -- what each entry must read back
  latest : array [seg_t] of page_t;
  dram   : array [seg_t] of page_t;

  -- partitions and their paths to the top
  partition : array [part_t] of partition_t;
  path      : array [part_t] of path_t;
  early_rel : array [part_t] of boolean;
  req       : array [part_t] of request_t;
  gnt       : array [part_t] of boolean;

  -- mub_cache
  bank   : array [bank_t] of page_t;
  tag    : array [bank_t] of tag_t;
  dirty  : array [bank_t] of boolean;
  owner  : array [bank_t] of owner_t;
  client : array [part_t] of client_t;
  flush  : flush_t;
  flushes_left : 0 .. 1;

  -- mub_axi, engine side
  wr       : write_burst_t;
  rd       : read_burst_t;
  axi_error          : boolean;
  axi_error_reported : boolean;
  axi_errors_left    : 0 .. 1;

  -- AXI slave side
  slave_beats_left : beat_t;
  slave_seg        : seg_t;
  slave_b_owed     : boolean;

procedure set_owner_none(b : bank_t);
begin
  undefine owner[b];
  owner[b].kind := NONE;
end;

procedure set_owner_engine(b : bank_t);
begin
  undefine owner[b];
  owner[b].kind := ENGINE;
end;

procedure set_owner_partition(b : bank_t; p : part_t);
begin
  owner[b].kind := PARTITION;
  owner[b].part := p;
end;

function owned_by(b : bank_t; p : part_t) : boolean;
begin
  return owner[b].kind = PARTITION & owner[b].part = p;
end;

procedure grant(p : part_t; b : bank_t);
begin
  if !axi_error then
    assert bank[b] = latest[client[p].seg] "grant of a page that lacks its last write";
  end;
  set_owner_partition(b, p);
  gnt[p] := true;
  client[p].state := C_GRANTED;
  client[p].bank := b;
end;

procedure close_write_burst();
begin
  undefine wr;
  wr.open := false;
end;

procedure close_read_burst();
begin
  undefine rd;
  rd.open := false;
end;

procedure push(p : part_t; entry : path_entry_t);
begin
  path[p].entry[path[p].count] := entry;
  path[p].count := path[p].count + 1;
end;

procedure pop(p : part_t);
begin
  for i : 0 .. PATH - 2 do
    path[p].entry[i] := path[p].entry[i + 1];
  end;
  undefine path[p].entry[PATH - 1];
  path[p].count := path[p].count - 1;
end;

procedure receive_release(p : part_t; dirty_page : boolean);
begin
  if client[p].state != C_GRANTED then
    error "pg_rel from a partition that holds no grant";
  end;
  assert owned_by(client[p].bank, p) "pg_rel for a bank the partition does not own";
  set_owner_none(client[p].bank);
  if FAULT != 5 then
    dirty[client[p].bank] := dirty[client[p].bank] | dirty_page;
  end;
  undefine client[p];
  client[p].state := C_IDLE;
end;

function partition_done(p : part_t) : boolean;
begin
  return partition[p].state = P_IDLE & path[p].count = 0 & !early_rel[p] & !req[p].valid
         & !gnt[p] & client[p].state = C_IDLE;
end;

function finished() : boolean;
begin
  return axi_error_reported
         | (flush = F_NONE & !wr.open & !rd.open & slave_beats_left = 0 & !slave_b_owed
            & forall p : part_t do partition_done(p) & partition[p].sessions = 0 end);
end;

startstate "reset"
begin
  for s : seg_t do
    for w : word_t do
      latest[s][w] := 0;
      dram[s][w] := 0;
    end;
  end;
  for p : part_t do
    undefine partition[p];
    partition[p].state := P_IDLE;
    partition[p].wrote := false;
    partition[p].sessions := (p = 0) ? SESSIONS : SESSIONS - 1;
    partition[p].flushed := false;
    undefine path[p];
    path[p].count := 0;
    early_rel[p] := false;
    undefine req[p];
    req[p].valid := false;
    gnt[p] := false;
    undefine client[p];
    client[p].state := C_IDLE;
  end;
  for b : bank_t do
    undefine bank[b];
    undefine tag[b];
    tag[b].valid := false;
    dirty[b] := false;
    set_owner_none(b);
  end;
  flush := F_NONE;
  flushes_left := 1;
  close_write_burst();
  close_read_burst();
  axi_error := false;
  axi_error_reported := false;
  axi_errors_left := 1;
  slave_beats_left := 0;
  undefine slave_seg;
  slave_b_owed := false;
end;

-- Partition: raise pg_req for one of its own segments
ruleset p : part_t; s : seg_t do
rule "partition requests a page"
  s % PARTS = p & partition[p].state = P_IDLE & partition[p].sessions > 0
  & !partition[p].flushed & !req[p].valid
==>
begin
  partition[p].state := P_WAIT;
  partition[p].seg := s;
  partition[p].sessions := partition[p].sessions - 1;
  req[p].valid := true;
  req[p].seg := s;
end;
end;

ruleset p : part_t do
rule "partition receives pg_gnt"
  gnt[p]
==>
begin
  if partition[p].state != P_WAIT then
    error "pg_gnt to a partition that is not waiting";
  end;
  gnt[p] := false;
  partition[p].state := P_WORK;
  undefine req[p];
  req[p].valid := false;
end;
end;

-- Partition: one write of an entry, then pg_rel with pg_dirty
ruleset p : part_t; w : word_t do
rule "partition writes a word"
  partition[p].state = P_WORK & !partition[p].wrote & path[p].count < PATH
  & latest[partition[p].seg][w] < MAX_VERSION
==>
var
  entry : path_entry_t;
begin
  latest[partition[p].seg][w] := latest[partition[p].seg][w] + 1;
  undefine entry;
  entry.release := false;
  entry.word := w;
  entry.value := latest[partition[p].seg][w];
  push(p, entry);
  partition[p].wrote := true;
end;
end;

ruleset p : part_t do
rule "partition releases its page"
  partition[p].state = P_WORK & path[p].count < PATH & !early_rel[p]
==>
var
  entry : path_entry_t;
begin
  undefine entry;
  entry.release := true;
  entry.dirty := partition[p].wrote;
  if FAULT = 1 then
    early_rel[p] := true;
  else
    push(p, entry);
  end;
  partition[p].state := P_IDLE;
  partition[p].wrote := false;
  undefine partition[p].seg;
end;

-- Bank input register captures the oldest request on the path
rule "top captures a partition request"
  path[p].count > 0
==>
var
  found : boolean;
begin
  if path[p].entry[0].release then
    receive_release(p, path[p].entry[0].dirty);
  else
    found := false;
    for b : bank_t do
      if owned_by(b, p) then
        assert !found "partition owns two banks";
        found := true;
        bank[b][path[p].entry[0].word] := path[p].entry[0].value;
      end;
    end;
    assert found "partition write reaches no bank it owns";
  end;
  pop(p);
end;

rule "cache receives an early pg_rel"
  early_rel[p]
==>
begin
  early_rel[p] := false;
  receive_release(p, true);
end;

-- Flush: a partition reports that it has merged every record it held
rule "partition is flushed"
  flush = F_DRAIN & !partition[p].flushed & partition_done(p)
==>
begin
  partition[p].flushed := true;
end;
end;

-- Cache: a hit is granted once nobody owns the bank
ruleset p : part_t; b : bank_t do
rule "cache grants a hit"
  client[p].state = C_IDLE & req[p].valid & tag[b].valid & tag[b].seg = req[p].seg
  & owner[b].kind = NONE
==>
begin
  client[p].seg := req[p].seg;
  grant(p, b);
end;

-- Cache: a miss takes an idle victim, and writes it back first if it is dirty
rule "cache takes a victim for a miss"
  client[p].state = C_IDLE & req[p].valid
  & (forall v : bank_t do !tag[v].valid | tag[v].seg != req[p].seg end)
  & (owner[b].kind = NONE | (FAULT = 8 & owner[b].kind = PARTITION))
  & (!dirty[b] | (!wr.open & !axi_error))
  & (FAULT != 9 | flush = F_NONE)
==>
begin
  if dirty[b] then
    assert tag[b].valid "dirty bank without a page";
    wr.open := true;
    wr.evict := true;
    wr.seg := tag[b].seg;
    wr.bank := b;
    wr.read := 0;
    wr.committed := 0;
    undefine wr.data;
    dirty[b] := false;
  end;
  undefine tag[b];
  tag[b].valid := false;
  set_owner_engine(b);
  client[p].state := C_MISS;
  client[p].bank := b;
  client[p].seg := req[p].seg;
end;

-- Engine: AR of a fetch, after its victim is read out and after any B of its segment
rule "engine issues AR"
  client[p].state = C_MISS & client[p].bank = b & !rd.open & !axi_error
  & (FAULT = 2 | !(wr.open & wr.bank = b & wr.read < WORDS))
  & (FAULT = 3 | !(wr.open & wr.seg = client[p].seg))
==>
begin
  rd.open := true;
  rd.seg := client[p].seg;
  rd.bank := b;
  rd.part := p;
  rd.beats := 0;
  slave_beats_left := WORDS;
  slave_seg := client[p].seg;
end;
end;

-- Flush: write back every dirty bank once the partitions are flushed
rule "flush drained"
  flush = F_DRAIN & forall p : part_t do partition[p].flushed end
==>
begin
  flush := F_WRITEBACK;
end;

ruleset b : bank_t do
rule "flush writes back a dirty bank"
  flush = F_WRITEBACK & dirty[b] & owner[b].kind = NONE & !wr.open & !axi_error
==>
begin
  assert tag[b].valid "dirty bank without a page";
  wr.open := true;
  wr.evict := false;
  wr.seg := tag[b].seg;
  wr.bank := b;
  wr.read := 0;
  wr.committed := 0;
  undefine wr.data;
  dirty[b] := false;
  set_owner_engine(b);
end;
end;

rule "flush done"
  flush = F_WRITEBACK & (forall b : bank_t do !dirty[b] end)
  & (!wr.open | (FAULT = 6 & wr.read = WORDS))
==>
begin
  if !axi_error then
    for s : seg_t do
      assert dram[s] = latest[s] "flush ends with a page that lacks its last write";
    end;
    for b : bank_t do
      if tag[b].valid then
        assert bank[b] = latest[tag[b].seg] "flush ends with a bank that lacks its last write";
      end;
    end;
  end;
  flush := F_NONE;
  for p : part_t do
    partition[p].flushed := false;
  end;
end;

rule "flush command"
  flush = F_NONE & flushes_left > 0
==>
begin
  flushes_left := 0;
  flush := F_DRAIN;
end;

-- Engine: read the victim out into W beats, one word at a time
rule "engine sends a W beat"
  wr.open & wr.read < WORDS
==>
begin
  assert owner[wr.bank].kind = ENGINE "write-back reads a bank the engine does not own";
  wr.data[wr.read] := bank[wr.bank][wr.read];
  wr.read := wr.read + 1;
  if wr.read = WORDS & !wr.evict then
    set_owner_none(wr.bank);
  end;
end;

-- Slave: W beats reach DRAM in order, at any time before B
rule "slave writes a W beat"
  wr.open & wr.committed < wr.read
==>
begin
  dram[wr.seg][wr.committed] := wr.data[wr.committed];
  wr.committed := wr.committed + 1;
  if wr.committed = WORDS then
    slave_b_owed := true;
  end;
end;

-- Slave: R beats read DRAM as it is when they are sent
ruleset fail : boolean do
rule "slave sends an R beat"
  slave_beats_left > 0 & (!fail | axi_errors_left > 0)
==>
var
  word : word_t;
begin
  if !rd.open then
    error "R beat with no fetch open";
  end;
  if fail then
    axi_errors_left := 0;
    axi_error := true;
  end;
  word := rd.beats;
  assert owner[rd.bank].kind = ENGINE "fetch writes a bank the engine does not own";
  bank[rd.bank][word] := dram[slave_seg][word];
  if FAULT = 4 then
    for b : bank_t do
      if owner[b].kind = ENGINE then
        bank[b][word] := dram[slave_seg][word];
      end;
    end;
  end;
  rd.beats := rd.beats + 1;
  slave_beats_left := slave_beats_left - 1;
  if rd.beats = WORDS then
    if !axi_error then
      tag[rd.bank].valid := true;
      tag[rd.bank].seg := rd.seg;
      grant(rd.part, rd.bank);
    end;
    close_read_burst();
  end;
  if slave_beats_left = 0 then
    undefine slave_seg;
  end;
  if axi_error & FAULT = 7 then
    close_read_burst();
    close_write_burst();
  end;
end;

rule "slave sends B"
  slave_b_owed & (!fail | axi_errors_left > 0)
==>
begin
  if !wr.open then
    error "B with no write-back open";
  end;
  if fail then
    axi_errors_left := 0;
    axi_error := true;
  end;
  slave_b_owed := false;
  close_write_burst();
  if axi_error & FAULT = 7 then
    close_read_burst();
  end;
end;
end;

-- Engine: after an error response, report it once no burst is open
rule "engine reports the AXI error"
  axi_error & !axi_error_reported & !wr.open & !rd.open
==>
begin
  axi_error_reported := true;
end;

-- Ownership
invariant "a partition owns at most one bank"
  forall p : part_t do
    forall b : bank_t do
      forall c : bank_t do
        b = c | !owned_by(b, p) | !owned_by(c, p)
      end
    end
  end;

invariant "a page is cached in at most one bank"
  forall b : bank_t do
    forall c : bank_t do
      b = c | !tag[b].valid | !tag[c].valid | tag[b].seg != tag[c].seg
    end
  end;

invariant "the engine holds at most one fetch and one write-back"
  forall b : bank_t do
    owner[b].kind != ENGINE
    | (wr.open & wr.bank = b)
    | (exists p : part_t do client[p].state = C_MISS & client[p].bank = b end)
  end;

-- Deadlock
liveness "every session and flush can complete" finished();
