-- Slice request pipeline, one rule firing a clock cycle.
--
-- Each firing of "cycle" advances every unit by one clock edge, with the
-- neighbours' choices of that cycle as the ruleset's parameters. The tables
-- are scaled down: three hazard entries, a keystream window of two reads, one
-- reserved keystream place for writes and one for line pads, a response
-- queue of two, a tag-block buffer of one block, a counter cache of one line
-- (two in some runs) with its line register and three lookup stages, two
-- lane stages and one landing place a port. Sectors 0 and 1 share counter
-- line 0 and tag block 0, sectors 2 and 3 line 1 and tag block 1 (one run
-- has one line of three sectors). Minor counters are one bit. Each switch
-- below is true in the specified design, and setting one false gives a known
-- counterexample.

const
  PORTS : 2;
  LINES : 2;
  CHILDREN : 2;
  CACHE_PLACES : 1;
  ENTRIES : 3;
  WINDOW : 2;
  WRITE_PLACES : 1;
  RESPONSES : 2;
  LANE_STAGES : 2;
  LANDING : 1;
  REQUESTS : 4;
  MINOR_MAX : 1;
  ROOT_MAX : 5;
  QUEUE : 4;
  SHARED : 2;
  CIPHER : 2;
  PATIENCE : 6;

  -- request mix
  READS : true;
  WRITES : true;
  CONFIGS : false;
  FIRST_SECTOR : 0;
  LAST_SECTOR : 3;
  PRELOAD : true;

  -- rules under test
  LOOKUPS_IN_ORDER : true;
  WINDOW_BY_ISSUE : true;
  RESERVE_PLACES : true;
  WALK_WAITS : true;
  TRIGGER_MINOR_ONE : true;
  TAG_FETCH_WAITS : true;
  TAG_PLACE_FIRST : true;
  GRANT_OLDEST : true;
  LINE_CHANGE_REWIND : true;
  MINOR_FROM_LOADING : true;
  FLUSH_BEFORE_WALK : true;
  KEY_REFUSAL : true;

type
  port_t : 0..PORTS-1;
  sector_t : 0..LINES*CHILDREN-1;
  line_t : 0..LINES-1;
  child_t : 0..CHILDREN-1;
  entry_t : 0..ENTRIES-1;
  age_t : 0..ENTRIES-1;
  id_t : 0..REQUESTS-1;
  value_t : 0..1;
  major_t : 0..REQUESTS;
  minor_t : 0..MINOR_MAX;
  root_t : 0..ROOT_MAX;
  stage_t : 0..LANE_STAGES-1;
  subkey_t : 0..1;

  op_t : enum { READ, WRITE, CONFIG };
  phase_t : enum { FREE, LOOKUP, WALK_WAIT, READING, MERGE_READ, MERGE_FORM, MERGE_WRITE, WRITING, ANSWER };
  step_t : enum { PLACE, QUEUED, ISSUED, IN_LANES };
  progress_t : enum { NONE, ASKED, HAVE };
  job_t : enum { IDLE, WRITEBACK, FETCH, WALK };
  walk_step_t : enum { WAIT, READ_LINE, WRITE_LINE, CHILDREN_RUN };
  holder_t : enum { EMPTY, FETCHING, VALID };
  kind_t : enum { SECTOR_KEY, WRITE_KEY, LINE_PAD };
  cache_state_t : enum { RUN, FLUSH, OWNED };

  counter_t : record
    major : major_t;
    minor : minor_t;
  end;

  ciphertext_t : record
    value : value_t;
    counter : counter_t;
  end;

  counter_line_t : record
    major : major_t;
    minor : array [child_t] of minor_t;
  end;

  stored_line_t : record
    line : counter_line_t;
    parent : root_t;
  end;

  entry_record_t : record
    phase : phase_t;
    age : age_t;
    id : id_t;
    port : port_t;
    op : op_t;
    sector : sector_t;
    looked : boolean;
    walking : boolean;
    parked : boolean;
    child : sector_t;
    counter : counter_t;
    plain : value_t;
    step : step_t;
    key : progress_t;
    sent : boolean;
    tagged : boolean;
  end;

  -- a counter lookup in one of the counter cache's three stages
  lookup_stage_t : record
    valid : boolean;
    entry : entry_t;
    index : line_t;
    hit : boolean;
    busy : boolean;
    line : counter_line_t;
    minor : minor_t;
  end;

  -- a read issued on mc_rreq, in issue order
  read_item_t : record
    line : boolean;
    entry : entry_t;
    sector : sector_t;
    index : line_t;
    counter : counter_t;
    key : progress_t;
    shown : boolean;
    text : ciphertext_t;
  end;

  cipher_item_t : record
    kind : kind_t;
    entry : entry_t;
    sector : sector_t;
    counter : counter_t;
  end;

  lane_t : record
    valid : boolean;
    entry : entry_t;
    pass : boolean;
    value : value_t;
  end;

  response_t : record
    id : id_t;
    port : port_t;
    complete : boolean;
    granted : boolean;
  end;

var
  -- memory
  data_memory : array [sector_t] of ciphertext_t;
  tag_memory : array [line_t] of array [child_t] of ciphertext_t;
  line_memory : array [line_t] of stored_line_t;

  -- crossbar side
  offered : 0..REQUESTS;
  answered : array [id_t] of boolean;
  input : record
    valid : boolean;
    op : op_t;
    sector : sector_t;
    subkey : subkey_t;
    port : port_t;
    id : id_t;
  end;

  -- slice
  loaded : array [subkey_t] of boolean;
  sealed : boolean;
  entries : array [entry_t] of entry_record_t;
  root : array [line_t] of root_t;
  -- counter cache: the lines in its SRAMs, the line register, the line
  -- register's write-back and the three lookup stages
  cache : array [line_t] of record
    valid : boolean;
    dirty : boolean;
    line : counter_line_t;
  end;
  line_register : record
    valid : boolean;
    index : line_t;
    dirty : boolean;
    line : counter_line_t;
  end;
  line_writeback : record
    valid : boolean;
    index : line_t;
    line : counter_line_t;
  end;
  stage1 : lookup_stage_t;
  stage2 : lookup_stage_t;
  stage3 : lookup_stage_t;
  control : record
    state : cache_state_t;
    overflow : boolean;
    index : line_t;
    entry : entry_t;
  end;
  walker : record
    job : job_t;
    index : line_t;
    pad : progress_t;
    beat : boolean;
    fetched : stored_line_t;
    victim : stored_line_t;
    victim_index : line_t;
    evict : boolean;
    step : walk_step_t;
    entry : entry_t;
    old : counter_line_t;
  end;
  issue : record
    fill : 0..QUEUE;
    item : array [0..QUEUE-1] of read_item_t;
  end;
  reads : record
    fill : 0..QUEUE;
    item : array [0..QUEUE-1] of read_item_t;
  end;
  ciphers : record
    fill : 0..CIPHER;
    item : array [0..CIPHER-1] of cipher_item_t;
  end;
  shared : record
    fill : 0..SHARED;
    item : array [0..SHARED-1] of cipher_item_t;
  end;
  lanes : array [stage_t] of lane_t;
  responses : record
    fill : 0..RESPONSES;
    item : array [0..RESPONSES-1] of response_t;
  end;
  shown : record
    valid : boolean;
    port : port_t;
  end;
  granting : record
    valid : boolean;
    port : port_t;
  end;
  landing : array [port_t] of 0..LANDING;
  landed : array [port_t] of 0..LANDING;
  tag_buffer : record
    state : holder_t;
    index : line_t;
    requested : boolean;
    dirty : boolean;
    tag : array [child_t] of ciphertext_t;
  end;
  tag_writeback : record
    valid : boolean;
    index : line_t;
    tag : array [child_t] of ciphertext_t;
  end;

  -- observers
  written : array [sector_t] of value_t;
  highest : array [sector_t] of counter_t;
  idle : 0..PATIENCE;

-- shared procedures

function line_of(s : sector_t) : line_t;
begin
  return s / CHILDREN;
end;

function child_of(s : sector_t) : child_t;
begin
  return s % CHILDREN;
end;

function is_zero(c : counter_t) : boolean;
begin
  return c.major = 0 & c.minor = 0;
end;

function before_counter(a : counter_t; b : counter_t) : boolean;
begin
  return a.major < b.major | (a.major = b.major & a.minor < b.minor);
end;

function counter_of(line : counter_line_t; s : sector_t) : counter_t;
var c : counter_t;
begin
  c.major := line.major;
  c.minor := line.minor[child_of(s)];
  return c;
end;

function live(e : entry_t) : boolean;
begin
  return entries[e].phase != FREE;
end;

function live_count() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if live(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

function walk_of(l : line_t) : boolean;
begin
  return exists e : entry_t do live(e) & entries[e].walking & line_of(entries[e].sector) = l endexists;
end;

function tree_key_loaded() : boolean;
begin
  return loaded[0] & loaded[1];
end;

function quiet() : boolean;
begin
  return !input.valid & forall e : entry_t do !live(e) endforall & responses.fill = 0;
end;

function staged(e : entry_t) : boolean;
begin
  return (stage1.valid & stage1.entry = e) | (stage2.valid & stage2.entry = e)
    | (stage3.valid & stage3.entry = e);
end;

-- the tag block that entry e waits for, if any
function tag_user(e : entry_t; l : line_t) : boolean;
begin
  return live(e)
    & ((entries[e].phase = READING & (entries[e].step = QUEUED | entries[e].step = ISSUED))
       | (entries[e].phase = WRITING & !entries[e].tagged & (TAG_PLACE_FIRST | entries[e].key != NONE)))
    & line_of(entries[e].child) = l;
end;

function tag_present(s : sector_t) : boolean;
begin
  return tag_buffer.state = VALID & tag_buffer.index = line_of(s);
end;

function cached_count() : 0..LINES;
var count : 0..LINES;
begin
  count := 0;
  for l : line_t do
    if cache[l].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function zero_line() : counter_line_t;
var line : counter_line_t;
begin
  line.major := 0;
  for c : child_t do
    line.minor[c] := 0;
  end;
  return line;
end;

-- the walker installs a line in the place of its clean victim, if it has one
procedure install_line(line : counter_line_t);
begin
  if walker.evict then
    assert !cache[walker.victim_index].dirty "clean victim written";
    undefine cache[walker.victim_index];
    cache[walker.victim_index].valid := false;
    -- with lookups running beside the walker, the line register may hold the victim
    if control.state = RUN & line_register.valid & line_register.index = walker.victim_index then
      assert !line_register.dirty "clean victim written";
      undefine line_register;
      line_register.valid := false;
    end;
  end;
  cache[walker.index].valid := true;
  cache[walker.index].dirty := false;
  cache[walker.index].line := line;
  undefine walker.victim_index;
  undefine walker.evict;
end;

-- a miss: the walker writes back a dirty victim, then fetches the line, and
-- a clean victim serves until the new line replaces it
procedure start_miss(l : line_t);
begin
  walker.index := l;
  walker.pad := NONE;
  walker.beat := false;
  walker.evict := false;
  walker.job := FETCH;
  if cached_count() >= CACHE_PLACES then
    for v : line_t do
      if !walker.evict & cache[v].valid then
        walker.evict := true;
        walker.victim_index := v;
      end;
    end;
    alias victim : cache[walker.victim_index] do
      if victim.dirty then
        assert root[walker.victim_index] < ROOT_MAX "root counter past the model's bound";
        root[walker.victim_index] := root[walker.victim_index] + 1;
        walker.victim.line := victim.line;
        walker.victim.parent := root[walker.victim_index];
        walker.job := WRITEBACK;
        undefine victim;
        victim.valid := false;
        walker.evict := false;
      end;
    end;
  end;
end;

-- a miss runs beside the lookups only where its victim is clean
function clean_miss() : boolean;
var victim : line_t;
var found : boolean;
begin
  if cached_count() < CACHE_PLACES then
    return true;
  end;
  found := false;
  for v : line_t do
    if !found & cache[v].valid then
      found := true;
      victim := v;
    end;
  end;
  return !cache[victim].dirty;
end;

procedure clear_stage(var stage : lookup_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- queues

procedure pop_issue();
begin
  for i : 0..QUEUE-2 do
    issue.item[i] := issue.item[i + 1];
  end;
  undefine issue.item[QUEUE - 1];
  issue.fill := issue.fill - 1;
end;

procedure pop_read();
begin
  for i : 0..QUEUE-2 do
    reads.item[i] := reads.item[i + 1];
  end;
  undefine reads.item[QUEUE - 1];
  reads.fill := reads.fill - 1;
end;

procedure pop_cipher();
begin
  for i : 0..CIPHER-2 do
    ciphers.item[i] := ciphers.item[i + 1];
  end;
  undefine ciphers.item[CIPHER - 1];
  ciphers.fill := ciphers.fill - 1;
end;

procedure pop_shared();
begin
  for i : 0..SHARED-2 do
    shared.item[i] := shared.item[i + 1];
  end;
  undefine shared.item[SHARED - 1];
  shared.fill := shared.fill - 1;
end;

procedure pop_response();
begin
  for i : 0..RESPONSES-2 do
    responses.item[i] := responses.item[i + 1];
  end;
  undefine responses.item[RESPONSES - 1];
  responses.fill := responses.fill - 1;
end;

procedure push_response(id : id_t; port : port_t; complete : boolean);
begin
  alias item : responses.item[responses.fill] do
    item.id := id;
    item.port := port;
    item.complete := complete;
    item.granted := false;
  end;
  responses.fill := responses.fill + 1;
end;

procedure release(e : entry_t);
begin
  for f : entry_t do
    if live(f) & entries[f].age > entries[e].age then
      entries[f].age := entries[f].age - 1;
    end;
  end;
  undefine entries[e];
  entries[e].phase := FREE;
end;

procedure store_sector(s : sector_t; text : ciphertext_t);
begin
  assert before_counter(highest[s], text.counter) "keystream reuse";
  highest[s] := text.counter;
  data_memory[s] := text;
end;

-- entry steps

procedure start_read(e : entry_t; s : sector_t; counter : counter_t);
begin
  alias entry : entries[e] do
    entry.phase := READING;
    entry.child := s;
    entry.counter := counter;
    entry.step := PLACE;
    undefine entry.key;
    undefine entry.sent;
    undefine entry.tagged;
  end;
end;

procedure start_write(e : entry_t; s : sector_t; counter : counter_t; plain : value_t);
begin
  alias entry : entries[e] do
    entry.phase := WRITING;
    entry.child := s;
    entry.counter := counter;
    entry.plain := plain;
    undefine entry.step;
    entry.key := NONE;
    entry.sent := false;
    entry.tagged := false;
  end;
end;

procedure start_child(e : entry_t);
var old_counter : counter_t;
var fresh : counter_t;
begin
  alias entry : entries[e] do
    old_counter := counter_of(walker.old, entry.child);
    fresh.major := walker.old.major + 1;
    fresh.minor := 0;
    if is_zero(old_counter) then
      start_write(e, entry.child, fresh, 0);
    else
      undefine entry.plain;
      start_read(e, entry.child, old_counter);
    end;
  end;
end;

-- after the last child the walk ends, and the triggering write is looked up
-- again, which takes its minor from 0 to 1
procedure next_child(e : entry_t);
var counter : counter_t;
begin
  alias entry : entries[e] do
    if child_of(entry.child) < CHILDREN - 1 then
      entry.child := entry.child + 1;
      start_child(e);
    else
      counter.major := walker.old.major + 1;
      counter.minor := 0;
      entry.walking := false;
      undefine walker;
      walker.job := IDLE;
      if TRIGGER_MINOR_ONE then
        entry.phase := LOOKUP;
        undefine entry.child;
        undefine entry.counter;
        undefine entry.plain;
        undefine entry.step;
        undefine entry.key;
        undefine entry.sent;
        undefine entry.tagged;
      else
        start_write(e, entry.sector, counter, 1 - written[entry.sector]);
      end;
    end;
  end;
end;

-- a read's cipher request may leave while the read is in the window
function in_window(position : 0..QUEUE-1) : boolean;
var count : 0..ENTRIES;
begin
  if WINDOW_BY_ISSUE | reads.item[position].line then
    return position < WINDOW;
  end;
  count := 0;
  for f : entry_t do
    if live(f) & (entries[f].op = READ | entries[f].walking)
       & entries[f].age < entries[reads.item[position].entry].age then
      count := count + 1;
    end;
  end;
  return count < WINDOW;
end;

function write_keys_out() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if live(e) & entries[e].phase = WRITING & entries[e].key != NONE & !entries[e].sent then
      count := count + 1;
    end;
  end;
  return count;
end;

function line_pad_out() : boolean;
begin
  return (walker.job = FETCH | walker.job = WRITEBACK) & walker.pad != NONE;
end;

-- A neighbour's choice that no unit can see in this cycle is left out of
-- the rule's parameters, which saves rule firings and no state.
function read_used() : boolean;
begin
  return issue.fill > 0 | reads.fill > 0 | tag_buffer.state = FETCHING
    | walker.job = FETCH | walker.job = WRITEBACK;
end;

function write_used() : boolean;
begin
  return tag_writeback.valid | walker.job = WRITEBACK
    | exists e : entry_t do live(e) & entries[e].phase = WRITING & entries[e].key != NONE
        & !entries[e].sent endexists;
end;

function cipher_used() : boolean;
begin
  return ciphers.fill > 0;
end;

-- one clock cycle
procedure cycle(offer : 0..2*LINES*CHILDREN+2; read_ready : boolean; write_ready : boolean;
                cipher : boolean; grant : boolean);
var progress : boolean;
var cooperative : boolean;
var wreq_ready : boolean;
var taken : boolean;
var key_ready : boolean;
var tag_ok : boolean;
var counter : counter_t;
var text : ciphertext_t;
var item : read_item_t;
var request : cipher_item_t;
var sent_cipher : boolean;
var oldest : 0..RESPONSES;
var choice : 0..RESPONSES;
var pass : boolean;
var s : sector_t;
var free : entry_t;
var hit1 : boolean;
var conflict1 : boolean;
var lookup1 : boolean;
var read1 : boolean;
var fault1 : boolean;
var miss1 : boolean;
var overflow3 : boolean;
var minor2 : minor_t;
var line3 : counter_line_t;
var next1 : lookup_stage_t;
var next2 : lookup_stage_t;
var next3 : lookup_stage_t;
var chosen : boolean;
begin
  progress := false;
  cooperative := (read_ready | !read_used()) & (write_ready | !write_used())
    & (cipher | !cipher_used())
    & (grant | !(shown.valid & landing[shown.port] < LANDING));

  -- L2 ports drain their landing places
  for p : port_t do
    if landed[p] > 0 then
      landed[p] := landed[p] - 1;
      landing[p] := landing[p] - 1;
    end;
  end;

  -- a granted response leaves, oldest first, the cycle after its grant
  if responses.fill > 0 then
    alias head : responses.item[0] do
      if head.granted & head.complete then
        assert !answered[head.id] "request answered twice";
        answered[head.id] := true;
        landed[head.port] := landed[head.port] + 1;
        pop_response();
        progress := true;
      end;
    end;
  end;

  -- the grant of this cycle answers the request shown in the cycle before
  if granting.valid then
    choice := RESPONSES;
    for i : 0..RESPONSES-1 do
      if choice = RESPONSES & i < responses.fill & !responses.item[i].granted
         & (GRANT_OLDEST | responses.item[i].complete) then
        choice := i;
      end;
    end;
    assert choice < RESPONSES "grant without a response";
    assert responses.item[choice].port = granting.port "grant taken by a response to another port";
    responses.item[choice].granted := true;
  end;

  -- the top grants the request shown now, in the next cycle, once it has a landing place
  if grant then
    granting := shown;
    landing[shown.port] := landing[shown.port] + 1;
  else
    undefine granting;
    granting.valid := false;
  end;

  -- lanes: the last stage gives the read's result
  alias last : lanes[LANE_STAGES - 1] do
    if last.valid then
      alias entry : entries[last.entry] do
        assert last.pass "false authentication failure";
        if !entry.walking then
          assert last.value = written[entry.sector] "stale data";
          for i : 0..RESPONSES-1 do
            if i < responses.fill & responses.item[i].id = entry.id then
              responses.item[i].complete := true;
            end;
          end;
          release(last.entry);
        else
          entry.phase := MERGE_READ;
          entry.plain := last.value;
          undefine entry.counter;
          undefine entry.step;
          undefine entry.key;
          undefine entry.sent;
          undefine entry.tagged;
        end;
      end;
      progress := true;
    end;
  end;
  for i : stage_t do
    if i > 0 then
      lanes[LANE_STAGES - i] := lanes[LANE_STAGES - 1 - i];
    end;
  end;
  undefine lanes[0];
  lanes[0].valid := false;

  -- merge buffer: a walk child's verified plaintext is read with the row's
  -- mask, formed in a register and written, and the child's write follows
  for e : entry_t do
    alias entry : entries[e] do
      if live(e) & entry.phase = MERGE_WRITE then
        counter.major := walker.old.major + 1;
        counter.minor := 0;
        start_write(e, entry.child, counter, entry.plain);
        progress := true;
      elsif live(e) & entry.phase = MERGE_FORM then
        entry.phase := MERGE_WRITE;
        progress := true;
      elsif live(e) & entry.phase = MERGE_READ then
        entry.phase := MERGE_FORM;
        progress := true;
      end;
    end;
  end;

  -- read data from the memory controller, in issue order
  taken := false;
  if reads.fill > 0 & reads.item[0].shown then
    alias head : reads.item[0] do
      if head.line then
        assert walker.job = FETCH & !walker.beat & walker.index = head.index "unexpected line data";
        walker.fetched := line_memory[head.index];
        walker.beat := true;
        taken := true;
      else
        alias entry : entries[head.entry] do
          assert entry.phase = READING & entry.step = ISSUED & entry.child = head.sector
            & entry.counter = head.counter "unexpected read data";
          if RESERVE_PLACES then
            key_ready := head.key = HAVE;
          else
            key_ready := shared.fill > 0 & shared.item[0].kind = SECTOR_KEY
              & shared.item[0].entry = head.entry;
          end;
          tag_ok := tag_present(head.sector);
          if key_ready & tag_ok & (entry.walking | responses.fill < RESPONSES) then
            if !RESERVE_PLACES then
              assert shared.item[0].counter = head.counter "keystream of another read";
              pop_shared();
            end;
            pass := tag_buffer.tag[child_of(head.sector)] = head.text & head.text.counter = head.counter;
            lanes[0].valid := true;
            lanes[0].entry := head.entry;
            lanes[0].pass := pass;
            lanes[0].value := head.text.value;
            if !entry.walking then
              push_response(entry.id, entry.port, false);
            end;
            entry.step := IN_LANES;
            taken := true;
          end;
        end;
      end;
    end;
    if taken then
      pop_read();
      progress := true;
    end;
  end;

  -- the memory controller shows the next beat, and holds writes while a beat waits
  wreq_ready := write_ready & !(reads.fill > 0 & reads.item[0].shown);
  if read_ready & reads.fill > 0 & !reads.item[0].shown then
    reads.item[0].shown := true;
    progress := true;
    if !reads.item[0].line then
      reads.item[0].text := data_memory[reads.item[0].sector];
    end;
  end;

  -- cipher block answers the oldest request
  if cipher & ciphers.fill > 0 then
    request := ciphers.item[0];
    if RESERVE_PLACES then
      switch request.kind
      case SECTOR_KEY:
        assert exists i : 0..QUEUE-1 do i < reads.fill & !reads.item[i].line
          & reads.item[i].entry = request.entry & reads.item[i].key = ASKED endexists "keystream without a place";
        for i : 0..QUEUE-1 do
          if i < reads.fill & !reads.item[i].line & reads.item[i].entry = request.entry
             & reads.item[i].key = ASKED then
            assert reads.item[i].counter = request.counter "keystream of another read";
            reads.item[i].key := HAVE;
          end;
        end;
      case WRITE_KEY:
        assert entries[request.entry].phase = WRITING & entries[request.entry].key = ASKED
          "unexpected write keystream";
        entries[request.entry].key := HAVE;
      case LINE_PAD:
        assert walker.pad = ASKED "unexpected line pad";
        walker.pad := HAVE;
      end;
      pop_cipher();
      progress := true;
    elsif shared.fill < SHARED then
      -- without reserved places every response queues in one FIFO, in cipher order
      if request.kind = LINE_PAD then
        walker.pad := HAVE;
      elsif request.kind = WRITE_KEY then
        entries[request.entry].key := HAVE;
      end;
      if request.kind != LINE_PAD then
        shared.item[shared.fill] := request;
        shared.fill := shared.fill + 1;
      end;
      pop_cipher();
      progress := true;
    end;
  end;

  -- tag-block buffer: a fetch goes out in a cycle before its write-back is accepted only without the wait
  if tag_buffer.state = FETCHING then
    if tag_buffer.requested & read_ready then
      tag_buffer.tag := tag_memory[tag_buffer.index];
      tag_buffer.state := VALID;
      tag_buffer.dirty := false;
      undefine tag_buffer.requested;
      progress := true;
    elsif !tag_buffer.requested & read_ready
          & !(TAG_FETCH_WAITS & tag_writeback.valid & tag_writeback.index = tag_buffer.index) then
      assert !(tag_writeback.valid & tag_writeback.index = tag_buffer.index) "tag-block fetch overtakes its write-back";
      tag_buffer.requested := true;
      progress := true;
    end;
  end;
  if tag_writeback.valid & write_ready then
    tag_memory[tag_writeback.index] := tag_writeback.tag;
    undefine tag_writeback;
    tag_writeback.valid := false;
    progress := true;
  end;

  -- writes: keystream, then data on mc_wreq and tag into the buffer
  for e : entry_t do
    alias entry : entries[e] do
      if live(e) & entry.phase = WRITING & entry.key = HAVE then
        if !entry.sent & wreq_ready
           & (RESERVE_PLACES | (shared.fill > 0 & shared.item[0].kind = WRITE_KEY & shared.item[0].entry = e)) then
          if !RESERVE_PLACES then
            pop_shared();
          end;
          text.value := entry.plain;
          text.counter := entry.counter;
          store_sector(entry.child, text);
          entry.sent := true;
          wreq_ready := false;
          progress := true;
        end;
        if !entry.tagged & tag_present(entry.child) then
          tag_buffer.tag[child_of(entry.child)].value := entry.plain;
          tag_buffer.tag[child_of(entry.child)].counter := entry.counter;
          tag_buffer.dirty := true;
          entry.tagged := true;
          progress := true;
        end;
        if entry.sent & entry.tagged then
          if entry.walking then
            next_child(e);
          else
            written[entry.sector] := entry.plain;
            entry.phase := ANSWER;
          end;
        end;
      end;
    end;
  end;

  -- finished writes and never-written reads take a response place
  for e : entry_t do
    if live(e) & entries[e].phase = ANSWER & responses.fill < RESPONSES then
      push_response(entries[e].id, entries[e].port, true);
      release(e);
      progress := true;
    end;
  end;

  -- counter-line write-back, after its pad
  if walker.job = WRITEBACK & walker.pad = HAVE & wreq_ready then
    line_memory[walker.victim_index] := walker.victim;
    wreq_ready := false;
    walker.job := FETCH;
    walker.pad := NONE;
    undefine walker.victim;
    progress := true;
  end;

  -- counter-line fetch: the line read joins the read order, the pad is asked for
  if walker.job = FETCH & walker.pad = NONE
     & (control.state != RUN | (!stage1.valid & !stage2.valid & !stage3.valid)) then
    if root[walker.index] = 0 then
      install_line(zero_line());
      walker.job := IDLE;
      undefine walker.index;
      walker.pad := NONE;
      progress := true;
    elsif issue.fill < QUEUE & ciphers.fill < CIPHER then
      alias slot : issue.item[issue.fill] do
        slot.line := true;
        slot.index := walker.index;
        slot.key := NONE;
        slot.shown := false;
      end;
      issue.fill := issue.fill + 1;
      assert tree_key_loaded() "counter line under a tree key not loaded";
      ciphers.item[ciphers.fill].kind := LINE_PAD;
      ciphers.item[ciphers.fill].counter.major := root[walker.index];
      ciphers.item[ciphers.fill].counter.minor := 0;
      ciphers.fill := ciphers.fill + 1;
      walker.pad := ASKED;
      walker.beat := false;
      progress := true;
    end;
  elsif walker.job = FETCH & walker.pad = HAVE & walker.beat
        & (control.state != RUN | (!stage1.valid & !stage2.valid & !stage3.valid)) then
    assert walker.fetched.parent = root[walker.index] "counter line from before its write-back";
    install_line(walker.fetched.line);
    walker.job := IDLE;
    undefine walker.index;
    undefine walker.fetched;
    walker.pad := NONE;
    walker.beat := false;
    progress := true;
  end;

  -- cipher requests, one a cycle: line pads, then writes, then reads in the window
  sent_cipher := false;
  if ciphers.fill < CIPHER then
    if walker.job = WRITEBACK & walker.pad = NONE then
      assert tree_key_loaded() "counter line under a tree key not loaded";
      ciphers.item[ciphers.fill].kind := LINE_PAD;
      ciphers.item[ciphers.fill].counter.major := walker.victim.parent;
      ciphers.item[ciphers.fill].counter.minor := 0;
      ciphers.fill := ciphers.fill + 1;
      walker.pad := ASKED;
      sent_cipher := true;
    end;
    for e : entry_t do
      if !sent_cipher & live(e) & entries[e].phase = WRITING & entries[e].key = NONE
         & (!TAG_PLACE_FIRST | tag_present(entries[e].child))
         & (!RESERVE_PLACES | write_keys_out() < WRITE_PLACES) then
        alias slot : ciphers.item[ciphers.fill] do
          slot.kind := WRITE_KEY;
          slot.entry := e;
          slot.sector := entries[e].child;
          slot.counter := entries[e].counter;
        end;
        ciphers.fill := ciphers.fill + 1;
        entries[e].key := ASKED;
        sent_cipher := true;
      end;
    end;
    for i : 0..QUEUE-1 do
      if !sent_cipher & i < reads.fill & !reads.item[i].line & reads.item[i].key = NONE & in_window(i) then
        alias slot : ciphers.item[ciphers.fill] do
          slot.kind := SECTOR_KEY;
          slot.entry := reads.item[i].entry;
          slot.sector := reads.item[i].sector;
          slot.counter := reads.item[i].counter;
        end;
        ciphers.fill := ciphers.fill + 1;
        reads.item[i].key := ASKED;
        sent_cipher := true;
      end;
    end;
  end;
  if sent_cipher then
    progress := true;
  end;

  -- mc_rreq: reads and line fetches in one order
  if issue.fill > 0 & read_ready & reads.fill < QUEUE then
    item := issue.item[0];
    pop_issue();
    if !item.line then
      entries[item.entry].step := ISSUED;
    end;
    reads.item[reads.fill] := item;
    reads.fill := reads.fill + 1;
    progress := true;
  end;

  -- reads wait for a place for their tag block, then join the read order
  for e : entry_t do
    alias entry : entries[e] do
      if live(e) & entry.phase = READING & entry.step = PLACE
         & (!TAG_PLACE_FIRST | (tag_buffer.state != EMPTY & tag_buffer.index = line_of(entry.child)))
         & issue.fill < QUEUE then
        alias slot : issue.item[issue.fill] do
          slot.line := false;
          slot.entry := e;
          slot.sector := entry.child;
          slot.counter := entry.counter;
          slot.key := NONE;
          slot.shown := false;
        end;
        issue.fill := issue.fill + 1;
        entry.step := QUEUED;
        progress := true;
      end;
    end;
  end;

  -- a tag-block place is reused only when no entry waits for its block
  for l : line_t do
    if (tag_buffer.state = EMPTY | (tag_buffer.state = VALID & tag_buffer.index != l
          & !(exists e : entry_t do tag_user(e, tag_buffer.index) endexists)))
       & exists e : entry_t do tag_user(e, l) | (live(e) & entries[e].phase = READING
           & entries[e].step = PLACE & line_of(entries[e].child) = l) endexists
       & !(tag_buffer.state = VALID & tag_buffer.dirty & tag_writeback.valid) then
      if tag_buffer.state = VALID & tag_buffer.dirty then
        tag_writeback.valid := true;
        tag_writeback.index := tag_buffer.index;
        tag_writeback.tag := tag_buffer.tag;
      end;
      tag_buffer.state := FETCHING;
      tag_buffer.index := l;
      tag_buffer.requested := false;
      undefine tag_buffer.dirty;
      undefine tag_buffer.tag;
    end;
  end;

  -- overflow walk: waits for the older entries of its line that read their
  -- counter, takes the line into its line buffer, then writes it with the
  -- major counter incremented and every minor cleared
  if walker.job = WALK then
    switch walker.step
    case WAIT:
      if !(WALK_WAITS & exists f : entry_t do f != walker.entry & live(f) & entries[f].looked
             & line_of(entries[f].sector) = walker.index endexists) then
        walker.step := READ_LINE;
        progress := true;
      end;
    case READ_LINE:
      walker.old := cache[walker.index].line;
      walker.step := WRITE_LINE;
      progress := true;
    case WRITE_LINE:
      cache[walker.index].line.major := walker.old.major + 1;
      for c : child_t do
        cache[walker.index].line.minor[c] := 0;
      end;
      cache[walker.index].dirty := true;
      entries[walker.entry].child := walker.index * CHILDREN;
      start_child(walker.entry);
      walker.step := CHILDREN_RUN;
      progress := true;
    case CHILDREN_RUN:
    end;
  end;

  -- counter cache, stage one: a lookup in the line register as it will be
  -- goes on, and one of another line reads the data SRAMs, or is rewound
  -- while the line register changes, or misses
  hit1 := false;
  conflict1 := false;
  lookup1 := false;
  read1 := false;
  fault1 := false;
  miss1 := false;
  if stage1.valid then
    hit1 := stage1.hit;
    conflict1 := LINE_CHANGE_REWIND & !hit1 & stage1.busy;
    lookup1 := !hit1 & !conflict1;
    read1 := lookup1 & cache[stage1.index].valid;
    fault1 := !hit1 & !read1;
    miss1 := lookup1 & !cache[stage1.index].valid & !stage2.valid;
  end;

  -- stage two takes the minor from the line that stage three will see
  if stage2.valid then
    s := entries[stage2.entry].sector;
    if !stage2.hit then
      minor2 := stage2.line.minor[child_of(s)];
    elsif MINOR_FROM_LOADING & stage3.valid & !stage3.hit then
      minor2 := stage3.line.minor[child_of(s)];
    elsif line_register.valid then
      minor2 := line_register.line.minor[child_of(s)];
    else
      minor2 := 0;
    end;
  end;

  -- the line register's write-back takes the data SRAMs when stage one leaves them
  if line_writeback.valid & !lookup1 & control.state = RUN then
    cache[line_writeback.index].valid := true;
    cache[line_writeback.index].dirty := true;
    cache[line_writeback.index].line := line_writeback.line;
    undefine line_writeback;
    line_writeback.valid := false;
    progress := true;
  end;

  -- stage three: the counter from the line, a write's minor incremented in
  -- the line register, and an overflow rewinds the lookups for the walker
  overflow3 := false;
  if stage3.valid then
    alias entry : entries[stage3.entry] do
      if stage3.hit then
        assert line_register.valid & line_register.index = stage3.index "stage three without its line";
        line3 := line_register.line;
      else
        line3 := stage3.line;
        if line_register.valid & line_register.dirty then
          assert !line_writeback.valid "line write-back overwritten";
          line_writeback.valid := true;
          line_writeback.index := line_register.index;
          line_writeback.line := line_register.line;
        end;
        line_register.valid := true;
        line_register.index := stage3.index;
        line_register.dirty := false;
        line_register.line := line3;
      end;
      counter.major := line3.major;
      counter.minor := stage3.minor;
      overflow3 := entry.op = WRITE & stage3.minor = MINOR_MAX;
      if overflow3 then
        entry.looked := true;
        entry.phase := WALK_WAIT;
        control.state := FLUSH;
        control.overflow := true;
        control.index := stage3.index;
        control.entry := stage3.entry;
      else
        entry.looked := true;
        if entry.op = READ then
          if is_zero(counter) then
            assert written[entry.sector] = 0 "stale data";
            entry.phase := ANSWER;
          else
            start_read(stage3.entry, entry.sector, counter);
          end;
        else
          counter.minor := counter.minor + 1;
          line_register.line.minor[child_of(entry.sector)] := counter.minor;
          line_register.dirty := true;
          start_write(stage3.entry, entry.sector, counter, 1 - written[entry.sector]);
        end;
      end;
    end;
    progress := true;
  end;

  -- a miss stops the lookups. Only where lookups may pass a miss does a
  -- read that misses wait aside while younger reads go on.
  if miss1 & !overflow3 & control.state = RUN then
    if !LOOKUPS_IN_ORDER & entries[stage1.entry].op = READ
       & ((walker.job = IDLE & clean_miss() & !line_writeback.valid
           & !(line_register.valid & line_register.dirty)
           & !(stage3.valid & entries[stage3.entry].op = WRITE))
          | ((walker.job = FETCH | walker.job = WRITEBACK) & walker.index = stage1.index)) then
      entries[stage1.entry].parked := true;
      if walker.job = IDLE then
        start_miss(stage1.index);
      end;
    else
      control.state := FLUSH;
      control.overflow := false;
      control.index := stage1.index;
    end;
    progress := true;
  end;

  -- the walker takes the SRAMs once the line register is written back
  switch control.state
  case FLUSH:
    if overflow3 | miss1 then
      -- the state was entered in this cycle
    elsif FLUSH_BEFORE_WALK & line_writeback.valid then
      cache[line_writeback.index].valid := true;
      cache[line_writeback.index].dirty := true;
      cache[line_writeback.index].line := line_writeback.line;
      undefine line_writeback;
      line_writeback.valid := false;
      progress := true;
    elsif FLUSH_BEFORE_WALK & line_register.valid & line_register.dirty then
      cache[line_register.index].valid := true;
      cache[line_register.index].dirty := true;
      cache[line_register.index].line := line_register.line;
      line_register.dirty := false;
      progress := true;
    elsif walker.job = IDLE then
      if FLUSH_BEFORE_WALK then
        undefine line_register;
        line_register.valid := false;
      end;
      control.state := OWNED;
      if control.overflow then
        walker.job := WALK;
        walker.step := WAIT;
        walker.index := control.index;
        walker.entry := control.entry;
        entries[control.entry].walking := true;
      else
        start_miss(control.index);
      end;
      undefine control.overflow;
      undefine control.index;
      undefine control.entry;
      progress := true;
    end;
  case OWNED:
    if walker.job = IDLE then
      if !FLUSH_BEFORE_WALK then
        if line_writeback.valid then
          cache[line_writeback.index].valid := true;
          cache[line_writeback.index].dirty := true;
          cache[line_writeback.index].line := line_writeback.line;
          undefine line_writeback;
          line_writeback.valid := false;
        end;
        if line_register.valid & line_register.dirty then
          cache[line_register.index].valid := true;
          cache[line_register.index].dirty := true;
          cache[line_register.index].line := line_register.line;
        end;
        undefine line_register;
        line_register.valid := false;
      end;
      control.state := RUN;
      progress := true;
    end;
  case RUN:
  end;

  -- parked reads look up again once the walker is done
  if !LOOKUPS_IN_ORDER & walker.job = IDLE then
    for e : entry_t do
      if live(e) & entries[e].parked then
        entries[e].parked := false;
      end;
    end;
  end;

  -- stages move on, and the oldest lookup not in flight issues, reading the
  -- tag SRAMs, unless a stage rewinds. With reads parked only reads pass.
  clear_stage(next1);
  clear_stage(next2);
  clear_stage(next3);
  if stage2.valid & !overflow3 then
    next3 := stage2;
    next3.minor := minor2;
    if stage2.hit then
      undefine next3.line;
    end;
  end;
  if stage1.valid & !fault1 & !overflow3 then
    next2 := stage1;
    undefine next2.busy;
    if read1 then
      next2.line := cache[stage1.index].line;
    end;
    progress := true;
  end;
  if control.state = RUN & !overflow3 & !fault1
     & !(walker.job = FETCH & walker.pad = HAVE & walker.beat) then
    chosen := false;
    for age : age_t do
      for e : entry_t do
        if !chosen & live(e) & entries[e].age = age & entries[e].phase = LOOKUP & !staged(e)
           & !entries[e].parked then
          chosen := true;
          if entries[e].op = READ | !(exists f : entry_t do live(f) & entries[f].parked endexists) then
            next1.valid := true;
            next1.entry := e;
            next1.index := line_of(entries[e].sector);
            -- the line that the line register will hold, as the issue sees it
            if stage1.valid then
              next1.hit := stage1.index = next1.index;
            elsif stage2.valid then
              next1.hit := stage2.index = next1.index;
            elsif stage3.valid then
              next1.hit := stage3.index = next1.index;
            else
              next1.hit := line_register.valid & line_register.index = next1.index;
            end;
            if !next1.hit then
              next1.busy := line_writeback.valid | (stage1.valid & !hit1)
                | (stage2.valid & !stage2.hit) | (stage3.valid & !stage3.hit);
            end;
          end;
        end;
      end;
    end;
  end;
  stage1 := next1;
  stage2 := next2;
  stage3 := next3;

  -- hazard table: compare and allocate the request at the head of the input.
  -- A configuration packet for slot 0 loads a subkey until the seal closes,
  -- and reads and writes are refused until both subkeys are loaded.
  if input.valid then
    if input.op = CONFIG then
      if responses.fill < RESPONSES then
        if !sealed then
          loaded[input.subkey] := true;
        end;
        push_response(input.id, input.port, true);
        undefine input;
        input.valid := false;
        progress := true;
      end;
    elsif KEY_REFUSAL & !tree_key_loaded() then
      if responses.fill < RESPONSES then
        push_response(input.id, input.port, true);
        undefine input;
        input.valid := false;
        progress := true;
      end;
    elsif live_count() < ENTRIES
       & !(exists f : entry_t do live(f) & (entries[f].sector = input.sector
             | (entries[f].walking & line_of(entries[f].sector) = line_of(input.sector))) endexists) then
      free := 0;
      for e : entry_t do
        if !live(e) then
          free := e;
        end;
      end;
      alias entry : entries[free] do
        entry.phase := LOOKUP;
        entry.age := live_count() - 1;
        entry.id := input.id;
        entry.port := input.port;
        entry.op := input.op;
        entry.sector := input.sector;
        entry.looked := false;
        entry.walking := false;
        entry.parked := false;
      end;
      sealed := true;
      undefine input;
      input.valid := false;
      progress := true;
    end;
  end;

  -- the crossbar lands a new request
  if offer > 0 & !input.valid & offered < REQUESTS then
    input.valid := true;
    input.id := offered;
    input.port := offered % PORTS;
    if offer > 2 * LINES * CHILDREN then
      input.op := CONFIG;
      input.subkey := offer - 2 * LINES * CHILDREN - 1;
    else
      input.sector := FIRST_SECTOR + (offer - 1) / 2;
      if (offer - 1) % 2 = 0 then
        input.op := READ;
      else
        input.op := WRITE;
      end;
    end;
    offered := offered + 1;
  end;

  -- response request for the next cycle: the oldest ungranted response, and
  -- only when a grant arriving now or not leads to the same port
  oldest := RESPONSES;
  choice := RESPONSES;
  for i : 0..RESPONSES-1 do
    if i < responses.fill & !responses.item[i].granted & (GRANT_OLDEST | responses.item[i].complete) then
      if oldest = RESPONSES then
        oldest := i;
      elsif choice = RESPONSES then
        choice := i;
      end;
    end;
  end;
  if oldest = RESPONSES then
    undefine shown;
    shown.valid := false;
  elsif !shown.valid then
    shown.valid := true;
    shown.port := responses.item[oldest].port;
  elsif choice < RESPONSES & responses.item[choice].port = responses.item[oldest].port then
    shown.port := responses.item[oldest].port;
  else
    undefine shown;
    shown.valid := false;
  end;

  -- watchdog: a cooperative cycle with work pending must move something
  if quiet() | progress | !cooperative then
    idle := 0;
  else
    assert idle < PATIENCE - 1 "deadlock";
    idle := idle + 1;
  end;
end;

startstate
begin
  for s : sector_t do
    data_memory[s].value := 0;
    data_memory[s].counter.major := 0;
    data_memory[s].counter.minor := 0;
    written[s] := 0;
    highest[s] := data_memory[s].counter;
  end;
  for l : line_t do
    for c : child_t do
      tag_memory[l][c] := data_memory[0];
    end;
    line_memory[l].line.major := 0;
    for c : child_t do
      line_memory[l].line.minor[c] := 0;
    end;
    line_memory[l].parent := 0;
    root[l] := 0;
  end;

  offered := 0;
  for i : id_t do
    answered[i] := false;
  end;
  undefine input;
  input.valid := false;

  for e : entry_t do
    undefine entries[e];
    entries[e].phase := FREE;
  end;
  for l : line_t do
    undefine cache[l];
    cache[l].valid := false;
  end;
  if PRELOAD then
    -- both lines written once under root 1 with their sectors, line 0 resident
    for l : line_t do
      root[l] := 1;
      line_memory[l].parent := 1;
      for c : child_t do
        line_memory[l].line.minor[c] := 1;
        data_memory[l * CHILDREN + c].value := 1;
        data_memory[l * CHILDREN + c].counter.minor := 1;
        tag_memory[l][c] := data_memory[l * CHILDREN + c];
        written[l * CHILDREN + c] := 1;
        highest[l * CHILDREN + c] := data_memory[l * CHILDREN + c].counter;
      end;
    end;
    for l : line_t do
      if l < CACHE_PLACES then
        cache[l].valid := true;
        cache[l].dirty := false;
        cache[l].line := line_memory[l].line;
      end;
    end;
  end;
  undefine line_register;
  line_register.valid := false;
  undefine line_writeback;
  line_writeback.valid := false;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  undefine control;
  control.state := RUN;
  undefine walker;
  walker.job := IDLE;
  -- after reset the tree key is unloaded and slot 0 open, and every other
  -- run starts with the key loaded and sealed
  for k : subkey_t do
    loaded[k] := !CONFIGS;
  end;
  sealed := !CONFIGS;
  issue.fill := 0;
  undefine issue.item;
  reads.fill := 0;
  undefine reads.item;
  ciphers.fill := 0;
  undefine ciphers.item;
  shared.fill := 0;
  undefine shared.item;
  for i : stage_t do
    undefine lanes[i];
    lanes[i].valid := false;
  end;
  responses.fill := 0;
  undefine responses.item;
  undefine shown;
  shown.valid := false;
  undefine granting;
  granting.valid := false;
  for p : port_t do
    landing[p] := 0;
    landed[p] := 0;
  end;
  undefine tag_buffer;
  tag_buffer.state := EMPTY;
  undefine tag_writeback;
  tag_writeback.valid := false;
  idle := 0;
end;

ruleset offer : 0..2*LINES*CHILDREN+2; read_ready : boolean; write_ready : boolean;
        cipher : boolean; grant : boolean do
  rule "cycle"
    (offer = 0 | (offered < REQUESTS & !input.valid
       & ((offer <= 2 * (LAST_SECTOR - FIRST_SECTOR + 1)
           & (READS | (offer - 1) % 2 = 1) & (WRITES | (offer - 1) % 2 = 0))
          | (CONFIGS & offer > 2 * LINES * CHILDREN))))
    & (!grant | (shown.valid & landing[shown.port] < LANDING))
    & (!read_ready | read_used()) & (!write_ready | write_used()) & (!cipher | cipher_used())
  ==>
  begin
    cycle(offer, read_ready, write_ready, cipher, grant);
  end;
end;

rule "idle"
  quiet() & offered = REQUESTS
==>
begin
end;

invariant "every request answered once"
  (quiet() & offered = REQUESTS) -> forall i : id_t do answered[i] endforall;

