const
  FIX_DR2 : true;
  FIX_DR4 : true;
  FIX_51 : true;
  FIX_MR1 : true;
  FIX_MR2 : true;

type
  PortId : 0..1;
  WayId : 0..1;
  EntryId : 0..1;
  Page : enum { PAGE_X, PAGE_Y };
  Index : enum { INDEX_X, INDEX_Y };

  Status : enum { HIT, MISS, RETRY };
  WakeStatus : enum { DONE, PAGE_FAULT };

  PortState : enum { PORT_IDLE, PORT_WAIT_RESPONSE, PORT_WAIT_WAKE };
  Port : record
    state : PortState;
    page : Page;
  end;

  Request : record
    valid : boolean;
    page : Page;
  end;

  Lookup : record
    valid : boolean;
    page : Page;
    hit : boolean;
    old : boolean;
  end;

  Response : record
    valid : boolean;
    status : Status;
    page : Page;
    old : boolean;
  end;

  Wake : record
    valid : boolean;
    status : WakeStatus;
  end;

  Way : record
    valid : boolean;
    page : Page;
  end;

  EntryState : enum { FREE, WAITING, WALKING, FINISHED };
  QueueEntry : record
    state : EntryState;
    page : Page;
    waiter : array [PortId] of boolean;
    result : WakeStatus;
  end;

  Command : enum { READ_ANCHOR, READ_ENTRY, SET_BITS };
  L2Request : record
    valid : boolean;
    command : Command;
    index : Index;
  end;

  TableEntry : record
    valid : boolean;
    tag : Page;
    last : boolean;
    next : Index;
    referenced : boolean;
  end;

  L2Response : record
    valid : boolean;
    command : Command;
    anchor_valid : boolean;
    head : Index;
    entry : TableEntry;
  end;

  WalkerState : enum { WALK_IDLE, WALK_ANCHOR, WALK_ENTRY, WALK_SET_BITS };
  Walker : record
    state : WalkerState;
    entry : EntryId;
    page : Page;
    index : Index;
    from_cache : boolean;
    pending : boolean;
    stale : boolean;
    repeat : boolean;
  end;

  ChainCache : record
    valid : boolean;
    head : Index;
  end;

  PurgeState : enum { PURGE_IDLE, PURGE_START, PURGE_SWEEP, PURGE_DRAIN };
  PurgeUnit : record
    state : PurgeState;
    page : Page;
    removes : boolean;
  end;

  NetworkState : enum { NET_IDLE, NET_WAIT_ACK };
  PurgeNetwork : record
    state : NetworkState;
    page : Page;
  end;

var
  port : array [PortId] of Port;
  request : array [PortId] of Request;
  lookup : array [PortId] of Lookup;
  response : array [PortId] of Response;
  wake : array [PortId] of Wake;

  way : array [WayId] of Way;
  queue : array [EntryId] of QueueEntry;
  walker : Walker;
  chain_cache : ChainCache;
  purge : PurgeUnit;

  l2_request : L2Request;
  l2_response : L2Response;
  anchor_valid : boolean;
  anchor_head : Index;
  table : array [Index] of TableEntry;

  network : PurgeNetwork;
  pg_req : Request;
  pg_ack : boolean;

  unlinked : boolean;
  slot_freed : boolean;
  removal_accepted : boolean;
  removal_acked : boolean;

function PageHits(page : Page) : boolean;
begin
  return exists w : WayId do way[w].valid & way[w].page = page endexists;
end;

function Waiting(p : PortId) : boolean;
begin
  return exists e : EntryId do queue[e].state != FREE & queue[e].waiter[p] endexists;
end;

procedure ClearLookup(p : PortId);
begin
  lookup[p].valid := false;
  undefine lookup[p].page;
  undefine lookup[p].hit;
  undefine lookup[p].old;
end;

procedure ClearResponse(p : PortId);
begin
  response[p].valid := false;
  undefine response[p].status;
  undefine response[p].page;
  undefine response[p].old;
end;

procedure FreeEntry(e : EntryId);
begin
  queue[e].state := FREE;
  undefine queue[e].page;
  undefine queue[e].result;
  for p : PortId do
    queue[e].waiter[p] := false;
  end;
end;

-- the request is decided here and raised by a later step
procedure SendL2(command : Command; index : Index);
begin
  assert !walker.pending & !l2_request.valid & !l2_response.valid "second L2 request outstanding";
  walker.pending := true;
  l2_request.command := command;
  if command = READ_ANCHOR then
    undefine l2_request.index;
  else
    l2_request.index := index;
  end;
end;

procedure ReadAnchor();
begin
  walker.state := WALK_ANCHOR;
  walker.from_cache := false;
  undefine walker.index;
  SendL2(READ_ANCHOR, INDEX_X);
end;

procedure ReadEntry(index : Index);
begin
  walker.state := WALK_ENTRY;
  walker.index := index;
  SendL2(READ_ENTRY, index);
end;

procedure StartWalk(e : EntryId);
begin
  walker.entry := e;
  walker.page := queue[e].page;
  walker.stale := false;
  queue[e].state := WALKING;
  if chain_cache.valid then
    walker.from_cache := true;
    ReadEntry(chain_cache.head);
  else
    ReadAnchor();
  end;
end;

procedure ClearWalker();
begin
  walker.state := WALK_IDLE;
  walker.pending := false;
  walker.repeat := false;
  walker.stale := false;
  undefine walker.entry;
  undefine walker.page;
  undefine walker.index;
  undefine walker.from_cache;
end;

-- a stale walk is repeated at once and its own result is dropped
procedure EndWalk(result : WakeStatus);
begin
  if walker.stale then
    walker.repeat := true;
    StartWalk(walker.entry);
  else
    queue[walker.entry].state := FINISHED;
    queue[walker.entry].result := result;
    ClearWalker();
  end;
end;

procedure Install();
var
  target : WayId;
  found : boolean;
begin
  assert !(walker.page = PAGE_X & removal_accepted) "walker installs a purged translation";

  found := false;
  for w : WayId do
    if !found & way[w].valid & way[w].page = walker.page then
      target := w;
      found := true;
    end;
  end;
  for w : WayId do
    if !found & !way[w].valid then
      target := w;
      found := true;
    end;
  end;
  assert found "no way for the install";

  way[target].valid := true;
  way[target].page := walker.page;
  EndWalk(DONE);
end;

startstate "reset"
begin
  for p : PortId do
    port[p].state := PORT_IDLE;
    undefine port[p].page;
    request[p].valid := false;
    undefine request[p].page;
    ClearLookup(p);
    ClearResponse(p);
    wake[p].valid := false;
    undefine wake[p].status;
  end;

  for w : WayId do
    way[w].valid := false;
    undefine way[w].page;
  end;

  for e : EntryId do
    FreeEntry(e);
  end;

  ClearWalker();
  chain_cache.valid := false;
  undefine chain_cache.head;

  purge.state := PURGE_IDLE;
  undefine purge.page;
  undefine purge.removes;

  l2_request.valid := false;
  undefine l2_request.command;
  undefine l2_request.index;
  l2_response.valid := false;
  undefine l2_response.command;
  undefine l2_response.anchor_valid;
  undefine l2_response.head;
  undefine l2_response.entry;

  -- chain: anchor, X, Y
  anchor_valid := true;
  anchor_head := INDEX_X;
  table[INDEX_X].valid := true;
  table[INDEX_X].tag := PAGE_X;
  table[INDEX_X].last := false;
  table[INDEX_X].next := INDEX_Y;
  table[INDEX_X].referenced := false;
  table[INDEX_Y].valid := true;
  table[INDEX_Y].tag := PAGE_Y;
  table[INDEX_Y].last := true;
  undefine table[INDEX_Y].next;
  table[INDEX_Y].referenced := false;

  network.state := NET_IDLE;
  undefine network.page;
  pg_req.valid := false;
  undefine pg_req.page;
  pg_ack := false;

  unlinked := false;
  slot_freed := false;
  removal_accepted := false;
  removal_acked := false;
end;

-- lookup ports

ruleset p : PortId; page : Page do
  rule "port sends lookup"
    port[p].state = PORT_IDLE
  ==>
  begin
    port[p].state := PORT_WAIT_RESPONSE;
    port[p].page := page;
    request[p].valid := true;
    request[p].page := page;
  end;
end;

ruleset p : PortId do
  rule "port takes response"
    response[p].valid
  ==>
  begin
    if port[p].state != PORT_WAIT_RESPONSE then
      error "response without a request";
    end;
    assert response[p].page = port[p].page "response for another page";

    switch response[p].status
    case HIT:
      assert !(response[p].page = PAGE_X & removal_acked) "hit on a purged translation after pg_ack";
      port[p].state := PORT_IDLE;
      undefine port[p].page;
    case RETRY:
      port[p].state := PORT_IDLE;
      undefine port[p].page;
    case MISS:
      port[p].state := PORT_WAIT_WAKE;
    end;
    ClearResponse(p);
  end;

  rule "port takes wake-up"
    wake[p].valid
  ==>
  begin
    if port[p].state != PORT_WAIT_WAKE then
      error "wake-up that is not owed";
    end;
    port[p].state := PORT_IDLE;
    undefine port[p].page;
    wake[p].valid := false;
    undefine wake[p].status;
  end;
end;

-- lookup in the block

ruleset p : PortId do
  rule "block selects valid bits"
    request[p].valid & !lookup[p].valid
  ==>
  begin
    lookup[p].valid := true;
    lookup[p].page := request[p].page;
    lookup[p].hit := PageHits(request[p].page);
    lookup[p].old := false;
    request[p].valid := false;
    undefine request[p].page;
  end;

  rule "block retires lookup"
    lookup[p].valid & !response[p].valid
  ==>
  var
    matched : boolean;
    target : EntryId;
    status : Status;
  begin
    response[p].valid := true;
    response[p].page := lookup[p].page;
    response[p].old := lookup[p].old;

    if lookup[p].hit then
      status := HIT;
    else
      matched := false;
      for e : EntryId do
        if queue[e].state != FREE & queue[e].page = lookup[p].page then
          matched := true;
          target := e;
        end;
      end;

      if matched then
        if queue[target].state = FINISHED then
          -- without the fix the miss is answered MISS but recorded nowhere, because the waiters were already handed to the wake-up sender
          if FIX_DR2 then
            status := RETRY;
          else
            status := MISS;
          end;
        else
          queue[target].waiter[p] := true;
          status := MISS;
        end;
      else
        status := RETRY;
        for e : EntryId do
          if status = RETRY & queue[e].state = FREE then
            queue[e].state := WAITING;
            queue[e].page := lookup[p].page;
            queue[e].waiter[p] := true;
            status := MISS;
          end;
        end;
      end;
    end;

    response[p].status := status;
    ClearLookup(p);
  end;
end;

-- miss queue wake-ups

-- a wake-up waits until the port has taken its MISS response, else it can overtake it
ruleset e : EntryId; p : PortId do
  rule "queue sends wake-up"
    queue[e].state = FINISHED & queue[e].waiter[p] & !wake[p].valid & !response[p].valid
  ==>
  begin
    wake[p].valid := true;
    wake[p].status := queue[e].result;
    queue[e].waiter[p] := false;
    if forall q : PortId do !queue[e].waiter[q] endforall then
      FreeEntry(e);
    end;
  end;
end;

-- walker

ruleset e : EntryId do
  rule "walker takes miss"
    walker.state = WALK_IDLE & queue[e].state = WAITING
  ==>
  begin
    StartWalk(e);
  end;
end;

rule "walker raises L2 request"
  walker.pending & (!FIX_MR1 | purge.state != PURGE_START)
==>
begin
  assert purge.state != PURGE_START "no L2 request is raised in the start cycle of a purge";
  walker.pending := false;
  l2_request.valid := true;
end;

rule "walker takes L2 beat"
  l2_response.valid
==>
var
  beat : L2Response;
begin
  beat := l2_response;
  l2_response.valid := false;
  undefine l2_response.command;
  undefine l2_response.anchor_valid;
  undefine l2_response.head;
  undefine l2_response.entry;

  switch walker.state
  case WALK_IDLE:
    error "L2 beat with no read outstanding";

  case WALK_ANCHOR:
    if beat.command != READ_ANCHOR then
      error "entry beat while reading the anchor";
    end;
    if beat.anchor_valid & (!walker.stale | !FIX_51) then
      chain_cache.valid := true;
      chain_cache.head := beat.head;
    end;
    if walker.stale then
      EndWalk(PAGE_FAULT);
    elsif !beat.anchor_valid then
      EndWalk(PAGE_FAULT);
    else
      ReadEntry(beat.head);
    end;

  case WALK_ENTRY:
    if beat.command != READ_ENTRY then
      error "unexpected beat while reading an entry";
    end;
    if walker.stale then
      EndWalk(PAGE_FAULT);
    elsif beat.entry.valid & beat.entry.tag = walker.page then
      if beat.entry.referenced then
        Install();
      else
        walker.state := WALK_SET_BITS;
        SendL2(SET_BITS, walker.index);
      end;
    elsif beat.entry.last then
      if walker.from_cache then
        ReadAnchor();
      else
        EndWalk(PAGE_FAULT);
      end;
    else
      ReadEntry(beat.entry.next);
    end;

  case WALK_SET_BITS:
    if beat.command != SET_BITS then
      error "unexpected beat while setting bits";
    end;
    if walker.stale then
      EndWalk(PAGE_FAULT);
    elsif beat.entry.valid & beat.entry.tag = walker.page then
      Install();
    else
      ReadAnchor();
    end;
  end;
end;

-- L2 memory and the other core

rule "L2 answers"
  l2_request.valid
==>
begin
  l2_response.valid := true;
  l2_response.command := l2_request.command;
  if l2_request.command = READ_ANCHOR then
    l2_response.anchor_valid := anchor_valid;
    if anchor_valid then
      l2_response.head := anchor_head;
    end;
  else
    if l2_request.command = SET_BITS & table[l2_request.index].valid then
      table[l2_request.index].referenced := true;
    end;
    l2_response.entry := table[l2_request.index];
  end;

  l2_request.valid := false;
  undefine l2_request.command;
  undefine l2_request.index;
end;

rule "other core unlinks X"
  !unlinked
==>
begin
  anchor_head := INDEX_Y;
  unlinked := true;
end;

rule "other core frees the slot of X"
  removal_acked & !slot_freed
==>
begin
  table[INDEX_X].valid := false;
  undefine table[INDEX_X].tag;
  undefine table[INDEX_X].last;
  undefine table[INDEX_X].next;
  undefine table[INDEX_X].referenced;
  slot_freed := true;
end;

-- purge network

ruleset page : Page do
  rule "network sends purge"
    network.state = NET_IDLE
  ==>
  begin
    network.state := NET_WAIT_ACK;
    network.page := page;
    pg_req.valid := true;
    pg_req.page := page;
  end;
end;

rule "network takes pg_ack"
  pg_ack
==>
begin
  if network.state != NET_WAIT_ACK then
    error "pg_ack with no purge outstanding";
  end;
  network.state := NET_IDLE;
  undefine network.page;
  pg_ack := false;
end;

-- purge unit

rule "purge unit accepts purge"
  pg_req.valid & purge.state = PURGE_IDLE & !walker.repeat
==>
begin
  purge.state := PURGE_START;
  purge.page := pg_req.page;
  purge.removes := pg_req.page = PAGE_X & unlinked;
  pg_req.valid := false;
  undefine pg_req.page;
end;

-- a walker step between the handshake and this step stands for the walker's own edge at the handshake
rule "purge unit starts"
  purge.state = PURGE_START
==>
begin
  if purge.removes then
    removal_accepted := true;
  end;
  chain_cache.valid := false;
  undefine chain_cache.head;

  -- without the fix a presented request is masked, and the walker takes it as accepted
  if !FIX_MR2 & l2_request.valid then
    l2_request.valid := false;
    undefine l2_request.command;
    undefine l2_request.index;
  end;

  if walker.state != WALK_IDLE then
    walker.stale := true;
    -- a request decided but not raised is dropped, so the walk ends at once
    if walker.pending then
      walker.pending := false;
      undefine l2_request.command;
      undefine l2_request.index;
      EndWalk(PAGE_FAULT);
    end;
  end;
  purge.state := PURGE_SWEEP;
end;

rule "purge unit sweeps"
  purge.state = PURGE_SWEEP
==>
begin
  for w : WayId do
    if way[w].valid & way[w].page = purge.page then
      way[w].valid := false;
      undefine way[w].page;
    end;
  end;

  for p : PortId do
    if lookup[p].valid then
      lookup[p].old := true;
    end;
    if response[p].valid then
      response[p].old := true;
    end;
  end;
  purge.state := PURGE_DRAIN;
end;

rule "purge unit acknowledges"
  purge.state = PURGE_DRAIN
  & !pg_ack
  & !(walker.state != WALK_IDLE & walker.stale)
  & (!FIX_DR4 | forall p : PortId do !(lookup[p].valid & lookup[p].old) & !(response[p].valid & response[p].old) endforall)
==>
begin
  pg_ack := true;
  if purge.removes then
    removal_acked := true;
  end;
  purge.state := PURGE_IDLE;
  undefine purge.page;
  undefine purge.removes;
end;

-- properties

invariant "every owed wake-up is recorded"
  forall p : PortId do
    port[p].state = PORT_WAIT_WAKE -> (Waiting(p) | wake[p].valid)
  endforall;

invariant "at most one wake-up owed per requester"
  forall p : PortId do
    !(Waiting(p) & wake[p].valid)
    & !(exists e : EntryId do exists f : EntryId do
          e != f & queue[e].state != FREE & queue[f].state != FREE & queue[e].waiter[p] & queue[f].waiter[p]
        endexists endexists)
  endforall;

invariant "one way per page"
  !(way[0].valid & way[1].valid & way[0].page = way[1].page);

invariant "one queue entry per page"
  !(queue[0].state != FREE & queue[1].state != FREE & queue[0].page = queue[1].page);

invariant "no purged translation held after pg_ack"
  removal_acked -> !PageHits(PAGE_X);

liveness "every request can finish"
  forall p : PortId do port[p].state = PORT_IDLE endforall
  & network.state = NET_IDLE
  & forall e : EntryId do queue[e].state = FREE endforall
  & walker.state = WALK_IDLE;
