-- Hunedoara-TMU stage-2 pipeline model

-- One rule firing is one clock cycle. Cut down to finish within five minutes:
-- two entries a list, two eager slots, two key values, three headers and three
-- posts a run, one resend a stream and four result places. Left out: tag
-- masks, length errors, the payload buses (a payload-out stream ends in any
-- cycle the model chooses, which stands for payload_out_ready), the port
-- registers and skid buffers (a command offered in a cycle either enters
-- stage 1 or is not sent), sequence counts past 255, reset and BIST. The
-- message engine sends every command of its run before it clears overflow, so
-- commands that reach it after a clear are left to the message model.

const
  ENTRIES : 2;
  SLOTS : 2;
  KEYS : 2;
  HEADERS : 3;
  POSTS : 3;
  RESENDS : 1;
  PLACES : 4;

  -- fault switches, 0 in the design
  FAULT_PAIR_IN_OVERFLOW : 0;
  FAULT_FREE_FROM_STAGE1 : 0;

type
  command_t : 0 .. HEADERS + POSTS - 1;
  count_t : 0 .. HEADERS + POSTS;
  entry_t : 0 .. ENTRIES - 1;
  slot_t : 0 .. SLOTS - 1;
  key_t : scalarset(KEYS);
  seq_t : 0 .. HEADERS + POSTS + RESENDS;
  fate_t : enum { UNSENT, PENDING, RETURNED, RETURNED_BEFORE_CLEAR, DONE };
  slot_state_t : enum { SLOT_FREE, SLOT_FLIGHT, SLOT_HELD, SLOT_STREAM };
  mode_t : enum { NORMAL, RECOVER };
  offer_t : enum { NO_COMMAND, HEADER_ONLY, POST_ONLY, HEADER_AND_POST };
  action_t : enum { ACT_CLAIM, ACT_PAIR, ACT_INSERT, ACT_RETURN };
  kind_t : enum { HEADER_MATCH, POST_MATCH, PAIR_MATCH, HEADER_FULL, POST_FULL };

  -- message engine view of each command, with the ideal matcher's pairing
  command_r : record
    fate : fate_t;
    header : boolean;
    key : key_t;
    wildcard : boolean;
    eager : boolean;
    seq : seq_t;
    partner : command_t;
  end;

  entry_r : record
    valid : boolean;
    command : command_t;
    slot : slot_t;
  end;

  -- descriptor word in the macros: descriptor and sequence count
  word_r : record
    descriptor : command_t;
    seq : seq_t;
  end;

  list_t : array [entry_t] of entry_r;
  older_t : array [entry_t] of array [entry_t] of boolean;
  store_t : array [entry_t] of word_r;

  -- one command in stages 1 to 4
  stage_r : record
    command : command_t;
    seq : seq_t;
    slot : slot_t;
    free : entry_t;
    full : boolean;
    action : action_t;
    index : entry_t;
    word : word_r;
  end;

  -- header and post of one cycle
  group_r : record
    header : stage_r;
    post : stage_r;
  end;

  flags_t : array [command_t] of boolean;

var
  -- message engine and ideal matcher
  commands : array [command_t] of command_r;
  issued : count_t;
  headers_issued : 0 .. HEADERS;
  mode : mode_t;

  -- unit
  header_count : seq_t;
  post_count : seq_t;
  posted : list_t;
  unexpected : list_t;
  posted_older : older_t;
  unexpected_older : older_t;
  posted_store : store_t;
  unexpected_store : store_t;
  overflow : boolean;
  stage1 : group_r;
  stage2 : group_r;
  stage3 : group_r;
  stage4 : group_r;
  queue : array [0 .. PLACES - 1] of command_t;
  queue_count : 0 .. PLACES;
  slots : array [slot_t] of slot_state_t;
  streams : array [0 .. SLOTS - 1] of slot_t;
  stream_count : 0 .. SLOTS;

-- match rule, post p against header h
function matches(p : command_t; h : command_t) : boolean;
begin
  return commands[p].wildcard | commands[p].key = commands[h].key;
end;

function open_command(c : command_t) : boolean;
begin
  return c < issued & commands[c].fate != DONE & isundefined(commands[c].partner);
end;

-- ideal matcher: pair a newly issued command with the oldest open match
procedure ideal(c : command_t);
var found : boolean;
begin
  found := false;
  for o : command_t do
    if !found & o != c & open_command(o) then
      if commands[o].header != commands[c].header then
        if (commands[c].header & matches(o, c)) | (!commands[c].header & matches(c, o)) then
          commands[c].partner := o;
          commands[o].partner := c;
          found := true;
        end;
      end;
    end;
  end;
end;

function present(s : stage_r) : boolean;
begin
  return !isundefined(s.command);
end;

function group_size(g : group_r) : 0 .. 2;
var n : 0 .. 2;
begin
  n := 0;
  if present(g.header) then n := n + 1; end;
  if present(g.post) then n := n + 1; end;
  return n;
end;

function reserved() : 0 .. PLACES + 8;
begin
  return queue_count + group_size(stage1) + group_size(stage2) + group_size(stage3) + group_size(stage4);
end;

function free_slot_count() : 0 .. SLOTS;
var n : 0 .. SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s] = SLOT_FREE then n := n + 1; end;
  end;
  return n;
end;

function kept_slots() : 0 .. SLOTS;
var n : 0 .. SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s] = SLOT_HELD then n := n + 1; end;
  end;
  return n;
end;

function busy() : boolean;
begin
  return group_size(stage1) + group_size(stage2) + group_size(stage3) + group_size(stage4) + queue_count > 0;
end;

function in_lists(c : command_t) : boolean;
begin
  return exists i : entry_t do
           (posted[i].valid & posted[i].command = c) | (unexpected[i].valid & unexpected[i].command = c)
         end;
end;

-- priority encoder on valid bits
procedure first_free(list : list_t; var index : entry_t; var full : boolean);
begin
  full := true;
  for i : entry_t do
    if full & !list[i].valid then
      index := i;
      full := false;
    end;
  end;
end;

-- oldest hit of a list
procedure oldest_hit(list : list_t; older : older_t; c : command_t; header : boolean;
                     var index : entry_t; var hit : boolean);
var h : array [entry_t] of boolean;
begin
  for i : entry_t do
    h[i] := false;
    if list[i].valid then
      if header then
        h[i] := matches(list[i].command, c);
      else
        h[i] := matches(c, list[i].command);
      end;
    end;
  end;
  hit := false;
  for i : entry_t do
    if h[i] & !(exists j : entry_t do j != i & h[j] & older[j][i] end) then
      if hit then
        error "two oldest hits";
      end;
      index := i;
      hit := true;
    end;
  end;
end;

procedure insert(var list : list_t; var older : older_t; i : entry_t; c : command_t);
begin
  if list[i].valid then
    error "insert into a held entry";
  end;
  for j : entry_t do
    if j != i then
      older[j][i] := list[j].valid;
      older[i][j] := false;
    end;
  end;
  list[i].valid := true;
  list[i].command := c;
end;

procedure invalidate(var list : list_t; var older : older_t; i : entry_t);
begin
  if !list[i].valid then
    error "claim of an entry that is not held";
  end;
  undefine list[i];
  list[i].valid := false;
  for j : entry_t do
    if j != i then
      older[i][j] := false;
      older[j][i] := false;
    end;
  end;
end;

-- message engine: check a result as it is written into the queue
procedure check_result(kind : kind_t; s : stage_r);
var c : command_t;
    d : command_t;
begin
  c := s.command;
  if commands[c].fate != PENDING | commands[c].seq != s.seq then
    error "result for no pending command";
  end;
  switch kind
  case HEADER_MATCH, POST_MATCH, PAIR_MATCH:
    d := s.word.descriptor;
    if commands[d].fate != PENDING then
      error "result claims an entry that is not pending";
    end;
    if commands[d].header = commands[c].header then
      error "result pairs two commands of one stream";
    end;
    if commands[d].seq != s.word.seq then
      error "entry sequence count is wrong";
    end;
    if isundefined(commands[c].partner) then
      error "match that the ideal matcher does not make";
    end;
    if commands[c].partner != d then
      error "match differs from the ideal matcher";
    end;
  case HEADER_FULL, POST_FULL:
    if !isundefined(commands[c].partner) then
      if in_lists(commands[c].partner) then
        error "command returned while its match is held";
      end;
    end;
  end;
end;

procedure retire(c : command_t);
begin
  undefine commands[c];
  commands[c].fate := DONE;
end;

procedure push_stream(s : slot_t);
begin
  if slots[s] != SLOT_FLIGHT then
    error "stream queued for a slot that no command owns";
  end;
  slots[s] := SLOT_STREAM;
  streams[stream_count] := s;
  stream_count := stream_count + 1;
end;

procedure push_queue(c : command_t; returned : boolean);
begin
  if queue_count = PLACES then
    error "result without a reserved place";
  end;
  undefine queue[queue_count];
  if returned then
    queue[queue_count] := c;
  end;
  queue_count := queue_count + 1;
end;

-- stage 4: format results into the queue, header first
procedure stage4_results(var retired : flags_t);
var h : stage_r;
    p : stage_r;
begin
  h := stage4.header;
  p := stage4.post;
  if present(h) then
    switch h.action
    case ACT_CLAIM:
      check_result(HEADER_MATCH, h);
      retired[h.command] := true;
      retired[h.word.descriptor] := true;
      push_queue(h.command, false);
      if commands[h.command].eager then
        push_stream(h.slot);
      end;
    case ACT_PAIR:
      if commands[h.command].eager then
        push_stream(h.slot);
      end;
    case ACT_RETURN:
      check_result(HEADER_FULL, h);
      push_queue(h.command, true);
      if commands[h.command].eager then
        push_stream(h.slot);
      end;
    case ACT_INSERT:
    end;
  end;
  if present(p) then
    switch p.action
    case ACT_CLAIM:
      check_result(POST_MATCH, p);
      retired[p.command] := true;
      retired[p.word.descriptor] := true;
      push_queue(p.command, false);
      if !isundefined(p.slot) then
        push_stream(p.slot);
      end;
    case ACT_PAIR:
      p.word.descriptor := h.command;
      p.word.seq := h.seq;
      check_result(PAIR_MATCH, p);
      retired[p.command] := true;
      retired[h.command] := true;
      push_queue(p.command, false);
    case ACT_RETURN:
      check_result(POST_FULL, p);
      push_queue(p.command, true);
    case ACT_INSERT:
    end;
  end;
end;

-- stage 2: search, pair check, free-entry select, claim, insert or return
procedure stage2_search(var g : group_r);
var has_header : boolean;
    has_post : boolean;
    h : command_t;
    p : command_t;
    header_hit : boolean;
    post_hit : boolean;
    header_index : entry_t;
    post_index : entry_t;
    pair : boolean;
    header_free : entry_t;
    post_free : entry_t;
    unexpected_full : boolean;
    posted_full : boolean;
    kept : 0 .. SLOTS;
    returned : boolean;
    claimed_slot : slot_t;
    slot_of_claim : boolean;
begin
  has_header := present(g.header);
  has_post := present(g.post);
  header_hit := false;
  post_hit := false;
  pair := false;
  returned := false;
  kept := kept_slots();

  -- free entries from the registered valid bits
  if FAULT_FREE_FROM_STAGE1 = 1 then
    if has_header then
      header_free := g.header.free;
      unexpected_full := g.header.full;
    end;
    if has_post then
      post_free := g.post.free;
      posted_full := g.post.full;
    end;
  else
    first_free(unexpected, header_free, unexpected_full);
    first_free(posted, post_free, posted_full);
  end;

  if has_header then
    h := g.header.command;
    oldest_hit(posted, posted_older, h, true, header_index, header_hit);
  end;
  if has_post then
    p := g.post.command;
    oldest_hit(unexpected, unexpected_older, p, false, post_index, post_hit);
  end;

  if has_header & has_post then
    if !header_hit & !post_hit & (!overflow | FAULT_PAIR_IN_OVERFLOW = 1) then
      pair := matches(p, h);
    end;
  end;

  -- header outcome
  if has_header then
    if header_hit then
      g.header.action := ACT_CLAIM;
      g.header.index := header_index;
    elsif pair then
      g.header.action := ACT_PAIR;
      cover "pair match" true;
    elsif overflow | unexpected_full | (commands[h].eager & kept = SLOTS - 1) then
      g.header.action := ACT_RETURN;
      returned := true;
      if commands[h].eager & kept = SLOTS - 1 & !overflow & !unexpected_full then
        cover "eager header returned by the slot rule" true;
      end;
    else
      g.header.action := ACT_INSERT;
      g.header.index := header_free;
    end;
  end;

  -- post outcome
  if has_post then
    if post_hit then
      g.post.action := ACT_CLAIM;
      g.post.index := post_index;
    elsif pair then
      g.post.action := ACT_PAIR;
    elsif overflow | posted_full then
      g.post.action := ACT_RETURN;
      returned := true;
      if posted_full & !overflow then
        cover "post returned by a full posted list" true;
      end;
    else
      g.post.action := ACT_INSERT;
      g.post.index := post_free;
    end;
  end;

  -- hazards of back-to-back commands
  if has_header & present(stage3.post) then
    if g.header.action = ACT_CLAIM & stage3.post.action = ACT_INSERT then
      if g.header.index = stage3.post.index then
        cover "header claims the receive inserted one cycle earlier" true;
      end;
    end;
    if g.header.action = ACT_INSERT & stage3.post.action = ACT_CLAIM then
      if g.header.index = stage3.post.index then
        cover "header takes the entry claimed one cycle earlier" true;
      end;
    end;
  end;
  if has_post & present(stage3.header) then
    if g.post.action = ACT_CLAIM & stage3.header.action = ACT_INSERT then
      if g.post.index = stage3.header.index then
        cover "post claims the message inserted one cycle earlier" true;
      end;
    end;
  end;
  if has_header & present(stage3.header) then
    if g.header.action = ACT_RETURN & stage3.header.action = ACT_INSERT & !overflow then
      cover "second of two back-to-back misses finds the list full" true;
    end;
  end;

  -- end of stage 2: invalidate and insert
  if has_header then
    if g.header.action = ACT_CLAIM then
      invalidate(posted, posted_older, g.header.index);
    elsif g.header.action = ACT_INSERT then
      insert(unexpected, unexpected_older, g.header.index, h);
      if commands[h].eager then
        if slots[g.header.slot] != SLOT_FLIGHT then
          error "inserted header does not own its slot";
        end;
        slots[g.header.slot] := SLOT_HELD;
        unexpected[g.header.index].slot := g.header.slot;
      end;
    end;
  end;
  if has_post then
    if g.post.action = ACT_CLAIM then
      slot_of_claim := !isundefined(unexpected[g.post.index].slot);
      if slot_of_claim then
        claimed_slot := unexpected[g.post.index].slot;
        if slots[claimed_slot] != SLOT_HELD then
          error "claimed message does not keep its slot";
        end;
        slots[claimed_slot] := SLOT_FLIGHT;
        g.post.slot := claimed_slot;
      end;
      invalidate(unexpected, unexpected_older, g.post.index);
    elsif g.post.action = ACT_INSERT then
      insert(posted, posted_older, g.post.index, p);
    end;
  end;

  if returned then
    if overflow then
      cover "return during overflow" true;
    end;
    overflow := true;
  end;

  -- the model keeps no stage-1 free entry beyond stage 2
  undefine g.header.free;
  undefine g.header.full;
  undefine g.post.free;
  undefine g.post.full;
end;

-- message engine: issue a new command or send a returned one again
procedure accept(c : command_t; var s : stage_r);
begin
  undefine s;
  s.command := c;
  commands[c].fate := PENDING;
  if commands[c].header then
    s.seq := header_count;
    header_count := header_count + 1;
  else
    s.seq := post_count;
    post_count := post_count + 1;
  end;
  commands[c].seq := s.seq;
end;

procedure new_header(k : key_t; eager : boolean; var s : stage_r);
var c : command_t;
begin
  c := issued;
  issued := issued + 1;
  headers_issued := headers_issued + 1;
  commands[c].header := true;
  commands[c].key := k;
  commands[c].eager := eager;
  accept(c, s);
  ideal(c);
end;

procedure new_post(k : key_t; wildcard : boolean; var s : stage_r);
var c : command_t;
begin
  c := issued;
  issued := issued + 1;
  commands[c].header := false;
  commands[c].wildcard := wildcard;
  if !wildcard then
    commands[c].key := k;
  end;
  accept(c, s);
  ideal(c);
end;

function oldest_returned() : count_t;
var n : count_t;
begin
  n := HEADERS + POSTS;
  for c : command_t do
    if n = HEADERS + POSTS & commands[c].fate = RETURNED_BEFORE_CLEAR then
      n := c;
    end;
  end;
  return n;
end;

-- stage 1 entry: result places and, for an eager header, a free slot
function can_enter(headers : 0 .. 1; posts : 0 .. 1; eager : boolean) : boolean;
begin
  return PLACES - reserved() >= headers + posts
         & (!eager | free_slot_count() > 0)
         & header_count + headers <= HEADERS + RESENDS
         & post_count + posts <= POSTS + RESENDS;
end;

-- A stream sends its commands returned before the last clear ahead of its new ones, in overflow too.
-- Commands returned since the last clear wait for the next.
function stream_waits(header : boolean) : boolean;
begin
  return exists c : command_t do
           commands[c].fate = RETURNED_BEFORE_CLEAR & commands[c].header = header
         end;
end;

function can_issue(headers : 0 .. 1; posts : 0 .. 1; eager : boolean) : boolean;
begin
  return (headers = 0 | !stream_waits(true))
         & (posts = 0 | !stream_waits(false))
         & headers_issued + headers <= HEADERS
         & issued - headers_issued + posts <= POSTS
         & can_enter(headers, posts, eager);
end;

procedure take_slot(var s : stage_r);
var found : boolean;
begin
  found := false;
  for t : slot_t do
    if !found & slots[t] = SLOT_FREE then
      slots[t] := SLOT_FLIGHT;
      s.slot := t;
      found := true;
    end;
  end;
end;

-- one clock cycle
procedure cycle(offer : offer_t; header_key : key_t; eager : boolean; post_key : key_t; wildcard : boolean;
                resend : boolean; take : boolean; release : boolean; clear_write : boolean);
var retired : flags_t;
    next1 : group_r;
    c : count_t;
    drained : boolean;
    head : command_t;
    store_write_posted : boolean;
    store_write_unexpected : boolean;
    write_index_posted : entry_t;
    write_index_unexpected : entry_t;
    word_posted : word_r;
    word_unexpected : word_r;
    busy_before : boolean;
    release_slot : slot_t;
begin
  for i : command_t do retired[i] := false; end;
  busy_before := busy();
  if resend then
    c := oldest_returned();
  end;

  -- result port
  if take then
    if !isundefined(queue[0]) then
      head := queue[0];
      commands[head].fate := RETURNED;
      mode := RECOVER;
    end;
    for i : 0 .. PLACES - 2 do
      if isundefined(queue[i + 1]) then
        undefine queue[i];
      else
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[PLACES - 1];
    queue_count := queue_count - 1;
  end;

  -- payload-out stream ends, which frees its slot for the next cycle
  if release then
    release_slot := streams[0];
    for i : 0 .. SLOTS - 2 do
      if isundefined(streams[i + 1]) then
        undefine streams[i];
      else
        streams[i] := streams[i + 1];
      end;
    end;
    undefine streams[SLOTS - 1];
    stream_count := stream_count - 1;
  end;

  -- stage 4
  stage4_results(retired);

  -- stage 3 reads with the store as it was at the start of the cycle
  store_write_posted := false;
  store_write_unexpected := false;
  if present(stage3.header) then
    if stage3.header.action = ACT_CLAIM then
      stage3.header.word := posted_store[stage3.header.index];
    elsif stage3.header.action = ACT_INSERT then
      store_write_unexpected := true;
      write_index_unexpected := stage3.header.index;
      word_unexpected.descriptor := stage3.header.command;
      word_unexpected.seq := stage3.header.seq;
    end;
  end;
  if present(stage3.post) then
    if stage3.post.action = ACT_CLAIM then
      stage3.post.word := unexpected_store[stage3.post.index];
    elsif stage3.post.action = ACT_INSERT then
      store_write_posted := true;
      write_index_posted := stage3.post.index;
      word_posted.descriptor := stage3.post.command;
      word_posted.seq := stage3.post.seq;
    end;
  end;
  if store_write_posted & present(stage3.header) then
    if stage3.header.action = ACT_CLAIM & stage3.header.index = write_index_posted then
      error "posted descriptor read and written at one address in one cycle";
    end;
  end;
  if store_write_unexpected & present(stage3.post) then
    if stage3.post.action = ACT_CLAIM & stage3.post.index = write_index_unexpected then
      error "unexpected descriptor read and written at one address in one cycle";
    end;
  end;
  if store_write_posted then
    posted_store[write_index_posted] := word_posted;
  end;
  if store_write_unexpected then
    unexpected_store[write_index_unexpected] := word_unexpected;
  end;

  -- stage 1 free-entry select of the faulty variant, from the valid bits of this cycle
  if FAULT_FREE_FROM_STAGE1 = 1 then
    if present(stage1.header) then
      first_free(unexpected, stage1.header.free, stage1.header.full);
    end;
    if present(stage1.post) then
      first_free(posted, stage1.post.free, stage1.post.full);
    end;
  end;

  -- stage 2
  stage2_search(stage2);

  -- stage 1 to stage 4 shift, new commands into stage 1
  undefine next1;
  switch offer
  case HEADER_ONLY:
    new_header(header_key, eager, next1.header);
  case POST_ONLY:
    new_post(post_key, wildcard, next1.post);
  case HEADER_AND_POST:
    new_header(header_key, eager, next1.header);
    new_post(post_key, wildcard, next1.post);
  else
  end;
  if resend then
    if commands[c].header then
      accept(c, next1.header);
    else
      accept(c, next1.post);
    end;
  end;
  if present(next1.header) then
    if commands[next1.header.command].eager then
      take_slot(next1.header);
    end;
  end;

  stage4 := stage3;
  stage3 := stage2;
  stage2 := stage1;
  stage1 := next1;

  if release then
    if slots[release_slot] != SLOT_STREAM then
      error "stream ends on a slot that is not streaming";
    end;
    slots[release_slot] := SLOT_FREE;
  end;

  -- overflow clear, refused while a command or result is in flight
  if clear_write then
    if busy_before then
      cover "clear refused" true;
    else
      overflow := false;
      mode := NORMAL;
      for i : command_t do
        if commands[i].fate = RETURNED then
          commands[i].fate := RETURNED_BEFORE_CLEAR;
        end;
      end;
    end;
  end;

  for i : command_t do
    if retired[i] then retire(i); end;
  end;
end;

ruleset take : boolean; release : boolean; clear_write : boolean do
  rule "cycle without a command"
    (!take | queue_count > 0) & (!release | stream_count > 0)
    & (!clear_write | (mode = RECOVER & issued = HEADERS + POSTS))
  ==>
  var k : key_t;
  begin
    cycle(NO_COMMAND, k, false, k, false, false, take, release, clear_write);
  end;

  ruleset k : key_t; eager : boolean do
    rule "cycle with a header"
      (!take | queue_count > 0) & (!release | stream_count > 0) & !clear_write & can_issue(1, 0, eager)
    ==>
    begin
      cycle(HEADER_ONLY, k, eager, k, false, false, take, release, clear_write);
    end;
  end;

  ruleset k : key_t; wildcard : boolean do
    rule "cycle with a post"
      (!take | queue_count > 0) & (!release | stream_count > 0) & !clear_write & can_issue(0, 1, false)
    ==>
    begin
      cycle(POST_ONLY, k, false, k, wildcard, false, take, release, clear_write);
    end;
  end;

  ruleset hk : key_t; eager : boolean; pk : key_t; wildcard : boolean do
    rule "cycle with a header and a post"
      (!take | queue_count > 0) & (!release | stream_count > 0) & !clear_write & can_issue(1, 1, eager)
    ==>
    begin
      cycle(HEADER_AND_POST, hk, eager, pk, wildcard, false, take, release, clear_write);
    end;
  end;

  rule "cycle with a returned command sent again"
    (!take | queue_count > 0) & (!release | stream_count > 0) & !clear_write
    & oldest_returned() < HEADERS + POSTS
    & can_enter(commands[oldest_returned()].header ? 1 : 0, commands[oldest_returned()].header ? 0 : 1,
                commands[oldest_returned()].header & commands[oldest_returned()].eager)
  ==>
  var k : key_t;
  begin
    cycle(NO_COMMAND, k, false, k, false, true, take, release, clear_write);
  end;
end;

startstate
begin
  undefine commands;
  for c : command_t do
    commands[c].fate := UNSENT;
  end;
  issued := 0;
  headers_issued := 0;
  mode := NORMAL;

  header_count := 0;
  post_count := 0;
  undefine posted;
  undefine unexpected;
  for i : entry_t do
    posted[i].valid := false;
    unexpected[i].valid := false;
    for j : entry_t do
      posted_older[i][j] := false;
      unexpected_older[i][j] := false;
    end;
  end;
  undefine posted_store;
  undefine unexpected_store;
  overflow := false;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  undefine stage4;
  undefine queue;
  queue_count := 0;
  for s : slot_t do
    slots[s] := SLOT_FREE;
  end;
  undefine streams;
  stream_count := 0;
end;

-- order: held entries keep the ideal order
invariant "posted list keeps arrival order"
  forall i : entry_t do forall j : entry_t do
    (i != j & posted[i].valid & posted[j].valid)
    -> (posted_older[i][j] = (posted[i].command < posted[j].command))
  end end;

invariant "unexpected list keeps arrival order"
  forall i : entry_t do forall j : entry_t do
    (i != j & unexpected[i].valid & unexpected[j].valid)
    -> (unexpected_older[i][j] = (unexpected[i].command < unexpected[j].command))
  end end;

invariant "no held receive matches a held message"
  forall i : entry_t do forall j : entry_t do
    (posted[i].valid & unexpected[j].valid)
    -> (isundefined(commands[posted[i].command].partner)
        | commands[posted[i].command].partner != unexpected[j].command)
  end end;

-- ownership
invariant "an entry is held once"
  forall i : entry_t do forall j : entry_t do
    (i != j & unexpected[i].valid & unexpected[j].valid -> unexpected[i].command != unexpected[j].command)
    & (i != j & posted[i].valid & posted[j].valid -> posted[i].command != posted[j].command)
  end end;

invariant "a kept slot belongs to one unexpected entry"
  forall s : slot_t do
    slots[s] = SLOT_HELD
    -> (exists i : entry_t do
          unexpected[i].valid & !isundefined(unexpected[i].slot) & unexpected[i].slot = s
        end)
  end;

invariant "result places are never overbooked"
  reserved() <= PLACES;

-- deadlock: from every state the pipeline can drain
liveness "traffic can drain"
  !busy() & stream_count = 0;
