-- ============================================================================
-- dog_link.m                 Exchange link and credit model
-- ============================================================================

const
  STRIPES: 3;
  OWN: 2;
  GROUP: 1;
  SLOTS: 3;
  DEPTH: 2;
  RESETS: 1;

  -- Planted faults, 0 for none: 1 FIFO one entry short, 2 alternation
  -- keeps a finished link, 3 count pass bound without the particles not
  -- yet routed, 4 credit grant at reset release, 5 immigrant written over
  -- stayers, 6 every group end taken as the final mark, 7 final mark on
  -- the last emigrant
  FAULT: 0;

type
  stripe_t: 0..STRIPES-1;
  own_t: 0..OWN-1;
  slot_t: 0..SLOTS-1;
  side_t: enum { WEST, EAST };
  route_t: enum { STAY, TO_WEST, TO_EAST };
  particle_t: 0..STRIPES*OWN;
  count_t: 0..DEPTH;
  immigrant_t: 0..2*OWN;
  owed_t: 0..OWN;

  -- final stands for data bit 0, so a mark is the final mark only when it
  -- travels alone with final set, and a group end otherwise.
  flit_t: record
    particle: particle_t;
    mark: boolean;
    final: boolean;
  end;

  -- Link into a stripe from one side. The sender owns hold to heard, and
  -- the receiver owns granted to out.
  link_t: record
    hold: particle_t;
    owed: owed_t;
    marked: boolean;
    credits: count_t;
    heard: boolean;
    granted: boolean;
    fifo: array [0..DEPTH-1] of flit_t;
    fifo_count: count_t;
    out: boolean;
  end;

  stripe_state_t: record
    reset: boolean;
    total: 1..OWN;
    next: 0..OWN;
    copy: array [slot_t] of particle_t;
    stayers: 0..SLOTS;
    taken: immigrant_t;
    discarded: immigrant_t;
    turn: side_t;
    count_next: 0..SLOTS;
    up_credits: count_t;
    down_granted: boolean;
  end;

  -- Top channel of one stripe, down to its credit grant
  channel_t: record
    up_granted: boolean;
    down_credits: count_t;
  end;

var
  route: array [stripe_t] of array [own_t] of route_t;
  stripe: array [stripe_t] of stripe_state_t;
  link: array [stripe_t] of array [side_t] of link_t;
  channel: array [stripe_t] of channel_t;
  top_reset: boolean;
  increments: array [particle_t] of 0..2;
  aborting: boolean;
  resets_left: 0..RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

function HasLink(k: stripe_t; s: side_t): boolean;
begin
  if s = WEST then
    return k > 0;
  end;
  return k < STRIPES-1;
end;

function Peer(k: stripe_t; s: side_t): stripe_t;
begin
  if s = WEST then
    return k-1;
  end;
  return k+1;
end;

function Opposite(s: side_t): side_t;
begin
  if s = WEST then
    return EAST;
  end;
  return WEST;
end;

function Toward(s: side_t): route_t;
begin
  if s = WEST then
    return TO_WEST;
  end;
  return TO_EAST;
end;

function Particle(k: stripe_t; j: own_t): particle_t;
begin
  return k*OWN + j + 1;
end;

function FifoSize(): count_t;
begin
  if FAULT = 1 then
    return DEPTH-1;
  end;
  return DEPTH;
end;

function RouteIs(k: stripe_t; r: route_t): boolean;
begin
  return stripe[k].next < stripe[k].total
       & !isundefined(route[k][stripe[k].next])
       & route[k][stripe[k].next] = r;
end;

function IsFinal(f: flit_t): boolean;
begin
  return f.mark & f.particle = 0 & f.final;
end;

-- ============================================================================
-- Expected copy B from the data alone
-- ============================================================================

function Expected(k: stripe_t; slot: slot_t): particle_t;
var stayers: 0..OWN;
    taken: immigrant_t;
    sender: stripe_t;
    result: particle_t;
begin
  result := 0;

  stayers := 0;
  for j: own_t do
    if j < stripe[k].total & route[k][j] = STAY then
      if stayers = slot then
        result := Particle(k, j);
      end;
      stayers := stayers + 1;
    end;
  end;

  -- emigrants toward k, group by group, west link first in each group
  taken := 0;
  for g: own_t do
    for s: side_t do
      if HasLink(k, s) then
        sender := Peer(k, s);
        for j: own_t do
          if j < stripe[sender].total
             & j / GROUP = g
             & route[sender][j] = Toward(Opposite(s)) then
            if taken < SLOTS & SLOTS-1-taken >= stayers & SLOTS-1-taken = slot then
              result := Particle(sender, j);
            end;
            taken := taken + 1;
          end;
        end;
      end;
    end;
  end;

  return result;
end;

function Kept(k: stripe_t): immigrant_t;
begin
  if stripe[k].taken < SLOTS - stripe[k].stayers then
    return stripe[k].taken;
  end;
  return SLOTS - stripe[k].stayers;
end;

function Occurrences(p: particle_t): 0..STRIPES*SLOTS;
var n: 0..STRIPES*SLOTS;
begin
  n := 0;
  for k: stripe_t do
    for slot: slot_t do
      if stripe[k].copy[slot] = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Occupied(): 0..STRIPES*SLOTS;
var n: 0..STRIPES*SLOTS;
begin
  n := 0;
  for k: stripe_t do
    for slot: slot_t do
      if stripe[k].copy[slot] != 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function OwnTotal(): 0..STRIPES*OWN;
var n: 0..STRIPES*OWN;
begin
  n := 0;
  for k: stripe_t do
    n := n + stripe[k].total;
  end;
  return n;
end;

function Discarded(): 0..STRIPES*2*OWN;
var n: 0..STRIPES*2*OWN;
begin
  n := 0;
  for k: stripe_t do
    n := n + stripe[k].discarded;
  end;
  return n;
end;

-- ============================================================================
-- Tile start and reset
-- ============================================================================

-- Tile data of stripe k, everything but its resets and credits
procedure DropTile(k: stripe_t);
begin
  for j: own_t do
    undefine route[k][j];
    increments[Particle(k, j)] := 0;
  end;
  undefine stripe[k].total;
  stripe[k].next := 0;
  for slot: slot_t do
    stripe[k].copy[slot] := 0;
  end;
  stripe[k].stayers := 0;
  stripe[k].taken := 0;
  stripe[k].discarded := 0;
  stripe[k].turn := HasLink(k, WEST) ? WEST : EAST;
  stripe[k].count_next := 0;

  -- receive side
  for s: side_t do
    for i: 0..DEPTH-1 do
      undefine link[k][s].fifo[i];
    end;
    link[k][s].fifo_count := 0;
    link[k][s].out := !HasLink(k, s);
  end;

  -- send side
  for s: side_t do
    if HasLink(k, s) then
      link[Peer(k, s)][Opposite(s)].hold := 0;
      link[Peer(k, s)][Opposite(s)].owed := 0;
      link[Peer(k, s)][Opposite(s)].marked := false;
    end;
  end;
end;

procedure ClearStripe(k: stripe_t);
begin
  DropTile(k);
  stripe[k].up_credits := 0;
  stripe[k].down_granted := false;
  for s: side_t do
    link[k][s].granted := false;
    if HasLink(k, s) then
      link[Peer(k, s)][Opposite(s)].credits := 0;
      link[Peer(k, s)][Opposite(s)].heard := false;
    end;
  end;
end;

procedure ClearTop();
begin
  for k: stripe_t do
    channel[k].up_granted := false;
    channel[k].down_credits := 0;
  end;
end;

-- The 32-cycle minimum reset is far longer than any wire, so nothing is
-- left in flight once every partition has been in reset together. An
-- aborted tile is not replayed, and the next one brings new data.
procedure StartTile();
begin
  top_reset := true;
  aborting := false;
  ClearTop();
  for k: stripe_t do
    stripe[k].reset := true;
    ClearStripe(k);
  end;
end;

-- The top takes the tile once it holds the down credits of every stripe
-- and has granted its own up credits.
function Loaded(): boolean;
begin
  return !top_reset
       & forall k: stripe_t do channel[k].down_credits > 0 & channel[k].up_granted endforall;
end;

function StripeDone(k: stripe_t): boolean;
begin
  return !stripe[k].reset
       & stripe[k].next = stripe[k].total
       & stripe[k].count_next = Kept(k)
       & forall s: side_t do
           HasLink(k, s) -> (link[k][s].out & link[Peer(k, s)][Opposite(s)].marked)
         endforall;
end;

function AllDone(): boolean;
begin
  return !top_reset
       & !aborting
       & forall k: stripe_t do StripeDone(k) endforall;
end;

startstate "power-up reset"
begin
  resets_left := RESETS;
  StartTile();
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- u_stripeK leaves reset K+1 cycles after the top and enters it in the same
-- order, so the model lets each node follow its west neighbour only.

rule "top leaves reset"
  top_reset & !aborting
==>
begin
  top_reset := false;
end;

-- The loaded count n_k is taken here, although it arrives later in the
-- configuration flit, because no read can come before it.
ruleset k: stripe_t; n: 1..OWN do
  rule "stripe leaves reset"
    stripe[k].reset & !aborting & (k = 0 ? !top_reset : !stripe[k-1].reset)
  ==>
  begin
    stripe[k].reset := false;
    stripe[k].total := n;
  end;
end;

rule "reset in mid-traffic"
  resets_left > 0
  & !aborting
  & !top_reset
  & (forall k: stripe_t do !stripe[k].reset endforall)
  & !AllDone()
==>
begin
  resets_left := resets_left - 1;
  aborting := true;
  top_reset := true;
  ClearTop();

  -- Nothing reads the aborted tile again, so it is dropped here rather
  -- than node by node, to keep the ripple from copying every state.
  for k: stripe_t do
    DropTile(k);
  end;
end;

ruleset k: stripe_t do
  rule "stripe enters reset"
    aborting & !stripe[k].reset & (k = 0 ? top_reset : stripe[k-1].reset)
  ==>
  begin
    stripe[k].reset := true;
    ClearStripe(k);
    if k = STRIPES-1 then
      StartTile();
    end;
  end;
end;

-- ============================================================================
-- Credit grant after reset
-- ============================================================================

-- A node grants credits at once toward a node that leaves reset before it.
-- Toward one that leaves reset later (westward links, up channels) it waits
-- for that node's first credit, since a credit into a node still in reset
-- is lost and the link would stall for good.

procedure CheckGrant(sender_reset: boolean);
begin
  if sender_reset & !aborting then
    error "credit granted into a node in reset";
  end;
end;

ruleset k: stripe_t do
  rule "stripe grants down credits"
    !stripe[k].reset & !stripe[k].down_granted
  ==>
  begin
    CheckGrant(top_reset);
    if !top_reset then
      channel[k].down_credits := DEPTH;
    end;
    stripe[k].down_granted := true;
  end;

  rule "top grants up credits"
    !top_reset & !channel[k].up_granted & (FAULT = 4 | channel[k].down_credits > 0)
  ==>
  begin
    CheckGrant(stripe[k].reset);
    if !stripe[k].reset then
      stripe[k].up_credits := DEPTH;
    end;
    channel[k].up_granted := true;
  end;
end;

ruleset r: stripe_t; s: side_t do
  rule "receiver grants link credits"
    HasLink(r, s)
    & !stripe[r].reset
    & !link[r][s].granted
    & (s = WEST | FAULT = 4 | link[Peer(r, s)][Opposite(s)].heard)
  ==>
  begin
    CheckGrant(stripe[Peer(r, s)].reset);
    if !stripe[Peer(r, s)].reset then
      link[r][s].credits := DEPTH;
      link[r][s].heard := true;
    end;
    link[r][s].granted := true;
  end;
end;

-- ============================================================================
-- Immigrant count pass
-- ============================================================================

-- Entries below this bound are stored and lie above every slot that the
-- stayers can still reach, each particle not yet routed taken as a stayer.
-- A stayer write leaves the bound as it is, and taking an immigrant or
-- routing an emigrant raises it by at most one.
function PassLimit(k: stripe_t): 0..SLOTS;
var reach: 0..SLOTS+OWN;
begin
  reach := stripe[k].stayers + stripe[k].total - stripe[k].next;
  if FAULT = 3 then
    reach := stripe[k].stayers;
  end;
  if reach >= SLOTS then
    return 0;
  end;
  if stripe[k].taken < SLOTS - reach then
    return stripe[k].taken;
  end;
  return SLOTS - reach;
end;

-- The pass counts up to its bound in the step that raises it. A pass that
-- lags behind the bound counts the same entries from the same slots later,
-- so it can meet a stayer only where this one does.
procedure CountPass(k: stripe_t);
var p: particle_t;
begin
  while stripe[k].count_next < PassLimit(k) do
    p := stripe[k].copy[SLOTS-1-stripe[k].count_next];
    assert p != 0 "kept immigrant slot empty";
    increments[p] := increments[p] + 1;
    stripe[k].count_next := stripe[k].count_next + 1;
  end;
end;

-- ============================================================================
-- Sender
-- ============================================================================

-- Every GROUP reads close an exchange group on each link of the stripe,
-- except the last group, which the final mark closes.
procedure NextOwn(k: stripe_t);
begin
  stripe[k].next := stripe[k].next + 1;
  if stripe[k].next % GROUP = 0 & stripe[k].next < stripe[k].total then
    for s: side_t do
      if HasLink(k, s) then
        link[Peer(k, s)][Opposite(s)].owed := link[Peer(k, s)][Opposite(s)].owed + 1;
      end;
    end;
  end;
end;

ruleset k: stripe_t; r: route_t do
  rule "read own particle"
    !stripe[k].reset
    & Loaded()
    & stripe[k].next < stripe[k].total
    & isundefined(route[k][stripe[k].next])
    & !(r = TO_WEST & k = 0)
    & !(r = TO_EAST & k = STRIPES-1)
  ==>
  begin
    route[k][stripe[k].next] := r;
  end;
end;

ruleset k: stripe_t do
  rule "write stayer"
    !stripe[k].reset & !aborting & RouteIs(k, STAY)
  ==>
  var p: particle_t;
      slot: slot_t;
  begin
    p := Particle(k, stripe[k].next);
    slot := stripe[k].stayers;

    -- stayer replaces immigrant
    if stripe[k].copy[slot] != 0 then
      if increments[stripe[k].copy[slot]] != 0 then
        error "stayer replaced an immigrant already counted";
      end;
      stripe[k].discarded := stripe[k].discarded + 1;
    end;

    stripe[k].copy[slot] := p;
    stripe[k].stayers := stripe[k].stayers + 1;
    increments[p] := increments[p] + 1;
    NextOwn(k);
  end;
end;

-- The data wire is folded into the receive FIFO, so a flit lands at once.
procedure Send(r: stripe_t; s: side_t; p: particle_t; m: boolean; last: boolean);
var f: flit_t;
begin
  assert link[r][s].credits > 0 "flit sent without a credit";
  assert p != 0 | m "flit with neither particle nor mark";
  link[r][s].credits := link[r][s].credits - 1;
  f.particle := p;
  f.mark := m;
  f.final := last;

  if stripe[r].reset then
    if !aborting then
      error "flit sent into a stripe in reset";
    end;
  else
    if !link[r][s].granted then
      error "flit before the credit grant";
    end;
    if link[r][s].out
       | exists i: 0..DEPTH-1 do i < link[r][s].fifo_count & IsFinal(link[r][s].fifo[i]) endexists then
      error "flit after the final mark";
    end;
    if link[r][s].fifo_count >= FifoSize() then
      error "receive FIFO overflow";
    end;
    link[r][s].fifo[link[r][s].fifo_count] := f;
    link[r][s].fifo_count := link[r][s].fifo_count + 1;
  end;
end;

-- Rules on link[r][s] act for its sender, stripe Peer(r, s). The newest
-- emigrant of each link waits in hold until the next one for that link or
-- the end of its group, so that it can carry the group end. An emigrant of
-- the next group waits while a group end is owed on its link.
ruleset r: stripe_t; s: side_t do
  rule "route emigrant"
    HasLink(r, s)
    & !aborting
    & !stripe[Peer(r, s)].reset
    & RouteIs(Peer(r, s), Toward(Opposite(s)))
    & link[r][s].owed = 0
    & (link[r][s].hold = 0 | link[r][s].credits > 0)
  ==>
  var k: stripe_t;
  begin
    k := Peer(r, s);
    if link[r][s].hold != 0 then
      Send(r, s, link[r][s].hold, false, false);
    end;
    link[r][s].hold := Particle(k, stripe[k].next);
    NextOwn(k);
    CountPass(k);
  end;

  rule "send group end"
    HasLink(r, s)
    & !aborting
    & !stripe[Peer(r, s)].reset
    & link[r][s].owed > 0
    & link[r][s].credits > 0
  ==>
  begin
    Send(r, s, link[r][s].hold, true, false);
    link[r][s].hold := 0;
    link[r][s].owed := link[r][s].owed - 1;
  end;

  -- The final mark goes alone, so a held emigrant is sent first without
  -- a mark.
  rule "send final mark"
    HasLink(r, s)
    & !aborting
    & !stripe[Peer(r, s)].reset
    & stripe[Peer(r, s)].next = stripe[Peer(r, s)].total
    & link[r][s].owed = 0
    & !link[r][s].marked
    & link[r][s].credits > 0
  ==>
  begin
    if link[r][s].hold != 0 & FAULT != 7 then
      Send(r, s, link[r][s].hold, false, false);
    else
      Send(r, s, link[r][s].hold, true, true);
      link[r][s].marked := true;
    end;
    link[r][s].hold := 0;
  end;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

-- The credit wire is folded into the pop as well. A credit that arrives
-- later only holds its sender back, which removes steps and enables none,
-- so no order or deadlock is lost.
procedure ReturnCredit(r: stripe_t; s: side_t);
begin
  if stripe[Peer(r, s)].reset then
    if !aborting then
      error "credit returned into a stripe in reset";
    end;
  else
    if link[r][s].credits = DEPTH then
      error "credit beyond the FIFO depth";
    end;
    link[r][s].credits := link[r][s].credits + 1;
  end;
end;

procedure TakeImmigrant(k: stripe_t; p: particle_t);
begin
  if stripe[k].taken < SLOTS
     & (FAULT = 5 | SLOTS-1-stripe[k].taken >= stripe[k].stayers) then
    stripe[k].copy[SLOTS-1-stripe[k].taken] := p;
  else
    stripe[k].discarded := stripe[k].discarded + 1;
  end;
  stripe[k].taken := stripe[k].taken + 1;
  CountPass(k);
end;

ruleset k: stripe_t; s: side_t do
  rule "take from receive FIFO"
    HasLink(k, s)
    & !aborting
    & !stripe[k].reset
    & stripe[k].turn = s
    & !link[k][s].out
    & link[k][s].fifo_count > 0
  ==>
  var f: flit_t;
      other: side_t;
  begin
    f := link[k][s].fifo[0];
    for i: 0..DEPTH-2 do
      link[k][s].fifo[i] := link[k][s].fifo[i+1];
    end;
    undefine link[k][s].fifo[DEPTH-1];
    link[k][s].fifo_count := link[k][s].fifo_count - 1;
    ReturnCredit(k, s);

    if f.particle != 0 then
      TakeImmigrant(k, f.particle);
    end;

    -- alternation at each group end
    if f.mark then
      if IsFinal(f) | FAULT = 6 then
        link[k][s].out := true;
      end;
      other := Opposite(s);
      if FAULT = 2 then
        if HasLink(k, other) then
          stripe[k].turn := other;
        end;
      elsif !link[k][other].out then
        stripe[k].turn := other;
      end;
    end;
  end;
end;

rule "end of PREDICT"
  AllDone()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "loaded count fits copy B" OWN <= SLOTS;

invariant "credits and FIFO add up to the depth"
  forall r: stripe_t do
    forall s: side_t do
      (HasLink(r, s)
       & !aborting
       & link[r][s].granted
       & !stripe[r].reset
       & !stripe[Peer(r, s)].reset)
      -> link[r][s].credits + link[r][s].fifo_count = DEPTH
    endforall
  endforall;

invariant "copy B as the data orders it"
  AllDone()
  -> forall k: stripe_t do
       forall slot: slot_t do stripe[k].copy[slot] = Expected(k, slot) endforall
     endforall;

invariant "every particle stored once or discarded"
  AllDone()
  -> (forall k: stripe_t do
        stripe[k].discarded = stripe[k].taken - Kept(k)
      endforall)
     & (forall p: particle_t do
          p != 0
          -> Occurrences(p) <= 1
             & increments[p] = Occurrences(p)
        endforall)
     & Discarded() + Occupied() = OwnTotal();

invariant "links drained and credits home"
  AllDone()
  -> forall r: stripe_t do
       forall s: side_t do
         HasLink(r, s)
         -> (link[r][s].fifo_count = 0
             & link[r][s].hold = 0
             & link[r][s].owed = 0
             & link[r][s].credits = DEPTH)
       endforall
       & stripe[r].up_credits = DEPTH
     endforall;

