const
  FIX_DR2 : true;
  FIX_DR3 : true;
  FIX_DR4 : true;
  FIX_51 : true;
  FIX_53 : true;
  FIX_MR1 : true;
  FIX_MR2 : true;

  -- requester IDs owed a wake-up, per port
  NUM_IDS : 2;

  -- lookups name page X only; with 2 they name Y too, which did not finish within five minutes
  LOOKUP_PAGES : 1;

  -- the guard counts 16 cycles in the design and 4 here, to keep the wait counters small
  GUARD : 4;
  GRANT_BOUND : 2;
  WAIT_MAX : GUARD + GRANT_BOUND + 1;

type
  PortId : 0..1;
  RequesterId : 0..NUM_IDS - 1;
  WayId : 0..1;
  EntryId : 0..1;
  Page : enum { PAGE_X, PAGE_Y };
  Index : enum { INDEX_X, INDEX_Y };
  WaitCount : 0..WAIT_MAX;
  RequestCode : 0..LOOKUP_PAGES;
  PurgeCode : 0..2;
  L2Code : 0..3;

  Stage0 : record
    valid : boolean;
    page : Page;
    lost : boolean;
  end;

  Stage : record
    valid : boolean;
    page : Page;
    hit : boolean;
    way : WayId;
  end;

  Way : record
    valid : boolean;
    page : Page;
    nru : boolean;
  end;

  WayMask : array [WayId] of boolean;

  Status : enum { HIT, MISS, RETRY };
  WakeStatus : enum { DONE, PAGE_FAULT };
  RequesterState : enum { REQ_FREE, REQ_WAIT };

  EntryState : enum { FREE, WAITING, WALKING, FINISHED };
  QueueEntry : record
    state : EntryState;
    page : Page;
    waiter : array [PortId] of array [RequesterId] of boolean;
    result : WakeStatus;
  end;

  WalkerState : enum { WALK_IDLE, WALK_ANCHOR, WALK_ENTRY, WALK_SET_BITS, WALK_INSTALL_READ, WALK_INSTALL_PIPE, WALK_INSTALL_WRITE };
  L2Phase : enum { PHASE_DECIDE, PHASE_REQUEST, PHASE_WAIT };
  Walker : record
    state : WalkerState;
    phase : L2Phase;
    entry : EntryId;
    page : Page;
    index : Index;
    from_cache : boolean;
    stale : boolean;
    repeat : boolean;
    stale_walks : 0..2;
    target : WayId;
    delay : 0..1;
    wait : WaitCount;
  end;

  ChainCache : record
    valid : boolean;
    head : Index;
  end;

  PurgeState : enum { PURGE_IDLE, PURGE_START, PURGE_READ, PURGE_PIPE, PURGE_DRAIN };
  Purge : record
    state : PurgeState;
    page : Page;
    removes : boolean;
    match : array [WayId] of boolean;
    delay : 0..1;
    drain : 0..4;
    wait : WaitCount;
  end;

var
  s0 : array [PortId] of Stage0;
  s1 : array [PortId] of Stage;
  s2 : array [PortId] of Stage;
  s3 : array [PortId] of Stage;
  requester : array [PortId] of array [RequesterId] of RequesterState;
  turn : PortId;
  guard : boolean;

  way : array [WayId] of Way;
  queue : array [EntryId] of QueueEntry;
  older : EntryId;
  walker : Walker;
  chain_cache : ChainCache;
  purge : Purge;
  pg_ack : boolean;
  l2_owed : boolean;

  anchor_head : Index;
  unlinked : boolean;
  removal_accepted : boolean;
  removal_acked : boolean;
  out_of_ids : boolean;

-- arbiter

function PortGranted(p : PortId) : boolean;
begin
  if !s0[p].valid then
    return false;
  end;
  if !s0[1 - p].valid then
    return true;
  end;
  if s0[p].lost != s0[1 - p].lost then
    return s0[p].lost;
  end;
  return turn = p;
end;

function BankFree() : boolean;
begin
  return !s0[0].valid & !s0[1].valid;
end;

function PurgeWantsBank() : boolean;
begin
  return purge.state = PURGE_READ;
end;

function WalkerWantsBank() : boolean;
begin
  return (walker.state = WALK_INSTALL_READ | walker.state = WALK_INSTALL_WRITE)
         & !walker.stale & purge.state != PURGE_START;
end;

function PortReady(p : PortId) : boolean;
begin
  return !guard & (!s0[p].valid | PortGranted(p));
end;

function PurgeReady() : boolean;
begin
  return purge.state = PURGE_IDLE & (!FIX_53 | !walker.repeat);
end;

function WalkerReading() : boolean;
begin
  return walker.state = WALK_ANCHOR | walker.state = WALK_ENTRY | walker.state = WALK_SET_BITS;
end;

function WalkerPresenting() : boolean;
begin
  return WalkerReading() & walker.phase = PHASE_REQUEST;
end;

-- without the fix a presented request is masked in the start cycle
function L2RequestValid() : boolean;
begin
  return WalkerPresenting() & (FIX_MR2 | purge.state != PURGE_START);
end;

function BeatOwed() : boolean;
begin
  return WalkerReading() & walker.phase = PHASE_WAIT & l2_owed;
end;

-- a handshake in this cycle holds the walker out of the request phase
function RequestPhase(handshake : boolean) : L2Phase;
begin
  if handshake & FIX_MR1 then
    return PHASE_DECIDE;
  end;
  return PHASE_REQUEST;
end;

-- the read of the entry of the walked page, the one beat that can carry a clear R bit
function MatchingRead() : boolean;
begin
  return walker.state = WALK_ENTRY
         & ((walker.index = INDEX_X & walker.page = PAGE_X) | (walker.index = INDEX_Y & walker.page = PAGE_Y));
end;

-- input codes

function RequestPage(code : RequestCode) : Page;
begin
  if code = 1 then
    return PAGE_X;
  end;
  return PAGE_Y;
end;

function RequestLegal(p : PortId; code : RequestCode) : boolean;
begin
  return code = 0 | PortReady(p);
end;

-- 1 l2_req_ready high, 2 the owed beat, 3 the beat of the matching entry with R clear
function L2Legal(code : L2Code) : boolean;
begin
  switch code
  case 0:
    return true;
  case 1:
    return WalkerPresenting();
  case 2:
    return BeatOwed();
  else
    return BeatOwed() & MatchingRead() & !walker.stale & purge.state != PURGE_START;
  end;
end;

-- state helpers

function PageHits(page : Page) : boolean;
begin
  return exists w : WayId do way[w].valid & way[w].page = page endexists;
end;

function HitWay(page : Page) : WayId;
begin
  if way[0].valid & way[0].page = page then
    return 0;
  end;
  return 1;
end;

function WaiterCount(p : PortId; id : RequesterId) : 0..2;
var
  count : 0..2;
begin
  count := 0;
  for e : EntryId do
    if queue[e].state != FREE & queue[e].waiter[p][id] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearStage0(p : PortId);
begin
  s0[p].valid := false;
  undefine s0[p].page;
  undefine s0[p].lost;
end;

procedure ClearStage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.page;
  undefine stage.hit;
  undefine stage.way;
end;

procedure FreeEntry(e : EntryId);
begin
  queue[e].state := FREE;
  undefine queue[e].page;
  undefine queue[e].result;
  for p : PortId do
    for id : RequesterId do
      queue[e].waiter[p][id] := false;
    end;
  end;
end;

procedure ClearWalker();
begin
  walker.state := WALK_IDLE;
  walker.stale := false;
  walker.repeat := false;
  walker.stale_walks := 0;
  undefine walker.phase;
  undefine walker.entry;
  undefine walker.page;
  undefine walker.index;
  undefine walker.from_cache;
  undefine walker.target;
  undefine walker.delay;
end;

procedure StartWalk(e : EntryId; cache : ChainCache);
begin
  walker.entry := e;
  walker.page := queue[e].page;
  walker.stale := false;
  undefine walker.target;
  undefine walker.delay;
  queue[e].state := WALKING;
  walker.phase := PHASE_DECIDE;
  if cache.valid then
    walker.state := WALK_ENTRY;
    walker.index := cache.head;
    walker.from_cache := true;
  else
    walker.state := WALK_ANCHOR;
    undefine walker.index;
    walker.from_cache := false;
  end;
end;

-- a stale walk is repeated at once, its own result is dropped
procedure EndStaleWalk(cache : ChainCache);
begin
  if walker.stale_walks < 2 then
    walker.stale_walks := walker.stale_walks + 1;
  end;
  walker.repeat := true;
  StartWalk(walker.entry, cache);
end;

procedure FinishWalk(result : WakeStatus);
begin
  queue[walker.entry].state := FINISHED;
  queue[walker.entry].result := result;
  ClearWalker();
end;

-- with lookups of one page an install always finds its own way or an invalid one,
-- so the NRU bits never pick a victim and are kept only for two pages
-- a hit and an install in one cycle mark both ways in one step
procedure SetNru(mark : WayMask);
begin
  if LOOKUP_PAGES = 1 then
    return;
  end;
  for w : WayId do
    if mark[w] then
      way[w].nru := true;
    end;
  end;
  if forall v : WayId do way[v].nru endforall then
    for w : WayId do
      way[w].nru := mark[w];
    end;
  end;
end;

procedure RetireLookup(p : PortId; id : RequesterId; stage : Stage; var status : Status);
var
  matched : boolean;
  target : EntryId;
begin
  if stage.hit then
    status := HIT;
    return;
  end;

  matched := false;
  for e : EntryId do
    if queue[e].state != FREE & queue[e].page = stage.page then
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
      queue[target].waiter[p][id] := true;
      status := MISS;
    end;
    return;
  end;

  status := RETRY;
  for e : EntryId do
    if status = RETRY & queue[e].state = FREE then
      if queue[1 - e].state != FREE then
        older := 1 - e;
      else
        older := e;
      end;
      queue[e].state := WAITING;
      queue[e].page := stage.page;
      queue[e].waiter[p][id] := true;
      status := MISS;
    end;
  end;
end;

startstate "reset"
begin
  for p : PortId do
    ClearStage0(p);
    ClearStage(s1[p]);
    ClearStage(s2[p]);
    ClearStage(s3[p]);
    for id : RequesterId do
      requester[p][id] := REQ_FREE;
    end;
  end;
  turn := 0;
  guard := false;

  for w : WayId do
    way[w].valid := false;
    undefine way[w].page;
    way[w].nru := false;
  end;

  for e : EntryId do
    FreeEntry(e);
  end;
  older := 0;

  ClearWalker();
  walker.wait := 0;
  chain_cache.valid := false;
  undefine chain_cache.head;

  purge.state := PURGE_IDLE;
  undefine purge.page;
  undefine purge.removes;
  undefine purge.match;
  undefine purge.delay;
  undefine purge.drain;
  purge.wait := 0;
  pg_ack := false;
  l2_owed := false;

  anchor_head := INDEX_X;
  unlinked := false;
  removal_accepted := false;
  removal_acked := false;
  out_of_ids := false;
end;

ruleset request0 : RequestCode; request1 : RequestCode; purge_code : PurgeCode; unlink : boolean; l2_code : L2Code do
rule "clock"
  RequestLegal(0, request0)
  & RequestLegal(1, request1)
  & (purge_code = 0 | PurgeReady())
  & (!unlink | !unlinked)
  & L2Legal(l2_code)
==>
var
  port_grant : array [PortId] of boolean;
  purge_grant : boolean;
  walker_grant : boolean;
  purge_wanted : boolean;
  walker_wanted : boolean;
  capture : array [PortId] of Stage;
  request : array [PortId] of RequestCode;
  retire : array [PortId] of Stage;
  status : array [PortId] of Status;
  old_ways : array [WayId] of Way;
  nru_mark : WayMask;
  old_cache : ChainCache;
  old_anchor_head : Index;
  candidate : EntryId;
  has_candidate : boolean;
  accept : boolean;
  starting : boolean;
  stale_now : boolean;
  repeat_cache : ChainCache;
  presented_before : boolean;
  walk_started : boolean;
  fill : boolean;
  ready : boolean;
  beat : boolean;
  bits_clear : boolean;
  head : Index;
  found : boolean;
  woken : boolean;
  free_id : 0..NUM_IDS;
begin
  request[0] := request0;
  request[1] := request1;
  accept := purge_code != 0;
  ready := l2_code = 1;
  beat := l2_code >= 2;
  bits_clear := l2_code = 3;
  starting := purge.state = PURGE_START;
  presented_before := L2RequestValid();
  for w : WayId do
    nru_mark[w] := false;
  end;

  -- bank grant from the registers before the edge
  for p : PortId do
    port_grant[p] := PortGranted(p);
  end;
  purge_wanted := PurgeWantsBank();
  walker_wanted := WalkerWantsBank();
  purge_grant := BankFree() & PurgeWantsBank();
  walker_grant := BankFree() & WalkerWantsBank() & !PurgeWantsBank();

  -- valid bits and words sampled by the granted lookups
  for p : PortId do
    if port_grant[p] then
      capture[p].valid := true;
      capture[p].page := s0[p].page;
      capture[p].hit := PageHits(s0[p].page);
      if capture[p].hit then
        capture[p].way := HitWay(s0[p].page);
      else
        undefine capture[p].way;
      end;
    else
      ClearStage(capture[p]);
    end;
  end;

  old_ways := way;
  old_cache := chain_cache;
  old_anchor_head := anchor_head;

  -- the start cycle makes the walk stale at once, and a repeat looks up the cache after its clear
  stale_now := walker.stale | starting;
  repeat_cache := old_cache;
  if starting then
    repeat_cache.valid := false;
    undefine repeat_cache.head;
  end;

  has_candidate := false;
  if queue[older].state = WAITING then
    candidate := older;
    has_candidate := true;
  elsif queue[1 - older].state = WAITING then
    candidate := 1 - older;
    has_candidate := true;
  end;

  -- S4 status and miss queue
  -- the requester ID is bound here, which stands for a port that always has a free ID at issue
  for p : PortId do
    retire[p] := s3[p];
    if retire[p].valid then
      free_id := NUM_IDS;
      for id : RequesterId do
        if free_id = NUM_IDS & requester[p][id] = REQ_FREE then
          free_id := id;
        end;
      end;
      if free_id = NUM_IDS then
        out_of_ids := !retire[p].hit;
        free_id := 0;
      end;
      RetireLookup(p, free_id, retire[p], status[p]);
      if status[p] = MISS then
        requester[p][free_id] := REQ_WAIT;
      end;
    else
      undefine status[p];
    end;
  end;

  -- wake-ups, one per port
  for p : PortId do
    woken := false;
    for e : EntryId do
      for id : RequesterId do
        if !woken & queue[e].state = FINISHED & queue[e].waiter[p][id] then
          if requester[p][id] != REQ_WAIT then
            error "wake-up that is not owed";
          end;
          requester[p][id] := REQ_FREE;
          queue[e].waiter[p][id] := false;
          woken := true;
        end;
      end;
    end;
  end;
  for e : EntryId do
    if queue[e].state = FINISHED & forall p : PortId do forall id : RequesterId do !queue[e].waiter[p][id] endforall endforall then
      FreeEntry(e);
    end;
  end;

  -- pipeline shift and NRU update on entry to S3
  for p : PortId do
    if s2[p].valid & s2[p].hit then
      nru_mark[s2[p].way] := true;
    end;
    s3[p] := s2[p];
    s2[p] := s1[p];
    s1[p] := capture[p];
  end;

  -- S0 and port acceptance
  if s0[0].valid & s0[1].valid & s0[0].lost = s0[1].lost then
    turn := 1 - turn;
  end;
  for p : PortId do
    if s0[p].valid & !port_grant[p] then
      s0[p].lost := true;
    elsif request[p] != 0 then
      s0[p].valid := true;
      s0[p].page := RequestPage(request[p]);
      s0[p].lost := false;
    else
      ClearStage0(p);
    end;
  end;

  -- walker
  walk_started := false;
  fill := false;
  switch walker.state
  case WALK_IDLE:
    -- no walk takes its entry in the start cycle
    if has_candidate & (!starting | !FIX_51) then
      StartWalk(candidate, old_cache);
      walker.stale_walks := 0;
      walk_started := true;
    end;

  case WALK_ANCHOR, WALK_ENTRY, WALK_SET_BITS:
    switch walker.phase
    case PHASE_DECIDE:
      -- a walk that has decided a request but not raised it owes nothing
      if stale_now then
        EndStaleWalk(repeat_cache);
        walk_started := true;
      else
        walker.phase := RequestPhase(accept);
      end;

    case PHASE_REQUEST:
      if ready then
        walker.phase := PHASE_WAIT;
        l2_owed := FIX_MR2 | !starting;
      end;

    case PHASE_WAIT:
      if beat then
        l2_owed := false;
        if walker.state = WALK_ANCHOR then
          head := old_anchor_head;
          if !FIX_51 | !stale_now then
            fill := true;
          end;
        end;
        if stale_now then
          EndStaleWalk(repeat_cache);
          walk_started := true;
        else
          -- the next request is raised at the beat's edge, unless a handshake holds it
          switch walker.state
          case WALK_ANCHOR:
            walker.state := WALK_ENTRY;
            walker.phase := RequestPhase(accept);
            walker.index := head;

          case WALK_ENTRY:
            if MatchingRead() & bits_clear then
              walker.state := WALK_SET_BITS;
              walker.phase := RequestPhase(accept);
            elsif MatchingRead() then
              walker.state := WALK_INSTALL_READ;
              undefine walker.phase;
              undefine walker.index;
              undefine walker.from_cache;
            elsif walker.index = INDEX_X then
              walker.index := INDEX_Y;
              walker.phase := RequestPhase(accept);
            elsif walker.from_cache then
              walker.state := WALK_ANCHOR;
              walker.phase := RequestPhase(accept);
              undefine walker.index;
              walker.from_cache := false;
            else
              FinishWalk(PAGE_FAULT);
            end;

          case WALK_SET_BITS:
            -- the slot of X is never reused here, so the returned entry always matches
            walker.state := WALK_INSTALL_READ;
            undefine walker.phase;
            undefine walker.index;
            undefine walker.from_cache;
          end;
        end;
      end;
    end;

  case WALK_INSTALL_READ:
    if stale_now then
      EndStaleWalk(repeat_cache);
      walk_started := true;
    elsif walker_grant then
      found := false;
      for w : WayId do
        if !found & old_ways[w].valid & old_ways[w].page = walker.page then
          walker.target := w;
          found := true;
        end;
      end;
      for w : WayId do
        if !found & !old_ways[w].valid then
          walker.target := w;
          found := true;
        end;
      end;
      for w : WayId do
        if !found & !old_ways[w].nru then
          walker.target := w;
          found := true;
        end;
      end;
      assert found "no victim way";
      walker.state := WALK_INSTALL_PIPE;
      walker.delay := 1;
    end;

  case WALK_INSTALL_PIPE:
    if stale_now then
      EndStaleWalk(repeat_cache);
      walk_started := true;
    elsif walker.delay = 0 then
      walker.state := WALK_INSTALL_WRITE;
      undefine walker.delay;
    else
      walker.delay := 0;
    end;

  case WALK_INSTALL_WRITE:
    if stale_now then
      EndStaleWalk(repeat_cache);
      walk_started := true;
    elsif walker_grant then
      assert !(walker.page = PAGE_X & removal_accepted) "walker installs a purged translation";
      way[walker.target].valid := true;
      way[walker.target].page := walker.page;
      nru_mark[walker.target] := true;
      FinishWalk(DONE);
    end;
  end;

  SetNru(nru_mark);

  -- the start cycle marks the walk stale and clears the chain-head cache at its edge
  if fill then
    chain_cache.valid := true;
    chain_cache.head := head;
  end;
  if starting then
    if walker.state != WALK_IDLE & !walk_started then
      walker.stale := true;
    end;
    chain_cache.valid := false;
    undefine chain_cache.head;
  end;

  -- purge unit
  pg_ack := false;
  switch purge.state
  case PURGE_IDLE:
    if accept then
      purge.state := PURGE_START;
      if purge_code = 1 then
        purge.page := PAGE_X;
      else
        purge.page := PAGE_Y;
      end;
      purge.removes := purge.page = PAGE_X & unlinked;
      if purge.removes then
        removal_accepted := true;
      end;
    end;

  case PURGE_START:
    purge.state := PURGE_READ;

  case PURGE_READ:
    if purge_grant then
      for w : WayId do
        purge.match[w] := old_ways[w].valid & old_ways[w].page = purge.page;
      end;
      purge.state := PURGE_PIPE;
      purge.delay := 1;
    end;

  case PURGE_PIPE:
    if purge.delay = 1 then
      purge.delay := 0;
    else
      for w : WayId do
        if purge.match[w] then
          way[w].valid := false;
          undefine way[w].page;
        end;
      end;
      undefine purge.match;
      undefine purge.delay;
      purge.state := PURGE_DRAIN;

      -- lookups that selected valid bits at or before this edge
      if s1[0].valid | s1[1].valid then
        purge.drain := 4;
      elsif s2[0].valid | s2[1].valid then
        purge.drain := 3;
      elsif s3[0].valid | s3[1].valid then
        purge.drain := 2;
      elsif retire[0].valid | retire[1].valid then
        purge.drain := 1;
      else
        purge.drain := 0;
      end;
    end;

  case PURGE_DRAIN:
    if purge.drain > 0 then
      purge.drain := purge.drain - 1;
    end;
  end;

  if purge.state = PURGE_DRAIN & (purge.drain = 0 | !FIX_DR4) & !(walker.state != WALK_IDLE & walker.stale) then
    pg_ack := true;
    if purge.removes then
      removal_acked := true;
    end;
    purge.state := PURGE_IDLE;
    undefine purge.page;
    undefine purge.removes;
    undefine purge.drain;
  end;

  -- starvation guard
  if purge_wanted & !purge_grant & PurgeWantsBank() then
    if purge.wait < WAIT_MAX then
      purge.wait := purge.wait + 1;
    end;
  else
    purge.wait := 0;
  end;
  if walker_wanted & !walker_grant & WalkerWantsBank() then
    if walker.wait < WAIT_MAX then
      walker.wait := walker.wait + 1;
    end;
  else
    walker.wait := 0;
  end;
  if FIX_DR3 then
    guard := purge.wait >= GUARD | walker.wait >= GUARD;
  else
    -- without the fix the guard drops ready for one cycle only
    guard := purge.wait = GUARD | walker.wait = GUARD | purge.wait = 2 * GUARD | walker.wait = 2 * GUARD;
  end;

  -- other core
  if unlink then
    anchor_head := INDEX_Y;
    unlinked := true;
  end;

  for p : PortId do
    if retire[p].valid & status[p] = HIT then
      assert !(retire[p].page = PAGE_X & removal_acked) "hit on a purged translation after pg_ack";
    end;
  end;

  assert !(purge.state = PURGE_START & L2RequestValid() & !presented_before) "no L2 request is raised in the start cycle of a purge";
end;
end;

assume "a port has a free requester ID for every miss"
  !out_of_ids;

invariant "one way per page"
  !(way[0].valid & way[1].valid & way[0].page = way[1].page);

invariant "one queue entry per page"
  !(queue[0].state != FREE & queue[1].state != FREE & queue[0].page = queue[1].page);

invariant "every owed wake-up is recorded once"
  forall p : PortId do forall id : RequesterId do
    (requester[p][id] = REQ_WAIT -> WaiterCount(p, id) = 1)
    & (requester[p][id] != REQ_WAIT -> WaiterCount(p, id) = 0)
  endforall endforall;

invariant "no purged translation held after pg_ack"
  removal_acked -> !PageHits(PAGE_X);

invariant "walker and purge are granted within the guard bound"
  walker.wait <= GUARD + GRANT_BOUND & purge.wait <= GUARD + GRANT_BOUND;

invariant "a miss is made stale by one purge at most"
  walker.stale_walks <= 1;

invariant "a waiting walker is owed its beat"
  (WalkerReading() & walker.phase = PHASE_WAIT) -> l2_owed;
