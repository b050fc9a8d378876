-- SIZES

const
  FIFO_DEPTH: 3;
  DOWN_DEPTH: 6;       -- data, squash and release answers in flight to the lane
  SNOOP_DEPTH: 2;      -- snoops on the link, not yet accepted
  RESPONSE_DEPTH: 2;   -- response queue
  REQUEST_DEPTH: 2;    -- line request queue, one credit per entry
  RELEASE_DEPTH: 2;
  SNOOP_BUDGET: 2;     -- snoops the host sends in one run
  FIFO_RESERVE: true;  -- false gives the rule as first written

type
  Slot: 0..1;
  Walk: 0..1;
  Address: 0..2;
  LineIndex: 0..1;
  FragIndex: 0..2;
  FragCount: 0..3;

  SlotState: enum { SlotFree, SlotPending, SlotResident, SlotReleasing };
  OrtState: enum { OrtIdle, OrtPending, OrtSquashed, OrtOwed };
  WalkPhase: enum { WalkIdle, WalkFetch, WalkParse, WalkRelease, WalkDone };
  FragState: enum { FragHeld, FragReleased, FragSquashed };
  DownKind: enum { DownData, DownSquash, DownAnswer };

  Mask: array [Slot] of boolean;

  LaneSlot: record
    state: SlotState;
    address: Address;
    owner: Walk;
    unneeded: boolean;
    squash_seen: boolean;
  end;

  WalkContext: record
    phase: WalkPhase;
    line: LineIndex;
    produced: 0..2;
    slot: Slot;
  end;

  Fragment: record
    walk: Walk;
    index: FragIndex;
    slot: Slot;
    state: FragState;
    given_up: boolean;   -- ghost: a snoop took this copy of the line
  end;

  DownMessage: record
    kind: DownKind;
    slot: Slot;          -- data and answer
    ways: Mask;          -- squash
    squashed: boolean;   -- answer
    address: Address;    -- ghost: address the host read
  end;

  LineRequest: record
    slot: Slot;
    address: Address;
  end;

  Response: record
    hit: boolean;
    waiting: Mask;       -- ways whose squash is not yet acknowledged
  end;

-- STATE

var
  -- lane
  lane: array [Slot] of LaneSlot;
  walk: array [Walk] of WalkContext;
  dispatched: array [Walk] of boolean;
  sent: array [Walk] of FragCount;
  fifo: array [0..FIFO_DEPTH-1] of Fragment;
  fifo_count: 0..FIFO_DEPTH;
  credits: 0..REQUEST_DEPTH;

  -- top
  tag_valid: array [Slot] of boolean;
  tag_address: array [Slot] of Address;
  ort: array [Slot] of OrtState;
  ort_address: array [Slot] of Address;
  copy_taken: array [Slot] of boolean;   -- ghost
  requests: array [0..REQUEST_DEPTH-1] of LineRequest;
  request_count: 0..REQUEST_DEPTH;
  releases: array [0..RELEASE_DEPTH-1] of Slot;
  release_count: 0..RELEASE_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  response_count: 0..RESPONSE_DEPTH;
  acks: 0..RESPONSE_DEPTH;

  -- channels
  down: array [0..DOWN_DEPTH-1] of DownMessage;
  down_count: 0..DOWN_DEPTH;

  -- host
  host_read: array [Slot] of Address;    -- undefined when no read is outstanding
  snoops: array [0..SNOOP_DEPTH-1] of Address;
  snoop_count: 0..SNOOP_DEPTH;
  snoops_left: 0..SNOOP_BUDGET;
  reset_done: boolean;

-- WALK PROGRAMS

-- Walk 0 reads line 0 (two fragments, then a Segment descriptor to line 2)
-- and line 2 (one fragment, last). Its prefetcher guesses lines 1 and 2.
-- Walk 1 reads line 1 (one fragment, last) and prefetches line 2, so walks
-- collide on lines 1 and 2 and every line maps to the one set.

function LineTotal(w: Walk): 1..2;
begin
  if w = 0 then return 2; else return 1; endif;
end;

function LineAddress(w: Walk; n: LineIndex): Address;
begin
  if w = 0 then
    if n = 0 then return 0; else return 2; endif;
  else
    return 1;
  endif;
end;

function LineFrags(w: Walk; n: LineIndex): 1..2;
begin
  if w = 0 & n = 0 then return 2; else return 1; endif;
end;

function FirstFrag(w: Walk; n: LineIndex): FragIndex;
begin
  if w = 0 & n = 1 then return 2; else return 0; endif;
end;

function WalkFrags(w: Walk): FragCount;
begin
  if w = 0 then return 3; else return 1; endif;
end;

function PrefetchTotal(w: Walk; n: LineIndex): 0..2;
begin
  if w = 0 then
    if n = 0 then return 2; else return 0; endif;
  else
    return 1;
  endif;
end;

function PrefetchAddress(w: Walk; n: LineIndex; k: 0..1): Address;
begin
  if w = 0 & k = 0 then return 1; else return 2; endif;
end;

function NeededLater(w: Walk; n: LineIndex; a: Address): boolean;
begin
  return w = 0 & n = 0 & a = 2;
end;

-- LANE HELPERS

function IsCurrent(s: Slot): boolean;
begin
  return exists w: Walk do
    (walk[w].phase = WalkFetch | walk[w].phase = WalkParse | walk[w].phase = WalkRelease)
    & !isundefined(walk[w].slot) & walk[w].slot = s
  endexists;
end;

function Adoptable(w: Walk; s: Slot): boolean;
begin
  return (lane[s].state = SlotPending | lane[s].state = SlotResident)
    & lane[s].owner = w & !lane[s].unneeded & !IsCurrent(s)
    & lane[s].address = LineAddress(w, walk[w].line);
end;

function HasAdoptable(w: Walk): boolean;
begin
  return exists s: Slot do Adoptable(w, s) endexists;
end;

function DemandWaiting(): boolean;
begin
  return exists w: Walk do
    walk[w].phase = WalkFetch & isundefined(walk[w].slot) & !HasAdoptable(w)
  endexists;
end;

function FreeWays(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: Slot do
    if lane[s].state = SlotFree then n := n + 1; endif;
  endfor;
  return n;
end;

function OwnsLine(w: Walk; a: Address): boolean;
begin
  return exists s: Slot do
    (lane[s].state = SlotPending | lane[s].state = SlotResident)
    & lane[s].owner = w & lane[s].address = a & !lane[s].unneeded
  endexists;
end;

function Reserved(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for w: Walk do
    if walk[w].phase = WalkParse then
      n := n + LineFrags(w, walk[w].line) - walk[w].produced;
    endif;
  endfor;
  return n;
end;

procedure FreeSlot(s: Slot);
begin
  undefine lane[s];
  lane[s].state := SlotFree;
end;

procedure ClearWalk(w: Walk);
begin
  undefine walk[w].line;
  undefine walk[w].produced;
  undefine walk[w].slot;
end;

procedure SendRelease(s: Slot);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  lane[s].state := SlotReleasing;
  releases[release_count] := s;
  release_count := release_count + 1;
end;

procedure SendRequest(s: Slot; a: Address; w: Walk);
begin
  lane[s].state := SlotPending;
  lane[s].address := a;
  lane[s].owner := w;
  lane[s].unneeded := false;
  lane[s].squash_seen := false;
  credits := credits - 1;
  requests[request_count].slot := s;
  requests[request_count].address := a;
  request_count := request_count + 1;
end;

procedure PopFifo();
begin
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure ApplySquash(s: Slot);
begin
  if lane[s].state != SlotResident & lane[s].state != SlotReleasing then
    error "squash of a slot the lane does not hold";
  endif;

  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].slot = s & fifo[i].state = FragHeld then
        fifo[i].state := FragSquashed;
      endif;
    endif;
  endfor;

  -- rewind to the start of the line
  for w: Walk do
    if (walk[w].phase = WalkFetch | walk[w].phase = WalkParse | walk[w].phase = WalkRelease)
       & !isundefined(walk[w].slot) then
      if walk[w].slot = s then
        cover "walk rewinds" walk[w].phase != WalkFetch;
        walk[w].phase := WalkFetch;
        walk[w].produced := 0;
        undefine walk[w].slot;
      endif;
    endif;
  endfor;

  if lane[s].state = SlotResident then
    FreeSlot(s);
  else
    cover "squash of a releasing slot" true;
    lane[s].squash_seen := true;
  endif;
end;

procedure ApplyAnswer(s: Slot; squashed: boolean);
begin
  if lane[s].state != SlotReleasing then
    error "release answer for a slot that is not releasing";
  endif;
  if squashed & !lane[s].squash_seen then
    error "release answered squashed with no squash before it";
  endif;
  if !squashed & lane[s].squash_seen then
    error "release answered released after a squash";
  endif;

  cover "release answered squashed" squashed;
  if !squashed then
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count then
        if fifo[i].slot = s & fifo[i].state = FragHeld then
          fifo[i].state := FragReleased;
        endif;
      endif;
    endfor;

    for w: Walk do
      if walk[w].phase = WalkRelease & !isundefined(walk[w].slot) then
        if walk[w].slot = s then
          if walk[w].line + 1 = LineTotal(w) then
            walk[w].phase := WalkDone;
            ClearWalk(w);
          else
            walk[w].line := walk[w].line + 1;
            walk[w].phase := WalkFetch;
            walk[w].produced := 0;
            undefine walk[w].slot;
          endif;
        endif;
      endif;
    endfor;
  endif;

  FreeSlot(s);
end;

-- TOP HELPERS

function SquashInFlight(s: Slot): boolean;
begin
  return exists i: 0..RESPONSE_DEPTH-1 do
    i < response_count & responses[i].waiting[s]
  endexists;
end;

function DownFor(i: 0..DOWN_DEPTH-1; s: Slot): boolean;
begin
  if down[i].kind = DownSquash then
    return down[i].ways[s];
  else
    return down[i].slot = s;
  endif;
end;

-- Each pipeline to the lane keeps its own order, and messages for one slot
-- keep theirs. Anything else may overtake.
function Deliverable(i: 0..DOWN_DEPTH-1): boolean;
begin
  return forall j: 0..DOWN_DEPTH-1 do
    j >= i | down[j].kind != down[i].kind
    & !(exists s: Slot do DownFor(i, s) & DownFor(j, s) endexists)
  endforall;
end;

procedure SendDown(m: DownMessage);
begin
  assert down_count < DOWN_DEPTH "lane channel overflow";
  down[down_count] := m;
  down_count := down_count + 1;
end;

procedure PopDown(i: 0..DOWN_DEPTH-1);
begin
  for j: 0..DOWN_DEPTH-2 do
    if j >= i & j + 1 < down_count then down[j] := down[j + 1]; endif;
  endfor;
  down_count := down_count - 1;
  undefine down[down_count];
end;

procedure SendData(s: Slot; a: Address);
var m: DownMessage;
begin
  undefine m;
  m.kind := DownData;
  m.slot := s;
  m.address := a;
  SendDown(m);
end;

procedure SendAnswer(s: Slot; squashed: boolean);
var m: DownMessage;
begin
  undefine m;
  m.kind := DownAnswer;
  m.slot := s;
  m.squashed := squashed;
  SendDown(m);
end;

procedure SendSquash(ways: Mask);
var m: DownMessage;
begin
  undefine m;
  m.kind := DownSquash;
  m.ways := ways;
  SendDown(m);
end;

procedure SendRdShared(s: Slot; a: Address);
begin
  if !isundefined(host_read[s]) then
    error "tag reused while its read is outstanding";
  endif;
  host_read[s] := a;
end;

-- START

startstate "power on"
begin
  for s: Slot do
    FreeSlot(s);
    tag_valid[s] := false;
    undefine tag_address[s];
    ort[s] := OrtIdle;
    undefine ort_address[s];
    copy_taken[s] := false;
    undefine host_read[s];
  endfor;
  for w: Walk do
    walk[w].phase := WalkIdle;
    ClearWalk(w);
    dispatched[w] := false;
    sent[w] := 0;
  endfor;
  undefine fifo;
  fifo_count := 0;
  credits := REQUEST_DEPTH;
  undefine requests;
  request_count := 0;
  undefine releases;
  release_count := 0;
  undefine responses;
  response_count := 0;
  acks := 0;
  undefine down;
  down_count := 0;
  undefine snoops;
  snoop_count := 0;
  snoops_left := SNOOP_BUDGET;
  reset_done := false;
end;

-- LANE RULES

ruleset w: Walk do

  rule "dispatch"
    walk[w].phase = WalkIdle & !dispatched[w]
  ==>
  begin
    dispatched[w] := true;
    walk[w].phase := WalkFetch;
    walk[w].line := 0;
    walk[w].produced := 0;
  end;

  ruleset s: Slot do

    rule "adopt prefetched line"
      walk[w].phase = WalkFetch & isundefined(walk[w].slot) & Adoptable(w, s)
    ==>
    begin
      walk[w].slot := s;
    end;

    rule "demand request"
      walk[w].phase = WalkFetch & isundefined(walk[w].slot) & !HasAdoptable(w)
      & lane[s].state = SlotFree & credits > 0
    ==>
    begin
      SendRequest(s, LineAddress(w, walk[w].line), w);
      walk[w].slot := s;
    end;

    rule "release prefetched line for demand"
      walk[w].phase = WalkFetch & isundefined(walk[w].slot) & !HasAdoptable(w)
      & FreeWays() = 0 & lane[s].state = SlotResident & !IsCurrent(s)
      & release_count < RELEASE_DEPTH
    ==>
    begin
      cover "prefetched line released for a demand" true;
      lane[s].unneeded := true;
      SendRelease(s);
    end;

    ruleset k: 0..1 do
      rule "prefetch"
        (walk[w].phase = WalkFetch | walk[w].phase = WalkParse)
        & k < PrefetchTotal(w, walk[w].line)
        & !OwnsLine(w, PrefetchAddress(w, walk[w].line, k))
        & lane[s].state = SlotFree & credits > 0
        & (FreeWays() >= 2 | !DemandWaiting())
      ==>
      begin
        SendRequest(s, PrefetchAddress(w, walk[w].line, k), w);
      end;
    endruleset;

  endruleset;

  -- A line starts only when the FIFO has room for every fragment it can
  -- give, because a line stalled on a full FIFO behind its own unreleased
  -- fragment is never released.
  rule "start parse"
    walk[w].phase = WalkFetch & !isundefined(walk[w].slot)
    & lane[walk[w].slot].state = SlotResident
    & (!FIFO_RESERVE
       | fifo_count + Reserved() + LineFrags(w, walk[w].line) <= FIFO_DEPTH)
  ==>
  begin
    walk[w].phase := WalkParse;
    walk[w].produced := 0;
  end;

  rule "parse descriptor"
    walk[w].phase = WalkParse & walk[w].produced < LineFrags(w, walk[w].line)
    & fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count].walk := w;
    fifo[fifo_count].index := FirstFrag(w, walk[w].line) + walk[w].produced;
    fifo[fifo_count].slot := walk[w].slot;
    fifo[fifo_count].state := FragHeld;
    fifo[fifo_count].given_up := copy_taken[walk[w].slot];
    fifo_count := fifo_count + 1;
    walk[w].produced := walk[w].produced + 1;
  end;

  rule "release parsed line"
    walk[w].phase = WalkParse & walk[w].produced = LineFrags(w, walk[w].line)
    & release_count < RELEASE_DEPTH
  ==>
  begin
    SendRelease(walk[w].slot);
    walk[w].phase := WalkRelease;
    for s: Slot do
      if (lane[s].state = SlotPending | lane[s].state = SlotResident)
         & lane[s].owner = w & s != walk[w].slot
         & !NeededLater(w, walk[w].line, lane[s].address) then
        lane[s].unneeded := true;
      endif;
    endfor;
  end;

endruleset;

ruleset s: Slot do
  rule "release unneeded line"
    lane[s].state = SlotResident & lane[s].unneeded & !IsCurrent(s)
    & release_count < RELEASE_DEPTH
  ==>
  begin
    SendRelease(s);
  end;
endruleset;

ruleset i: 0..DOWN_DEPTH-1 do
  rule "lane takes message"
    i < down_count & Deliverable(i)
  ==>
  var m: DownMessage;
  begin
    m := down[i];
    PopDown(i);
    switch m.kind
    case DownData:
      if lane[m.slot].state != SlotPending then
        error "data for a slot that is not pending";
      endif;
      if m.address != lane[m.slot].address then
        error "data of one read taken for another";
      endif;
      cover "data for a prefetch no longer needed" lane[m.slot].unneeded;
      lane[m.slot].state := SlotResident;
    case DownSquash:
      for s: Slot do
        if m.ways[s] then ApplySquash(s); endif;
      endfor;
      acks := acks + 1;
    case DownAnswer:
      ApplyAnswer(m.slot, m.squashed);
    endswitch;
  end;
endruleset;

rule "fifo drops squashed fragment"
  fifo_count > 0 & fifo[0].state = FragSquashed
==>
begin
  PopFifo();
end;

rule "fragment leaves at the DMA port"
  fifo_count > 0 & fifo[0].state = FragReleased
==>
begin
  if fifo[0].given_up then
    error "fragment left from a line that a snoop took";
  endif;
  if fifo[0].index != sent[fifo[0].walk] then
    error "fragment out of list order";
  endif;
  sent[fifo[0].walk] := sent[fifo[0].walk] + 1;
  PopFifo();
end;

-- TOP RULES

rule "allocate"
  request_count > 0
  & ort[requests[0].slot] = OrtIdle & !SquashInFlight(requests[0].slot)
==>
var r: LineRequest;
begin
  r := requests[0];
  cover "allocation after an owed read" reset_done & !isundefined(host_read[1 - r.slot]) & ort[1 - r.slot] = OrtOwed;
  if tag_valid[r.slot] then
    error "allocation over a valid tag";
  endif;
  tag_valid[r.slot] := true;
  tag_address[r.slot] := r.address;
  ort[r.slot] := OrtPending;
  ort_address[r.slot] := r.address;
  copy_taken[r.slot] := false;
  SendRdShared(r.slot, r.address);

  if request_count > 1 then requests[0] := requests[1]; endif;
  request_count := request_count - 1;
  undefine requests[request_count];
  credits := credits + 1;
end;

rule "tag pipeline takes release"
  release_count > 0
==>
var s: Slot;
begin
  s := releases[0];
  if tag_valid[s] then
    tag_valid[s] := false;
    undefine tag_address[s];
    SendAnswer(s, false);
  else
    SendAnswer(s, true);
  endif;
  if release_count > 1 then releases[0] := releases[1]; endif;
  release_count := release_count - 1;
  undefine releases[release_count];
end;

rule "tag pipeline takes snoop"
  snoop_count > 0 & response_count < RESPONSE_DEPTH
==>
var ways: Mask;
    hit: boolean;
    a: Address;
begin
  a := snoops[0];
  hit := false;
  for s: Slot do
    ways[s] := false;
    if tag_valid[s] then
      if tag_address[s] = a then
        if ort[s] = OrtPending | ort[s] = OrtSquashed then
          cover "snoop on a pending slot" true;
          ort[s] := OrtSquashed;
        else
          tag_valid[s] := false;
          undefine tag_address[s];
          ways[s] := true;
          hit := true;
          copy_taken[s] := true;
          for i: 0..FIFO_DEPTH-1 do
            if i < fifo_count then
              if fifo[i].slot = s & fifo[i].state = FragHeld then
                fifo[i].given_up := true;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endif;
  endfor;

  cover "snoop with no valid match" !(exists s: Slot do tag_valid[s] & tag_address[s] = a endexists);
  cover "snoop hits both ways" ways[0] & ways[1];
  if hit then SendSquash(ways); endif;
  responses[response_count].hit := hit;
  responses[response_count].waiting := ways;
  response_count := response_count + 1;

  if snoop_count > 1 then snoops[0] := snoops[1]; endif;
  snoop_count := snoop_count - 1;
  undefine snoops[snoop_count];
end;

rule "squash acknowledged"
  acks > 0
==>
var found: boolean;
begin
  found := false;
  for i: 0..RESPONSE_DEPTH-1 do
    if !found & i < response_count then
      if exists s: Slot do responses[i].waiting[s] endexists then
        for s: Slot do responses[i].waiting[s] := false; endfor;
        found := true;
      endif;
    endif;
  endfor;
  if !found then error "acknowledgement with no squash outstanding"; endif;
  acks := acks - 1;
end;

rule "snoop response leaves"
  response_count > 0 & !(exists s: Slot do responses[0].waiting[s] endexists)
==>
begin
  if response_count > 1 then responses[0] := responses[1]; endif;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- HOST RULES

ruleset s: Slot do
  rule "host returns data"
    !isundefined(host_read[s])
  ==>
  var a: Address;
  begin
    a := host_read[s];
    undefine host_read[s];
    switch ort[s]
    case OrtPending:
      ort[s] := OrtIdle;
      undefine ort_address[s];
      SendData(s, a);
    case OrtSquashed:
      cover "read reissued" true;
      ort[s] := OrtPending;
      SendRdShared(s, ort_address[s]);
    case OrtOwed:
      cover "owed read completes" true;
      ort[s] := OrtIdle;
      undefine ort_address[s];
    case OrtIdle:
      error "data for a tag with no read outstanding";
    endswitch;
  end;
endruleset;

ruleset a: Address do
  rule "host snoops"
    snoop_count < SNOOP_DEPTH & snoops_left > 0
  ==>
  begin
    snoops[snoop_count] := a;
    snoop_count := snoop_count + 1;
    snoops_left := snoops_left - 1;
  end;
endruleset;

-- Warm reset of the clk family. The ORT keeps its reads as owed, and every
-- accepted snoop is still answered with the hit it had.
rule "warm reset"
  !reset_done
==>
begin
  reset_done := true;
  cover "reset with a read outstanding" exists s: Slot do ort[s] != OrtIdle endexists;
  cover "reset with a snoop response owed" response_count > 0;
  cover "reset with a squash unacknowledged" exists s: Slot do SquashInFlight(s) endexists;
  for s: Slot do
    FreeSlot(s);
    tag_valid[s] := false;
    undefine tag_address[s];
    copy_taken[s] := false;
    if ort[s] = OrtPending | ort[s] = OrtSquashed then
      ort[s] := OrtOwed;
    endif;
  endfor;
  for w: Walk do
    walk[w].phase := WalkIdle;
    ClearWalk(w);
    dispatched[w] := false;
    sent[w] := 0;
  endfor;
  undefine fifo;
  fifo_count := 0;
  credits := REQUEST_DEPTH;
  undefine requests;
  request_count := 0;
  undefine releases;
  release_count := 0;
  undefine down;
  down_count := 0;
  acks := 0;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count then
      for s: Slot do responses[i].waiting[s] := false; endfor;
    endif;
  endfor;
end;

-- PROPERTIES

cover "two slots hold one line"
  lane[0].state != SlotFree & lane[1].state != SlotFree
  & lane[0].address = lane[1].address;

cover "fifo full" fifo_count = FIFO_DEPTH;

invariant "valid tag has a lane slot"
  forall s: Slot do
    tag_valid[s] -> lane[s].state != SlotFree & tag_address[s] = lane[s].address
  endforall;

invariant "line held only while its tag is valid"
  forall s: Slot do
    lane[s].state = SlotResident
    -> tag_valid[s]
       | exists i: 0..DOWN_DEPTH-1 do
           i < down_count & down[i].kind = DownSquash & down[i].ways[s]
         endexists
  endforall;

invariant "outstanding read belongs to a pending slot"
  forall s: Slot do
    (ort[s] = OrtPending | ort[s] = OrtSquashed)
    -> tag_valid[s] & lane[s].state = SlotPending
       & ort_address[s] = lane[s].address
  endforall;

invariant "ORT and host agree"
  forall s: Slot do
    (ort[s] = OrtIdle) = isundefined(host_read[s])
  endforall;

liveness "walks end and snoops are answered"
  (forall w: Walk do walk[w].phase = WalkDone endforall)
  & fifo_count = 0 & snoop_count = 0 & response_count = 0;
