-- scaled to 2 lanes with one VC each, 2 credits per VC on 2-bit counts (the
-- same ratio as 32 credits on 6-bit counts), an egress FIFO of 2 flits and
-- packets of 3 flits, with at most 2 reset assertions per run. Left out: VC
-- choice within a lane, the host receive direction, and a Gray count sampled
-- in the middle of the jump to zero at a link reset.

const
  VCS: 2;
  CREDITS: 2;
  COUNT: 4;
  FLITS: 3;
  DEPTH: 2;
  RESETS: 2;

type
  vc_t: 0..VCS-1;
  count_t: 0..COUNT-1;
  index_t: 0..FLITS-1;
  level_t: 0..CREDITS;
  fill_t: 0..DEPTH;
  budget_t: 0..RESETS;

  flit_t: record
    vc: vc_t;
    index: index_t;
    tag: boolean;
  end;

var
  -- pins and reset synchronizer outputs
  core_pin: boolean;
  link_pin: boolean;
  core_joint: boolean;
  link_joint: boolean;
  link_domain: boolean;
  link_cleared: boolean;
  resets_left: budget_t;

  -- core side
  lane_index: array [vc_t] of index_t;
  lane_tag: array [vc_t] of boolean;
  pushed: array [vc_t] of count_t;
  returned_seen: array [vc_t] of count_t;
  returned_stale: array [vc_t] of boolean;
  sent_seen: array [vc_t] of count_t;
  sent_stale: array [vc_t] of boolean;

  -- egress fifo
  fifo: array [0..DEPTH-1] of flit_t;
  fill: fill_t;

  -- link side
  sent: array [vc_t] of count_t;
  returned: array [vc_t] of count_t;
  open: array [vc_t] of boolean;
  abort_pending: array [vc_t] of boolean;

  -- adapter
  held: array [vc_t] of level_t;
  in_packet: array [vc_t] of boolean;
  expect_index: array [vc_t] of index_t;
  expect_tag: array [vc_t] of boolean;
  loss_allowed: array [vc_t] of boolean;

function outstanding(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT - b) % COUNT;
end;

function fifo_holds(v: vc_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for i := 0 to DEPTH-1 do
    if i < fill & fifo[i].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function abort_clear(): boolean;
begin
  for v: vc_t do
    if abort_pending[v] then
      return false;
    end;
  end;
  return true;
end;

procedure pop_fifo();
begin
  for i := 0 to DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[DEPTH-1];
  fill := fill - 1;
end;

procedure adapter_take(v: vc_t; index: index_t; tag: boolean; abort: boolean);
begin
  if held[v] = CREDITS then
    error "adapter buffer overflow";
  end;
  held[v] := held[v] + 1;

  if abort then
    if !in_packet[v] then
      error "abort flit outside a packet";
    end;
    in_packet[v] := false;
    undefine expect_index[v];
    loss_allowed[v] := true;
  elsif index = 0 then
    if in_packet[v] then
      error "header inside an open packet";
    end;
    if !loss_allowed[v] & tag != expect_tag[v] then
      error "packet lost or repeated";
    end;
    in_packet[v] := true;
    expect_index[v] := 1;
    expect_tag[v] := !tag;
    loss_allowed[v] := false;
  else
    if !in_packet[v] then
      error "payload or trailer outside a packet";
    end;
    if index != expect_index[v] then
      error "flit lost, repeated or out of order";
    end;
    if index = FLITS-1 then
      in_packet[v] := false;
      undefine expect_index[v];
    else
      expect_index[v] := index + 1;
    end;
  end;
end;

-- joint reset assertion
-- the assertion is asynchronous, so both sides enter reset together and every
-- VC whose packet is open at the link side owes the adapter an abort flit
procedure assert_joint();
begin
  if !core_joint then
    core_joint := true;
    for v: vc_t do
      lane_index[v] := 0;
      lane_tag[v] := false;
      undefine pushed[v];
      sent_seen[v] := sent[v];
      sent_stale[v] := false;
    end;
  end;

  link_joint := true;
  for i := 0 to DEPTH-1 do
    undefine fifo[i];
  end;
  fill := 0;

  for v: vc_t do
    loss_allowed[v] := true;
    if open[v] then
      abort_pending[v] := true;
    end;
  end;
end;

startstate
begin
  core_pin := false;
  link_pin := false;
  core_joint := false;
  link_joint := false;
  link_domain := false;
  undefine link_cleared;
  resets_left := RESETS;

  for v: vc_t do
    lane_index[v] := 0;
    lane_tag[v] := false;
    pushed[v] := 0;
    returned_seen[v] := 0;
    returned_stale[v] := false;
    undefine sent_seen[v];
    undefine sent_stale[v];

    sent[v] := 0;
    returned[v] := 0;
    open[v] := false;
    abort_pending[v] := false;

    held[v] := 0;
    in_packet[v] := false;
    undefine expect_index[v];
    expect_tag[v] := false;
    loss_allowed[v] := false;
  end;

  for i := 0 to DEPTH-1 do
    undefine fifo[i];
  end;
  fill := 0;
end;

-- core side
ruleset v: vc_t do
  rule "lane pushes a flit"
    !core_joint
    & fill < DEPTH
    & outstanding(pushed[v], returned_seen[v]) < CREDITS
  ==>
  begin
    fifo[fill].vc := v;
    fifo[fill].index := lane_index[v];
    fifo[fill].tag := lane_tag[v];
    fill := fill + 1;
    pushed[v] := (pushed[v] + 1) % COUNT;

    if lane_index[v] = FLITS-1 then
      lane_index[v] := 0;
      lane_tag[v] := !lane_tag[v];
    else
      lane_index[v] := lane_index[v] + 1;
    end;
  end;

  -- gray count synchronizers
  -- a view steps one count at a time and holds its old value after a link
  -- clear until it settles on the cleared count
  rule "returned count reaches the core"
    returned_seen[v] != returned[v] | returned_stale[v]
  ==>
  begin
    if returned_stale[v] then
      returned_seen[v] := returned[v];
      returned_stale[v] := false;
    else
      returned_seen[v] := (returned_seen[v] + 1) % COUNT;
    end;
  end;

  rule "sent count reaches the core"
    core_joint
    & (sent_seen[v] != sent[v] | sent_stale[v])
  ==>
  begin
    if sent_stale[v] then
      sent_seen[v] := sent[v];
      sent_stale[v] := false;
    else
      sent_seen[v] := (sent_seen[v] + 1) % COUNT;
    end;
  end;
end;

-- link side
rule "link sends a flit"
  !link_domain & !link_joint & fill > 0
==>
var f: flit_t;
begin
  f := fifo[0];
  pop_fifo();
  if abort_pending[f.vc] then
    error "flit sent ahead of the abort flit on its VC";
  end;
  sent[f.vc] := (sent[f.vc] + 1) % COUNT;
  open[f.vc] := f.index != FLITS-1;
  adapter_take(f.vc, f.index, f.tag, false);
end;

ruleset v: vc_t do
  rule "link sends an abort flit"
    !link_domain
    & abort_pending[v]
    & outstanding(sent[v], returned[v]) < CREDITS
  ==>
  begin
    sent[v] := (sent[v] + 1) % COUNT;
    open[v] := false;
    abort_pending[v] := false;
    adapter_take(v, 0, false, true);
  end;

  rule "adapter returns a credit"
    !link_domain & held[v] > 0
  ==>
  begin
    held[v] := held[v] - 1;
    returned[v] := (returned[v] + 1) % COUNT;
  end;
end;

-- resets
rule "core reset asserted"
  !core_pin & resets_left > 0
==>
begin
  core_pin := true;
  resets_left := resets_left - 1;
  assert_joint();
end;

rule "core reset released"
  core_pin
==>
begin
  core_pin := false;
end;

rule "link reset asserted"
  !link_pin & resets_left > 0
==>
begin
  link_pin := true;
  resets_left := resets_left - 1;
  link_domain := true;
  link_cleared := false;
  assert_joint();
end;

rule "link reset released"
  link_pin
==>
begin
  link_pin := false;
end;

-- the reset synchronizer holds the link domain for two edges, so the clear
-- happens even after a pin pulse shorter than a link period
rule "link domain clears"
  link_domain & !link_cleared
==>
begin
  for v: vc_t do
    sent[v] := 0;
    returned[v] := 0;
    open[v] := false;
    abort_pending[v] := false;
    held[v] := 0;
    in_packet[v] := false;
    undefine expect_index[v];
    loss_allowed[v] := true;
    returned_stale[v] := true;
    if core_joint then
      sent_stale[v] := true;
    end;
  end;
  link_cleared := true;
end;

rule "link domain leaves reset"
  link_domain & link_cleared & !link_pin
==>
begin
  link_domain := false;
  undefine link_cleared;
end;

rule "link side of joint reset released"
  link_joint & !core_pin & !link_pin
==>
begin
  link_joint := false;
end;

-- core release interlock
-- the link ready flag (link domain out of reset, no abort flit pending) must
-- cross through one stage more than the count synchronizers, so the counts
-- seen at release are from after any link clear and include every abort flit
rule "core side of joint reset released"
  core_joint & !core_pin & !link_pin
  & !link_domain
  & abort_clear()
  & forall v: vc_t do
      !sent_stale[v] & sent_seen[v] = sent[v] & !returned_stale[v]
    end
==>
begin
  core_joint := false;
  for v: vc_t do
    pushed[v] := sent_seen[v];
    undefine sent_seen[v];
    undefine sent_stale[v];
  end;
end;

-- checks
invariant "credit accounting"
  forall v: vc_t do
    core_joint | link_domain
    | outstanding(pushed[v], returned[v]) = fifo_holds(v) + held[v]
  end;

invariant "link side within credits"
  forall v: vc_t do
    link_domain | outstanding(sent[v], returned[v]) = held[v]
  end;

-- once the resets are spent every lane must keep finishing packets
ruleset v: vc_t do
  liveness "lane finishes packets"
    lane_index[v] = FLITS-1 & lane_tag[v];
end;
