-- Merge pipeline of one mub_part, cycle by cycle, with its word path to the banks
--
-- One partition merges a sorted batch that touches two pages. Page 0 is resident
-- in bank 0 and is written back by the engine after its release, page 1 is a miss
-- that the engine fetches into bank 1 before the grant. One firing of the clock
-- rule is one rising edge of clk. Data are version numbers, so the value of a
-- record is the count of records of its entry up to and including it.

const
  WORDS   : 3;
  LANES   : 2;
  SLOTS   : 2;
  RECORDS : 5;

  -- Known-bad variants for make model-faults, 0 is the design:
  --   1 pg_rel one cycle before the last write is in mem_request
  --   2 a record combines into the slot whose read data returns in that cycle
  --   3 a word is read again while its slot waits for data
  --   4 fetch done when the last beat enters the engine request register
  --   5 an engine-owned bank takes engine requests of any bank index
  --   6 release only when a record of the next page is waiting
  --   7 a miss is granted as if it were a hit
  --   8 variant 3 on page 1 only, for the end-of-run data check
  FAULT   : 0;

type
  word_t    : 0 .. WORDS - 1;
  lane_t    : 0 .. LANES - 1;
  slot_t    : 0 .. SLOTS - 1;
  page_t    : 0 .. 1;
  count_t   : 0 .. RECORDS;
  version_t : 0 .. RECORDS + 1;
  data_t    : array [lane_t] of version_t;
  page_data_t : array [word_t] of data_t;
  owner_t   : enum { NOBODY, PART, ENGINE };
  phase_t   : enum { REQUEST, WAIT_GRANT, MERGE, FINISHED };
  cache_t   : enum { C_IDLE, C_FETCH, C_GRANTED };
  engine_t  : enum { E_IDLE, E_FETCH_BEAT, E_WRITEBACK_READ };

  record_t : record
    valid : boolean;
    page  : page_t;
    word  : word_t;
    lane  : lane_t;
    value : version_t;
  end;

  slot_entry_t : record
    busy : boolean;
    word : word_t;
    mask : array [lane_t] of boolean;
    data : data_t;
  end;

  -- The slot index rides with the read here. The port returns no tag, so the
  -- RTL keeps it in a six-stage delay line beside mem_req.
  request_t : record
    valid  : boolean;
    engine : boolean;
    bank   : page_t;
    write  : boolean;
    word   : word_t;
    data   : data_t;
    slot   : slot_t;
  end;

  read_t : record
    valid : boolean;
    data  : data_t;
    slot  : slot_t;
  end;

const
  STALE : RECORDS + 1;

var
  -- sorted batch
  rec    : record_t;
  left   : count_t;
  expect : array [page_t] of page_data_t;

  -- mub_merge
  phase  : phase_t;
  page   : page_t;
  slots  : array [slot_t] of slot_entry_t;
  pg_req : boolean;
  pg_rel : boolean;
  pg_gnt : boolean;

  -- word path, by edge
  mem_request : request_t;
  interface   : request_t;
  bank_input  : array [page_t] of request_t;
  macro_out   : array [page_t] of read_t;
  bank_output : array [page_t] of read_t;
  return_data : read_t;
  read_data   : read_t;

  -- banks, bank b holds page b
  mem   : array [page_t] of page_data_t;
  owner : array [page_t] of owner_t;

  -- top corridor registers
  req_seen  : boolean;
  req_page  : page_t;
  rel_seen  : boolean;
  gnt_out   : boolean;

  -- mub_cache and mub_axi
  cache          : cache_t;
  granted_page   : page_t;
  fetch_left     : 0 .. WORDS;
  writing_back   : boolean;
  writeback_left : 0 .. WORDS;
  engine_request : request_t;
  page1_fetched  : boolean;

procedure clear_request(var request : request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_read(var read : read_t);
begin
  undefine read;
  read.valid := false;
end;

procedure clear_slot(var entry : slot_entry_t);
begin
  undefine entry;
  entry.busy := false;
end;

procedure load_record(next_page : page_t; next_word : word_t; next_lane : lane_t);
begin
  if left = 0 then
    undefine rec;
    rec.valid := false;
  else
    left := left - 1;
    rec.valid := true;
    rec.page := next_page;
    rec.word := next_word;
    rec.lane := next_lane;
    expect[next_page][next_word][next_lane] := expect[next_page][next_word][next_lane] + 1;
    rec.value := expect[next_page][next_word][next_lane];
  end;
end;

function pipeline_empty() : boolean;
begin
  return !mem_request.valid & !interface.valid & !return_data.valid & !read_data.valid
         & !engine_request.valid
         & forall b : page_t do
             !bank_input[b].valid & !macro_out[b].valid & !bank_output[b].valid
           end;
end;

function finished() : boolean;
begin
  return phase = FINISHED & cache = C_IDLE & !writing_back & !pg_rel & !rel_seen
         & pipeline_empty();
end;

-- Reset state, with the first record of the batch already in its register
ruleset first_word : word_t; first_lane : lane_t do
startstate "reset"
begin
  for p : page_t do
    for w : word_t do
      for l : lane_t do
        expect[p][w][l] := 0;
        mem[p][w][l] := (p = 0) ? 0 : STALE;
      end;
    end;
    owner[p] := NOBODY;
    clear_request(bank_input[p]);
    clear_read(macro_out[p]);
    clear_read(bank_output[p]);
  end;
  left := RECORDS;
  load_record(0, first_word, first_lane);
  phase := REQUEST;
  page := 0;
  for s : slot_t do
    clear_slot(slots[s]);
  end;
  pg_req := false;
  pg_rel := false;
  pg_gnt := false;
  clear_request(mem_request);
  clear_request(interface);
  clear_read(return_data);
  clear_read(read_data);
  req_seen := false;
  undefine req_page;
  rel_seen := false;
  gnt_out := false;
  cache := C_IDLE;
  undefine granted_page;
  fetch_left := 0;
  writing_back := false;
  writeback_left := 0;
  clear_request(engine_request);
  page1_fetched := false;
end;
end;

ruleset next_word : word_t; next_lane : lane_t; next_page : page_t; engine : engine_t do
rule "clock edge"
  !finished()
  & (left > 0 | (next_word = 0 & next_lane = 0 & next_page = 0))
  & (engine != E_FETCH_BEAT | (cache = C_FETCH & fetch_left > 0 & owner[1] = ENGINE))
  & (engine != E_WRITEBACK_READ | (writing_back & writeback_left > 0 & owner[0] = ENGINE))
==>
var
  returning     : boolean;
  consumed      : boolean;
  hit           : boolean;
  same_word     : boolean;
  free_found    : boolean;
  hit_slot      : slot_t;
  free_slot     : slot_t;
  last_write    : boolean;
  page_done     : boolean;
  new_request   : request_t;
  new_slots     : array [slot_t] of slot_entry_t;
  new_bank_input : array [page_t] of request_t;
  new_owner     : array [page_t] of owner_t;
  part_banks    : 0 .. 2;
  new_gnt_out   : boolean;
  new_engine_request : request_t;
  old_pg_req     : boolean;
  old_pg_rel     : boolean;
  old_page       : page_t;
  old_fetch_left : 0 .. WORDS;
  old_writeback_left : 0 .. WORDS;
begin
  old_pg_req := pg_req;
  old_pg_rel := pg_rel;
  old_page := page;
  old_fetch_left := fetch_left;
  old_writeback_left := writeback_left;

  -- merge: write back a returning word with its pending lanes
  new_slots := slots;
  clear_request(new_request);
  returning := read_data.valid;
  if returning then
    assert slots[read_data.slot].busy "read data returned to a free slot";
    new_request.valid := true;
    new_request.engine := false;
    new_request.write := true;
    new_request.word := slots[read_data.slot].word;
    for l : lane_t do
      new_request.data[l] := slots[read_data.slot].mask[l]
                             ? slots[read_data.slot].data[l] : read_data.data[l];
    end;
  end;

  -- merge: head record combines, reads its word, or waits in its register
  consumed := false;
  if phase = MERGE & rec.valid & rec.page = page then
    hit := false;
    same_word := false;
    free_found := false;
    for s : slot_t do
      if slots[s].busy & slots[s].word = rec.word then
        same_word := true;
        if !(returning & read_data.slot = s) | FAULT = 2 then
          hit := true;
          hit_slot := s;
        end;
      end;
      if !slots[s].busy then
        free_found := true;
        free_slot := s;
      end;
    end;
    if hit & FAULT != 3 & !(FAULT = 8 & page = 1) then
      new_slots[hit_slot].mask[rec.lane] := true;
      new_slots[hit_slot].data[rec.lane] := rec.value;
      consumed := true;
    elsif (!same_word | FAULT = 3 | (FAULT = 8 & page = 1)) & free_found & !returning then
      clear_slot(new_slots[free_slot]);
      new_slots[free_slot].busy := true;
      new_slots[free_slot].word := rec.word;
      for l : lane_t do
        new_slots[free_slot].mask[l] := false;
      end;
      new_slots[free_slot].mask[rec.lane] := true;
      new_slots[free_slot].data[rec.lane] := rec.value;
      new_request.valid := true;
      new_request.engine := false;
      new_request.write := false;
      new_request.word := rec.word;
      new_request.slot := free_slot;
      consumed := true;
    end;
  end;
  if returning then
    clear_slot(new_slots[read_data.slot]);
  end;

  -- merge: release once the last write of the page is in mem_request
  pg_rel := false;
  page_done := phase = MERGE & !consumed & ((!rec.valid & FAULT != 6) | (rec.valid & rec.page != page));
  last_write := forall s : slot_t do
                  !new_slots[s].busy
                  | (FAULT = 1 & return_data.valid & return_data.slot = s
                     & forall t : slot_t do t = s | !new_slots[t].busy end)
                end;
  if page_done & last_write then
    pg_rel := true;
    phase := rec.valid ? REQUEST : FINISHED;
  elsif phase = REQUEST then
    pg_req := true;
    page := rec.page;
    phase := WAIT_GRANT;
  elsif phase = WAIT_GRANT & pg_gnt then
    pg_req := false;
    phase := MERGE;
  end;
  slots := new_slots;

  -- cache: release, grant on a hit, fetch on a miss
  new_owner := owner;
  new_gnt_out := false;
  new_engine_request := engine_request;
  if rel_seen then
    assert cache = C_GRANTED "pg_rel without a grant";
    cache := C_IDLE;
    if granted_page = 0 then
      new_owner[0] := ENGINE;
      writing_back := true;
      writeback_left := WORDS;
    else
      new_owner[1] := NOBODY;
    end;
  elsif cache = C_IDLE & req_seen then
    granted_page := req_page;
    if req_page = 0 | FAULT = 7 then
      assert owner[req_page] = NOBODY "grant of a bank that has an owner";
      new_owner[req_page] := PART;
      new_gnt_out := true;
      cache := C_GRANTED;
    else
      assert owner[1] = NOBODY "fetch into a bank that has an owner";
      new_owner[1] := ENGINE;
      fetch_left := WORDS;
      cache := C_FETCH;
    end;
  end;

  -- engine: one fetch beat or one write-back read per cycle, by bank index
  clear_request(new_engine_request);
  if engine = E_FETCH_BEAT then
    new_engine_request.valid := true;
    new_engine_request.engine := true;
    new_engine_request.bank := 1;
    new_engine_request.write := true;
    new_engine_request.word := WORDS - fetch_left;
    for l : lane_t do
      new_engine_request.data[l] := 0;
    end;
    fetch_left := fetch_left - 1;
  elsif engine = E_WRITEBACK_READ then
    new_engine_request.valid := true;
    new_engine_request.engine := true;
    new_engine_request.bank := 0;
    new_engine_request.write := false;
    new_engine_request.word := WORDS - writeback_left;
    writeback_left := writeback_left - 1;
  end;

  -- cache: the fetch is done when its last beat is captured by the bank input register
  if cache = C_FETCH & old_fetch_left = 0 & engine_request.valid & engine_request.write
     & FAULT != 4 then
    new_owner[1] := PART;
    new_gnt_out := true;
    cache := C_GRANTED;
    page1_fetched := true;
  end;
  if FAULT = 4 & cache = C_FETCH & engine = E_FETCH_BEAT & fetch_left = 0 then
    new_owner[1] := PART;
    new_gnt_out := true;
    cache := C_GRANTED;
    page1_fetched := true;
  end;
  if writing_back & old_writeback_left = 0 & engine_request.valid & !engine_request.write then
    new_owner[0] := NOBODY;
    writing_back := false;
  end;

  -- banks: input register selects by owner, engine requests by bank index too
  -- The select uses the owner register as it was before this edge, so a request
  -- captured at the same edge as an owner change still goes to the old owner.
  part_banks := 0;
  for b : page_t do
    if owner[b] = PART then
      part_banks := part_banks + 1;
    end;
  end;
  assert part_banks <= 1 "partition owns two banks";
  if interface.valid then
    assert part_banks = 1 "partition request reaches no bank it owns";
  end;
  if engine_request.valid then
    assert owner[engine_request.bank] = ENGINE "engine request reaches a bank it does not own";
  end;
  for b : page_t do
    clear_request(new_bank_input[b]);
    if interface.valid & owner[b] = PART then
      new_bank_input[b] := interface;
    end;
    if engine_request.valid & owner[b] = ENGINE & (engine_request.bank = b | FAULT = 5) then
      new_bank_input[b] := engine_request;
    end;
  end;

  -- return path, edges 6 back to 4
  read_data := return_data;
  clear_read(return_data);
  for b : page_t do
    if bank_output[b].valid then
      assert !return_data.valid "two banks return to one partition";
      return_data := bank_output[b];
    end;
    bank_output[b] := macro_out[b];
  end;

  -- macros, edge 3
  for b : page_t do
    clear_read(macro_out[b]);
    if bank_input[b].valid then
      if bank_input[b].write then
        mem[b][bank_input[b].word] := bank_input[b].data;
      elsif bank_input[b].engine then
        assert mem[b][bank_input[b].word] = expect[b][bank_input[b].word]
          "write-back reads a word that lacks its last record";
      else
        macro_out[b].valid := true;
        macro_out[b].data := mem[b][bank_input[b].word];
        macro_out[b].slot := bank_input[b].slot;
      end;
    end;
  end;

  -- request path, edges 2 back to 0
  bank_input := new_bank_input;
  interface := mem_request;
  mem_request := new_request;
  engine_request := new_engine_request;
  owner := new_owner;

  -- corridor registers and the partition input register
  pg_gnt := gnt_out;
  gnt_out := new_gnt_out;
  rel_seen := old_pg_rel;
  req_seen := old_pg_req;
  if old_pg_req then
    req_page := old_page;
  else
    undefine req_page;
  end;

  -- next record of the batch
  if consumed then
    load_record((rec.page = 1 | next_page = 1) ? 1 : 0, next_word, next_lane);
  end;
end;
end;

-- Ownership
invariant "a partition never reads a bank before its fetch is written"
  !read_data.valid | forall l : lane_t do read_data.data[l] != STALE end;

-- Data
invariant "every entry ends with the value of its last record"
  !finished() | !page1_fetched | mem[1] = expect[1];

-- Deadlock
liveness "every batch can be merged and released" finished();
