-- SIZES

const
  RESPONSE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  FIFO_DEPTH: 2;
  SNOOP_BUDGET: 2;       -- snoops the host sends in one run
  REQUEST_BUDGET: 3;     -- line requests the lane sends in one run
  BOUND: 16;             -- snoop bound in clk cycles (8 clk_h)
  READY_RESERVES: true;  -- false gives the snoop ready rule as first written
  WAIT_LIMIT: 8;         -- longest wait, in clk cycles, that depends on no host input

type
  Slot: 0..1;
  Address: 0..1;
  Phase: 0..3;           -- clk cycle within a clk_q cycle
  SnoopId: 0..3;
  Age: 0..BOUND;

  SlotState: enum { SlotFree, SlotPending, SlotResident, SlotReleasing };
  OrtState: enum { OrtIdle, OrtPending, OrtSquashed };
  OpKind: enum { OpSnoop, OpRelease };
  FragState: enum { FragHeld, FragReleased, FragSquashed };

  Mask: array [Slot] of boolean;

  LaneSlot: record
    state: SlotState;
    address: Address;
    squash_seen: boolean;
    doomed: boolean;     -- ghost: a snoop response gave this copy up
  end;

  Fragment: record
    slot: Slot;
    state: FragState;
    doomed: boolean;
  end;

  -- one operation in the tag pipeline
  Op: record
    kind: OpKind;
    address: Address;    -- snoop
    slot: Slot;          -- release
    read_valid: Mask;    -- entry read at the tag read stage
    read_address: array [Slot] of Address;
    resident: Mask;      -- matching slots found resident at the ORT check
    victims: Mask;       -- ghost: copies the host had sent before the snoop
    id: SnoopId;
    clean: boolean;      -- ghost: no snoop ahead and ready held high
    age: Age;
  end;

  Data: record
    slot: Slot;
    address: Address;    -- ghost: address the host read
    doomed: boolean;
  end;

  Response: record
    hit: boolean;
    waiting: Mask;
    victims: Mask;
    id: SnoopId;
    clean: boolean;
    age: Age;
  end;

  LineRequest: record
    slot: Slot;
    address: Address;
  end;

  Answer: record
    slot: Slot;
    squashed: boolean;
  end;

-- STATE

var
  phase: Phase;

  -- tag array and ORT
  tag_valid: array [Slot] of boolean;
  tag_address: array [Slot] of Address;
  ort: array [Slot] of OrtState;
  squash_busy: array [Slot] of boolean;  -- squash sent, acknowledgement not yet captured
  committed: array [Slot] of boolean;    -- ghost: release answered released

  -- tag pipeline
  snoop_port: Op;        -- clk_h port register, undefined when empty
  tag_read: Op;
  compare: Op;
  clear_stage: Op;
  releases: array [0..RELEASE_DEPTH-1] of Slot;
  release_count: 0..RELEASE_DEPTH;

  -- allocation
  lane_request: LineRequest;
  grant: LineRequest;

  -- data path
  data_port: Data;
  ort_stage: Data;
  column_copy: Data;

  -- lane
  lane: array [Slot] of LaneSlot;
  data_capture: Data;
  squash_capture: Mask;  -- undefined when empty
  answer_capture: Answer;
  ack_delay: array [0..2] of boolean;
  fifo: array [0..FIFO_DEPTH-1] of Fragment;
  fifo_count: 0..FIFO_DEPTH;
  output: Fragment;      -- clk_q output register

  -- response path
  ack_capture: boolean;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  response_count: 0..RESPONSE_DEPTH;
  response_register: Response;

  -- host
  host_read: array [Slot] of Address;
  host_copy: array [Slot] of Address;    -- ghost: last line sent for each tag
  snoops_left: 0..SNOOP_BUDGET;
  requests_left: 0..REQUEST_BUDGET;
  next_snoop: SnoopId;
  next_answer: SnoopId;

  -- ghost wait counters
  ack_wait: 0..WAIT_LIMIT;
  release_wait: 0..WAIT_LIMIT;
  grant_wait: 0..WAIT_LIMIT;

-- HELPERS

function ClkHEdge(): boolean;
begin
  return phase = 1 | phase = 3;
end;

function SnoopsInPipeline(): 0..4;
var n: 0..4;
begin
  n := 0;
  if !isundefined(snoop_port.kind) then n := n + 1; endif;
  if !isundefined(tag_read.kind) then if tag_read.kind = OpSnoop then n := n + 1; endif; endif;
  if !isundefined(compare.kind) then if compare.kind = OpSnoop then n := n + 1; endif; endif;
  if !isundefined(clear_stage.kind) then if clear_stage.kind = OpSnoop then n := n + 1; endif; endif;
  return n;
end;

function SnoopReady(): boolean;
begin
  if READY_RESERVES then
    return response_count + SnoopsInPipeline() < RESPONSE_DEPTH;
  else
    return response_count < RESPONSE_DEPTH;
  endif;
end;

function SnoopBetweenReadAndClear(): boolean;
begin
  return (!isundefined(compare.kind) & compare.kind = OpSnoop)
       | (!isundefined(clear_stage.kind) & clear_stage.kind = OpSnoop);
end;

function NoSnoopAhead(): boolean;
begin
  return SnoopsInPipeline() = 0 & response_count = 0
       & isundefined(response_register.hit);
end;

procedure SendRdShared(s: Slot; a: Address);
begin
  if !isundefined(host_read[s]) then
    error "tag reused while its read is outstanding";
  endif;
  host_read[s] := a;
end;

procedure Wait(var counter: 0..WAIT_LIMIT; waiting: boolean; what: 0..2);
begin
  if !waiting then
    counter := 0;
  elsif counter = WAIT_LIMIT then
    switch what
    case 0: error "snoop response waits too long for its acknowledgement";
    case 1: error "release waits too long for the tag pipeline";
    else error "allocation waits too long for its tag write";
    endswitch;
  else
    counter := counter + 1;
  endif;
end;

procedure FreeSlot(s: Slot);
begin
  undefine lane[s];
  lane[s].state := SlotFree;
end;

procedure PopFifo();
begin
  if fifo_count > 1 then fifo[0] := fifo[1]; endif;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure AddCycle(var o: Op);
begin
  if !isundefined(o.kind) then
    if o.kind = OpSnoop & o.clean then
      if o.age < BOUND then o.age := o.age + 1; endif;
    endif;
  endif;
end;

-- Give up every copy named by a snoop that the host now sees answered.
procedure GiveUp(victims: Mask);
begin
  for s: Slot do
    if victims[s] & !committed[s] then
      if lane[s].state = SlotResident | lane[s].state = SlotReleasing then lane[s].doomed := true; endif;
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].slot = s & fifo[i].state = FragHeld then fifo[i].doomed := true; endif;
        endif;
      endfor;
      if !isundefined(data_port.slot) then if data_port.slot = s then data_port.doomed := true; endif; endif;
      if !isundefined(ort_stage.slot) then if ort_stage.slot = s then ort_stage.doomed := true; endif; endif;
      if !isundefined(column_copy.slot) then if column_copy.slot = s then column_copy.doomed := true; endif; endif;
      if !isundefined(data_capture.slot) then if data_capture.slot = s then data_capture.doomed := true; endif; endif;
    endif;
  endfor;
end;

-- ONE CLK CYCLE
-- Inputs: snoop_in 0 none, 1 + address; data_in 0 none, 1 + slot;
-- lane_action 0 none, 1..4 request {slot, address}, 5..6 release slot,
-- 7..8 write a fragment of slot.

procedure Cycle(snoop_in: 0..2; data_in: 0..2; rsp_ready: boolean;
                lane_action: 0..8; dma_ready: boolean);
var
  old_valid: array [Slot] of boolean;
  old_address: array [Slot] of Address;
  old_ort: array [Slot] of OrtState;
  head: Fragment;
  old_request: LineRequest;
  old_ack: boolean;
  squashed_now: Mask;
  next_tag_read: Op;
  next_compare: Op;
  next_clear: Op;
  to_squash: Mask;
  answer: Answer;
  new_response: Response;
  has_response: boolean;
  any: boolean;
  d: Data;
  s: Slot;
  a: Address;
begin
  for t: Slot do
    old_valid[t] := tag_valid[t];
    if tag_valid[t] then old_address[t] := tag_address[t]; else undefine old_address[t]; endif;
    old_ort[t] := ort[t];
    squashed_now[t] := false;
  endfor;
  if fifo_count > 0 then head := fifo[0]; else undefine head; endif;
  old_request := lane_request;
  old_ack := ack_delay[2];

  -- LANE: DATA WRITE, SQUASH, RELEASE ANSWER
  if !isundefined(data_capture.slot) then
    s := data_capture.slot;
    if !isundefined(squash_capture[0]) then
      if squash_capture[s] then error "data and squash for one slot in one cycle"; endif;
    endif;
    if lane[s].state != SlotPending then error "data for a slot that is not pending"; endif;
    if lane[s].address != data_capture.address then error "data of one read taken for another"; endif;
    lane[s].state := SlotResident;
    lane[s].doomed := data_capture.doomed;  -- a pending slot is never doomed
    undefine data_capture;
  endif;

  for t: Slot do ack_delay[2 - t] := ack_delay[1 - t]; endfor;
  ack_delay[0] := false;
  if !isundefined(squash_capture[0]) then
    for t: Slot do
      if squash_capture[t] then
        if lane[t].state != SlotResident & lane[t].state != SlotReleasing then
          error "squash of a slot the lane does not hold";
        endif;
        for i: 0..FIFO_DEPTH-1 do
          if i < fifo_count then
            if fifo[i].slot = t & fifo[i].state = FragHeld then fifo[i].state := FragSquashed; endif;
          endif;
        endfor;
        squashed_now[t] := true;
        if lane[t].state = SlotResident then
          FreeSlot(t);
        else
          cover "squash of a releasing slot" true;
          lane[t].squash_seen := true;
        endif;
      endif;
    endfor;
    ack_delay[0] := true;
    undefine squash_capture;
  endif;

  if !isundefined(answer_capture.slot) then
    s := answer_capture.slot;
    if lane[s].state != SlotReleasing then error "release answer for a slot that is not releasing"; endif;
    if answer_capture.squashed != lane[s].squash_seen then
      error "release answer disagrees with the squashes the lane saw";
    endif;
    cover "release answered squashed" answer_capture.squashed;
    if !answer_capture.squashed then
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].slot = s & fifo[i].state = FragHeld then fifo[i].state := FragReleased; endif;
        endif;
      endfor;
    endif;
    FreeSlot(s);
    undefine answer_capture;
  endif;

  -- LANE: FIFO HEAD AND OUTPUT
  if phase = 3 then
    if !isundefined(output.slot) & dma_ready then
      if output.doomed then error "fragment left from a line that a snoop response gave up"; endif;
      undefine output;
    endif;
  endif;
  if !isundefined(head.slot) then
    if head.state = FragSquashed then
      PopFifo();
    elsif head.state = FragReleased & phase = 3 & isundefined(output.slot) then
      output := fifo[0];
      PopFifo();
    endif;
  endif;

  -- LANE: ENGINE AND ALLOCATOR
  if lane_action >= 1 & lane_action <= 4 then
    s := (lane_action - 1) / 2;
    a := (lane_action - 1) % 2;
    lane[s].state := SlotPending;
    lane[s].address := a;
    lane[s].squash_seen := false;
    lane[s].doomed := false;
    lane_request.slot := s;
    lane_request.address := a;
    requests_left := requests_left - 1;
  elsif lane_action >= 5 & lane_action <= 6 then
    s := lane_action - 5;
    if lane[s].state = SlotResident then
      lane[s].state := SlotReleasing;
      releases[release_count] := s;
      release_count := release_count + 1;
    endif;
  elsif lane_action >= 7 then
    s := lane_action - 7;
    -- a fragment still in the engine when its slot is squashed is squashed too
    fifo[fifo_count].slot := s;
    if squashed_now[s] then
      fifo[fifo_count].state := FragSquashed;
      fifo[fifo_count].doomed := false;
    else
      fifo[fifo_count].state := FragHeld;
      fifo[fifo_count].doomed := lane[s].doomed;
    endif;
    fifo_count := fifo_count + 1;
  endif;

  -- TOP: ACKNOWLEDGEMENT CAPTURE
  if ack_capture then
    any := false;
    for i: 0..RESPONSE_DEPTH-1 do
      if !any & i < response_count then
        if responses[i].waiting[0] | responses[i].waiting[1] then
          for t: Slot do
            if responses[i].waiting[t] then squash_busy[t] := false; endif;
            responses[i].waiting[t] := false;
          endfor;
          any := true;
        endif;
      endif;
    endfor;
    if !any then error "acknowledgement with no squash outstanding"; endif;
  endif;
  ack_capture := old_ack;

  -- TOP: RESPONSE REGISTER
  if ClkHEdge() then
    if !isundefined(response_register.hit) & rsp_ready then
      if response_register.id != next_answer then error "snoop response out of order"; endif;
      next_answer := (next_answer + 1) % 4;
      GiveUp(response_register.victims);
      undefine response_register;
    endif;
    if !isundefined(response_register.hit) & !rsp_ready then
      response_register.clean := false;
      undefine response_register.age;
    endif;
    if isundefined(response_register.hit) & response_count > 0 then
      if !responses[0].waiting[0] & !responses[0].waiting[1] then
        if responses[0].clean & responses[0].age + 1 > BOUND then
          error "snoop bound exceeded";
        endif;
        response_register := responses[0];
        if response_count > 1 then responses[0] := responses[1]; endif;
        response_count := response_count - 1;
        undefine responses[response_count];
      endif;
    endif;
  endif;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count then
      if responses[i].clean then
        if responses[i].age < BOUND then responses[i].age := responses[i].age + 1; endif;
      endif;
    endif;
  endfor;

  -- TOP: CLEAR STAGE (squash register and release answer)
  undefine to_squash;
  undefine answer;
  has_response := false;
  if !isundefined(clear_stage.kind) then
    if clear_stage.kind = OpSnoop then
      for t: Slot do
        to_squash[t] := false;
        -- the clear compares the entry it read with the current one
        if clear_stage.resident[t] & old_valid[t] then
          if old_address[t] = clear_stage.read_address[t] then
            tag_valid[t] := false;
            undefine tag_address[t];
            to_squash[t] := true;
            squash_busy[t] := true;
          endif;
        endif;
      endfor;
      undefine new_response;
      new_response.hit := to_squash[0] | to_squash[1];
      new_response.waiting := to_squash;
      new_response.victims := clear_stage.victims;
      new_response.id := clear_stage.id;
      new_response.clean := clear_stage.clean;
      if clear_stage.clean then new_response.age := clear_stage.age; endif;
      if response_count >= RESPONSE_DEPTH then error "response queue overflow"; endif;
      responses[response_count] := new_response;
      response_count := response_count + 1;
      cover "snoop hits both ways" to_squash[0] & to_squash[1];
    else
      s := clear_stage.slot;
      answer.slot := s;
      if old_valid[s] then
        tag_valid[s] := false;
        undefine tag_address[s];
        answer.squashed := false;
        committed[s] := true;
      else
        answer.squashed := true;
      endif;
    endif;
  endif;

  -- TOP: COMPARE STAGE AND ORT CHECK (the ordering point)
  undefine next_clear;
  if !isundefined(compare.kind) then
    next_clear := compare;
    if compare.kind = OpSnoop then
      for t: Slot do
        next_clear.resident[t] := false;
        if compare.read_valid[t] then
          if compare.read_address[t] = compare.address then
            if old_ort[t] = OrtPending | old_ort[t] = OrtSquashed then
              cover "snoop on a pending slot" true;
              if !isundefined(ort_stage.slot) then
                if ort_stage.slot = t then error "snoop and data for one tag meet at the ORT"; endif;
              endif;
              ort[t] := OrtSquashed;
            else
              next_clear.resident[t] := true;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- TOP: ORT STAGE OF THE DATA PATH
  undefine d;
  if !isundefined(ort_stage.slot) then
    s := ort_stage.slot;
    switch old_ort[s]
    case OrtPending:
      ort[s] := OrtIdle;
      d := ort_stage;
    case OrtSquashed:
      cover "read reissued" true;
      ort[s] := OrtPending;
      SendRdShared(s, ort_stage.address);
    case OrtIdle:
      error "data for a tag with no read outstanding";
    endswitch;
  endif;

  -- TOP: ALLOCATION WRITE, visible to the tag read stage through the bypass
  undefine next_tag_read;
  if !isundefined(tag_read.kind) then
    next_compare := tag_read;
  else
    undefine next_compare;
  endif;
  if !isundefined(next_compare.kind) then
    for t: Slot do
      next_compare.read_valid[t] := old_valid[t];
      if old_valid[t] then next_compare.read_address[t] := old_address[t]; endif;
    endfor;
  endif;
  if !isundefined(grant.slot) & !SnoopBetweenReadAndClear() then
    s := grant.slot;
    if tag_valid[s] then error "allocation over a valid tag"; endif;
    tag_valid[s] := true;
    tag_address[s] := grant.address;
    ort[s] := OrtPending;
    committed[s] := false;
    SendRdShared(s, grant.address);
    if !isundefined(next_compare.kind) then
      cover "snoop sees an allocation through the bypass" next_compare.kind = OpSnoop;
      next_compare.read_valid[s] := true;
      next_compare.read_address[s] := grant.address;
    endif;
    undefine grant;
  endif;

  -- TOP: GRANT
  if !isundefined(old_request.slot) & isundefined(grant.slot) then
    s := old_request.slot;
    if old_ort[s] = OrtIdle & !squash_busy[s] then
      grant := lane_request;
      undefine lane_request;
    endif;
  endif;

  -- TOP: TAG READ STAGE INPUT, snoops ahead of releases
  if !isundefined(snoop_port.kind) then
    next_tag_read := snoop_port;
    undefine snoop_port;
  elsif release_count > 0 then
    next_tag_read.kind := OpRelease;
    next_tag_read.slot := releases[0];
    if release_count > 1 then releases[0] := releases[1]; endif;
    release_count := release_count - 1;
    undefine releases[release_count];
  endif;

  -- ADVANCE
  AddCycle(next_tag_read);
  AddCycle(next_compare);
  AddCycle(next_clear);
  tag_read := next_tag_read;
  compare := next_compare;
  clear_stage := next_clear;

  if !isundefined(to_squash[0]) & (to_squash[0] | to_squash[1]) then
    squash_capture := to_squash;
  endif;
  answer_capture := answer;
  data_capture := column_copy;
  column_copy := d;
  ort_stage := data_port;
  undefine data_port;

  -- HOST AT A CLK_H EDGE
  if ClkHEdge() then
    if data_in > 0 then
      s := data_in - 1;
      data_port.slot := s;
      data_port.address := host_read[s];
      data_port.doomed := false;
      host_copy[s] := host_read[s];
      undefine host_read[s];
      -- a new copy is no victim of snoops already sent
      if !isundefined(snoop_port.kind) then snoop_port.victims[s] := false; endif;
      if !isundefined(tag_read.kind) then if tag_read.kind = OpSnoop then tag_read.victims[s] := false; endif; endif;
      if !isundefined(compare.kind) then if compare.kind = OpSnoop then compare.victims[s] := false; endif; endif;
      if !isundefined(clear_stage.kind) then if clear_stage.kind = OpSnoop then clear_stage.victims[s] := false; endif; endif;
      for i: 0..RESPONSE_DEPTH-1 do
        if i < response_count then responses[i].victims[s] := false; endif;
      endfor;
      if !isundefined(response_register.hit) then response_register.victims[s] := false; endif;
    endif;
    if snoop_in > 0 then
      a := snoop_in - 1;
      if !isundefined(snoop_port.kind) then error "snoop port overrun"; endif;
      snoop_port.kind := OpSnoop;
      snoop_port.address := a;
      snoop_port.id := next_snoop;
      next_snoop := (next_snoop + 1) % 4;
      snoop_port.clean := NoSnoopAhead();
      if snoop_port.clean then snoop_port.age := 0; endif;
      for t: Slot do
        snoop_port.victims[t] := !isundefined(host_copy[t]) & host_copy[t] = a;
      endfor;
      snoops_left := snoops_left - 1;
    endif;
  endif;
  -- WAITS THAT DEPEND ON NO HOST INPUT
  Wait(ack_wait, response_count > 0 & (responses[0].waiting[0] | responses[0].waiting[1]), 0);
  Wait(release_wait, release_count > 0, 1);
  Wait(grant_wait, !isundefined(grant.slot), 2);

  phase := (phase + 1) % 4;
end;

-- START

startstate "power on"
begin
  phase := 0;
  for s: Slot do
    tag_valid[s] := false;
    undefine tag_address[s];
    ort[s] := OrtIdle;
    squash_busy[s] := false;
    committed[s] := false;
    FreeSlot(s);
    undefine host_read[s];
    undefine host_copy[s];
  endfor;
  undefine snoop_port;
  undefine tag_read;
  undefine compare;
  undefine clear_stage;
  undefine releases;
  release_count := 0;
  undefine lane_request;
  undefine grant;
  undefine data_port;
  undefine ort_stage;
  undefine column_copy;
  undefine data_capture;
  undefine squash_capture;
  undefine answer_capture;
  for i: 0..2 do ack_delay[i] := false; endfor;
  undefine fifo;
  fifo_count := 0;
  undefine output;
  ack_capture := false;
  undefine responses;
  response_count := 0;
  undefine response_register;
  snoops_left := SNOOP_BUDGET;
  requests_left := REQUEST_BUDGET;
  next_snoop := 0;
  next_answer := 0;
  ack_wait := 0;
  release_wait := 0;
  grant_wait := 0;
end;

-- CYCLE RULE

ruleset snoop_in: 0..2; data_in: 0..2; rsp_ready: boolean;
        lane_action: 0..8; dma_ready: boolean do
  rule "clk cycle"
    -- host inputs change only at clk_h edges and DMA ready only at clk_q edges,
    -- a ready input is only chosen when its register holds something
    (ClkHEdge() | snoop_in = 0 & data_in = 0)
    & (!rsp_ready | ClkHEdge() & !isundefined(response_register.hit))
    & (!dma_ready | phase = 3 & !isundefined(output.slot))
    & (snoop_in = 0 | snoops_left > 0 & SnoopReady())
    & (data_in = 0 | !isundefined(host_read[data_in - 1]))
    & (lane_action < 1 | lane_action > 4
       | requests_left > 0 & isundefined(lane_request.slot)
         & lane[(lane_action - 1) / 2].state = SlotFree)
    & (lane_action < 5 | lane_action > 6
       | lane[lane_action - 5].state = SlotResident & release_count < RELEASE_DEPTH)
    & (lane_action < 7
       | (lane[lane_action - 7].state = SlotResident & !lane[lane_action - 7].squash_seen)
         & fifo_count < FIFO_DEPTH)
  ==>
  begin
    Cycle(snoop_in, data_in, rsp_ready, lane_action, dma_ready);
  end;
endruleset;

-- PROPERTIES

invariant "valid tag has a lane slot"
  forall s: Slot do
    tag_valid[s] -> lane[s].state != SlotFree & tag_address[s] = lane[s].address
  endforall;

invariant "line held only while its tag is valid"
  forall s: Slot do
    lane[s].state = SlotResident -> tag_valid[s] | squash_busy[s]
  endforall;

invariant "outstanding read belongs to a pending slot"
  forall s: Slot do
    (ort[s] = OrtPending | ort[s] = OrtSquashed)
    -> tag_valid[s] & lane[s].state = SlotPending
  endforall;

cover "two slots hold one line"
  lane[0].state != SlotFree & lane[1].state != SlotFree
  & lane[0].address = lane[1].address;

cover "fragment held behind a squash" fifo_count = 2 & fifo[1].state = FragSquashed;
