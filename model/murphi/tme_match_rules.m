-- Joist-TME matching rules with requests in flight, checked against the sequential reference

const
  REQUESTS: 6;
  CAPACITY: 2;
  WINDOW: 3;
  TAGS: 2;
  CONTEXTS: 1;
  ARMS: 1;
  CPL_SLOTS: 3;
  -- Seeded faults for the check of the checker (0 is the design):
  -- 1 an in-flight request is taken without knowing that it was stored,
  -- 2 the taken bit is ignored, 3 an in-flight request with injected parity
  -- is compared like a good one.
  BUG: 0;

type
  Req: 0..REQUESTS-1;
  Id: 0..REQUESTS;
  Kind: enum { HEADER, POST };
  Phase: enum { WAITING, ARRIVED, COMPARED, RESOLVED };
  Owner: enum { NOWHERE, FLIGHT, IN_PRQ, IN_UMQ, DONE };
  CplKind: enum { RECEIVE_MATCHED, UNEXPECTED_MATCHED, OVERFLOW, PARITY };

  Key: record
    context: 0..CONTEXTS-1;
    tag: 0..TAGS-1;
    wild: boolean;
  end;

  Entry: record
    id: Req;
    bad: boolean;
  end;

  List: record
    count: 0..CAPACITY;
    entry: array [0..CAPACITY-1] of Entry;
    armed: boolean;
  end;

  -- Descriptors are the ids of the requests that own them (REQUESTS is none)
  Cpl: record
    kind: CplKind;
    umq_side: boolean;
    receive: Id;
    message: Id;
  end;

  Queue: record
    count: 0..CPL_SLOTS;
    item: array [0..CPL_SLOTS-1] of Cpl;
  end;

var
  issued: 0..REQUESTS;
  resolved: 0..REQUESTS;
  arms: 0..ARMS;
  kind: array [Req] of Kind;
  key: array [Req] of Key;
  phase: array [Req] of Phase;
  owner: array [Req] of Owner;
  stored: array [Req] of boolean;
  taken: array [Req] of boolean;
  snap: array [Req] of array [Req] of boolean;
  flight: array [Req] of array [Req] of boolean;
  hit: array [Req] of array [Req] of boolean;
  prq: List;
  umq: List;
  channel: Queue;
  ghost_prq: List;
  ghost_umq: List;
  expected: Queue;

-- Key compare, the post's wildcard applies
function Match(a: Req; b: Req): boolean;
var receive: Req; message: Req;
begin
  if kind[a] = POST then receive := a; message := b;
  else receive := b; message := a;
  endif;
  return key[receive].context = key[message].context
         & (key[receive].wild | key[receive].tag = key[message].tag);
end;

procedure Push(var queue: Queue; kind_: CplKind; umq_side: boolean; receive: Id; message: Id);
begin
  if queue.count = CPL_SLOTS then
    error "completion queue overrun";
  endif;
  queue.item[queue.count].kind := kind_;
  queue.item[queue.count].umq_side := umq_side;
  queue.item[queue.count].receive := receive;
  queue.item[queue.count].message := message;
  queue.count := queue.count + 1;
end;

procedure PopQueue(var queue: Queue);
begin
  for p: 0..CPL_SLOTS-2 do
    if p + 1 < queue.count then
      queue.item[p] := queue.item[p + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure RemoveAt(var list: List; position: 0..CAPACITY-1);
begin
  for p: 0..CAPACITY-2 do
    if p >= position & p + 1 < list.count then
      list.entry[p] := list.entry[p + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

function Position(list: List; id: Req): Id;
begin
  for p: 0..CAPACITY-1 do
    if p < list.count then
      if list.entry[p].id = id then
        return p;
      endif;
    endif;
  endfor;
  return REQUESTS;
end;

procedure Append(var list: List; id: Req);
begin
  list.entry[list.count].id := id;
  list.entry[list.count].bad := list.armed;
  list.armed := false;
  list.count := list.count + 1;
end;

-- Completion for request i that removes entry j
procedure PushMatch(var queue: Queue; i: Req; j: Req);
begin
  if kind[i] = HEADER then
    Push(queue, RECEIVE_MATCHED, false, j, i);
  else
    Push(queue, UNEXPECTED_MATCHED, false, i, j);
  endif;
end;

procedure PushParity(var queue: Queue; j: Req);
begin
  if kind[j] = POST then
    Push(queue, PARITY, false, j, REQUESTS);
  else
    Push(queue, PARITY, true, REQUESTS, j);
  endif;
end;

procedure PushOverflow(var queue: Queue; i: Req);
begin
  if kind[i] = POST then
    Push(queue, OVERFLOW, false, i, REQUESTS);
  else
    Push(queue, OVERFLOW, true, REQUESTS, i);
  endif;
end;

-- Sequential reference: one request at a time, oldest entry first
procedure Execute(i: Req; var search: List; var target: List; var queue: Queue);
var p: 0..CAPACITY; done: boolean;
begin
  p := 0;
  done := false;
  while p < search.count & !done do
    if search.entry[p].bad then
      PushParity(queue, search.entry[p].id);
      RemoveAt(search, p);
    elsif Match(i, search.entry[p].id) then
      PushMatch(queue, i, search.entry[p].id);
      RemoveAt(search, p);
      done := true;
    else
      p := p + 1;
    endif;
  endwhile;

  if !done then
    if target.count = CAPACITY then
      PushOverflow(queue, i);
    else
      Append(target, i);
    endif;
  endif;
end;

-- Ownership of an entry that leaves a list
procedure Release(j: Req; side: Kind);
begin
  if side = POST & owner[j] != IN_PRQ | side = HEADER & owner[j] != IN_UMQ then
    error "completion names an entry that its list does not hold";
  endif;
  owner[j] := DONE;
end;

-- Design: the resolve step of request i, from the compare results it holds
procedure Resolve(i: Req; var search: List; var target: List);
var p: 0..CAPACITY; done: boolean; j: Req; side: Kind; where: Id; candidate: boolean; dropped: boolean;
begin
  if kind[i] = HEADER then side := POST; else side := HEADER; endif;

  -- entries that were in the list at compare time
  p := 0;
  done := false;
  while p < search.count & !done do
    j := search.entry[p].id;
    if snap[i][j] then
      if search.entry[p].bad then
        PushParity(channel, j);
        Release(j, side);
        RemoveAt(search, p);
      elsif hit[i][j] then
        PushMatch(channel, i, j);
        Release(j, side);
        RemoveAt(search, p);
        done := true;
      else
        p := p + 1;
      endif;
    else
      if !flight[i][j] then
        error "list entry was neither compared nor in flight";
      endif;
      p := p + 1;
    endif;
  endwhile;

  -- older requests of the other kind that were in flight, oldest first
  for k: Req do
    if !done & flight[i][k] then
      switch BUG
        case 1: candidate := !taken[k];
        case 2: candidate := stored[k];
        else candidate := stored[k] & !taken[k];
      endswitch;
      if candidate then
        -- A request whose append took the injection is a stored bad entry:
        -- drop it with a parity completion, never take it.
        where := Position(search, k);
        dropped := false;
        if where != REQUESTS & BUG != 3 then
          if search.entry[where].bad then
            PushParity(channel, k);
            Release(k, side);
            RemoveAt(search, where);
            taken[k] := true;
            dropped := true;
          endif;
        endif;
        if !dropped & hit[i][k] then
          PushMatch(channel, i, k);
          Release(k, side);
          if where != REQUESTS then
            RemoveAt(search, where);
          endif;
          taken[k] := true;
          done := true;
        endif;
      endif;
    endif;
  endfor;

  -- miss: append or overflow
  if !done then
    if target.count = CAPACITY then
      PushOverflow(channel, i);
      stored[i] := false;
      owner[i] := DONE;
    else
      Append(target, i);
      stored[i] := true;
      if kind[i] = HEADER then owner[i] := IN_UMQ; else owner[i] := IN_PRQ; endif;
    endif;
  else
    stored[i] := false;
    owner[i] := DONE;
  endif;
end;

procedure ClearList(var list: List);
begin
  list.count := 0;
  undefine list.entry;
  list.armed := false;
end;

procedure Start();
begin
  issued := 0;
  resolved := 0;
  arms := 0;
  undefine kind;
  undefine key;
  undefine stored;
  undefine taken;
  undefine snap;
  undefine flight;
  undefine hit;
  for r: Req do
    phase[r] := WAITING;
    owner[r] := NOWHERE;
  endfor;
  ClearList(prq);
  ClearList(umq);
  ClearList(ghost_prq);
  ClearList(ghost_umq);
  channel.count := 0;
  undefine channel.item;
  expected.count := 0;
  undefine expected.item;
end;

function SameList(a: List; b: List): boolean;
begin
  if a.count != b.count | a.armed != b.armed then return false; endif;
  for p: 0..CAPACITY-1 do
    if p < a.count then
      if a.entry[p].id != b.entry[p].id | a.entry[p].bad != b.entry[p].bad then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

startstate "empty lists"
  Start();
endstartstate;

-- Requests arrive in order, at most WINDOW unresolved
ruleset k: Kind; c: 0..CONTEXTS-1; t: 0..TAGS-1; w: boolean do
  rule "arrive"
    issued < REQUESTS & issued - resolved < WINDOW & !(k = HEADER & w)
  ==>
  begin
    kind[issued] := k;
    key[issued].context := c;
    key[issued].tag := t;
    key[issued].wild := w;
    phase[issued] := ARRIVED;
    owner[issued] := FLIGHT;
    taken[issued] := false;
    issued := issued + 1;
  endrule;
endruleset;

-- The ring arms injection on the next append of one list
ruleset umq_side: boolean do
  rule "arm injection"
    arms < ARMS & issued < REQUESTS
  ==>
  begin
    if umq_side then
      umq.armed := true;
      ghost_umq.armed := true;
    else
      prq.armed := true;
      ghost_prq.armed := true;
    endif;
    arms := arms + 1;
  endrule;
endruleset;

-- Compare: in arrival order, at any time before the resolve
ruleset i: Req do
  rule "compare"
    phase[i] = ARRIVED & (i = 0 | phase[(i = 0 ? 0 : i - 1)] != ARRIVED)
  ==>
  begin
    for j: Req do
      snap[i][j] := false;
      flight[i][j] := false;
      hit[i][j] := false;
    endfor;
    if kind[i] = HEADER then
      for p: 0..CAPACITY-1 do
        if p < prq.count then
          snap[i][prq.entry[p].id] := true;
          hit[i][prq.entry[p].id] := Match(i, prq.entry[p].id);
        endif;
      endfor;
    else
      for p: 0..CAPACITY-1 do
        if p < umq.count then
          snap[i][umq.entry[p].id] := true;
          hit[i][umq.entry[p].id] := Match(i, umq.entry[p].id);
        endif;
      endfor;
    endif;
    for j: Req do
      if j < i then
        if kind[j] != kind[i] & phase[j] != RESOLVED then
          flight[i][j] := true;
          hit[i][j] := Match(i, j);
        endif;
      endif;
    endfor;
    phase[i] := COMPARED;
  endrule;
endruleset;

-- Resolve: strictly in arrival order, the reference runs the same request
rule "resolve"
  resolved < issued & CPL_SLOTS - channel.count >= 1 + ARMS
  & phase[resolved < issued ? resolved : 0] = COMPARED
==>
begin
  if kind[resolved] = HEADER then
    Execute(resolved, ghost_prq, ghost_umq, expected);
    Resolve(resolved, prq, umq);
  else
    Execute(resolved, ghost_umq, ghost_prq, expected);
    Resolve(resolved, umq, prq);
  endif;
  phase[resolved] := RESOLVED;
  undefine snap[resolved];
  undefine flight[resolved];
  undefine hit[resolved];
  resolved := resolved + 1;
endrule;

-- Completion consumer: every completion must be the next one of the reference
rule "completion"
  channel.count > 0
==>
begin
  if expected.count = 0 then
    error "completion that the reference does not give";
  endif;
  if channel.item[0].kind != expected.item[0].kind
     | channel.item[0].umq_side != expected.item[0].umq_side
     | channel.item[0].receive != expected.item[0].receive
     | channel.item[0].message != expected.item[0].message then
    error "completion differs from the reference";
  endif;
  PopQueue(channel);
  PopQueue(expected);
endrule;

-- End of a run: lists equal the reference, nothing lost, start again
rule "end of run"
  issued = REQUESTS & resolved = REQUESTS & channel.count = 0
==>
begin
  if expected.count != 0 then
    error "completion lost";
  endif;
  if !SameList(prq, ghost_prq) | !SameList(umq, ghost_umq) then
    error "lists differ from the reference";
  endif;
  Start();
endrule;

invariant "taken only once, only when stored"
  forall r: Req do
    phase[r] = RESOLVED -> (taken[r] -> stored[r])
  endforall;

invariant "in-flight requests are in no list"
  forall r: Req do
    owner[r] = FLIGHT -> Position(prq, r) = REQUESTS & Position(umq, r) = REQUESTS
  endforall;
