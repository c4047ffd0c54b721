-- ==========================================================================
-- exchange_link.m    Exchange link of a row of three one-chain instances
-- ==========================================================================

-- Instances 0, 1 and 2 sit at row positions 0, 1 and 2, so instance 1 answers
-- west in one epoch and offers east in the next. The row ends are tied to 0
-- and both links of every instance are enabled at START. One clock drives the
-- row, and chains, host and resets act between edges. A token stands for a
-- beta together with its schedule step index, which are registered, sent and
-- applied together. Energies are left out for the same reason.

-- Run configuration
--
-- The counts below are those of make model. The other runs of the interface
-- specification, section 6.5, are copies with other counts, written by
-- exchange_link_runs.sh. STOP_EVENTS, ENABLE_EVENTS and RESTART_EVENTS are
-- host writes outside the row rule. Each of their runs holds one write of
-- one kind, either at three instances without a reset, or at two instances
-- (POSITIONS 2, one link whose ends are the row ends) with one reset. An
-- enable change and a restart need RUN at 0, from STOP_EVENTS or from
-- PAUSE_ROUNDS. EVENT_POSITION puts the host writes on one instance and
-- RESET_POSITION the reset. A reset together with a pause or a RUN cleared
-- write at three instances does not finish within the time limit as one
-- run, so those runs are split by RESET_POSITION and by the window of host
-- progress, RESET_FROM to RESET_TO, in which the reset can happen. The
-- responder's decision takes DECIDE_EDGES edges, 2 in the runs of host
-- writes, the fewest in which its live can fall before its acknowledge
-- rises.

const
  POSITIONS      : 3;
  EPOCH_MODULUS  : 4;
  TOKENS         : 5;
  SETTLE_EDGES   : 2*POSITIONS;
  START_MARGIN   : 2;
  SPACING_LIMIT  : 3;
  PAUSE_SPACING  : 3;
  RESUME_SPACING : 3;
  RESET_EVENTS   : 1;
  STOP_EVENTS    : 0;
  ENABLE_EVENTS  : 0;
  RESTART_EVENTS : 0;
  PAUSE_ROUNDS   : 0;
  DECIDE_EDGES   : 1;    -- edges of a responder decision
  EVENT_POSITION : POSITIONS;  -- instance of the events, POSITIONS for any
  RESET_POSITION : EVENT_POSITION;
  RESET_FROM     : 0;    -- host progress window of the reset
  RESET_TO       : 2*POSITIONS;

type
  position_t   : 0..POSITIONS-1;
  link_t       : 0..POSITIONS-2;
  token_t      : scalarset(TOKENS);
  draw_t       : 0..1;
  epoch_t      : 0..EPOCH_MODULUS+1;  -- 0, 1, then 2 to 5 in turn
  settle_t     : 0..SETTLE_EDGES;
  margin_t     : 0..START_MARGIN;
  spacing_t    : 0..SPACING_LIMIT;
  pause_step_t : 0..2*POSITIONS-1;
  decide_t     : 0..DECIDE_EDGES-1;

  chain_phase_t : enum { CHAIN_IDLE, CHAIN_STEP, CHAIN_READY };
  epoch_state_t : enum { EPOCH_WAIT, EPOCH_EXCHANGE, EPOCH_GO };
  east_state_t  : enum { EAST_IDLE, EAST_OFFER, EAST_DECIDE };
  west_state_t  : enum { WEST_IDLE, WEST_WAIT, WEST_DECIDE, WEST_ACK };

  -- one side's values for a decision; epoch and first are for the checker
  values_t : record
    draw  : draw_t;
    beta  : token_t;
    epoch : epoch_t;
    first : boolean;
  end;

  chain_rec : record
    phase   : chain_phase_t;
    epoch   : epoch_t;
    odd     : boolean;
    draw    : draw_t;
    beta    : token_t;
    logical : token_t;            -- checker
    swapped : boolean;            -- checker
  end;

  instance_rec : record
    reset         : boolean;
    reset_applied : boolean;      -- checker
    aligned       : boolean;      -- checker
    run           : boolean;
    west_enable   : boolean;
    east_enable   : boolean;
    odd_pin       : boolean;
    chain         : chain_rec;

    -- barrier
    epoch_state   : epoch_state_t;
    held          : values_t;
    epoch_valid   : boolean;
    held_current  : boolean;      -- checker
    restart       : boolean;      -- START since the last edge
    go            : boolean;
    go_swap       : boolean;
    go_beta       : token_t;

    -- east initiator
    east_state    : east_state_t;
    east_pending  : boolean;
    east_swap     : boolean;
    east_partner  : values_t;
    east_open     : boolean;
    offer_current : boolean;      -- checker
    ack_stale     : boolean;      -- checker

    -- west responder
    west_state    : west_state_t;
    west_pending  : boolean;
    west_swap     : boolean;
    west_partner  : values_t;
    decide_left   : decide_t;
    armed         : boolean;

    -- link flops
    xe_out_odd    : boolean;
    xw_out_live   : boolean;
    xw_out_ack    : boolean;
    xw_out        : values_t;
    xe_out_live   : boolean;
    xe_out_req    : boolean;
    xe_out        : values_t;
    xw_in_live    : boolean;
    xw_in_req     : boolean;
    xw_in         : values_t;
    xe_in_live    : boolean;
    xe_in_ack     : boolean;
    xe_in         : values_t;
  end;

  row_t : array [position_t] of instance_rec;

  commit_rec : record
    valid     : boolean;
    initiator : values_t;
    responder : values_t;
    swap      : boolean;
  end;

var
  inst          : row_t;
  commit        : array [link_t] of commit_rec;
  settle        : settle_t;
  since_start   : margin_t;
  pause_step    : pause_step_t;
  spacing       : spacing_t;
  resets_left   : 0..RESET_EVENTS;
  stops_left    : 0..STOP_EVENTS;
  enables_left  : 0..ENABLE_EVENTS;
  restarts_left : 0..RESTART_EVENTS;
  rounds_left   : 0..PAUSE_ROUNDS;
  freed         : array [token_t] of boolean;  -- checker

-- --------------------------------------------------------------------------
-- Decision and pairing
-- --------------------------------------------------------------------------

-- Any fixed function of the values will do, because the checker compares
-- the values that each side used.
function decide(initiator : values_t; responder : values_t) : boolean;
begin
  return initiator.draw = 1;
end;

function same_values(a : values_t; b : values_t) : boolean;
begin
  return a.draw = b.draw & a.beta = b.beta & a.epoch = b.epoch & a.first = b.first;
end;

function link_values(a : values_t; b : values_t) : boolean;
begin
  return a.beta = b.beta & a.epoch = b.epoch & a.first = b.first;
end;

function first_boundary(c : chain_rec) : boolean;
begin
  return c.epoch = 0;
end;

function initiator_role(x : instance_rec) : boolean;
begin
  return (x.chain.epoch % 2 = 1) = x.chain.odd;
end;

-- A start keeps the row within one epoch while every other aligned chain
-- is still short of its boundary 1.
function start_window(i : position_t) : boolean;
begin
  for j : position_t do
    if j != i & inst[j].chain.phase != CHAIN_IDLE & inst[j].aligned then
      if inst[j].chain.epoch > 1 |
         (inst[j].chain.epoch = 1 & inst[j].chain.phase != CHAIN_STEP) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The resets and the host writes outside the row rule act on every instance,
-- or on instance EVENT_POSITION alone.
function event_position(i : position_t) : boolean;
begin
  return EVENT_POSITION >= POSITIONS | i = EVENT_POSITION;
end;

function reset_position(i : position_t) : boolean;
begin
  return RESET_POSITION >= POSITIONS | i = RESET_POSITION;
end;

-- Host progress: 0 before the first pause write or RUN cleared write, the
-- row writes done during a pause, and 2*POSITIONS after the last resume
-- write or the RUN cleared write.
function host_progress() : 0..2*POSITIONS;
begin
  if pause_step > 0 then
    return pause_step;
  elsif rounds_left = PAUSE_ROUNDS & stops_left = STOP_EVENTS then
    return 0;
  else
    return 2*POSITIONS;
  end;
end;

-- --------------------------------------------------------------------------
-- Reset values
-- --------------------------------------------------------------------------

procedure clear_links(var x : instance_rec);
begin
  x.xe_out_odd  := false;
  x.xw_out_live := false;
  x.xw_out_ack  := false;
  undefine x.xw_out;
  x.xe_out_live := false;
  x.xe_out_req  := false;
  undefine x.xe_out;
  x.xw_in_live  := false;
  x.xw_in_req   := false;
  undefine x.xw_in;
  x.xe_in_live  := false;
  x.xe_in_ack   := false;
  undefine x.xe_in;
end;

procedure clear_exchange(var x : instance_rec);
begin
  x.epoch_state   := EPOCH_WAIT;
  undefine x.held;
  x.epoch_valid   := false;
  x.held_current  := false;
  x.restart       := false;
  x.go            := false;
  x.go_swap       := false;
  undefine x.go_beta;
  x.east_state    := EAST_IDLE;
  x.east_pending  := false;
  x.east_swap     := false;
  undefine x.east_partner;
  x.east_open     := false;
  x.offer_current := false;
  x.ack_stale     := false;
  x.west_state    := WEST_IDLE;
  x.west_pending  := false;
  x.west_swap     := false;
  undefine x.west_partner;
  undefine x.decide_left;
  x.armed         := false;
  clear_links(x);
end;

procedure clear_chain(var x : instance_rec);
begin
  x.chain.phase := CHAIN_IDLE;
  undefine x.chain.epoch;
  undefine x.chain.odd;
  undefine x.chain.draw;
  undefine x.chain.beta;
  undefine x.chain.logical;
  x.chain.swapped := false;
end;

procedure clear_commit(var c : commit_rec);
begin
  undefine c;
  c.valid := false;
end;

-- --------------------------------------------------------------------------
-- Token bookkeeping
-- --------------------------------------------------------------------------

function token_used_in(t : token_t; v : values_t) : boolean;
begin
  return !isundefined(v.beta) & v.beta = t;
end;

function token_in_use(t : token_t) : boolean;
begin
  for i : position_t do
    if !isundefined(inst[i].chain.beta) & inst[i].chain.beta = t then return true; end;
    if !isundefined(inst[i].chain.logical) & inst[i].chain.logical = t then return true; end;
    if !isundefined(inst[i].go_beta) & inst[i].go_beta = t then return true; end;
    if token_used_in(t, inst[i].held) then return true; end;
    if token_used_in(t, inst[i].east_partner) then return true; end;
    if token_used_in(t, inst[i].west_partner) then return true; end;
    if token_used_in(t, inst[i].xw_out) then return true; end;
    if token_used_in(t, inst[i].xe_out) then return true; end;
    if token_used_in(t, inst[i].xw_in) then return true; end;
    if token_used_in(t, inst[i].xe_in) then return true; end;
  end;
  for l : link_t do
    if token_used_in(t, commit[l].initiator) | token_used_in(t, commit[l].responder) then return true; end;
  end;
  return false;
end;

-- --------------------------------------------------------------------------
-- One clock edge of one instance
-- --------------------------------------------------------------------------

-- inst holds the row before the edge and n the row after it. Instances are
-- clocked west to east, so an initiator reads its link's commit record
-- before the responder can write a new one. The write into n[i-1] at the
-- responder's commit is a checker update only.
procedure clock_instance(i : position_t; var n : row_t);
var
  cur          : instance_rec;
  live         : boolean;
  epoch_void   : boolean;
  west_restart : boolean;
begin
  cur := inst[i];

  -- Synchronous reset: the partners still sample the outputs of the last
  -- cycle before this edge.
  if cur.reset then
    n[i].reset_applied := true;
    n[i].aligned       := false;
    n[i].run           := false;
    n[i].west_enable   := false;
    n[i].east_enable   := false;
    n[i].odd_pin       := false;
    clear_chain(n[i]);
    clear_exchange(n[i]);
    n[i].ack_stale := cur.ack_stale | cur.east_open;
    if i < POSITIONS-1 then
      clear_commit(commit[i]);
    end;
    return;
  end;

  -- Position strap
  if i = 0 then
    n[i].odd_pin := false;
  else
    n[i].odd_pin := inst[i-1].xe_out_odd;
  end;
  n[i].xe_out_odd := !cur.odd_pin;

  -- Link inputs, row ends tied to 0
  if i = 0 then
    n[i].xw_in_live := false;
    n[i].xw_in_req  := false;
    undefine n[i].xw_in;
  else
    n[i].xw_in_live := inst[i-1].xe_out_live;
    n[i].xw_in_req  := inst[i-1].xe_out_req;
    n[i].xw_in      := inst[i-1].xe_out;
  end;
  if i = POSITIONS-1 then
    n[i].xe_in_live := false;
    n[i].xe_in_ack  := false;
    undefine n[i].xe_in;
  else
    n[i].xe_in_live := inst[i+1].xw_out_live;
    n[i].xe_in_ack  := inst[i+1].xw_out_ack;
    n[i].xe_in      := inst[i+1].xw_out;
  end;

  -- Unexpected messages
  if n[i].xw_in_req & cur.xw_in_req then
    assert (same_values(n[i].xw_in, cur.xw_in)) "request data changed while req high";
  end;
  if n[i].xw_in_req & !cur.xw_in_req then
    assert (cur.west_state != WEST_DECIDE & cur.west_state != WEST_ACK) "request rose before acknowledge fell";
  end;
  if n[i].xe_in_ack & !cur.xe_in_ack then
    assert (cur.east_state = EAST_OFFER | cur.ack_stale) "acknowledge without an open request";
  end;

  -- Chain takes boundary_go
  if cur.go & cur.chain.phase = CHAIN_READY then
    if cur.go_swap then
      n[i].chain.beta := cur.go_beta;
    end;
    assert (n[i].chain.beta = cur.chain.logical) "chain applied a beta it does not own";
    if cur.chain.epoch = EPOCH_MODULUS+1 then
      n[i].chain.epoch := 2;
    else
      n[i].chain.epoch := cur.chain.epoch + 1;
    end;
    n[i].chain.phase   := CHAIN_STEP;
    undefine n[i].chain.draw;
    n[i].chain.swapped := false;
  end;
  n[i].go      := false;
  n[i].go_swap := false;
  undefine n[i].go_beta;

  live := cur.run & cur.chain.phase != CHAIN_IDLE;

  -- A START drops the chain from its boundary, which voids the boundary
  -- work, and restarts the responder side.
  epoch_void   := cur.epoch_state = EPOCH_EXCHANGE & !(cur.epoch_valid & cur.chain.phase = CHAIN_READY);
  west_restart := cur.restart;

  -- Barrier
  switch cur.epoch_state
  case EPOCH_WAIT:
    if cur.chain.phase = CHAIN_READY then
      n[i].epoch_state  := EPOCH_EXCHANGE;
      n[i].epoch_valid  := true;
      n[i].held_current := true;
      n[i].held.draw    := cur.chain.draw;
      n[i].held.beta    := cur.chain.beta;
      n[i].held.epoch   := cur.chain.epoch;
      n[i].held.first   := first_boundary(cur.chain);
      n[i].east_swap    := false;
      n[i].west_swap    := false;
      if !first_boundary(cur.chain) then
        if initiator_role(cur) then
          n[i].east_pending := true;
        else
          n[i].west_pending := true;
        end;
      end;
    end;

  case EPOCH_EXCHANGE:
    -- A handshake that was open at the ports when a START voided the epoch
    -- still runs to its end, but the chain does not take the result.
    n[i].epoch_valid := cur.epoch_valid & cur.chain.phase = CHAIN_READY;
    if !cur.east_pending & !cur.west_pending then
      n[i].epoch_state := EPOCH_GO;
      n[i].go          := cur.epoch_valid & cur.chain.phase = CHAIN_READY;
      n[i].go_swap     := cur.east_swap | cur.west_swap;
      if cur.west_swap then
        n[i].go_beta := cur.west_partner.beta;
      elsif cur.east_swap then
        n[i].go_beta := cur.east_partner.beta;
      end;
    end;

  case EPOCH_GO:
    n[i].epoch_state  := EPOCH_WAIT;
    n[i].east_swap    := false;
    n[i].west_swap    := false;
    n[i].epoch_valid  := false;
    n[i].held_current := false;
    undefine n[i].held;
    undefine n[i].east_partner;
    undefine n[i].west_partner;
  end;

  -- East initiator
  switch cur.east_state
  case EAST_IDLE:
    if cur.east_pending & cur.epoch_state = EPOCH_EXCHANGE then
      if !cur.east_enable | !cur.xe_in_live | epoch_void then
        n[i].east_pending := false;
      elsif !cur.xe_in_ack then
        n[i].east_state    := EAST_OFFER;
        n[i].ack_stale     := false;
        n[i].xe_out_req    := true;
        n[i].xe_out        := cur.held;
        n[i].offer_current := cur.held_current;
      end;
    end;

  case EAST_OFFER:
    if cur.xe_in_ack then
      assert (commit[i].valid) "acknowledge without a responder decision";
      assert (same_values(commit[i].initiator, cur.xe_out)) "responder decided on other initiator values";
      assert (link_values(commit[i].responder, cur.xe_in)) "acknowledge carries other responder values";
      n[i].east_state    := EAST_DECIDE;
      n[i].east_partner  := cur.xe_in;
      n[i].xe_out_req    := false;
      undefine n[i].xe_out;
      n[i].offer_current := false;
    elsif !cur.xe_in_live then
      n[i].east_state    := EAST_IDLE;
      n[i].east_pending  := false;
      n[i].xe_out_req    := false;
      undefine n[i].xe_out;
      n[i].offer_current := false;
    end;

  case EAST_DECIDE:
    n[i].east_state   := EAST_IDLE;
    n[i].east_pending := false;
    n[i].east_swap    := decide(cur.held, cur.east_partner);
    assert (n[i].east_swap = commit[i].swap) "initiator and responder decided differently";
    clear_commit(commit[i]);
  end;

  -- The east end's outputs reach nothing and are left at 0 to save states.
  if i < POSITIONS-1 then
    n[i].east_open   := n[i].xe_out_req | (cur.east_open & cur.xe_in_ack);
    n[i].xe_out_live := (cur.east_enable & cur.chain.phase != CHAIN_IDLE) | n[i].east_open;
  end;

  -- West responder
  switch cur.west_state
  case WEST_IDLE:
    if cur.west_pending & cur.epoch_state = EPOCH_EXCHANGE then
      if cur.west_enable & cur.xw_in_live & !epoch_void then
        n[i].west_state := WEST_WAIT;
      else
        n[i].west_pending := false;
      end;
    end;

  case WEST_WAIT:
    if !cur.west_enable | epoch_void then
      n[i].west_state   := WEST_IDLE;
      n[i].west_pending := false;
    elsif cur.armed & cur.xw_in_req & cur.xw_out_live then
      n[i].west_state   := WEST_DECIDE;
      n[i].west_partner := cur.xw_in;
      n[i].decide_left  := DECIDE_EDGES-1;
    elsif !cur.xw_in_live then
      n[i].west_state   := WEST_IDLE;
      n[i].west_pending := false;
    end;

  case WEST_DECIDE:
    if !cur.xw_in_req then
      n[i].west_state   := WEST_IDLE;
      n[i].west_pending := false;
      undefine n[i].decide_left;
    elsif cur.decide_left > 0 then
      n[i].decide_left := cur.decide_left - 1;
    else
      undefine n[i].decide_left;
      n[i].west_state   := WEST_ACK;
      n[i].west_pending := false;
      n[i].west_swap    := decide(cur.west_partner, cur.held);
      n[i].xw_out_ack   := true;
      n[i].xw_out       := cur.held;
      undefine n[i].xw_out.draw;

      -- Checker: the exchange takes effect here for both sides.
      assert (cur.west_partner.epoch % 2 = (i-1) % 2 & cur.held.epoch % 2 = (i-1) % 2) "link exchange at the wrong parity";
      assert (!cur.west_partner.first & !cur.held.first) "link exchange at boundary 0";
      if cur.aligned & inst[i-1].aligned then
        assert (cur.west_partner.epoch % EPOCH_MODULUS = cur.held.epoch % EPOCH_MODULUS) "partners decided on different epochs";
      end;
      -- The request was sampled an edge ago, so the initiator can already
      -- have been reset. It then sees the acknowledge as stale, and no record
      -- is kept for it.
      if !inst[i-1].reset & inst[i-1].east_state = EAST_OFFER then
        commit[i-1].valid     := true;
        commit[i-1].initiator := cur.west_partner;
        commit[i-1].responder := cur.held;
        undefine commit[i-1].responder.draw;
        commit[i-1].swap      := n[i].west_swap;
      end;
      if n[i].west_swap then
        if cur.held_current then
          assert (!cur.chain.swapped) "second exchange in one epoch";
          n[i].chain.logical := cur.west_partner.beta;
          n[i].chain.swapped := true;
        end;
        if inst[i-1].offer_current & !inst[i-1].reset then
          assert (!inst[i-1].chain.swapped) "second exchange in one epoch";
          n[i-1].chain.logical := cur.held.beta;
          n[i-1].chain.swapped := true;
        end;
      end;
    end;

  case WEST_ACK:
    if !cur.xw_in_req then
      n[i].west_state := WEST_IDLE;
      n[i].xw_out_ack := false;
      undefine n[i].xw_out;
    end;
  end;

  -- The west end's outputs reach nothing and are left at 0 to save states.
  if i > 0 then
    -- A request counts only if it rose while live was high, and a START
    -- disarms the responder, so the new run never takes an older request.
    n[i].armed := cur.xw_out_live & (cur.armed | !cur.xw_in_req) & !west_restart &
                  !(cur.west_state = WEST_WAIT & n[i].west_state = WEST_DECIDE);

    -- Once a request is taken, live stays up until the acknowledge falls
    -- whatever RUN, the link enable and a START do, because the initiator
    -- would withdraw while this side commits. Otherwise a START drops live
    -- for one edge, so the initiator withdraws a request that is not taken.
    n[i].xw_out_live := (cur.west_enable & !west_restart & (live | n[i].west_pending | (cur.armed & cur.xw_in_req))) |
                        n[i].west_state = WEST_DECIDE | n[i].west_state = WEST_ACK;
  end;

  -- Checker: a responder waits only while it sees xw_in_live, so it leaves
  -- the wait at the edge after it sees the initiator's live at 0. The
  -- liveness check alone is met once a reset initiator is started again.
  if cur.west_state = WEST_WAIT & !cur.xw_in_live then
    assert (n[i].west_state != WEST_WAIT) "responder waits with xw_in_live at 0";
  end;
end;

-- --------------------------------------------------------------------------
-- Start state
-- --------------------------------------------------------------------------

startstate "row in reset"
  for i : position_t do
    inst[i].reset         := true;
    inst[i].reset_applied := true;
    inst[i].aligned       := false;
    inst[i].run           := false;
    inst[i].west_enable   := false;
    inst[i].east_enable   := false;
    inst[i].odd_pin       := false;
    clear_chain(inst[i]);
    clear_exchange(inst[i]);
  end;
  for l : link_t do
    clear_commit(commit[l]);
  end;
  settle        := 0;
  since_start   := START_MARGIN;
  pause_step    := 0;
  spacing       := SPACING_LIMIT;
  resets_left   := RESET_EVENTS;
  stops_left    := STOP_EVENTS;
  enables_left  := ENABLE_EVENTS;
  restarts_left := RESTART_EVENTS;
  rounds_left   := PAUSE_ROUNDS;
  for t : token_t do
    freed[t] := false;
  end;
end;

-- --------------------------------------------------------------------------
-- Clock
-- --------------------------------------------------------------------------

rule "clock"
  true
==>
var
  n         : row_t;
  any_reset : boolean;
begin
  n := inst;
  any_reset := false;
  for i : position_t do
    n[i].restart := false;
    any_reset    := any_reset | inst[i].reset;
  end;
  for i : position_t do
    clock_instance(i, n);
  end;
  inst := n;

  -- Checker: a freed token that has left every register can be handed out
  -- again.
  for t : token_t do
    if freed[t] then
      freed[t] := token_in_use(t);
    end;
  end;

  if any_reset then
    settle := 0;
  elsif settle < SETTLE_EDGES then
    settle := settle + 1;
  end;
  if since_start < START_MARGIN then
    since_start := since_start + 1;
  end;
  if spacing < SPACING_LIMIT then
    spacing := spacing + 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Chains
-- --------------------------------------------------------------------------

-- An epoch of at least 256 steps outlasts every bounded part of the link, so
-- a chain reaches its next boundary only after its own decision, acknowledge
-- and boundary_go have completed, and never in the cycle of START. A request
-- raised before a START during boundary work can still be open at that
-- point, and the new run's boundary 0 then waits for it. Chains started
-- within one epoch of each other are at least a sweep apart from the other's
-- boundary 1, so no chain reaches its boundary 1 within START_MARGIN edges of
-- an aligned START. An initiator draws 1, so every exchange is accepted,
-- which is the case that moves tokens. Every other draw is 0.
ruleset i : position_t; d : draw_t do
  rule "chain reaches an epoch boundary"
    !inst[i].reset & inst[i].run & inst[i].chain.phase = CHAIN_STEP & !inst[i].restart & !inst[i].go &
    inst[i].epoch_state != EPOCH_GO & inst[i].east_state != EAST_DECIDE &
    inst[i].west_state != WEST_DECIDE & inst[i].west_state != WEST_ACK &
    (inst[i].xe_out_req | !inst[i].east_open) &
    (since_start = START_MARGIN | inst[i].chain.epoch != 1) &
    (d = 1) = (initiator_role(inst[i]) & !first_boundary(inst[i].chain))
  ==>
    inst[i].chain.phase := CHAIN_READY;
    inst[i].chain.draw  := d;
  end;
end;

-- --------------------------------------------------------------------------
-- Host
-- --------------------------------------------------------------------------

-- START reloads the start beta, which is a new token, and rewrites both link
-- enables, because a reset clears them. It reaches a core only after the
-- strap of the whole row has settled. The first START of an instance also
-- sets RUN. A second START of a started instance is a restart while RUN is 0
-- and leaves the row's pairing. At the next edge it voids the boundary at
-- which the chain was held and restarts the responder side.
ruleset i : position_t; t : token_t; with_run : boolean do
  rule "START"
    !inst[i].reset & !inst[i].run & settle = SETTLE_EDGES & !token_in_use(t) &
    ((inst[i].chain.phase = CHAIN_IDLE & with_run & pause_step = 0) |
     (inst[i].chain.phase != CHAIN_IDLE & restarts_left > 0))
  ==>
  var
    previous : token_t;
    carried  : boolean;
  begin
    carried := true;
    if inst[i].chain.phase = CHAIN_IDLE then
      inst[i].aligned := start_window(i);
      since_start     := 0;
    else
      inst[i].aligned := false;
      restarts_left   := restarts_left - 1;

      -- Checker: the previous run's token is freed, unless a request that
      -- is raised or taken still carries it to the partner.
      previous := inst[i].chain.logical;
      carried  := inst[i].west_state = WEST_DECIDE;
      if inst[i].east_state = EAST_OFFER then
        carried := carried | (inst[i].xe_out.beta = previous);
      end;
    end;

    inst[i].chain.phase   := CHAIN_STEP;
    inst[i].chain.epoch   := 0;
    inst[i].chain.odd     := inst[i].odd_pin;
    undefine inst[i].chain.draw;
    inst[i].chain.beta    := t;
    inst[i].chain.logical := t;
    inst[i].chain.swapped := false;
    inst[i].held_current  := false;
    inst[i].offer_current := false;
    inst[i].restart       := true;
    inst[i].run           := with_run;
    inst[i].west_enable   := true;
    inst[i].east_enable   := true;

    if !carried then
      freed[previous] := token_in_use(previous);
    end;
  end;
end;

-- Row pause and resume
--
-- The host pauses a started row from west to east and resumes it from east
-- to west, one CONTROL write per instance, each at least PAUSE_SPACING or
-- RESUME_SPACING edges after the previous one. A write to an instance that
-- is idle or in reset changes nothing.
rule "pause write"
  pause_step < POSITIONS & (pause_step = 0 | spacing >= PAUSE_SPACING) &
  (pause_step > 0 | (rounds_left > 0 & forall j : position_t do inst[j].chain.phase != CHAIN_IDLE end))
==>
  if pause_step = 0 then
    rounds_left := rounds_left - 1;
  end;
  if !inst[pause_step].reset & inst[pause_step].chain.phase != CHAIN_IDLE then
    inst[pause_step].run := false;
  end;
  pause_step := pause_step + 1;
  spacing    := 0;
end;

rule "resume write"
  pause_step >= POSITIONS & (pause_step = POSITIONS | spacing >= RESUME_SPACING)
==>
  if !inst[2*POSITIONS-1-pause_step].reset & inst[2*POSITIONS-1-pause_step].chain.phase != CHAIN_IDLE then
    inst[2*POSITIONS-1-pause_step].run := true;
  end;
  pause_step := (pause_step + 1) % (2*POSITIONS);
  if pause_step = 0 then
    spacing := SPACING_LIMIT;
  else
    spacing := 0;
  end;
end;

-- Writes outside the row pause leave the pairing of that instance.
ruleset i : position_t do
  rule "RUN set"
    !inst[i].reset & !inst[i].run & inst[i].chain.phase != CHAIN_IDLE & !inst[i].aligned
  ==>
    inst[i].run     := true;
    inst[i].aligned := false;
  end;

  rule "RUN cleared"
    !inst[i].reset & inst[i].run & stops_left > 0 & event_position(i)
  ==>
    inst[i].run     := false;
    inst[i].aligned := false;
    stops_left      := stops_left - 1;
  end;

  rule "reset asserted"
    !inst[i].reset & resets_left > 0 & reset_position(i) &
    host_progress() >= RESET_FROM & host_progress() <= RESET_TO
  ==>
    inst[i].reset         := true;
    inst[i].reset_applied := false;
    resets_left           := resets_left - 1;
  end;

  rule "reset released"
    inst[i].reset & inst[i].reset_applied
  ==>
    inst[i].reset := false;
  end;
end;

-- EXCHANGE_ENABLE can only be written while RUN is 0.
ruleset i : position_t; east : boolean do
  rule "link enable toggled"
    !inst[i].reset & !inst[i].run & enables_left > 0 & event_position(i)
  ==>
    if east then
      inst[i].east_enable := !inst[i].east_enable;
    else
      inst[i].west_enable := !inst[i].west_enable;
    end;
    inst[i].aligned := false;
    enables_left    := enables_left - 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "every beta held by exactly one chain"
  forall i : position_t do forall j : position_t do
    (i != j & inst[i].chain.phase != CHAIN_IDLE & inst[j].chain.phase != CHAIN_IDLE)
      -> inst[i].chain.logical != inst[j].chain.logical
  end end;

invariant "a stepping chain holds its own beta"
  forall i : position_t do
    inst[i].chain.phase = CHAIN_STEP -> inst[i].chain.beta = inst[i].chain.logical
  end;

invariant "a free token for START"
  exists t : token_t do !token_in_use(t) end;

-- A token counts as applied once the exchange takes effect, at the
-- responder's acknowledge edge.
invariant "a token freed by START is never applied again"
  forall i : position_t do
    inst[i].chain.phase != CHAIN_IDLE -> !freed[inst[i].chain.logical]
  end;

invariant "link outputs low in reset"
  forall i : position_t do
    (inst[i].reset & inst[i].reset_applied) ->
      (!inst[i].xw_out_live & !inst[i].xw_out_ack & !inst[i].xe_out_live & !inst[i].xe_out_req &
       !inst[i].xe_out_odd)
  end;

invariant "initiator live while it requests"
  forall i : position_t do
    inst[i].xe_out_req -> inst[i].xe_out_live
  end;

invariant "row ends never wait"
  inst[0].west_state != WEST_WAIT & inst[POSITIONS-1].east_state != EAST_OFFER;

-- A run split by the window of its reset drops the states in which the
-- reset is still unspent after its window. Their paths without a reset are
-- those of the same run with RESET_EVENTS at 0, and a path with the reset
-- at a later point is kept whole by the split whose window holds that point.
assume "reset spent within its window"
  resets_left = 0 | host_progress() <= RESET_TO;

-- Existential: from every state some continuation frees each initiator and
-- each responder. The reset event can also be spent on an idle instance
-- before the first START, so every state is reachable with no reset left and
-- the check does not rely on one.
ruleset l : link_t do
  liveness "initiator leaves its offer"
    inst[l].east_state != EAST_OFFER;

  liveness "responder leaves its wait"
    inst[l+1].west_state != WEST_WAIT;
end;
