-- Kingpost-DTE bank pipeline, cycle by cycle

-- VARIANT 0 is the adopted pipeline. Each other value replaces one rule by a
-- naive rule, so that its check fails:
--   1 taps stay in stream mode while a post waits
--   2 as 1, and the crossbar refuses a mark that can no longer meet the bound
--   3 admission mode starts when the post is accepted, with no drain
--   4 a harvest read goes between an entry's read and write
--   5 the bank serves reserved entries ahead of older ones
--   6 taps reserve while the work count is at most 6
--   7 posts leave two edges apart
--   8 the own-page mark is looked up in lane 0 and asks like a tap beat
--   9 taps are granted in the two cycles after a post leaves
const
  VARIANT: 0;
  TAPS: 2;
  WORDS: 2;
  DEPTH: 2;
  POSTS: 2;
  TAP_MARKS: 3;
  STALLS: 1;
  OWN_WORD: 1;
  MARKS: TAP_MARKS + POSTS;
  DEADLINE: 8;
  HARVEST_GAP: 8;
  QUEUE: DEPTH + 1;
  -- An entry waits behind at most DEPTH - 1 entries and one harvest request.
  BANK_BOUND: 2 * (DEPTH + 1);
  WORK_MAX: 2 * (MARKS + WORDS);

type
  TapId: 0..TAPS-1;
  PostId: 0..POSTS-1;
  Stage: 0..2;
  Word: 0..WORDS-1;
  MarkId: 0..MARKS-1;
  TapMarkCount: 0..TAP_MARKS;
  Func: 0..1;
  Bit: 0..1;
  Slot: 0..QUEUE-1;
  Mask: array[MarkId] of boolean;

  MarkState: enum {M_NONE, M_OWN, M_LANE, M_BANK, M_SET, M_RETURNED};
  Mark: record
    state: MarkState;
    func: Func;
    word: Word;
    epoch: Bit;
    gen: Bit;
    admitted: boolean;
    reserved: boolean;
    age: 0..DEADLINE+1;
    bank_age: 0..BANK_BOUND+1;
    earlier: array[PostId] of boolean;
    due: boolean;
  end;

  ItemKind: enum {ENTRY, HARVEST};
  Item: record
    kind: ItemKind;
    word: Word;
    mask: Mask;
  end;

  LaneSlot: record
    valid: boolean;
    id: MarkId;
  end;

  Insert: record
    valid: boolean;
    word: Word;
    mask: Mask;
  end;

  TapState: enum {T_IDLE, T_VALID, T_LOOKUP, T_REQUEST, T_GRANTED};
  Tap: record
    state: TapState;
    func: Func;
    word: Word;
  end;

  PostState: enum {P_IDLE, P_PRESENTED, P_READY, P_WAIT, P_OUT, P_GONE};
  Post: record
    state: PostState;
    func: Func;
    word: Word;
    active: boolean;
    old: Bit;
    settling: boolean;
    fresh: boolean;
    nothing_ahead: boolean;
    age: 0..5;
  end;

  HarvestState: enum {H_IDLE, H_DRAIN, H_ISSUE, H_DONE};

  -- function and word of a new beat
  Beat: 0..2*WORDS-1;

  -- a tap, or with VARIANT 8 the own-page mark, asking for a reservation
  Requester: 0..TAPS;

var
  mark: array[MarkId] of Mark;
  next_mark: TapMarkCount;

  tap: array[TapId] of Tap;
  ready: array[TapId] of boolean;
  lane: array[TapId] of array[Stage] of LaneSlot;
  round_robin: TapId;
  bank_input: Insert;

  queue: array[Slot] of Item;
  queue_count: 0..QUEUE;
  writing: boolean;
  read_data: Mask;
  clear_pending: boolean;
  clear_word: Word;
  bitmap: array[Word] of Mask;

  work: 0..WORK_MAX;
  res_ok: boolean;
  pulse: boolean;

  epoch: array[Func] of Bit;
  gen: Bit;
  report_epoch: array[Func] of array[Bit] of boolean;
  report_gen: array[Bit] of boolean;

  post: array[PostId] of Post;
  own: array[Stage] of LaneSlot;
  own_lookup: 0..2;
  departed: boolean;
  departed_func: Func;
  sink_hold: boolean;
  refused: boolean;
  stalls: 0..STALLS;
  since_accept: 0..2;
  drained: boolean;

  harvest: HarvestState;
  harvest_wait: 0..1;
  harvest_next: 0..WORDS;
  harvest_gap: 0..HARVEST_GAP-1;
  harvest_request: Insert;
  harvest_reads: 0..WORDS;

-- Queue helpers

function entry_count(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: Slot do
    if i < queue_count then
      if queue[i].kind = ENTRY then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure remove_item(i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j+1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_item(kind: ItemKind; w: Word; m: Mask);
begin
  if queue_count = QUEUE then error "bank queue overflow"; endif;
  queue[queue_count].kind := kind;
  queue[queue_count].word := w;
  if kind = ENTRY then
    queue[queue_count].mask := m;
  endif;
  queue_count := queue_count + 1;
end;

-- Move the oldest reserved entry to the head
procedure promote_reserved();
var
  found: boolean;
  pick: Slot;
  held: Item;
begin
  found := false;
  for i: Slot do
    if !found & i < queue_count then
      if queue[i].kind = ENTRY then
        if exists id: MarkId do queue[i].mask[id] & mark[id].reserved endexists then
          found := true;
          pick := i;
        endif;
      endif;
    endif;
  endfor;
  if found then
    held := queue[pick];
    for j := QUEUE-1 to 1 by -1 do
      if j <= pick then queue[j] := queue[j-1]; endif;
    endfor;
    queue[0] := held;
  endif;
end;

function mask_reserved(m: Mask): boolean;
begin
  return exists id: MarkId do m[id] & mark[id].reserved endexists;
end;

function mask_bounded(m: Mask): boolean;
begin
  return exists id: MarkId do m[id] & mark[id].reserved & mark[id].admitted endexists;
end;

procedure clear_mask(var m: Mask);
begin
  for id: MarkId do m[id] := false; endfor;
end;

procedure or_mask(var m: Mask; other: Mask);
begin
  for id: MarkId do
    if other[id] then m[id] := true; endif;
  endfor;
end;

-- Port cycles of work that stand ahead of a new insert, from the next cycle
function port_work(): 0..16;
var n: 0..16;
begin
  n := 0;
  for i: Slot do
    if i < queue_count then
      if i = 0 & writing then n := n + 1; else n := n + 2; endif;
    endif;
  endfor;
  if clear_pending then n := n + 1; endif;
  if bank_input.valid then n := n + 2; endif;
  for t: TapId do
    for s: Stage do
      if lane[t][s].valid then n := n + 2; endif;
    endfor;
  endfor;
  return n;
end;

function work_limit(): 0..6;
begin
  if VARIANT = 6 then return 6; endif;
  return 3;
end;

-- Mark events

function in_flight(id: MarkId): boolean;
begin
  return mark[id].state = M_OWN | mark[id].state = M_LANE | mark[id].state = M_BANK;
end;

procedure commit(id: MarkId);
begin
  if mark[id].admitted & mark[id].age > DEADLINE then
    error "admitted mark written later than 8 cycles after acceptance";
  endif;
  if mark[id].bank_age > BANK_BOUND then
    error "bank entry waited longer than its place in order allows";
  endif;
  mark[id].state := M_SET;
  undefine mark[id].func;
  undefine mark[id].epoch;
  undefine mark[id].gen;
  undefine mark[id].age;
  undefine mark[id].bank_age;
  mark[id].admitted := false;
  mark[id].reserved := false;
  for p: PostId do mark[id].earlier[p] := false; endfor;
end;

procedure commit_mask(m: Mask);
begin
  for id: MarkId do
    if m[id] & mark[id].state = M_BANK then commit(id); endif;
  endfor;
end;

procedure return_mask(m: Mask);
begin
  for id: MarkId do
    if m[id] & mark[id].state != M_RETURNED then
      if mark[id].state = M_BANK then commit(id); endif;
      mark[id].state := M_RETURNED;
      mark[id].due := false;
    endif;
  endfor;
end;

procedure enter_bank(m: Mask);
begin
  for id: MarkId do
    if m[id] then
      mark[id].state := M_BANK;
      mark[id].bank_age := 0;
    endif;
  endfor;
end;

-- Posts

function post_waits(): boolean;
begin
  return exists p: PostId do post[p].state = P_WAIT | post[p].state = P_OUT endexists;
end;

function post_pending(): boolean;
begin
  return exists p: PostId do
    post[p].state != P_IDLE & post[p].state != P_GONE
  endexists;
end;

function own_pending(): boolean;
begin
  return exists s: Stage do own[s].valid endexists;
end;

function admission_mode(): boolean;
begin
  if VARIANT = 1 | VARIANT = 2 then return false; endif;
  if VARIANT = 3 then return post_waits(); endif;
  return post_pending() | own_pending();
end;

-- A post accepted at this edge becomes active at once unless an earlier post
-- of its function waits unsent.
function starts_active(p: PostId): boolean;
begin
  return !exists q: PostId do
    q != p & post[q].state = P_WAIT & post[q].func = post[p].func
  endexists;
end;

procedure activate(p: PostId);
var f: Func;
begin
  f := post[p].func;
  post[p].active := true;
  post[p].old := epoch[f];
  epoch[f] := 1 - epoch[f];
  post[p].settling := true;
end;

function lanes_empty(): boolean;
begin
  return !bank_input.valid
    & forall t: TapId do forall s: Stage do !lane[t][s].valid endforall endforall;
end;

procedure clear_post(p: PostId);
begin
  undefine post[p];
  post[p].state := P_IDLE;
end;

procedure reset_state();
begin
  for id: MarkId do
    undefine mark[id];
    mark[id].state := M_NONE;
  endfor;
  next_mark := 0;
  for t: TapId do
    undefine tap[t];
    tap[t].state := T_IDLE;
    ready[t] := true;
    for s: Stage do
      undefine lane[t][s];
      lane[t][s].valid := false;
    endfor;
  endfor;
  round_robin := 0;
  undefine bank_input;
  bank_input.valid := false;
  undefine queue;
  queue_count := 0;
  writing := false;
  undefine read_data;
  clear_pending := false;
  undefine clear_word;
  for w: Word do clear_mask(bitmap[w]); endfor;
  work := 0;
  res_ok := true;
  pulse := false;
  for f: Func do
    epoch[f] := 0;
    for b: Bit do report_epoch[f][b] := false; endfor;
  endfor;
  gen := 0;
  for b: Bit do report_gen[b] := false; endfor;
  for p: PostId do clear_post(p); endfor;
  for s: Stage do
    undefine own[s];
    own[s].valid := false;
  endfor;
  undefine own_lookup;
  departed := false;
  undefine departed_func;
  sink_hold := false;
  refused := false;
  stalls := 0;
  since_accept := 2;
  drained := false;
  harvest := H_IDLE;
  undefine harvest_wait;
  undefine harvest_next;
  undefine harvest_gap;
  undefine harvest_request;
  harvest_request.valid := false;
  undefine harvest_reads;
end;

startstate
begin
  reset_state();
end;

function asks(g: Requester): boolean;
begin
  if g = TAPS then
    return VARIANT = 8 & own[1].valid & own_lookup = 2;
  endif;
  return tap[g].state = T_REQUEST;
end;

-- One clock edge

ruleset grant: Requester do
rule "clock edge"
  asks(grant) | grant = 0 & forall g: Requester do !asks(g) endforall
==>
var
  admission: boolean;
  granted: boolean;
  own_taken: boolean;
  new_epoch: array[Func] of array[Bit] of boolean;
  new_gen: array[Bit] of boolean;
  head_word: Word;
  taken: Mask;
  found: boolean;
  pick: Slot;
  winner: TapId;
  first_stage: Stage;
  harvest_arrives: boolean;
  insert_reserved: boolean;
  insert_new: boolean;
  new_work: 0..2;
  was_departed: boolean;
  out_busy: boolean;
  was_waiting: array[PostId] of boolean;
  post_ready: array[PostId] of boolean;
  sender: PostId;
  send: boolean;
  hold_send: boolean;
  own_id: MarkId;
  other_waits: boolean;
  waited_accept: 0..2;
  was_drained: boolean;
begin
  admission := admission_mode();
  was_drained := drained;

  -- reservations registered at this edge, from the flags of the last edge
  own_taken := false;
  granted := false;
  if VARIANT = 8 then
    if asks(grant) & res_ok & !pulse then
      if grant = TAPS then own_taken := true; else granted := drained; endif;
    endif;
  else
    own_taken := own[1].valid;
    if grant < TAPS then
      granted := asks(grant) & drained & res_ok & !pulse
        & (VARIANT = 9 | (!departed & !own[1].valid));
    endif;
  endif;

  -- sample the reports of this cycle
  for f: Func do
    for b: Bit do new_epoch[f][b] := false; endfor;
  endfor;
  for b: Bit do new_gen[b] := false; endfor;
  for id: MarkId do
    if in_flight(id) then
      new_gen[mark[id].gen] := true;
      new_epoch[mark[id].func][mark[id].epoch] := true;
    endif;
  endfor;

  -- age the marks in flight
  for id: MarkId do
    if in_flight(id) & mark[id].admitted then
      if mark[id].age <= DEADLINE then mark[id].age := mark[id].age + 1; endif;
    endif;
    if mark[id].state = M_BANK then
      if mark[id].bank_age <= BANK_BOUND then mark[id].bank_age := mark[id].bank_age + 1; endif;
    endif;
  endfor;

  harvest_arrives := harvest_request.valid;
  insert_reserved := bank_input.valid & mask_reserved(bank_input.mask);
  insert_new := false;

  -- bank port: write or clear the head, or read the next item
  if writing & VARIANT = 4 & queue[0].kind = ENTRY & !clear_pending
     & exists i: Slot do i > 0 & i < queue_count & queue[i].kind = HARVEST endexists then
    for i: Slot do
      if !clear_pending & i > 0 & i < queue_count then
        if queue[i].kind = HARVEST then
          return_mask(bitmap[queue[i].word]);
          clear_pending := true;
          clear_word := queue[i].word;
          harvest_reads := harvest_reads + 1;
          remove_item(i);
        endif;
      endif;
    endfor;
  elsif writing then
    head_word := queue[0].word;
    if queue[0].kind = ENTRY then
      if bank_input.valid & bank_input.word = head_word then
        enter_bank(bank_input.mask);
        or_mask(queue[0].mask, bank_input.mask);
        undefine bank_input;
        bank_input.valid := false;
      endif;
      bitmap[head_word] := read_data;
      or_mask(bitmap[head_word], queue[0].mask);
      commit_mask(queue[0].mask);
    else
      clear_mask(bitmap[head_word]);
    endif;
    remove_item(0);
    writing := false;
    undefine read_data;
  elsif clear_pending then
    clear_mask(bitmap[clear_word]);
    clear_pending := false;
    undefine clear_word;
  else
    -- bypass a new insert, then a harvest request, into an empty queue
    if queue_count = 0 & bank_input.valid then
      enter_bank(bank_input.mask);
      push_item(ENTRY, bank_input.word, bank_input.mask);
      insert_new := true;
      undefine bank_input;
      bank_input.valid := false;
    endif;
    if queue_count = 0 & harvest_request.valid then
      clear_mask(taken);
      push_item(HARVEST, harvest_request.word, taken);
      undefine harvest_request;
      harvest_request.valid := false;
    endif;

    if VARIANT = 5 then promote_reserved(); endif;

    if queue_count > 0 then
      head_word := queue[0].word;
      if queue[0].kind = ENTRY then
        read_data := bitmap[head_word];
      else
        -- take the masks of later entries of this word and cancel them
        taken := bitmap[head_word];
        if VARIANT != 4 then
          for k := QUEUE-1 to 1 by -1 do
            if k < queue_count then
              if queue[k].kind = ENTRY & queue[k].word = head_word then
                or_mask(taken, queue[k].mask);
                remove_item(k);
              endif;
            endif;
          endfor;
        endif;
        return_mask(taken);
        harvest_reads := harvest_reads + 1;
      endif;
      writing := true;
    endif;
  endif;

  -- bank input: merge, allocate or stall
  if bank_input.valid then
    found := false;
    for i: Slot do
      if !found & i < queue_count then
        if queue[i].kind = ENTRY & queue[i].word = bank_input.word then
          found := true;
          pick := i;
        endif;
      endif;
    endfor;
    if found then
      enter_bank(bank_input.mask);
      or_mask(queue[pick].mask, bank_input.mask);
      undefine bank_input;
      bank_input.valid := false;
    elsif entry_count() < DEPTH then
      enter_bank(bank_input.mask);
      push_item(ENTRY, bank_input.word, bank_input.mask);
      insert_new := true;
      undefine bank_input;
      bank_input.valid := false;
    elsif mask_bounded(bank_input.mask) then
      error "reserved insert found no buffer place";
    endif;
  endif;

  -- harvest request enters behind the insert
  if harvest_request.valid then
    clear_mask(taken);
    push_item(HARVEST, harvest_request.word, taken);
    undefine harvest_request;
    harvest_request.valid := false;
  endif;

  -- work count: two cycles for every new entry or harvest request and for
  -- the reservation seen in this cycle, one cycle of port time less
  new_work := 0;
  if harvest_arrives then new_work := new_work + 1; endif;
  if insert_new & !insert_reserved then new_work := new_work + 1; endif;
  if new_work = 0 then
    if work > 0 then work := work - 1; endif;
  else
    work := work + 2 * new_work - 1;
  endif;
  if pulse then
    if work = 0 then work := 1; endif;
    if work + 2 > WORK_MAX then error "work count overflow"; endif;
    work := work + 2;
  endif;
  res_ok := work <= work_limit();
  pulse := granted | own_taken;

  -- crossbar: a reserved insert wins, else one winner by round robin, and
  -- same-word lanes merge with it
  if !bank_input.valid then
    found := false;
    for k: TapId do
      if !found & lane[k][2].valid then
        if mark[lane[k][2].id].reserved then
          found := true;
          winner := k;
        endif;
      endif;
    endfor;
    if !found then
      for k: TapId do
        if !found then
          winner := (round_robin + k) % TAPS;
          if lane[winner][2].valid then
            found := true;
            if VARIANT = 2 & mark[lane[winner][2].id].admitted then
              if mark[lane[winner][2].id].age + port_work() + 2 > DEADLINE then
                found := false;
              endif;
            endif;
          endif;
        endif;
      endfor;
      if found then round_robin := (winner + 1) % TAPS; endif;
    endif;
    if found then
      bank_input.valid := true;
      bank_input.word := mark[lane[winner][2].id].word;
      clear_mask(bank_input.mask);
      for t: TapId do
        if lane[t][2].valid then
          if mark[lane[t][2].id].word = bank_input.word
             & !(VARIANT = 2 & t != winner & mark[lane[t][2].id].admitted
                 & mark[lane[t][2].id].age + port_work() + 2 > DEADLINE) then
            bank_input.mask[lane[t][2].id] := true;
            undefine lane[t][2];
            lane[t][2].valid := false;
          endif;
        endif;
      endfor;
    endif;
  endif;
  for t: TapId do
    if lane[t][2].valid & mark[lane[t][2].id].reserved & mark[lane[t][2].id].admitted then
      error "admitted mark stalled at the crossbar";
    endif;
  endfor;

  -- own-page marks: into lane 0's head register two edges after the
  -- reservation, then one stage a cycle
  if own[2].valid then
    if lane[0][2].valid then
      error "own-page mark found lane 0 busy";
    endif;
    lane[0][2] := own[2];
    mark[own[2].id].state := M_LANE;
    undefine own[2];
    own[2].valid := false;
  endif;
  if own_taken then
    own[2] := own[1];
    undefine own[1];
    own[1].valid := false;
    undefine own_lookup;
  elsif VARIANT = 8 & own[1].valid then
    if own_lookup < 2 then own_lookup := own_lookup + 1; endif;
  endif;
  if own[0].valid & !own[1].valid then
    own[1] := own[0];
    undefine own[0];
    own[0].valid := false;
    if VARIANT = 8 then own_lookup := 0; endif;
  endif;

  -- lanes advance
  for t: TapId do
    if !lane[t][2].valid & lane[t][1].valid then
      lane[t][2] := lane[t][1];
      undefine lane[t][1];
      lane[t][1].valid := false;
    endif;
    if !lane[t][1].valid & lane[t][0].valid then
      lane[t][1] := lane[t][0];
      undefine lane[t][0];
      lane[t][0].valid := false;
    endif;
  endfor;

  -- taps: accept a held beat when its ready is high
  for t: TapId do
    -- A granted beat goes from its held lookup straight to the crossbar
    -- stage, two cycles ahead of a stream beat.
    if tap[t].state = T_GRANTED then first_stage := 2; else first_stage := 0; endif;
    if (tap[t].state = T_GRANTED | (ready[t] & tap[t].state != T_IDLE))
       & !lane[t][first_stage].valid then
      mark[next_mark].state := M_LANE;
      mark[next_mark].func := tap[t].func;
      mark[next_mark].word := tap[t].word;
      mark[next_mark].epoch := epoch[tap[t].func];
      mark[next_mark].gen := gen;
      mark[next_mark].admitted := post_waits()
        | exists p: PostId do post[p].state = P_READY endexists;
      mark[next_mark].reserved := tap[t].state = T_GRANTED;
      if mark[next_mark].admitted then mark[next_mark].age := 0; endif;
      for p: PostId do mark[next_mark].earlier[p] := false; endfor;
      mark[next_mark].due := false;
      lane[t][first_stage].valid := true;
      lane[t][first_stage].id := next_mark;
      next_mark := next_mark + 1;
      undefine tap[t];
      tap[t].state := T_IDLE;
    elsif tap[t].state = T_GRANTED then
      error "granted beat found its lane busy";
    endif;
  endfor;

  -- admission: look up held beats, then reserve one bank slot a cycle
  if admission & lanes_empty() then drained := true; endif;
  if !admission then drained := false; endif;
  if granted then tap[grant].state := T_GRANTED; endif;
  for t: TapId do
    if tap[t].state = T_LOOKUP then
      tap[t].state := T_REQUEST;
    elsif tap[t].state = T_VALID & admission then
      tap[t].state := T_LOOKUP;
    elsif (tap[t].state = T_LOOKUP | tap[t].state = T_REQUEST) & !admission then
      tap[t].state := T_VALID;
    endif;
  endfor;

  -- ring posts: which are ready to be sent from the report of this cycle
  was_departed := departed;
  out_busy := exists p: PostId do post[p].state = P_OUT endexists;
  for p: PostId do
    was_waiting[p] := post[p].state = P_WAIT;
    post_ready[p] := post[p].state = P_WAIT;
    if post_ready[p] then
      post_ready[p] := post[p].active & !post[p].settling
        & !report_epoch[post[p].func][post[p].old];
    endif;

    -- The report of this cycle does not show the own-page mark of a post
    -- that left at the last edge, so the next post of its function waits.
    if post_ready[p] & departed then
      if departed_func = post[p].func then post_ready[p] := false; endif;
    endif;
  endfor;

  -- No post is sent at the edge that accepts a post with nothing of its
  -- function ahead of it, nor at the next, so that post finds the output
  -- register empty when its first report comes.
  hold_send := exists p: PostId do
    (post[p].state = P_READY & starts_active(p))
    | (post[p].state = P_WAIT & post[p].fresh)
  endexists;

  -- waiting posts count their cycles
  for p: PostId do
    if post[p].state = P_WAIT then
      if post[p].settling then
        post[p].settling := false;
        post[p].fresh := false;
      endif;
      if post[p].nothing_ahead then
        if post[p].age < 5 then post[p].age := post[p].age + 1; endif;
      endif;
    endif;
  endfor;

  -- A post becomes active at the edge after the earlier post of its function
  -- is loaded into the output register, since that one waits for nothing
  -- more.
  for q: PostId do
    if post[q].state = P_WAIT & !post[q].active
       & exists p: PostId do post[p].state = P_OUT & post[p].func = post[q].func endexists then
      activate(q);
    endif;
  endfor;

  -- the post in the output register leaves unless the sink holds it
  departed := false;
  undefine departed_func;
  for p: PostId do
    if post[p].state = P_OUT & !sink_hold then
      for id: MarkId do
        if mark[id].state != M_NONE then
          if mark[id].earlier[p] & in_flight(id) then
            error "post left with an earlier mark pending";
          endif;
        endif;
      endfor;
      for q: PostId do
        if q < p & post[q].state != P_GONE & post[q].func = post[p].func then
          error "posts of one function left out of order";
        endif;
      endfor;
      if post[p].nothing_ahead & stalls = 0 then
        if post[p].age >= 4 then
          error "post with nothing pending took more than 4 cycles";
        endif;
      endif;

      for id: MarkId do
        if mark[id].state != M_NONE then mark[id].earlier[p] := false; endif;
      endfor;
      departed := true;
      departed_func := post[p].func;

      -- Issue the own-page mark. Without admission mode lane 0 has no free
      -- head register for it, so variants 1 and 2 leave it out.
      if VARIANT != 1 & VARIANT != 2 then
        own_id := TAP_MARKS + p;
        if own[0].valid then error "own-page marks collided in the ring path"; endif;
        other_waits := exists q: PostId do
          q != p & (post[q].state = P_WAIT | post[q].state = P_READY)
        endexists;
        mark[own_id].state := M_OWN;
        mark[own_id].func := post[p].func;
        mark[own_id].word := post[p].word;
        mark[own_id].epoch := 1 - post[p].old;
        mark[own_id].gen := gen;
        mark[own_id].admitted := other_waits;
        mark[own_id].reserved := true;
        if other_waits then mark[own_id].age := 0; endif;
        for q: PostId do
          mark[own_id].earlier[q] := q != p & post[q].state = P_WAIT
            & post[q].func = post[p].func;
        endfor;
        mark[own_id].due := false;
        own[0].valid := true;
        own[0].id := own_id;
      endif;
      undefine post[p];
      post[p].state := P_GONE;
    endif;
  endfor;

  -- send the youngest ready post into the empty output register
  send := false;
  for p: PostId do
    if post_ready[p] then
      send := true;
      sender := p;
    endif;
  endfor;
  if send & !out_busy & !hold_send & !(was_departed & VARIANT != 7) then
    post[sender].state := P_OUT;
  endif;

  -- accept the post whose ring_in_ready was raised
  waited_accept := since_accept;
  if since_accept < 2 then since_accept := since_accept + 1; endif;
  for p: PostId do
    if post[p].state = P_READY then
      post[p].state := P_WAIT;
      since_accept := 0;
      post[p].nothing_ahead := !exists id: MarkId do
        in_flight(id) & mark[id].func = post[p].func
      endexists;
      for id: MarkId do
        if in_flight(id) & mark[id].func = post[p].func then
          mark[id].earlier[p] := true;
        endif;
      endfor;
      if !exists q: PostId do
           q != p & was_waiting[q] & post[q].func = post[p].func
         endexists then
        activate(p);
        post[p].fresh := true;
      else
        post[p].active := false;
        post[p].fresh := false;
        post[p].settling := false;
        post[p].nothing_ahead := false;
      endif;
      if post[p].nothing_ahead then post[p].age := 0; endif;
    endif;
  endfor;

  -- Raise ring_in_ready once the front end has drained, four edges after
  -- the last acceptance, and while no post is ready to be sent unless the
  -- sink refused the last post offered.
  for p: PostId do
    if post[p].state = P_PRESENTED & waited_accept = 2
       & (refused | !exists q: PostId do post_ready[q] endexists) then
      if (VARIANT >= 1 & VARIANT <= 3) | was_drained then
        post[p].state := P_READY;
      endif;
    endif;
  endfor;

  -- harvest: flip, drain, then one request per word of this bank
  switch harvest
  case H_DRAIN:
    if harvest_wait > 0 then
      harvest_wait := harvest_wait - 1;
    elsif !report_gen[1 - gen] then
      harvest := H_ISSUE;
      harvest_next := 0;
      harvest_gap := 0;
      harvest_reads := 0;
    endif;
  case H_ISSUE:
    if harvest_next < WORDS then
      if harvest_gap = 0 then
        harvest_request.valid := true;
        harvest_request.word := harvest_next;
        harvest_next := harvest_next + 1;
        harvest_gap := HARVEST_GAP - 1;
        if harvest_next = WORDS then undefine harvest_gap; endif;
      else
        harvest_gap := harvest_gap - 1;
      endif;
    elsif harvest_reads = WORDS then
      for id: MarkId do
        if mark[id].state != M_NONE then
          if mark[id].due then
            error "mark accepted before the harvest start was not returned";
          endif;
        endif;
      endfor;
      harvest := H_DONE;
      undefine harvest_wait;
      undefine harvest_next;
      undefine harvest_gap;
      undefine harvest_reads;
    endif;
  else
  endswitch;

  -- ready registers for the next edge
  for t: TapId do
    ready[t] := !admission & !(lane[t][0].valid & lane[t][1].valid);
  endfor;

  refused := out_busy & sink_hold;
  sink_hold := false;
  report_epoch := new_epoch;
  report_gen := new_gen;
end;
end;

-- Beats, posts and harvest starts

-- Arrivals are rules of their own between edges, so that the edge rule is
-- not run for every combination of them. A tap can take a new beat right
-- after its handshake.
ruleset t: TapId; beat: Beat do
rule "new beat"
  tap[t].state = T_IDLE
  & next_mark + 1
    + (exists other: TapId do other != t & tap[other].state != T_IDLE endexists ? 1 : 0)
    <= TAP_MARKS
==>
begin
  tap[t].state := T_VALID;
  tap[t].func := beat / WORDS;
  tap[t].word := beat % WORDS;
end;
end;

-- Post 0 is of function 0, since the functions are alike, and post 1 is
-- presented while post 0 waits. Every own page is in word OWN_WORD.
ruleset p: PostId; f: Func do
rule "post presented"
  post[p].state = P_IDLE
  & (p = 0 -> f = 0)
  & (p > 0 -> post[0].state = P_WAIT | post[0].state = P_OUT)
==>
begin
  post[p].state := P_PRESENTED;
  post[p].func := f;
  post[p].word := OWN_WORD;
end;
end;

rule "ring_out held"
  !sink_hold & stalls < STALLS
  & exists p: PostId do post[p].state = P_OUT endexists
==>
begin
  sink_hold := true;
  stalls := stalls + 1;
end;

rule "harvest started"
  harvest = H_IDLE
==>
begin
  harvest := H_DRAIN;
  gen := 1 - gen;
  harvest_wait := 1;
  for id: MarkId do
    if in_flight(id) | mark[id].state = M_SET then
      mark[id].due := true;
    endif;
  endfor;
end;

-- Start over once the marks are used up and everything has settled, so that
-- the deadlock check does not stop at the end of a finished run.
rule "run finished"
  next_mark = TAP_MARKS
  & forall id: MarkId do
      mark[id].state = M_SET | mark[id].state = M_RETURNED
      | (id >= TAP_MARKS & mark[id].state = M_NONE)
    endforall
  & forall p: PostId do post[p].state = P_IDLE | post[p].state = P_GONE endforall
  & !own_pending()
  & (harvest = H_IDLE | harvest = H_DONE)
  & queue_count = 0 & !clear_pending
  & work = 0 & !pulse
==>
begin
  reset_state();
end;

-- Checks

invariant "no mark lost"
  forall id: MarkId do
    mark[id].state = M_SET -> bitmap[mark[id].word][id]
  endforall;
