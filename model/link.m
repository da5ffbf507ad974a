-- One link with both ends. It was cut down to finish within five minutes, and
-- leaves out the following:
--   the epoch counts modulo 2 instead of 8
--   each input buffer has 1 escape and 1 shared slot, and a packet is one flit
--   flits are sent by end 0 only, while both ends run the INIT exchange
--   a direction holds at most 2 pairs from one core to the other (transmit
--   FIFO, wire and receive FIFO together)
--   idle pairs without returns, which the receive FIFO never sees
--   framing of longer packets and poisoned tails, so an UP receiver stands for
--   one that may hold a cut packet open
--   CRC failures, because a reset of the receive side that drops the failed
--   pair, or none for an idle pair, does the same to a port in INIT or UP, and
--   a port in DOWN ignores them
--   clearing enable, which acts as a reset of the receive side that drops no
--   pair. A port that stays disabled is one whose exchange does not start.
--   the all-zero words of a reset of the transmit side, so an UP peer learns
--   of such a reset only from the exchange that follows
--   the repeats of the INIT pair with ack 0 that a port writes in its hold.
--   The first is written once its direction is empty, because a write behind
--   pairs still in flight reaches the peer in the same order. It must be
--   written before the port can start the exchange, which assumes that the
--   transmit clock runs through the hold.
--
-- QUIET 0 leaves out the wait in DOWN and fails. QUIET 1 keeps a port DOWN
-- until nothing sent before its entry into DOWN can still arrive, which the
-- hold of 1,024 core cycles ensures.

const
  QUIET: 1;
  EPOCHS: 2;
  ESC_SLOTS: 1;
  SH_SLOTS: 1;
  CHAN: 2;
  SENDERS: 1;

type
  end_t: 0..1;
  class_t: 0..1;
  count_t: 0..2;
  epoch_t: 0..EPOCHS-1;
  state_t: enum { DOWN, INIT, UP };
  hold_t: enum { H_NONE, H_OWED, H_SENT };
  kind_t: enum { M_INIT, M_FLIT, M_RET };

  msg_t: record
    kind: kind_t;
    epoch: epoch_t;
    ack: boolean;
    ack_epoch: epoch_t;
    free: array[class_t] of count_t;
    ret: array[class_t] of boolean;
    cls: class_t;
    seq: 0..1;
  end;

  chan_t: record
    n: 0..CHAN;
    m: array[0..CHAN-1] of msg_t;
  end;

  port_t: record
    st: state_t;
    hold: hold_t;
    ep: epoch_t;
    pv: boolean;
    pe: epoch_t;
    snap: boolean;
    loaded: boolean;
    cred: array[class_t] of count_t;
    occ: array[class_t] of count_t;
    pend: array[class_t] of count_t;
    expect: array[class_t] of 0..1;
  end;

var
  port: array[end_t] of port_t;
  ch: array[end_t] of chan_t;
  calm: boolean;

function cap(c: class_t): count_t;
begin
  if c = 0 then return ESC_SLOTS; else return SH_SLOTS; endif;
end;

function flits_in(i: end_t; c: class_t): 0..CHAN;
var k: 0..CHAN;
begin
  k := 0;
  for x: 0..CHAN-1 do
    if x < ch[i].n & ch[i].m[x].kind = M_FLIT & ch[i].m[x].cls = c then k := k + 1; endif;
  end;
  return k;
end;

function returns_in(i: end_t; c: class_t): 0..CHAN;
var k: 0..CHAN;
begin
  k := 0;
  for x: 0..CHAN-1 do
    if x < ch[i].n & ch[i].m[x].ret[c] then k := k + 1; endif;
  end;
  return k;
end;

-- sequence of the next flit of a class, from what the receiver expects
function next_seq(i: end_t; c: class_t): 0..1;
begin
  return (port[1-i].expect[c] + flits_in(i, c)) % 2;
end;

procedure push(i: end_t; msg: msg_t);
begin
  assert ch[i].n < CHAN "channel overrun";
  ch[i].m[ch[i].n] := msg;
  ch[i].n := ch[i].n + 1;
end;

procedure drop_oldest(i: end_t);
begin
  if ch[i].m[0].kind = M_FLIT then
    port[1-i].expect[ch[i].m[0].cls] := (port[1-i].expect[ch[i].m[0].cls] + 1) % 2;
  endif;
  for x: 0..CHAN-2 do
    ch[i].m[x] := ch[i].m[x+1];
  end;
  undefine ch[i].m[CHAN-1];
  ch[i].n := ch[i].n - 1;
end;

procedure drop_newest(i: end_t);
begin
  undefine ch[i].m[ch[i].n - 1];
  ch[i].n := ch[i].n - 1;
end;

procedure clear_exchange(i: end_t);
begin
  port[i].snap := false;
  port[i].loaded := false;
  undefine port[i].cred;
  undefine port[i].pend;
end;

procedure leave_exchange(i: end_t);
begin
  port[i].st := DOWN;
  port[i].ep := (port[i].ep + 1) % EPOCHS;
  port[i].pv := false;
  undefine port[i].pe;
  clear_exchange(i);
end;

procedure enter_down(i: end_t);
begin
  leave_exchange(i);
  port[i].hold := H_OWED;
end;

procedure take_returns(i: end_t; var msg: msg_t);
begin
  for c: class_t do
    if port[i].pend[c] > 0 then
      msg.ret[c] := true;
      port[i].pend[c] := port[i].pend[c] - 1;
    else
      msg.ret[c] := false;
    endif;
  end;
end;

procedure count_returns(i: end_t; msg: msg_t);
begin
  for c: class_t do
    if msg.ret[c] then
      assert port[i].cred[c] < cap(c) "returns past the buffer size";
      port[i].cred[c] := port[i].cred[c] + 1;
    endif;
  end;
end;

procedure go_up_if_done(i: end_t);
begin
  if port[i].st = INIT & port[i].loaded & port[i].snap then
    port[i].st := UP;
  endif;
end;

startstate
begin
  for i: end_t do
    port[i].st := DOWN;
    port[i].hold := H_NONE;
    port[i].ep := 0;
    port[i].pv := false;
    undefine port[i].pe;
    port[i].snap := false;
    port[i].loaded := false;
    undefine port[i].cred;
    undefine port[i].pend;
    for c: class_t do
      port[i].occ[c] := 0;
      port[i].expect[c] := 0;
    end;
    ch[i].n := 0;
    undefine ch[i].m;
  end;
  calm := false;
end;

ruleset i: end_t do

  -- a port starts only after writing the INIT pair that its hold owes. with
  -- QUIET set, it also stays DOWN until nothing that either end sent before its
  -- entry into DOWN can still arrive, which stands for a hold time longer than
  -- the round trip.
  rule "start exchange"
    port[i].st = DOWN & port[i].hold != H_OWED
    & (QUIET = 0 | (ch[0].n = 0 & ch[1].n = 0
                    & !(port[1-i].st = INIT & port[1-i].pv & !port[1-i].snap)))
  ==>
  begin
    port[i].st := INIT;
    port[i].hold := H_NONE;
  end;

  -- the reset of one end clears the oldest pairs of its receive side and the
  -- newest of its transmit side. a core reset also empties its input buffer and
  -- sets the epoch to its reset value. only a reset of the receive side alone
  -- leaves the INIT pair of the hold to be written.
  ruleset older: 0..CHAN; newer: 0..CHAN; transmit: boolean; core: boolean do
    rule "reset"
      !calm & older <= ch[1-i].n & newer <= ch[i].n
      & (transmit | (newer = 0 & !core))
    ==>
    var live: boolean;
    begin
      live := port[i].st != DOWN;
      for x: 1..CHAN do
        if x <= older then drop_oldest(1-i); endif;
        if x <= newer then drop_newest(i); endif;
      end;
      if transmit then
        leave_exchange(i);
        port[i].hold := H_NONE;
      elsif live then
        enter_down(i);
      else
        leave_exchange(i);
      endif;
      if core then
        port[i].ep := 0;
        for c: class_t do port[i].occ[c] := 0; end;
      endif;
    end;
  end;

  -- input buffer

  ruleset c: class_t do
    rule "free slot"
      port[i].occ[c] > 0
    ==>
    begin
      port[i].occ[c] := port[i].occ[c] - 1;
      if port[i].snap then
        port[i].pend[c] := port[i].pend[c] + 1;
      endif;
    end;
  end;

  -- transmit

  rule "send INIT"
    port[i].st = INIT & ch[i].n < CHAN
  ==>
  var msg: msg_t;
  begin
    undefine msg;
    msg.kind := M_INIT;
    msg.epoch := port[i].ep;
    msg.ack := port[i].pv;
    if port[i].pv then
      msg.ack_epoch := port[i].pe;
      if !port[i].snap then
        port[i].snap := true;
        for c: class_t do port[i].pend[c] := 0; end;
      endif;
      -- a repeat carries the free slots less the returns still waiting after
      -- this pair, so a receiver may load from any acknowledged INIT
      take_returns(i, msg);
      for c: class_t do msg.free[c] := cap(c) - port[i].occ[c] - port[i].pend[c]; end;
    else
      msg.ack_epoch := 0;
      for c: class_t do msg.free[c] := 0; msg.ret[c] := false; end;
    endif;
    push(i, msg);
    go_up_if_done(i);
  end;

  rule "send INIT in hold"
    port[i].st = DOWN & port[i].hold = H_OWED & ch[i].n = 0
  ==>
  var msg: msg_t;
  begin
    undefine msg;
    msg.kind := M_INIT;
    msg.epoch := port[i].ep;
    msg.ack := false;
    msg.ack_epoch := 0;
    for c: class_t do msg.free[c] := 0; msg.ret[c] := false; end;
    push(i, msg);
    port[i].hold := H_SENT;
  end;

  ruleset c: class_t do
    rule "send flit"
      port[i].st = UP & ch[i].n < CHAN & port[i].cred[c] > 0 & i < SENDERS
    ==>
    var msg: msg_t;
    begin
      undefine msg;
      msg.kind := M_FLIT;
      msg.cls := c;
      msg.seq := next_seq(i, c);
      take_returns(i, msg);
      port[i].cred[c] := port[i].cred[c] - 1;
      push(i, msg);
    end;
  end;

  rule "send returns"
    port[i].snap & ch[i].n < CHAN & (port[i].pend[0] > 0 | port[i].pend[1] > 0)
    & port[i].st = UP
  ==>
  var msg: msg_t;
  begin
    undefine msg;
    msg.kind := M_RET;
    take_returns(i, msg);
    push(i, msg);
  end;

  -- receive, from the other end's channel

  rule "receive"
    ch[1-i].n > 0
  ==>
  var msg: msg_t;
  begin
    msg := ch[1-i].m[0];
    for x: 0..CHAN-2 do
      ch[1-i].m[x] := ch[1-i].m[x+1];
    end;
    undefine ch[1-i].m[CHAN-1];
    ch[1-i].n := ch[1-i].n - 1;

    switch port[i].st

    case DOWN:
      if msg.kind = M_FLIT then
        port[i].expect[msg.cls] := (port[i].expect[msg.cls] + 1) % 2;
      endif;

    case INIT:
      switch msg.kind
      case M_INIT:
        if !port[i].pv | msg.epoch != port[i].pe then
          port[i].pv := true;
          port[i].pe := msg.epoch;
          clear_exchange(i);
        endif;
        if !(msg.ack & msg.ack_epoch = port[i].ep) then
          -- the peer restarted at the epoch that was recorded, which a core
          -- reset can do, so take the link down as an UP port would
          if port[i].loaded then enter_down(i); endif;
        elsif !port[i].loaded then
          port[i].loaded := true;
          port[i].cred := msg.free;
        else
          count_returns(i, msg);
        endif;
        go_up_if_done(i);
      case M_RET:
        if port[i].loaded then count_returns(i, msg); endif;
      case M_FLIT:
        if port[i].loaded then
          error "flit while loaded in INIT";
        endif;
        port[i].expect[msg.cls] := (port[i].expect[msg.cls] + 1) % 2;
      endswitch;

    case UP:
      switch msg.kind
      case M_INIT:
        if msg.epoch != port[i].pe | !msg.ack | msg.ack_epoch != port[i].ep then
          enter_down(i);
        else
          count_returns(i, msg);
        endif;
      case M_RET:
        count_returns(i, msg);
      case M_FLIT:
        assert port[i].occ[msg.cls] < cap(msg.cls) "input buffer overflow";
        assert msg.seq = port[i].expect[msg.cls] "flit duplicated or out of order";
        port[i].expect[msg.cls] := (port[i].expect[msg.cls] + 1) % 2;
        port[i].occ[msg.cls] := port[i].occ[msg.cls] + 1;
        count_returns(i, msg);
      endswitch;
    endswitch;
  end;

end;

rule "faults end"
  !calm
==>
begin
  calm := true;
end;

-- a sender in the same exchange as its receiver never holds more credits than
-- the receiver's free slots less the flits and returns on their way
invariant "no overflow"
  forall i: end_t do forall c: class_t do
    (port[i].loaded & port[1-i].snap & port[1-i].pv & port[1-i].pe = port[i].ep
     & port[i].pv & port[i].pe = port[1-i].ep)
    ->
    port[i].cred[c] + flits_in(i, c) + returns_in(1-i, c) + port[1-i].pend[c]
      <= cap(c) - port[1-i].occ[c]
  end end;

-- a port that stays DOWN, with its enable cleared for example, leaves no peer
-- UP once its hold INIT and everything else in flight have arrived
invariant "peer leaves UP"
  forall i: end_t do
    (port[i].st = DOWN & port[i].hold = H_SENT & ch[0].n = 0 & ch[1].n = 0)
    ->
    port[1-i].st != UP
  end;

liveness "link comes up with every credit back"
  calm
  & forall i: end_t do
      port[i].st = UP & ch[i].n = 0 & port[i].occ[0] = 0 & port[i].occ[1] = 0
      & port[i].cred[0] = ESC_SLOTS & port[i].cred[1] = SH_SLOTS
    end;
