-- Joist-TME matcher pipeline, one rule firing per clock cycle

const
  LANES: 2;
  ROWS: 4;
  CAPACITY: 4;
  PRQ_FILL: 8;
  UMQ_FILL: 8;
  REQUESTS: 4;
  TAGS: 2;
  CPL_DEPTH: 3;
  WATCHDOG: 8;
  SHAPES: 12;
  -- Seeded faults for the check of the checker (0 is the design):
  -- 1 an in-flight request is taken although it overflowed, 2 the taken bit
  -- is ignored, 3 a row freed by the head keeps its compare bits.
  BUG: 0;
  -- Reachability probes: 1 compaction, 2 walk read, 3 in-flight take,
  -- 4 overflow, 5 next register moved up under a waiting search,
  -- 6 a take refused by the taken bit, 7 a row freed under held compare bits
  PROBE: 0;
  REFS: PRQ_FILL + UMQ_FILL + REQUESTS;
  QUEUE: CPL_DEPTH + REQUESTS;

type
  Lane: 0..LANES-1;
  Row: 0..ROWS-1;
  Ref: 0..REFS-1;
  Id: 0..REFS;
  Kind: enum { HEADER, POST };
  CplKind: enum { RECEIVE_MATCHED, UNEXPECTED_MATCHED, OVERFLOW };

  Key: record
    tag: 0..TAGS-1;
    wild: boolean;
  end;

  -- One list: SRAM rows, valid flops, ring pointers, head/next/tail registers
  List: record
    word: array [Row] of array [Lane] of Id;
    valid: array [Row] of array [Lane] of boolean;
    head: Row;
    rows: 1..ROWS;
    fill: 0..LANES;
    hreg: array [Lane] of Id;
    nreg: array [Lane] of Id;
    treg: array [Lane] of Id;
    hload: boolean;
    nload: boolean;
    count: 0..ROWS * LANES;
  end;

  -- A request between compare and the end of its resolve
  Slot: record
    id: Id;
    seen: array [Row] of array [Lane] of boolean;
    hit: array [Row] of array [Lane] of boolean;
    pending: array [Row] of boolean;
    older: array [0..1] of Id;
    older_hit: array [0..1] of boolean;
    done: boolean;
  end;

  Cpl: record
    kind: CplKind;
    umq_side: boolean;
    receive: Id;
    message: Id;
  end;

  Queue: record
    count: 0..QUEUE;
    item: array [0..QUEUE-1] of Cpl;
  end;

  GhostList: record
    count: 0..CAPACITY;
    entry: array [0..CAPACITY-1] of Ref;
  end;

var
  kind: array [Ref] of Kind;
  key: array [Ref] of Key;
  stored: array [Ref] of boolean;
  missed: array [Ref] of boolean;
  taken: array [Ref] of boolean;
  place_row: array [Ref] of Row;
  place_lane: array [Ref] of Lane;
  prq: List;
  umq: List;
  order_header: Id;
  order_post: Id;
  compare_header: Id;
  compare_post: Id;
  resolve_header: Slot;
  resolve_post: Slot;
  compact_prq: boolean;
  compact_umq: boolean;
  issued: 0..REQUESTS;
  stall: 0..WATCHDOG;
  cpl: Queue;
  expected: Queue;
  ghost_prq: GhostList;
  ghost_umq: GhostList;
  finished: boolean;

function Match(a: Ref; b: Ref): boolean;
var receive: Ref; message: Ref;
begin
  if kind[a] = POST then receive := a; message := b;
  else receive := b; message := a;
  endif;
  return key[receive].wild | key[receive].tag = key[message].tag;
end;

function Tail(list: List): Row;
begin
  return (list.head + list.rows - 1) % ROWS;
end;

function RowUsed(list: List; row: Row): boolean;
begin
  return (row - list.head + ROWS) % ROWS < list.rows;
end;

function RowValid(list: List; row: Row): boolean;
begin
  return exists lane: Lane do list.valid[row][lane] endexists;
end;

procedure Push(var queue: Queue; kind_: CplKind; umq_side: boolean; receive: Id; message: Id);
begin
  if queue.count = QUEUE then
    error "completion queue overrun";
  endif;
  queue.item[queue.count].kind := kind_;
  queue.item[queue.count].umq_side := umq_side;
  queue.item[queue.count].receive := receive;
  queue.item[queue.count].message := message;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: Queue);
begin
  for p: 0..QUEUE-2 do
    if p + 1 < queue.count then
      queue.item[p] := queue.item[p + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure PushMatch(var queue: Queue; i: Ref; j: Ref);
begin
  if kind[i] = HEADER then
    Push(queue, RECEIVE_MATCHED, false, j, i);
  else
    Push(queue, UNEXPECTED_MATCHED, false, i, j);
  endif;
end;

procedure PushOverflow(var queue: Queue; i: Ref);
begin
  if kind[i] = POST then
    Push(queue, OVERFLOW, false, i, REFS);
  else
    Push(queue, OVERFLOW, true, REFS, i);
  endif;
end;

-- Sequential reference, run as each request enters the order stage
procedure GhostRemove(var list: GhostList; position: 0..CAPACITY-1);
begin
  for p: 0..CAPACITY-2 do
    if p >= position & p + 1 < list.count then
      list.entry[p] := list.entry[p + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

procedure GhostExecute(i: Ref; var search: GhostList; var target: GhostList);
var done: boolean;
begin
  done := false;
  for p: 0..CAPACITY-1 do
    if !done & p < search.count then
      if Match(i, search.entry[p]) then
        PushMatch(expected, i, search.entry[p]);
        GhostRemove(search, p);
        done := true;
      endif;
    endif;
  endfor;
  if !done then
    if target.count = CAPACITY then
      PushOverflow(expected, i);
    else
      target.entry[target.count] := i;
      target.count := target.count + 1;
    endif;
  endif;
end;

-- Compare sources of every row: the tail register for the tail row, the
-- head and next registers when loaded, otherwise the row waits for a walk
procedure Compare(var slot: Slot; i: Ref; list: List);
var row: Row; tail: Row;
begin
  slot.id := i;
  slot.done := false;
  tail := Tail(list);
  for r: Row do
    for lane: Lane do
      slot.seen[r][lane] := false;
      slot.hit[r][lane] := false;
    endfor;
    slot.pending[r] := false;
  endfor;
  for d: Row do
    if d < list.rows then
      row := (list.head + d) % ROWS;
      for lane: Lane do
        if list.valid[row][lane] then
          if row = tail then
            slot.seen[row][lane] := true;
            slot.hit[row][lane] := Match(i, list.treg[lane]);
          elsif d = 0 & list.hload then
            slot.seen[row][lane] := true;
            slot.hit[row][lane] := Match(i, list.hreg[lane]);
          elsif d = 1 & list.nload then
            slot.seen[row][lane] := true;
            slot.hit[row][lane] := Match(i, list.nreg[lane]);
          else
            slot.pending[row] := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  slot.older[0] := REFS;
  slot.older[1] := REFS;
  slot.older_hit[0] := false;
  slot.older_hit[1] := false;
end;

procedure AddOlder(var slot: Slot; position: 0..1; j: Id);
begin
  slot.older[position] := j;
  if j != REFS then
    slot.older_hit[position] := Match(slot.id, j);
  endif;
end;

procedure Vacate(var slot: Slot);
begin
  slot.id := REFS;
  undefine slot.seen;
  undefine slot.hit;
  undefine slot.pending;
  undefine slot.older;
  undefine slot.older_hit;
  undefine slot.done;
end;

procedure Remove(var list: List; row: Row; lane: Lane);
begin
  if !list.valid[row][lane] then
    error "removal of an entry that is not valid";
  endif;
  list.valid[row][lane] := false;
  list.count := list.count - 1;
end;

-- Append into the tail register. A full tail row is written to its SRAM
-- row and the next row becomes the tail, the registers that hold the old
-- tail row take it from the tail register.
procedure Append(var list: List; i: Ref; var port: boolean; var compact: boolean);
var tail: Row;
begin
  tail := Tail(list);
  if list.fill = LANES then
    if list.rows = ROWS then
      compact := true;
      return;
    endif;
    if port then
      error "two SRAM accesses in one cycle";
    endif;
    port := true;
    list.word[tail] := list.treg;
    if tail = list.head then
      list.hreg := list.treg;
      list.hload := true;
    elsif tail = (list.head + 1) % ROWS then
      list.nreg := list.treg;
      list.nload := true;
    endif;
    list.rows := list.rows + 1;
    tail := Tail(list);
    list.fill := 0;
    undefine list.treg;
    for lane: Lane do
      list.valid[tail][lane] := false;
    endfor;
  endif;
  list.treg[list.fill] := i;
  list.valid[tail][list.fill] := true;
  place_row[i] := tail;
  place_lane[i] := list.fill;
  list.fill := list.fill + 1;
  list.count := list.count + 1;
end;

-- Compaction, modelled as one step: valid entries packed in order from a
-- fresh ring, registers reloaded
procedure Compact(var list: List);
var packed: GhostList; row: Row;
begin
  packed.count := 0;
  for d: Row do
    if d < list.rows then
      row := (list.head + d) % ROWS;
      for lane: Lane do
        if list.valid[row][lane] then
          if row = Tail(list) then
            packed.entry[packed.count] := list.treg[lane];
          else
            packed.entry[packed.count] := list.word[row][lane];
          endif;
          packed.count := packed.count + 1;
        endif;
      endfor;
    endif;
  endfor;
  undefine list.word;
  undefine list.hreg;
  undefine list.nreg;
  undefine list.treg;
  for r: Row do
    for lane: Lane do
      list.valid[r][lane] := false;
    endfor;
  endfor;
  list.head := 0;
  list.rows := 1;
  list.fill := 0;
  list.count := 0;
  list.hload := false;
  list.nload := false;
  for p: 0..CAPACITY-1 do
    if p < packed.count then
      list.word[list.rows - 1][list.fill] := packed.entry[p];
      list.treg[list.fill] := packed.entry[p];
      list.valid[list.rows - 1][list.fill] := true;
      place_row[packed.entry[p]] := list.rows - 1;
      place_lane[packed.entry[p]] := list.fill;
      list.fill := list.fill + 1;
      list.count := list.count + 1;
      if list.fill = LANES & p + 1 < packed.count then
        list.rows := list.rows + 1;
        list.fill := 0;
        undefine list.treg;
      endif;
    endif;
  endfor;
  if list.rows > 1 then
    list.hreg := list.word[0];
    list.hload := true;
  endif;
  if list.rows > 2 then
    list.nreg := list.word[1];
    list.nload := true;
  endif;
  undefine list.word[Tail(list)];
end;

-- Resolve one request. Returns true when it is finished.
function Resolve(var slot: Slot; var search: List; var target: List;
                 var search_port: boolean; var target_port: boolean;
                 var compact: boolean): boolean;
var row: Row; i: Ref; j: Ref; candidate: boolean;
begin
  i := slot.id;

  -- list entries older than the compare, oldest first
  for d: Row do
    if d < search.rows then
      row := (search.head + d) % ROWS;
      if slot.pending[row] & RowValid(search, row) then
        if search_port then
          return false;
        endif;
        -- walk: read the SRAM row and compare, resolve again next cycle
        if PROBE = 2 then error "probe: walk read"; endif;
        search_port := true;
        if row = Tail(search) then
          error "walk reads the tail row from the SRAM";
        endif;
        for lane: Lane do
          if search.valid[row][lane] then
            slot.seen[row][lane] := true;
            slot.hit[row][lane] := Match(i, search.word[row][lane]);
          endif;
        endfor;
        slot.pending[row] := false;
        return false;
      endif;
      for lane: Lane do
        if search.valid[row][lane] & slot.seen[row][lane] & slot.hit[row][lane] then
          if row = Tail(search) then
            j := search.treg[lane];
          elsif d = 0 & search.hload then
            j := search.hreg[lane];
          elsif d = 1 & search.nload then
            j := search.nreg[lane];
          else
            j := search.word[row][lane];
          endif;
          if !Match(i, j) then
            error "resolve takes an entry whose key does not match";
          endif;
          PushMatch(cpl, i, j);
          Remove(search, row, lane);
          if j >= PRQ_FILL + UMQ_FILL then
            taken[j] := true;
          endif;
          stored[i] := false;
          missed[i] := false;
          return true;
        endif;
      endfor;
    endif;
  endfor;

  -- older requests of the other kind that were in flight at compare
  for p: 0..1 do
    if slot.older[p] != REFS then
      j := slot.older[p];
      switch BUG
        case 1: candidate := !taken[j] & missed[j];
        case 2: candidate := stored[j];
        else candidate := stored[j] & !taken[j];
      endswitch;
      if PROBE = 6 & slot.older_hit[p] & stored[j] & taken[j] then
        error "probe: take refused by the taken bit";
      endif;
      if candidate & slot.older_hit[p] then
        if PROBE = 3 then error "probe: in-flight take"; endif;
        if !stored[j] | taken[j] then
          error "completion takes an in-flight request that is not stored";
        endif;
        PushMatch(cpl, i, j);
        Remove(search, place_row[j], place_lane[j]);
        taken[j] := true;
        stored[i] := false;
        missed[i] := false;
        return true;
      endif;
    endif;
  endfor;

  -- miss
  missed[i] := true;
  if target.count = CAPACITY then
    if PROBE = 4 then error "probe: overflow"; endif;
    PushOverflow(cpl, i);
    stored[i] := false;
    return true;
  endif;
  Append(target, i, target_port, compact);
  if compact then
    return false;
  endif;
  stored[i] := true;
  return true;
end;

-- Head advance over empty rows; the next register moves up without a bubble
procedure Advance(var list: List; var freed: array [Row] of boolean);
var old_next: Row; moved: boolean;
begin
  old_next := (list.head + 1) % ROWS;
  moved := false;
  while list.rows > 1 & !RowValid(list, list.head) do
    freed[list.head] := true;
    list.head := (list.head + 1) % ROWS;
    list.rows := list.rows - 1;
    if !moved & list.head = old_next & list.nload then
      if PROBE = 5 & (resolve_header.id != REFS | resolve_post.id != REFS) then
        error "probe: next register moved up";
      endif;
      list.hreg := list.nreg;
      list.hload := true;
    else
      list.hload := false;
      undefine list.hreg;
    endif;
    list.nload := false;
    undefine list.nreg;
    moved := true;
  endwhile;
end;

-- Prefetch of the head and next rows when the SRAM port is free
procedure Prefetch(var list: List; port: boolean);
var tail: Row; next: Row;
begin
  if port then return; endif;
  tail := Tail(list);
  next := (list.head + 1) % ROWS;
  if !list.hload & list.head != tail then
    list.hreg := list.word[list.head];
    list.hload := true;
  elsif !list.nload & list.rows > 2 then
    list.nreg := list.word[next];
    list.nload := true;
  endif;
end;

procedure Forget(var slot: Slot; freed: array [Row] of boolean);
begin
  if slot.id = REFS | BUG = 3 then return; endif;
  for r: Row do
    if freed[r] then
      if PROBE = 7 & exists lane: Lane do slot.seen[r][lane] endexists then
        error "probe: row freed under held compare bits";
      endif;
      for lane: Lane do
        slot.seen[r][lane] := false;
        slot.hit[r][lane] := false;
      endfor;
      slot.pending[r] := false;
    endif;
  endfor;
end;

-- Prefill: appends, then removals that leave holes
function Prefill(var list: List; var ghost: GhostList; first: Ref; count: 0..ROWS * LANES;
                 kind_: Kind; tags: 0..255; holes: 0..255): boolean;
var port: boolean; compact: boolean; freed: array [Row] of boolean; bits: 0..255;
begin
  bits := tags;
  for n: 0..ROWS * LANES - 1 do
    if n < count then
      kind[first + n] := kind_;
      key[first + n].tag := bits % 2;
      bits := bits / 2;
      key[first + n].wild := false;
      taken[first + n] := false;
      stored[first + n] := true;
      missed[first + n] := true;
      port := false;
      compact := false;
      Append(list, first + n, port, compact);
      if compact then return false; endif;
    endif;
  endfor;
  bits := holes;
  ghost.count := 0;
  undefine ghost.entry;
  for n: 0..ROWS * LANES - 1 do
    if bits % 2 = 1 then
      if n >= count then return false; endif;
      Remove(list, place_row[first + n], place_lane[first + n]);
    elsif n < count then
      if ghost.count = CAPACITY then return false; endif;
      ghost.entry[ghost.count] := first + n;
      ghost.count := ghost.count + 1;
    endif;
    bits := bits / 2;
  endfor;
  Advance(list, freed);
  Prefetch(list, false);
  Prefetch(list, false);
  return true;
end;

procedure EmptyList(var list: List);
begin
  undefine list.word;
  undefine list.hreg;
  undefine list.nreg;
  undefine list.treg;
  for r: Row do
    for lane: Lane do
      list.valid[r][lane] := false;
    endfor;
  endfor;
  list.head := 0;
  list.rows := 1;
  list.fill := 0;
  list.hload := false;
  list.nload := false;
  list.count := 0;
end;

function Busy(): boolean;
begin
  return order_header != REFS | order_post != REFS | compare_header != REFS
         | compare_post != REFS | resolve_header.id != REFS | resolve_post.id != REFS
         | cpl.count > 0;
end;

function SameList(list: List; ghost: GhostList): boolean;
var p: 0..CAPACITY; row: Row; j: Ref;
begin
  if list.count != ghost.count then return false; endif;
  p := 0;
  for d: Row do
    if d < list.rows then
      row := (list.head + d) % ROWS;
      for lane: Lane do
        if list.valid[row][lane] then
          if row = Tail(list) then j := list.treg[lane]; else j := list.word[row][lane]; endif;
          if ghost.entry[p] != j then return false; endif;
          p := p + 1;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

procedure Reset();
begin
  undefine kind;
  undefine key;
  undefine stored;
  undefine missed;
  undefine taken;
  undefine place_row;
  undefine place_lane;
  EmptyList(prq);
  EmptyList(umq);
  undefine ghost_prq;
  undefine ghost_umq;
  cpl.count := 0;
  undefine cpl.item;
  expected.count := 0;
  undefine expected.item;
  order_header := REFS;
  order_post := REFS;
  compare_header := REFS;
  compare_post := REFS;
  Vacate(resolve_header);
  Vacate(resolve_post);
  compact_prq := false;
  compact_umq := false;
  issued := 0;
  stall := 0;
  finished := false;
end;

-- List shapes before the run, as appends, removals (hole bits) and tag
-- bits: empty, partial, full, a hole in the head row, rows to walk past the
-- head and next rows, a full ring with fewer than CAPACITY entries
-- (compaction), a full ring whose head row holds one entry in lane 0, an
-- emptied head row, a full list of one tag
function ShapeCount(shape: 0..SHAPES-1): 0..ROWS * LANES;
begin
  switch shape
    case 0: return 0;
    case 1: return 1;
    case 2: return 2;
    case 3: return 3;
    case 4: return 4;
    case 5: return 5;
    case 6: return 7;
    case 7: return 7;
    case 8: return 8;
    case 9: return 8;
    case 10: return 5;
    else return 4;
  endswitch;
end;

function ShapeHoles(shape: 0..SHAPES-1): 0..255;
begin
  switch shape
    case 5: return 1;
    case 6: return 42;
    case 7: return 106;
    case 8: return 213;
    case 9: return 118;
    case 10: return 3;
    else return 0;
  endswitch;
end;

function ShapeTags(shape: 0..SHAPES-1): 0..255;
begin
  switch shape
    case 1: return 1;
    case 2: return 1;
    case 3: return 5;
    case 4: return 5;
    case 5: return 20;
    case 6: return 16;
    case 7: return 16;
    case 8: return 40;
    case 9: return 136;
    case 10: return 20;
    else return 0;
  endswitch;
end;

ruleset prq_shape: 0..SHAPES-1; umq_shape: 0..SHAPES-1 do
  startstate "prefilled lists"
  begin
    Reset();
    if !Prefill(prq, ghost_prq, 0, ShapeCount(prq_shape), POST,
                ShapeTags(prq_shape), ShapeHoles(prq_shape))
       | !Prefill(umq, ghost_umq, PRQ_FILL, ShapeCount(umq_shape), HEADER,
                  ShapeTags(umq_shape), ShapeHoles(umq_shape)) then
      error "list shape does not fit";
    endif;
  endstartstate;
endruleset;

-- One clock cycle; h and p are the header and post offered this cycle
ruleset h: 0..TAGS; p: 0..TAGS + 1 do
  rule "clock"
    !finished
  ==>
  var prq_port: boolean; umq_port: boolean; freed_prq: array [Row] of boolean;
      freed_umq: array [Row] of boolean; moved: boolean; progress: boolean;
      compact: boolean; next: Id; new_header: Slot; new_post: Slot;
  begin
    prq_port := false;
    umq_port := false;
    progress := false;
    for r: Row do freed_prq[r] := false; freed_umq[r] := false; endfor;

    -- completion leaves, checked against the reference
    if cpl.count > 0 then
      if expected.count = 0 then
        error "completion that the reference does not give";
      endif;
      if cpl.item[0].kind != expected.item[0].kind
         | cpl.item[0].umq_side != expected.item[0].umq_side
         | cpl.item[0].receive != expected.item[0].receive
         | cpl.item[0].message != expected.item[0].message then
        error "completion differs from the reference";
      endif;
      Pop(cpl);
      Pop(expected);
    endif;

    -- compaction, one cycle in the model; the waiting requests compare again
    -- because packing moves the entries their hit bits point at
    if compact_prq | compact_umq then
      if PROBE = 1 then error "probe: compaction"; endif;
      if compact_prq then Compact(prq); endif;
      if compact_umq then Compact(umq); endif;
      compact_prq := false;
      compact_umq := false;
      if resolve_header.id != REFS & !resolve_header.done then
        next := resolve_header.id;
        Compare(resolve_header, next, prq);
      endif;
      if resolve_post.id != REFS & !resolve_post.done then
        next := resolve_post.id;
        Compare(resolve_post, next, umq);
        if resolve_header.id != REFS & !resolve_header.done then
          AddOlder(resolve_post, 0, resolve_header.id);
        endif;
      endif;
      stall := 0;
      return;
    endif;

    -- compare the pair in the compare stage against this cycle's registers
    if compare_header != REFS then
      Compare(new_header, compare_header, prq);
      if resolve_post.id != REFS & !resolve_post.done then
        AddOlder(new_header, 0, resolve_post.id);
      endif;
    else
      Vacate(new_header);
    endif;
    if compare_post != REFS then
      Compare(new_post, compare_post, umq);
      if resolve_header.id != REFS & !resolve_header.done then
        AddOlder(new_post, 0, resolve_header.id);
      endif;
      AddOlder(new_post, 1, compare_header);
    else
      Vacate(new_post);
    endif;

    -- resolve: header first, then the post of the same pair
    if cpl.count + 2 <= CPL_DEPTH then
      if resolve_header.id != REFS & !resolve_header.done then
        compact := false;
        if Resolve(resolve_header, prq, umq, prq_port, umq_port, compact) then
          resolve_header.done := true;
          progress := true;
        endif;
        compact_umq := compact;
      endif;
      if resolve_post.id != REFS & !resolve_post.done
         & (resolve_header.id = REFS | resolve_header.done) then
        compact := false;
        if Resolve(resolve_post, umq, prq, umq_port, prq_port, compact) then
          resolve_post.done := true;
          progress := true;
        endif;
        compact_prq := compact;
      endif;
    endif;
    moved := (resolve_header.id = REFS | resolve_header.done)
             & (resolve_post.id = REFS | resolve_post.done);
    if moved then
      resolve_header := new_header;
      resolve_post := new_post;
    endif;

    -- list upkeep at the clock edge
    Advance(prq, freed_prq);
    Advance(umq, freed_umq);
    Forget(resolve_header, freed_prq);
    Forget(resolve_post, freed_umq);
    Prefetch(prq, prq_port);
    Prefetch(umq, umq_port);

    -- order stage takes the new pair when the pipeline moves
    if moved then
      compare_header := order_header;
      compare_post := order_post;
      order_header := REFS;
      order_post := REFS;
      if h > 0 & issued < REQUESTS then
        next := PRQ_FILL + UMQ_FILL + issued;
        kind[next] := HEADER;
        key[next].tag := h - 1;
        key[next].wild := false;
        taken[next] := false;
        order_header := next;
        issued := issued + 1;
        GhostExecute(next, ghost_prq, ghost_umq);
      endif;
      if p > 0 & issued < REQUESTS then
        next := PRQ_FILL + UMQ_FILL + issued;
        kind[next] := POST;
        key[next].tag := (p - 1) % TAGS;
        key[next].wild := p = TAGS + 1;
        taken[next] := false;
        order_post := next;
        issued := issued + 1;
        GhostExecute(next, ghost_umq, ghost_prq);
      endif;
    endif;

    -- watchdog: a busy pipeline must finish a request now and then
    if moved | progress | !Busy() then
      stall := 0;
    else
      if stall = WATCHDOG then
        error "pipeline makes no progress";
      endif;
      stall := stall + 1;
    endif;

    -- end of run: nothing left, lists equal the reference
    if issued = REQUESTS & !Busy() then
      if expected.count != 0 then
        error "completion lost";
      endif;
      if !SameList(prq, ghost_prq) | !SameList(umq, ghost_umq) then
        error "lists differ from the reference";
      endif;
      Reset();
      finished := true;
    endif;
  endrule;
endruleset;

rule "finished"
  finished
==>
begin
  finished := true;
endrule;

invariant "completion FIFO within its depth"
  cpl.count <= CPL_DEPTH;
