-- Hunedoara-TMU message model

-- Cut down to finish within five minutes: two entries a list, two eager slots
-- (so unexpected entries keep at most one), two key values, two result places
-- and one command group between the ports and the search. A run starts from
-- empty lists and sends three headers and three posts, or starts with both
-- lists full of entries that match nothing held and sends four plain headers
-- and four posts without wildcard, a header and a post together while both
-- streams have one. The commands of a run reach the message engine one at a
-- time, at any point, overflow included. Left out: sequence counts (the
-- stage-2 model checks them), tag masks (the source wildcard stands for them),
-- payloads longer than one beat, a payload_in_last that disagrees with the
-- length, zero-length eager headers, reset, BIST and the timing of the stages.

const
  ENTRIES : 2;
  SLOTS : 2;
  KEYS : 2;
  RUN : 3;
  FULL_RUN : 4;
  HEADERS : ENTRIES + FULL_RUN;
  POSTS : ENTRIES + FULL_RUN;
  PLACES : 2;
  DEPTH : 1;
  BEATS : 1;
  OWNERS : 2;

  -- fault switches, 0 in the design
  FAULT_PAIR_IN_OVERFLOW : 0;
  FAULT_CLEAR_IN_FLIGHT : 0;
  FAULT_NO_SLOT_RULE : 0;
  FAULT_OVERFLOW_NOT_STICKY : 0;
  FAULT_STOP_AT_FIRST_RETURN : 0;
  FAULT_NEW_AHEAD_OF_RETURNS : 0;
  FAULT_CLEAR_WHEN_NOTHING_LEFT : 0;

type
  command_t : 0 .. HEADERS + POSTS - 1;
  count_t : 0 .. HEADERS + POSTS;
  entry_t : 0 .. ENTRIES - 1;
  slot_t : 0 .. SLOTS - 1;
  key_t : scalarset(KEYS);
  beat_t : 1 .. BEATS;
  written_t : 0 .. BEATS;
  class_t : enum { PLAIN, EAGER, LONG };
  kind_t : enum { HEADER_MATCH, POST_MATCH, PAIR_MATCH, HEADER_FULL, POST_FULL, HEADER_LENGTH };
  fate_t : enum { UNSENT, PENDING, RETURNED, RETURNED_BEFORE_CLEAR, DONE };
  slot_state_t : enum { SLOT_FREE, SLOT_FLIGHT, SLOT_HELD, SLOT_STREAM };
  mode_t : enum { NORMAL, RECOVER };

  -- message engine view of each command, with the ideal matcher's pairing
  command_r : record
    fate : fate_t;
    header : boolean;
    key : key_t;
    wildcard : boolean;
    class : class_t;
    beats : beat_t;
    partner : command_t;
  end;

  entry_r : record
    valid : boolean;
    command : command_t;
    slot : slot_t;
  end;

  list_t : array [entry_t] of entry_r;
  older_t : array [entry_t] of array [entry_t] of boolean;

  group_r : record
    header : command_t;
    post : command_t;
    entered : boolean;
    header_resent : boolean;
    post_resent : boolean;
    slot : slot_t;
  end;

  result_r : record
    kind : kind_t;
    command : command_t;
    descriptor : command_t;
    eager : boolean;
    slot : slot_t;
  end;

  slot_r : record
    state : slot_state_t;
    data : array [beat_t] of command_t;
    written : written_t;
  end;

  owner_r : record
    drop : boolean;
    slot : slot_t;
    beats : beat_t;
    taken : written_t;
  end;

  stream_r : record
    slot : slot_t;
    owner : command_t;
    beats : beat_t;
    read : written_t;
  end;

  due_r : record
    command : command_t;
    beats : beat_t;
    sent : written_t;
  end;

var
  -- message engine and ideal matcher
  commands : array [command_t] of command_r;
  issued : count_t;
  headers_issued : 0 .. HEADERS;
  header_arrivals : 0 .. HEADERS;
  post_arrivals : 0 .. POSTS;
  noted_headers : 0 .. HEADERS;
  noted_posts : 0 .. POSTS;
  full_start : boolean;
  mode : mode_t;
  due : array [0 .. OWNERS - 1] of due_r;
  due_count : 0 .. OWNERS;

  -- unit
  posted : list_t;
  unexpected : list_t;
  posted_older : older_t;
  unexpected_older : older_t;
  overflow : boolean;
  pipe : array [0 .. DEPTH - 1] of group_r;
  pipe_count : 0 .. DEPTH;
  results : array [0 .. PLACES - 1] of result_r;
  result_count : 0 .. PLACES;
  slots : array [slot_t] of slot_r;
  owners : array [0 .. OWNERS - 1] of owner_r;
  owner_count : 0 .. OWNERS;
  streams : array [0 .. SLOTS - 1] of stream_r;
  stream_count : 0 .. SLOTS;

-- match rule, post p against header h
function matches(p : command_t; h : command_t) : boolean;
begin
  return commands[p].wildcard | commands[p].key = commands[h].key;
end;

function searchable(h : command_t) : boolean;
begin
  return commands[h].class = PLAIN | commands[h].class = EAGER;
end;

function open_command(c : command_t) : boolean;
begin
  return c < issued & commands[c].fate != DONE & isundefined(commands[c].partner);
end;

-- ideal matcher: pair a newly issued command with the oldest open match
procedure ideal_header(h : command_t);
var found : boolean;
begin
  found := false;
  if searchable(h) then
    for p : command_t do
      if !found & p != h & open_command(p) then
        if !commands[p].header then
          if matches(p, h) then
            commands[h].partner := p;
            commands[p].partner := h;
            found := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure ideal_post(p : command_t);
var found : boolean;
begin
  found := false;
  for h : command_t do
    if !found & h != p & open_command(h) then
      if commands[h].header then
        if searchable(h) & matches(p, h) then
          commands[h].partner := p;
          commands[p].partner := h;
          found := true;
        end;
      end;
    end;
  end;
end;

function group_size(g : group_r) : 0 .. 2;
var n : 0 .. 2;
begin
  n := 0;
  if !isundefined(g.header) then n := n + 1; end;
  if !isundefined(g.post) then n := n + 1; end;
  return n;
end;

function reserved() : 0 .. PLACES + 2 * DEPTH;
var n : 0 .. PLACES + 2 * DEPTH;
begin
  n := result_count;
  for i : 0 .. DEPTH - 1 do
    if i < pipe_count then
      if pipe[i].entered then n := n + group_size(pipe[i]); end;
    end;
  end;
  return n;
end;

function free_slots() : 0 .. SLOTS;
var n : 0 .. SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = SLOT_FREE then n := n + 1; end;
  end;
  return n;
end;

function kept_slots() : 0 .. SLOTS;
var n : 0 .. SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = SLOT_HELD then n := n + 1; end;
  end;
  return n;
end;

function in_lists(c : command_t) : boolean;
begin
  return exists i : entry_t do
           (posted[i].valid & posted[i].command = c) | (unexpected[i].valid & unexpected[i].command = c)
         end;
end;

-- message engine side
procedure accept_header(c : command_t);
begin
  commands[c].fate := PENDING;
  if commands[c].class = EAGER | commands[c].class = LONG then
    due[due_count].command := c;
    due[due_count].beats := commands[c].beats;
    due[due_count].sent := 0;
    due_count := due_count + 1;
  end;
  pipe[pipe_count - 1].header := c;
end;

procedure accept_post(c : command_t);
begin
  commands[c].fate := PENDING;
  pipe[pipe_count - 1].post := c;
end;

procedure retire(c : command_t);
begin
  undefine commands[c];
  commands[c].fate := DONE;
end;

procedure new_group();
begin
  undefine pipe[pipe_count];
  pipe[pipe_count].entered := false;
  pipe[pipe_count].header_resent := false;
  pipe[pipe_count].post_resent := false;
  pipe_count := pipe_count + 1;
end;

procedure issue_header(k : key_t; class : class_t; beats : beat_t);
var c : command_t;
begin
  c := issued;
  issued := issued + 1;
  headers_issued := headers_issued + 1;
  commands[c].header := true;
  commands[c].key := k;
  commands[c].class := class;
  if class = EAGER | class = LONG then
    commands[c].beats := beats;
  end;
  accept_header(c);
  ideal_header(c);
end;

procedure issue_post(k : key_t; wildcard : boolean);
var c : command_t;
begin
  c := issued;
  issued := issued + 1;
  commands[c].header := false;
  commands[c].wildcard := wildcard;
  if !wildcard then
    commands[c].key := k;
  end;
  accept_post(c);
  ideal_post(c);
end;

function header_ready(class : class_t) : boolean;
begin
  return pipe_count < DEPTH & ((class != EAGER & class != LONG) | due_count < OWNERS);
end;

function post_ready() : boolean;
begin
  return pipe_count < DEPTH;
end;

function is_returned(c : command_t) : boolean;
begin
  return commands[c].fate = RETURNED | commands[c].fate = RETURNED_BEFORE_CLEAR;
end;

-- oldest command of a stream returned before the last clear, HEADERS + POSTS for none
function oldest_returned(header : boolean) : count_t;
var n : count_t;
begin
  n := HEADERS + POSTS;
  for c : command_t do
    if n = HEADERS + POSTS & commands[c].fate = RETURNED_BEFORE_CLEAR then
      if commands[c].header = header then
        n := c;
      end;
    end;
  end;
  return n;
end;

function returned_count(header : boolean) : count_t;
var n : count_t;
begin
  n := 0;
  for c : command_t do
    if is_returned(c) then
      if commands[c].header = header then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- new commands of a stream that have reached the message engine and wait to be sent
function waiting(header : boolean) : count_t;
begin
  if header then
    return header_arrivals - headers_issued;
  end;
  return post_arrivals - (issued - headers_issued);
end;

function noted(header : boolean) : count_t;
begin
  if header then
    return noted_headers;
  end;
  return noted_posts;
end;

-- Each stream sends, in order, its commands returned before the last clear and then its new ones. At the
-- first return since the last clear the engine notes what it holds, sends only that while overflow is set
-- and then clears, so later arrivals cannot put the clear off. Commands returned since the last clear wait
-- for the next. A new command must not go ahead of an older return, because an entry inserted since the
-- clear can match that return.
function more_in_overflow(header : boolean) : boolean;
begin
  if FAULT_STOP_AT_FIRST_RETURN = 1 then
    return false;
  end;
  if FAULT_CLEAR_WHEN_NOTHING_LEFT = 1 then
    return oldest_returned(header) < HEADERS + POSTS | waiting(header) > 0;
  end;
  if FAULT_NEW_AHEAD_OF_RETURNS = 1 then
    return noted(header) > 0 & waiting(header) > 0;
  end;
  return noted(header) > 0;
end;

function stream_may_send(header : boolean) : boolean;
begin
  return mode = NORMAL | more_in_overflow(header);
end;

function resend_due(header : boolean) : boolean;
begin
  return oldest_returned(header) < HEADERS + POSTS & stream_may_send(header)
         & (mode = NORMAL | FAULT_NEW_AHEAD_OF_RETURNS = 0);
end;

function new_allowed(header : boolean) : boolean;
begin
  return waiting(header) > 0 & stream_may_send(header)
         & (oldest_returned(header) = HEADERS + POSTS | (mode = RECOVER & FAULT_NEW_AHEAD_OF_RETURNS = 1));
end;

-- count a send against what the engine noted at the first return
procedure count_send(header : boolean);
begin
  if mode = RECOVER then
    if noted(header) = 0 then
      error "command sent in overflow past those held at the first return";
    end;
    if header then
      noted_headers := noted_headers - 1;
    else
      noted_posts := noted_posts - 1;
    end;
  end;
end;

-- headers, and as many posts, that a run sends, those held at the start included
function run_length() : count_t;
begin
  if full_start then
    return HEADERS;
  end;
  return RUN;
end;

function new_left() : boolean;
begin
  return issued < 2 * run_length();
end;

-- what the engine holds and has still to send on a stream, the returned commands ahead of the new ones
function held_to_send(header : boolean) : count_t;
var n : count_t;
begin
  n := waiting(header);
  for c : command_t do
    if commands[c].fate = RETURNED_BEFORE_CLEAR & commands[c].header = header then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the next header, resent with its own fields or new with these
function header_can_go(k : key_t; class : class_t; beats : beat_t) : boolean;
var c : command_t;
begin
  if resend_due(true) then
    c := oldest_returned(true);
    return k = commands[c].key & class = commands[c].class
           & (class = EAGER | beats = 1) & (class != EAGER | beats = commands[c].beats) & header_ready(class);
  end;
  return new_allowed(true) & (class = EAGER | beats = 1) & header_ready(class) & (!full_start | class = PLAIN);
end;

function post_can_go(k : key_t; wildcard : boolean) : boolean;
var c : command_t;
begin
  if resend_due(false) then
    c := oldest_returned(false);
    return wildcard = commands[c].wildcard & (wildcard | k = commands[c].key) & post_ready();
  end;
  return new_allowed(false) & post_ready() & (!full_start | !wildcard);
end;

-- In a run from full lists both streams send together, as at the ports, and one alone only while the
-- other has nothing to send
function header_sendable() : boolean;
begin
  return pipe_count < DEPTH & (resend_due(true) | new_allowed(true));
end;

function post_sendable() : boolean;
begin
  return pipe_count < DEPTH & (resend_due(false) | new_allowed(false));
end;

procedure send_header(k : key_t; class : class_t; beats : beat_t);
var resend : boolean;
begin
  resend := resend_due(true);
  count_send(true);
  if resend then
    accept_header(oldest_returned(true));
    pipe[pipe_count - 1].header_resent := true;
  else
    issue_header(k, class, beats);
  end;
end;

procedure send_post(k : key_t; wildcard : boolean);
var resend : boolean;
begin
  resend := resend_due(false);
  count_send(false);
  if resend then
    accept_post(oldest_returned(false));
    pipe[pipe_count - 1].post_resent := true;
  else
    issue_post(k, wildcard);
  end;
end;

-- commands that the ideal matcher pairs with nothing, which the lists must keep at the end of a run
function unpaired(header : boolean; eager_only : boolean) : count_t;
var n : count_t;
begin
  n := 0;
  for c : command_t do
    if commands[c].fate = PENDING | is_returned(c) then
      if commands[c].header = header & isundefined(commands[c].partner) then
        if !eager_only | commands[c].class = EAGER then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function leftover_exceeds_lists() : boolean;
begin
  return unpaired(true, false) > ENTRIES | unpaired(false, false) > ENTRIES | unpaired(true, true) > SLOTS - 1;
end;

-- unit side
procedure push_result(kind : kind_t; command : command_t; descriptor : command_t);
begin
  if result_count = PLACES then
    error "result without a reserved place";
  end;
  undefine results[result_count];
  results[result_count].kind := kind;
  results[result_count].command := command;
  results[result_count].descriptor := descriptor;
  results[result_count].eager := false;
  result_count := result_count + 1;
end;

-- queue the payload-out stream of the result just pushed
procedure push_stream(s : slot_t; owner : command_t);
begin
  if slots[s].state != SLOT_FLIGHT & slots[s].state != SLOT_HELD then
    error "stream queued for a slot that no header owns";
  end;
  slots[s].state := SLOT_STREAM;
  results[result_count - 1].eager := true;
  results[result_count - 1].slot := s;
  streams[stream_count].slot := s;
  streams[stream_count].owner := owner;
  streams[stream_count].beats := commands[owner].beats;
  streams[stream_count].read := 0;
  stream_count := stream_count + 1;
end;

procedure insert(var list : list_t; var older : older_t; c : command_t);
var free : entry_t;
    found : boolean;
begin
  found := false;
  for i : entry_t do
    if !found & !list[i].valid then
      free := i;
      found := true;
    end;
  end;
  if !found then
    error "insert into a full list";
  end;
  for j : entry_t do
    if j != free then
      older[j][free] := list[j].valid;
      older[free][j] := false;
    end;
  end;
  list[free].valid := true;
  list[free].command := c;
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

function list_full(list : list_t) : boolean;
begin
  return forall i : entry_t do list[i].valid end;
end;

-- commands reach the message engine at any point of the run
rule "header reaches the engine"
  header_arrivals < run_length()
==>
begin
  if mode = RECOVER then
    cover "header held back until the clear" true;
  end;
  header_arrivals := header_arrivals + 1;
end;

rule "post reaches the engine"
  post_arrivals < run_length()
==>
begin
  if mode = RECOVER then
    cover "post held back until the clear" true;
  end;
  post_arrivals := post_arrivals + 1;
end;

-- The message engine takes every result before it sends again, as it does at the ports, where a
-- result is taken in the cycle it appears. The unit then accepts no more than DEPTH groups before
-- the message engine sees a return.
ruleset k : key_t; class : class_t; beats : beat_t do
  rule "send header"
    result_count = 0 & header_can_go(k, class, beats) & (!full_start | !post_sendable())
  ==>
  begin
    new_group();
    send_header(k, class, beats);
  end;
end;

ruleset k : key_t; wildcard : boolean do
  rule "send post"
    result_count = 0 & post_can_go(k, wildcard) & (!full_start | !header_sendable())
  ==>
  begin
    new_group();
    send_post(k, wildcard);
  end;
end;

ruleset hk : key_t; class : class_t; beats : beat_t; pk : key_t; wildcard : boolean do
  rule "send header and post at one edge"
    result_count = 0 & header_can_go(hk, class, beats) & post_can_go(pk, wildcard)
  ==>
  begin
    new_group();
    send_header(hk, class, beats);
    send_post(pk, wildcard);
  end;
end;

-- stage 1: reserve result places, take a slot and an owner place
rule "enter search"
  exists i : 0 .. DEPTH - 1 do
    i < pipe_count & !pipe[i].entered & (i = 0 | pipe[i - 1].entered)
  end
==>
var g : 0 .. DEPTH - 1;
    h : command_t;
    need_slot : boolean;
    need_owner : boolean;
    s : slot_t;
    found : boolean;
begin
  for i : 0 .. DEPTH - 1 do
    if i < pipe_count then
      if !pipe[i].entered & (i = 0 | pipe[i - 1].entered) then
        g := i;
      end;
    end;
  end;
  need_slot := false;
  need_owner := false;
  if !isundefined(pipe[g].header) then
    h := pipe[g].header;
    need_slot := commands[h].class = EAGER;
    need_owner := commands[h].class = EAGER | commands[h].class = LONG;
  end;
  if PLACES - reserved() >= group_size(pipe[g])
     & (!need_slot | free_slots() > 0)
     & (!need_owner | owner_count < OWNERS) then
    pipe[g].entered := true;
    if need_owner then
      undefine owners[owner_count];
      owners[owner_count].drop := !need_slot;
      owners[owner_count].beats := commands[h].beats;
      owners[owner_count].taken := 0;
    end;
    if need_slot then
      found := false;
      for t : slot_t do
        if !found & slots[t].state = SLOT_FREE then
          s := t;
          found := true;
        end;
      end;
      slots[s].state := SLOT_FLIGHT;
      slots[s].written := 0;
      pipe[g].slot := s;
      owners[owner_count].slot := s;
    end;
    if need_owner then
      owner_count := owner_count + 1;
    end;
  end;
end;

-- stage 2: search both lists, pair check, claim, insert or return
rule "search"
  pipe_count > 0 & pipe[0].entered
==>
var h : command_t;
    p : command_t;
    has_header : boolean;
    has_post : boolean;
    header_hit : boolean;
    post_hit : boolean;
    header_entry : entry_t;
    post_entry : entry_t;
    pair : boolean;
    header_slot : slot_t;
    eager : boolean;
    claimed : command_t;
    return_header : boolean;
    return_post : boolean;
    slot_limit : boolean;
    posted_full : boolean;
begin
  has_header := !isundefined(pipe[0].header);
  has_post := !isundefined(pipe[0].post);
  header_hit := false;
  post_hit := false;
  pair := false;
  return_header := false;
  return_post := false;

  -- a claim of this cycle makes room only for the next one
  posted_full := list_full(posted);

  -- search the posted list with the header
  if has_header then
    h := pipe[0].header;
    if searchable(h) then
      for i : entry_t do
        if posted[i].valid then
          if matches(posted[i].command, h) then
            if !(exists j : entry_t do
                   j != i & posted[j].valid & posted_older[j][i] & matches(posted[j].command, h)
                 end) then
              header_entry := i;
              header_hit := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- search the unexpected list with the post
  if has_post then
    p := pipe[0].post;
    for i : entry_t do
      if unexpected[i].valid then
        if matches(p, unexpected[i].command) then
          if !(exists j : entry_t do
                 j != i & unexpected[j].valid & unexpected_older[j][i] & matches(p, unexpected[j].command)
               end) then
            post_entry := i;
            post_hit := true;
          end;
        end;
      end;
    end;
  end;

  -- pair check
  if has_header & has_post then
    if searchable(h) & !header_hit & !post_hit & (!overflow | FAULT_PAIR_IN_OVERFLOW = 1) then
      pair := matches(p, h);
    end;
  end;

  if has_header then
    if searchable(h) then
      slot_limit := commands[h].class = EAGER & kept_slots() = SLOTS - 1;
      if slot_limit & !header_hit & !pair & !overflow & !list_full(unexpected) then
        cover "eager miss at the slot limit" true;
      end;
    end;
  end;

  -- header outcome
  if has_header then
    if !searchable(h) then
      push_result(HEADER_LENGTH, h, h);
      cover "length error returned" true;
    elsif header_hit then
      claimed := posted[header_entry].command;
      push_result(HEADER_MATCH, h, claimed);
      invalidate(posted, posted_older, header_entry);
      if commands[h].class = EAGER then
        push_stream(pipe[0].slot, h);
      end;
    elsif pair then
      push_result(PAIR_MATCH, p, h);
      if commands[h].class = EAGER then
        push_stream(pipe[0].slot, h);
      end;
      cover "pair match" true;
    elsif overflow | list_full(unexpected) | (slot_limit & FAULT_NO_SLOT_RULE = 0) then
      return_header := true;
      push_result(HEADER_FULL, h, h);
      if commands[h].class = EAGER then
        push_stream(pipe[0].slot, h);
      end;
    else
      insert(unexpected, unexpected_older, h);
      if full_start & pipe[0].header_resent then
        cover "returned command held after both lists were full" true;
      end;
      if commands[h].class = EAGER then
        for i : entry_t do
          if unexpected[i].valid then
            if unexpected[i].command = h then
              unexpected[i].slot := pipe[0].slot;
            end;
          end;
        end;
        if slots[pipe[0].slot].state != SLOT_FLIGHT then
          error "inserted header does not own its slot";
        end;
        slots[pipe[0].slot].state := SLOT_HELD;
      end;
    end;
  end;

  -- post outcome
  if has_post & !pair then
    if post_hit then
      claimed := unexpected[post_entry].command;
      eager := !isundefined(unexpected[post_entry].slot);
      if eager then
        header_slot := unexpected[post_entry].slot;
      end;
      push_result(POST_MATCH, p, claimed);
      invalidate(unexpected, unexpected_older, post_entry);
      if eager then
        if slots[header_slot].state != SLOT_HELD then
          error "claimed message does not keep its slot";
        end;
        push_stream(header_slot, claimed);
      end;
    elsif overflow | posted_full then
      return_post := true;
      push_result(POST_FULL, p, p);
    else
      insert(posted, posted_older, p);
      if full_start & pipe[0].post_resent then
        cover "returned command held after both lists were full" true;
      end;
    end;
  end;

  if return_header | return_post then
    if overflow then
      cover "return during overflow" true;
    end;
    if list_full(unexpected) & return_header then
      cover "header returned by a full unexpected list" true;
    end;
    if posted_full & return_post then
      cover "post returned by a full posted list" true;
    end;
    overflow := FAULT_OVERFLOW_NOT_STICKY = 0;
  end;

  -- shift the pipe
  for i : 0 .. DEPTH - 1 do
    if i + 1 < DEPTH then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

-- result port: the message engine checks every result against the ideal matcher
rule "take result"
  result_count > 0
==>
var r : result_r;
    c : command_t;
    d : command_t;
    header_kind : boolean;
begin
  r := results[0];
  header_kind := r.kind = HEADER_MATCH | r.kind = HEADER_FULL | r.kind = HEADER_LENGTH;
  c := r.command;
  if commands[c].fate != PENDING then
    error "result for no pending command";
  end;
  if commands[c].header != header_kind then
    error "result kind of the other stream";
  end;

  switch r.kind
  case HEADER_MATCH, POST_MATCH, PAIR_MATCH:
    d := r.descriptor;
    if commands[d].fate != PENDING then
      error "result claims an entry that is not pending";
    end;
    if commands[d].header = commands[c].header then
      error "result pairs two commands of one stream";
    end;
    if isundefined(commands[c].partner) then
      error "match that the ideal matcher does not make";
    end;
    if commands[c].partner != d then
      error "match differs from the ideal matcher";
    end;
    if r.kind = HEADER_MATCH then
      if r.eager != (commands[c].class = EAGER) then
        error "eager flag of a header match is wrong";
      end;
    else
      if r.eager != (commands[d].class = EAGER) then
        error "eager flag of a post match is wrong";
      end;
    end;
    if r.kind = POST_MATCH then
      cover "post claims an unexpected message" true;
    end;
    retire(c);
    retire(d);
  case HEADER_FULL, POST_FULL:
    if r.descriptor != c then
      error "return carries another descriptor";
    end;
    if !isundefined(commands[c].partner) then
      if in_lists(commands[c].partner) then
        error "command returned while its match is held";
      end;
    end;
    commands[c].fate := RETURNED;
    if mode = NORMAL then
      mode := RECOVER;
      noted_headers := held_to_send(true);
      noted_posts := held_to_send(false);
    end;
    if list_full(posted) & list_full(unexpected) & returned_count(true) > DEPTH & returned_count(false) > DEPTH then
      cover "both lists full, more returns a stream than groups in flight" true;
    end;
  case HEADER_LENGTH:
    if searchable(c) then
      error "length error for a header of valid length";
    end;
    retire(c);
  end;

  for i : 0 .. PLACES - 2 do
    results[i] := results[i + 1];
  end;
  undefine results[PLACES - 1];
  result_count := result_count - 1;
end;

-- Software clears overflow once it has sent what it noted at the first return. The write is also tried
-- while the unit is busy, where it must be refused.
rule "write clear_overflow"
  mode = RECOVER & !more_in_overflow(true) & !more_in_overflow(false)
==>
begin
  if pipe_count > 0 | result_count > 0 then
    cover "clear written while busy" true;
  end;
  if (pipe_count = 0 & result_count = 0) | FAULT_CLEAR_IN_FLIGHT = 1 then
    overflow := false;
    mode := NORMAL;
    noted_headers := 0;
    noted_posts := 0;
    for c : command_t do
      if commands[c].fate = RETURNED then
        commands[c].fate := RETURNED_BEFORE_CLEAR;
      end;
    end;
  end;
end;

-- payload in: beats belong to the eager headers in acceptance order
rule "payload in beat"
  due_count > 0 & owner_count > 0
==>
var c : command_t;
    s : slot_t;
begin
  c := due[0].command;
  if due[0].beats != owners[0].beats | (due[0].sent = 0) != (owners[0].taken = 0) then
    error "payload owner record disagrees with the header";
  end;
  due[0].sent := due[0].sent + 1;
  if !owners[0].drop then
    s := owners[0].slot;
    if slots[s].state = SLOT_FREE then
      error "payload beat for a free slot";
    end;
    slots[s].written := slots[s].written + 1;
    slots[s].data[slots[s].written] := c;
  end;
  owners[0].taken := owners[0].taken + 1;
  if owners[0].taken = owners[0].beats then
    for i : 0 .. OWNERS - 2 do
      owners[i] := owners[i + 1];
    end;
    undefine owners[OWNERS - 1];
    owner_count := owner_count - 1;
  end;
  if due[0].sent = due[0].beats then
    for i : 0 .. OWNERS - 2 do
      due[i] := due[i + 1];
    end;
    undefine due[OWNERS - 1];
    due_count := due_count - 1;
  end;
end;

-- payload out: a beat is read once it has been written
rule "payload out beat"
  stream_count > 0 & slots[streams[0].slot].written > streams[0].read
==>
var s : slot_t;
begin
  s := streams[0].slot;
  if slots[s].state != SLOT_STREAM then
    error "stream reads a slot that is not streaming";
  end;
  streams[0].read := streams[0].read + 1;
  if slots[s].data[streams[0].read] != streams[0].owner then
    error "payload-out beat carries another header's data";
  end;
  if streams[0].read = streams[0].beats then
    undefine slots[s];
    slots[s].state := SLOT_FREE;
    for i : 0 .. SLOTS - 2 do
      streams[i] := streams[i + 1];
    end;
    undefine streams[SLOTS - 1];
    stream_count := stream_count - 1;
  end;
end;

procedure empty_unit();
begin
  undefine commands;
  for c : command_t do
    commands[c].fate := UNSENT;
  end;
  issued := 0;
  headers_issued := 0;
  header_arrivals := 0;
  post_arrivals := 0;
  noted_headers := 0;
  noted_posts := 0;
  mode := NORMAL;
  undefine due;
  due_count := 0;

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
  overflow := false;
  undefine pipe;
  pipe_count := 0;
  undefine results;
  result_count := 0;
  undefine slots;
  for s : slot_t do
    slots[s].state := SLOT_FREE;
  end;
  undefine owners;
  owner_count := 0;
  undefine streams;
  stream_count := 0;
end;

startstate "empty lists"
begin
  empty_unit();
  full_start := false;
end;

-- Receives of one key fill the posted list and plain messages of the other the unexpected list, so
-- nothing held matches. The run then sends plain headers and posts without wildcard.
ruleset receive_key : key_t do
  startstate "both lists full"
  var message_key : key_t;
  begin
    empty_unit();
    full_start := true;
    for k : key_t do
      if k != receive_key then
        message_key := k;
      end;
    end;
    for c : 0 .. ENTRIES - 1 do
      commands[c].fate := PENDING;
      commands[c].header := false;
      commands[c].wildcard := false;
      commands[c].key := receive_key;
      insert(posted, posted_older, c);
    end;
    for c : ENTRIES .. 2 * ENTRIES - 1 do
      commands[c].fate := PENDING;
      commands[c].header := true;
      commands[c].class := PLAIN;
      commands[c].key := message_key;
      insert(unexpected, unexpected_older, c);
    end;
    issued := 2 * ENTRIES;
    headers_issued := ENTRIES;
    header_arrivals := ENTRIES;
    post_arrivals := ENTRIES;
  end;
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

-- order: two held entries that the ideal matcher pairs can never meet again
invariant "no held receive matches a held message"
  forall i : entry_t do forall j : entry_t do
    (posted[i].valid & unexpected[j].valid)
    -> (isundefined(commands[posted[i].command].partner)
        | commands[posted[i].command].partner != unexpected[j].command)
  end end;

-- ownership: each command is held at most once
invariant "an entry is held once"
  forall i : entry_t do forall j : entry_t do
    (i != j & unexpected[i].valid & unexpected[j].valid -> unexpected[i].command != unexpected[j].command)
    & (i != j & posted[i].valid & posted[j].valid -> posted[i].command != posted[j].command)
  end end;

-- ownership: a slot is kept by exactly the eager entry that names it
invariant "a kept slot belongs to one unexpected entry"
  forall s : slot_t do
    slots[s].state = SLOT_HELD
    -> (exists i : entry_t do
          unexpected[i].valid & !isundefined(unexpected[i].slot) & unexpected[i].slot = s
        end)
  end;

invariant "an unexpected eager entry keeps its slot"
  forall i : entry_t do
    (unexpected[i].valid & !isundefined(unexpected[i].slot)) -> slots[unexpected[i].slot].state = SLOT_HELD
  end;

-- deadlock and livelock: from every state the unit can drain every command, result and stream, and the
-- run can end with every command sent, matched or held, and none returned, unless the ideal matcher
-- leaves more unmatched commands than the lists keep
liveness "every command settles"
  !new_left() & pipe_count = 0 & result_count = 0 & stream_count = 0 & owner_count = 0 & due_count = 0
  & (returned_count(true) = 0 & returned_count(false) = 0 | leftover_exceeds_lists());
