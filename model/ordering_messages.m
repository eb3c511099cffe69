const
  DEPTH : 2;
  CREDITS : 2;
  TAGS : 2;
  HEADERS : 3 * DEPTH;

type
  Kind : enum { posted, nonposted, completion };
  Tag : 0..TAGS - 1;
  Slot : 0..DEPTH - 1;
  Count : 0..DEPTH;
  Id : 0..HEADERS - 1;
  Population : 0..HEADERS;
  CreditCount : 0..CREDITS;

  Header : record
    kind : Kind;
    tag : Tag;
    ro : boolean;
    ido : boolean;
  end;

  -- a posted entry leaves ro, ido and older undefined
  Entry : record
    header : Header;
    older : Count;
    id : Id;
  end;

  Queue : record
    count : Count;
    entry : array [Slot] of Entry;
  end;

var
  queue : array [Kind] of Queue;

  -- egress credits, headers in the link partner's buffer, credits on their way back
  credit : CreditCount;
  partner_buffered : CreditCount;
  returning : CreditCount;

  -- queued headers in arrival order, checked at the grant
  arrival : array [Id] of Header;
  arrivals : Population;

function Eligible(k : Kind) : boolean;
begin
  if k = posted then
    return true;
  endif;
  alias head : queue[k].entry[0] do
    if head.older = 0 then
      return true;
    endif;
    if k = completion & head.header.ro then
      return true;
    endif;
    if head.header.ido then
      for rank : Slot do
        if rank < head.older & queue[posted].entry[rank].header.tag = head.header.tag then
          return false;
        endif;
      end;
      return true;
    endif;
    return false;
  endalias;
end;

function SameHeader(a : Header; b : Header) : boolean;
begin
  return a.kind = b.kind
         & (isundefined(a.tag) ? isundefined(b.tag) : !isundefined(b.tag) & a.tag = b.tag)
         & (isundefined(a.ro) ? isundefined(b.ro) : !isundefined(b.ro) & a.ro = b.ro)
         & (isundefined(a.ido) ? isundefined(b.ido) : !isundefined(b.ido) & a.ido = b.ido);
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
  spare : Header;
begin
  swapped := true;
  while swapped do
    swapped := false;
    for i : Id do
      if i + 1 < arrivals then
        if arrival[i].kind = completion & arrival[i + 1].kind = nonposted then
          spare := arrival[i];
          arrival[i] := arrival[i + 1];
          arrival[i + 1] := spare;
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

procedure Depart(e : Entry);
var
  gone : Id;
begin
  if e.id >= arrivals then
    error "granted header not expected";
  endif;
  gone := e.id;
  if Holders(gone) != 0 then
    error "granted header still queued";
  endif;
  if !SameHeader(e.header, arrival[gone]) then
    error "header changed in the queue";
  endif;

  for j : Id do
    if j < gone then
      CheckPass(e.header, arrival[j]);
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

startstate "reset"
begin
  undefine queue;
  for k : Kind do
    queue[k].count := 0;
  end;
  credit := CREDITS;
  partner_buffered := 0;
  returning := 0;
  undefine arrival;
  arrivals := 0;
end;

-- ingress
-- Fields that no rule reads are left undefined, so a rule that reads one
-- fails at once instead of multiplying the states.
ruleset k : Kind; tag : Tag; ro : boolean; ido : boolean do
  rule "enqueue"
    queue[k].count < DEPTH
    & (k != posted | (!ro & !ido))
    & (k = posted | ido | tag = 0)
    & (k != completion | !ro | (!ido & tag = 0))
  ==>
  var
    e : Entry;
  begin
    undefine e;
    e.header.kind := k;
    if k = posted | ido then
      e.header.tag := tag;
    endif;
    if k != posted then
      e.header.ro := ro;
      e.older := queue[posted].count;
    endif;
    if k = nonposted | (k = completion & !ro) then
      e.header.ido := ido;
    endif;
    e.id := arrivals;

    queue[k].entry[queue[k].count] := e;
    queue[k].count := queue[k].count + 1;

    arrival[arrivals] := e.header;
    arrivals := arrivals + 1;
    Normalize();
  end;
end;

-- arbiter, any eligible head
ruleset k : Kind do
  rule "grant"
    queue[k].count > 0 & credit > 0 & Eligible(k)
  ==>
  var
    leaving : Entry;
  begin
    leaving := queue[k].entry[0];
    Dequeue(k);
    Depart(leaving);

    credit := credit - 1;
    if partner_buffered = CREDITS then
      error "header sent without a buffer at the link partner";
    endif;
    partner_buffered := partner_buffered + 1;
  end;
end;

-- link partner
rule "free buffer"
  partner_buffered > 0
==>
begin
  partner_buffered := partner_buffered - 1;
  if returning = CREDITS then
    error "credit return overrun";
  endif;
  returning := returning + 1;
end;

rule "credit return"
  returning > 0
==>
begin
  if credit = CREDITS then
    error "credit not expected";
  endif;
  credit := credit + 1;
  returning := returning - 1;
end;

invariant "credits conserved"
  credit + partner_buffered + returning = CREDITS;

invariant "queued headers match arrivals"
  queue[posted].count + queue[nonposted].count + queue[completion].count = arrivals;

invariant "older bounded by posted count"
  forall k : Kind do forall s : Slot do
    k = posted | s >= queue[k].count | queue[k].entry[s].older <= queue[posted].count
  endforall endforall;

invariant "a queued header can leave"
  credit = 0
  | arrivals = 0
  | exists k : Kind do queue[k].count > 0 & Eligible(k) endexists;

liveness "port drains"
  arrivals = 0 & credit = CREDITS;
