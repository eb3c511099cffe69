const
  DEPTH : 2;
  CREDITS : 4;
  OUTPUT_DEPTH : 3;
  TAGS : 2;

  -- false removes the same-edge correction of older and of a new posted rank
  OLDER_BYPASS : true;
  RANK_BYPASS : true;

  HEADERS : 3 * DEPTH;

type
  Kind : enum { posted, nonposted, completion };
  Tag : 0..TAGS - 1;
  Slot : 0..DEPTH - 1;
  Count : 0..DEPTH;
  Id : 0..HEADERS - 1;
  Population : 0..HEADERS;
  CreditCount : 0..CREDITS;
  Offer : 0..9;

  Header : record
    kind : Kind;
    tag : Tag;
    ro : boolean;
    ido : boolean;
  end;

  -- a posted entry uses tag and rank, the others tag, ro, ido and older
  Entry : record
    tag : Tag;
    ro : boolean;
    ido : boolean;
    rank : Count;
    older : Count;
    id : Id;
  end;

  Queue : record
    count : Count;
    entry : array [Slot] of Entry;
  end;

var
  -- ENQ stage register, loaded by MAP
  enq_valid : boolean;
  enq : Header;

  -- queues with the scoreboard fields of each entry
  queue : array [Kind] of Queue;

  -- eligibility register, posted bit unused
  eligible : array [Kind] of boolean;

  -- OUT stage, output buffer and credits
  out_valid : boolean;
  buffered : 0..OUTPUT_DEPTH;
  credit : CreditCount;
  owed : CreditCount;

  -- edges without a grant while a header waits with credit and room
  stalled : 0..1;

  -- queued headers in arrival order, checked at the grant
  arrival : array [Id] of Header;
  arrivals : Population;

function EntryEligible(k : Kind; s : Slot) : boolean;
begin
  if s >= queue[k].count then
    return false;
  endif;
  alias e : queue[k].entry[s] do
    if e.older = 0 then
      return true;
    endif;
    if k = completion & e.ro then
      return true;
    endif;
    if e.ido then
      for p : Slot do
        if p < queue[posted].count then
          if queue[posted].entry[p].rank < e.older & queue[posted].entry[p].tag = e.tag then
            return false;
          endif;
        endif;
      end;
      return true;
    endif;
    return false;
  endalias;
end;

function Requesting(k : Kind) : boolean;
begin
  return queue[k].count > 0 & (k = posted | eligible[k]);
end;

function CanGrant() : boolean;
begin
  return credit > 0 & buffered + (out_valid ? 1 : 0) < OUTPUT_DEPTH;
end;

-- Offers are numbered so that each header differs in some field that a
-- rule reads. Fields that no rule reads stay undefined, so a rule that reads
-- one fails at once instead of multiplying the states.
function OfferKind(offer : Offer) : Kind;
begin
  if offer <= 2 then
    return posted;
  elsif offer <= 5 then
    return nonposted;
  endif;
  return completion;
end;

function Offered(offer : Offer) : Header;
var
  h : Header;
begin
  undefine h;
  switch offer
  case 1, 2:
    h.kind := posted;
    h.tag := offer - 1;
  case 3:
    h.kind := nonposted;
    h.ido := false;
  case 4, 5:
    h.kind := nonposted;
    h.ido := true;
    h.tag := offer - 4;
  case 6:
    h.kind := completion;
    h.ro := true;
  case 7:
    h.kind := completion;
    h.ro := false;
    h.ido := false;
  case 8, 9:
    h.kind := completion;
    h.ro := false;
    h.ido := true;
    h.tag := offer - 8;
  endswitch;
  return h;
end;

-- MAP counts its own ENQ register against the queue's room
function Admitted(k : Kind) : boolean;
begin
  return queue[k].count + ((enq_valid & enq.kind = k) ? 1 : 0) < DEPTH;
end;

function SameHeader(e : Entry; h : Header) : boolean;
begin
  return (isundefined(e.tag) ? isundefined(h.tag) : !isundefined(h.tag) & e.tag = h.tag)
         & (isundefined(e.ro) ? isundefined(h.ro) : !isundefined(h.ro) & e.ro = h.ro)
         & (isundefined(e.ido) ? isundefined(h.ido) : !isundefined(h.ido) & e.ido = h.ido);
end;

function Holders(i : Id) : Population;
var
  found : Population;
begin
  found := 0;
  for k : Kind do
    for s : Slot do
      if s < queue[k].count then
        if queue[k].entry[s].id = i then
          found := found + 1;
        endif;
      endif;
    end;
  end;
  return found;
end;

-- id renaming over every queued entry
procedure SwapIds(a : Id; b : Id);
begin
  for k : Kind do
    for s : Slot do
      if s < queue[k].count then
        if queue[k].entry[s].id = a then
          queue[k].entry[s].id := b;
        elsif queue[k].entry[s].id = b then
          queue[k].entry[s].id := a;
        endif;
      endif;
    end;
  end;
end;

procedure CloseGap(gone : Id);
begin
  for k : Kind do
    for s : Slot do
      if s < queue[k].count then
        if queue[k].entry[s].id > gone then
          queue[k].entry[s].id := queue[k].entry[s].id - 1;
        endif;
      endif;
    end;
  end;
end;

-- Non-posted and completion headers may pass each other freely, so their
-- order between two posted headers is sorted away to keep one state per case.
procedure Normalize();
var
  swapped : boolean;
  held : Header;
begin
  swapped := true;
  while swapped do
    swapped := false;
    for i : Id do
      if i + 1 < arrivals then
        if arrival[i].kind = completion & arrival[i + 1].kind = nonposted then
          held := arrival[i];
          arrival[i] := arrival[i + 1];
          arrival[i + 1] := held;
          SwapIds(i, i + 1);
          swapped := true;
        endif;
      endif;
    end;
  end;
end;

procedure CheckPass(h : Header; older : Header);
begin
  if older.kind = h.kind then
    switch h.kind
    case posted:
      error "posted header passes a posted header";
    case nonposted:
      error "non-posted header passes a non-posted header";
    case completion:
      error "completion passes a completion";
    endswitch;
  endif;

  if older.kind = posted then
    switch h.kind
    case nonposted:
      if !(h.ido & h.tag != older.tag) then
        error "non-posted header passes a posted header";
      endif;
    case completion:
      if !h.ro & !(h.ido & h.tag != older.tag) then
        error "completion passes a posted header";
      endif;
    endswitch;
  endif;
end;

procedure Depart(k : Kind; e : Entry);
var
  h : Header;
  gone : Id;
begin
  if e.id >= arrivals then
    error "granted header not expected";
  endif;
  gone := e.id;
  if Holders(gone) != 0 then
    error "granted header still queued";
  endif;
  h := arrival[gone];
  if h.kind != k | !SameHeader(e, h) then
    error "header changed in the queue";
  endif;

  for j : Id do
    if j < gone then
      CheckPass(h, arrival[j]);
    endif;
  end;

  for j : Id do
    if j >= gone & j + 1 < arrivals then
      arrival[j] := arrival[j + 1];
    endif;
  end;
  arrivals := arrivals - 1;
  undefine arrival[arrivals];
  CloseGap(gone);
  Normalize();
end;

procedure Dequeue(k : Kind);
begin
  for s : Slot do
    if s + 1 < queue[k].count then
      queue[k].entry[s] := queue[k].entry[s + 1];
    endif;
  end;
  queue[k].count := queue[k].count - 1;
  undefine queue[k].entry[queue[k].count];

  if k = posted then
    for s : Slot do
      if s < queue[posted].count then
        if queue[posted].entry[s].rank > 0 then
          queue[posted].entry[s].rank := queue[posted].entry[s].rank - 1;
        endif;
      endif;
    end;
    for other : Kind do
      if other != posted then
        for s : Slot do
          if s < queue[other].count then
            if queue[other].entry[s].older > 0 then
              queue[other].entry[s].older := queue[other].entry[s].older - 1;
            endif;
          endif;
        end;
      endif;
    end;
  endif;
end;

procedure Enqueue(h : Header; posted_before : Count);
var
  e : Entry;
  k : Kind;
begin
  k := h.kind;
  if queue[k].count = DEPTH then
    error "enqueue into a full queue";
  endif;

  undefine e;
  if !isundefined(h.tag) then
    e.tag := h.tag;
  endif;
  if !isundefined(h.ro) then
    e.ro := h.ro;
  endif;
  if !isundefined(h.ido) then
    e.ido := h.ido;
  endif;
  if k = posted then
    e.rank := RANK_BYPASS ? queue[posted].count : posted_before;
  else
    e.older := OLDER_BYPASS ? queue[posted].count : posted_before;
  endif;
  e.id := arrivals;

  queue[k].entry[queue[k].count] := e;
  queue[k].count := queue[k].count + 1;

  arrival[arrivals] := h;
  arrivals := arrivals + 1;
  Normalize();
end;

startstate "reset"
begin
  enq_valid := false;
  undefine enq;
  undefine queue;
  for k : Kind do
    queue[k].count := 0;
  end;
  undefine eligible;
  eligible[nonposted] := false;
  eligible[completion] := false;
  out_valid := false;
  buffered := 0;
  credit := CREDITS;
  owed := 0;
  stalled := 0;
  undefine arrival;
  arrivals := 0;
end;

-- One firing is one core clock edge. The ruleset parameters are the inputs
-- of that cycle: the header offered to MAP, the arbiter's pick among the
-- requesting heads, eg_ready and the credits returned.
ruleset offer : Offer; pick : Kind; ready : boolean; returned : CreditCount do
  rule "clock"
    returned <= owed
    & returned <= 3
    & (ready -> buffered > 0)
    & (offer = 0 | Admitted(OfferKind(offer)))
    & ((CanGrant() & exists c : Kind do Requesting(c) endexists)
       ? Requesting(pick)
       : pick = posted)
  ==>
  var
    granting : boolean;
    popping : boolean;
    posted_before : Count;
    leaving : Entry;
  begin
    -- decisions of this cycle, all from the present state
    granting := CanGrant() & Requesting(pick);
    popping := buffered > 0 & ready;
    posted_before := queue[posted].count;

    -- progress watchdog
    if arrivals > 0 & CanGrant() & !granting then
      if stalled = 1 then
        error "no grant in two edges with a header queued, a credit and room";
      endif;
      stalled := stalled + 1;
    else
      stalled := 0;
    endif;

    -- ELIG
    -- A queue that loses its head at this edge registers the bit of its
    -- next entry, which becomes the head.
    for q : Kind do
      if q != posted then
        eligible[q] := EntryEligible(q, (granting & pick = q) ? 1 : 0);
      endif;
    end;

    -- ARB grant and posted dequeue
    if granting then
      leaving := queue[pick].entry[0];
      Dequeue(pick);
      Depart(pick, leaving);
    endif;

    -- ENQ, after the dequeue of the same edge
    if enq_valid then
      Enqueue(enq, posted_before);
    endif;

    -- OUT and output buffer
    if buffered - (popping ? 1 : 0) + (out_valid ? 1 : 0) > OUTPUT_DEPTH then
      error "output buffer overrun";
    endif;
    buffered := buffered - (popping ? 1 : 0) + (out_valid ? 1 : 0);
    out_valid := granting;

    -- credits
    if credit - (granting ? 1 : 0) + returned > CREDITS then
      error "credit not expected";
    endif;
    credit := credit - (granting ? 1 : 0) + returned;
    owed := owed + (popping ? 1 : 0) - returned;

    -- MAP
    enq_valid := offer != 0;
    enq := Offered(offer);
  end;
end;

invariant "credits conserved"
  credit + (out_valid ? 1 : 0) + buffered + owed = CREDITS;

invariant "queued headers match arrivals"
  queue[posted].count + queue[nonposted].count + queue[completion].count = arrivals;

invariant "older bounded by posted count"
  forall k : Kind do forall s : Slot do
    k = posted | s >= queue[k].count | queue[k].entry[s].older <= queue[posted].count
  endforall endforall;

invariant "a queued head is eligible"
  arrivals = 0
  | queue[posted].count > 0
  | EntryEligible(nonposted, 0)
  | EntryEligible(completion, 0);
