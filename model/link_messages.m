-- =============================================================================
-- link_messages.m   link, reference-count and completion messages
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SEQ_MOD      : 4;     -- sequence numbers modulo 4
  MAX_OUT      : 2;     -- outstanding limit and completion store entries
  EPOCH_MOD    : 2;
  GRANT        : 3;     -- partner buffer, in credits
  DATA_COST    : 2;
  REF_COST     : 1;
  TXQ_DEPTH    : 2;     -- frame queue in link_tx
  LINK_DEPTH   : 3;     -- frames or messages on each direction of the link
  RCQ_DEPTH    : 2;     -- request queue in rc_port
  ENGINE_DEPTH : 2;     -- requests taken by the metadata engine, not acknowledged

  -- After a core reset the first INIT waits out the retry period, so every
  -- reply to an INIT of the previous life has arrived and been dropped. Setting
  -- this to false lets a reply from before the reset bring the link up.
  INIT_HOLDOFF : true;

  -- Stale messages are never taken, and fresh ones always are
  FRESHNESS    : true;

  -- rc_port ignores acknowledgments before the step that accepts its SYNC, and
  -- the engine drops every request it has not acknowledged when it accepts a
  -- SYNC. Setting this to false gives the rc_ack_sync rule alone, which counts
  -- a stale acknowledgment after three resets in a row.
  SYNC_FLUSH   : true;

  -- Seeded faults, 0 for the design as specified
  --   1  SYNC acknowledgment counted like any other
  --   2  outstanding frames counted from the cumulative acknowledgment
  --   3  INIT_REPLY grant added to the credits instead of loaded
  --   4  no errored range, frames after S released by the reply base
  --   5  errored range still applied after recovery ends
  --   6  SYNC acknowledgment in the step of the SYNC handshake ignored
  SEED         : 0;

-- =============================================================================
-- Types
-- =============================================================================

type
  seq_t       : 0..SEQ_MOD-1;
  epoch_t     : 0..EPOCH_MOD-1;
  credit_t    : 0..GRANT;
  out_t       : 0..MAX_OUT;
  slot_t      : 0..MAX_OUT-1;
  link_state_t: enum { DOWN, WAIT, UP };

  frame_kind_t: enum { DATA, REF, INIT };
  frame_t : record
    kind    : frame_kind_t;
    seq     : seq_t;       -- frame sequence number, or next_seq of an INIT
    epoch   : epoch_t;     -- INIT only
    current : boolean;     -- ghost: frame of this life, or the newest INIT
  end;

  message_kind_t : enum { ACK, CREDIT, CRC_ERROR, INIT_REPLY };
  message_t : record
    kind  : message_kind_t;
    seq   : seq_t;         -- ACK value, S, or the acknowledgment base
    count : credit_t;      -- credits returned, or the grant
    epoch : epoch_t;       -- INIT_REPLY only
    fresh : boolean;       -- ghost: partner had taken the newest INIT when sending
  end;

  request_t : record
    sync  : boolean;
    seq   : seq_t;         -- ghost: frame of a NEW or REF request
    fresh : boolean;       -- ghost: issued after the last core reset
  end;

  record_t : record
    valid  : boolean;
    seq    : seq_t;        -- ghost
    stored : boolean;      -- ghost: partner stored this frame
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- block link controller
  link_state  : link_state_t;
  epoch       : epoch_t;             -- undefined until the first INIT after reset
  next_seq    : seq_t;
  ack         : seq_t;               -- undefined until the first reply
  release_seq : seq_t;
  credits     : credit_t;
  recovering  : boolean;
  error_start : seq_t;               -- S, defined while recovering
  error_end   : seq_t;               -- E, defined while recovering

  -- link_tx frame queue
  txq       : array [0..TXQ_DEPTH-1] of frame_t;
  txq_count : 0..TXQ_DEPTH;

  -- rc_port and completions
  rcq          : array [0..RCQ_DEPTH-1] of request_t;
  rcq_count    : 0..RCQ_DEPTH;
  synced       : boolean;
  sync_sent    : boolean;            -- SYNC accepted by the engine
  rc_acked     : out_t;              -- in-order acknowledgments not yet used by a release
  completion   : array [slot_t] of record_t;

  -- link wires
  tx_link       : array [0..LINK_DEPTH-1] of frame_t;
  tx_link_count : 0..LINK_DEPTH;
  rx_link       : array [0..LINK_DEPTH-1] of message_t;
  rx_link_count : 0..LINK_DEPTH;

  -- partner controller
  partner_expected : seq_t;
  partner_errored  : boolean;
  partner_held     : credit_t;
  partner_owed     : boolean;        -- a cumulative ACK not yet sent
  partner_current  : boolean;        -- ghost: took the newest INIT

  -- metadata engine
  engine       : array [0..ENGINE_DEPTH-1] of request_t;
  engine_count : 0..ENGINE_DEPTH;

  -- environment
  resets_allowed : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function seq_add (a : seq_t; b : 0..SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff (a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

-- x lies in (ack, next_seq-1]
function outstanding (x : seq_t) : boolean;
begin
  return seq_diff(x, seq_add(ack, 1)) < seq_diff(next_seq, seq_add(ack, 1));
end;

function in_error_range (x : seq_t) : boolean;
begin
  if SEED = 4 then return false; endif;
  if !recovering & SEED != 5 then return false; endif;
  if isundefined(error_start) then return false; endif;
  return seq_diff(x, error_start) < seq_diff(error_end, error_start);
end;

-- an INIT or its reply still travelling
function init_on_link () : boolean;
begin
  for i : 0..LINK_DEPTH-1 do
    if i < tx_link_count then
      if tx_link[i].kind = INIT then return true; endif;
    endif;
    if i < rx_link_count then
      if rx_link[i].kind = INIT_REPLY then return true; endif;
    endif;
  endfor;
  return false;
end;

function frame_cost (kind : frame_kind_t) : credit_t;
begin
  if kind = DATA then return DATA_COST; endif;
  return REF_COST;
end;

function ack_covers (x : seq_t) : boolean;
begin
  if isundefined(ack) then return false; endif;
  return seq_diff(ack, x) < seq_diff(next_seq, x);
end;

function outstanding_count () : seq_t;
begin
  if SEED = 2 & link_state = UP then
    return seq_diff(next_seq, seq_add(ack, 1));
  endif;
  return seq_diff(next_seq, release_seq);
end;

-- Queues

procedure push_frame (var queue : array [0..LINK_DEPTH-1] of frame_t;
                      var count : 0..LINK_DEPTH; frame : frame_t);
begin
  assert count < LINK_DEPTH "link overflow";
  queue[count] := frame;
  count := count + 1;
end;

procedure pop_frame (var queue : array [0..LINK_DEPTH-1] of frame_t;
                     var count : 0..LINK_DEPTH);
begin
  for i : 0..LINK_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[LINK_DEPTH-1];
  count := count - 1;
end;

procedure push_message (message : message_t);
begin
  assert rx_link_count < LINK_DEPTH "rx link overflow";
  rx_link[rx_link_count] := message;
  rx_link_count := rx_link_count + 1;
end;

procedure pop_message ();
begin
  for i : 0..LINK_DEPTH-2 do
    rx_link[i] := rx_link[i+1];
  endfor;
  undefine rx_link[LINK_DEPTH-1];
  rx_link_count := rx_link_count - 1;
end;

procedure push_request (sync : boolean; seq : seq_t);
begin
  assert rcq_count < RCQ_DEPTH "rc queue overflow";
  rcq[rcq_count].sync := sync;
  rcq[rcq_count].seq := seq;
  rcq[rcq_count].fresh := true;
  if sync then undefine rcq[rcq_count].seq; endif;
  rcq_count := rcq_count + 1;
end;

procedure send_partner (kind : message_kind_t; seq : seq_t; count : credit_t);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  message.fresh := partner_current;
  if kind = CREDIT then
    message.count := count;
  else
    message.seq := seq;
  endif;
  push_message(message);
end;

-- Every frame or message already on its way belongs to an older link session
-- once a new INIT goes out.
procedure age_link ();
begin
  for i : 0..LINK_DEPTH-1 do
    if i < rx_link_count then rx_link[i].fresh := false; endif;
    if i < tx_link_count & tx_link[i].kind = INIT then tx_link[i].current := false; endif;
  endfor;
  partner_current := false;
end;

procedure send_init ();
var frame : frame_t;
begin
  if isundefined(epoch) then
    epoch := 0;
  else
    epoch := (epoch + 1) % EPOCH_MOD;
  endif;
  age_link();
  undefine frame;
  frame.kind := INIT;
  frame.seq := next_seq;
  frame.epoch := epoch;
  frame.current := true;
  push_frame(tx_link, tx_link_count, frame);
  link_state := WAIT;
end;

procedure block_reset ();
begin
  link_state := DOWN;
  undefine epoch;
  next_seq := 0;
  undefine ack;
  release_seq := 0;
  credits := 0;
  recovering := false;
  undefine error_start;
  undefine error_end;
  undefine txq;
  txq_count := 0;
  undefine rcq;
  rcq_count := 0;
  push_request(true, 0);
  synced := false;
  sync_sent := false;
  rc_acked := 0;
  for s : slot_t do
    undefine completion[s];
    completion[s].valid := false;
  endfor;

  -- ghost: everything in flight is now from an earlier life
  age_link();
  for i : 0..LINK_DEPTH-1 do
    if i < tx_link_count & tx_link[i].kind != INIT then tx_link[i].current := false; endif;
  endfor;
  for i : 0..ENGINE_DEPTH-1 do
    if i < engine_count then engine[i].fresh := false; endif;
  endfor;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate
begin
  undefine tx_link;
  tx_link_count := 0;
  undefine rx_link;
  rx_link_count := 0;
  undefine engine;
  engine_count := 0;

  undefine partner_expected;
  partner_errored := false;
  partner_held := 0;
  partner_owed := false;
  partner_current := false;

  resets_allowed := true;
  block_reset();
end;

-- =============================================================================
-- Block: decide and link_tx
-- =============================================================================

ruleset kind : frame_kind_t do
  rule "decide"
    kind != INIT & link_state = UP & synced & !recovering
    & credits >= frame_cost(kind) & outstanding_count() < MAX_OUT
    & txq_count < TXQ_DEPTH & rcq_count < RCQ_DEPTH
  ==>
  var slot : slot_t;
  begin
    slot := next_seq % MAX_OUT;
    assert !completion[slot].valid "completion record overwritten";
    completion[slot].valid := true;
    completion[slot].seq := next_seq;
    completion[slot].stored := false;

    txq[txq_count].kind := kind;
    txq[txq_count].seq := next_seq;
    txq[txq_count].current := true;
    undefine txq[txq_count].epoch;
    txq_count := txq_count + 1;

    push_request(false, next_seq);
    credits := credits - frame_cost(kind);
    next_seq := seq_add(next_seq, 1);
  endrule;
endruleset;

rule "send frame"
  txq_count > 0 & tx_link_count < LINK_DEPTH
==>
begin
  assert link_state = UP "frame queued while the link is not up";
  push_frame(tx_link, tx_link_count, txq[0]);
  for i : 0..TXQ_DEPTH-2 do
    txq[i] := txq[i+1];
  endfor;
  undefine txq[TXQ_DEPTH-1];
  txq_count := txq_count - 1;
end;

rule "send INIT"
  link_state = DOWN & txq_count = 0 & tx_link_count < LINK_DEPTH
  & (!INIT_HOLDOFF | !isundefined(epoch) | !init_on_link())
==>
begin
  send_init();
end;

-- The round trip is far shorter than the 1024-cycle retry period, so a retry
-- is sent only once no INIT or reply is left on the link.
rule "INIT retry"
  link_state = WAIT & tx_link_count < LINK_DEPTH & !init_on_link()
==>
begin
  send_init();
end;

-- =============================================================================
-- Block: link_rx
-- =============================================================================

rule "receive"
  rx_link_count > 0
==>
var message : message_t;
    taken   : boolean;
begin
  message := rx_link[0];
  pop_message();
  taken := false;


  switch message.kind
  case ACK:
    if link_state = UP & outstanding(message.seq) then
      ack := message.seq;
      taken := true;
    endif;

  case CREDIT:
    if link_state = UP then
      assert credits + message.count <= GRANT "credits exceed the grant";
      credits := credits + message.count;
      taken := true;
    elsif message.fresh then
      -- returns for frames of a failed session, covered by the next grant
      assert recovering & link_state = DOWN "credit return in an unexpected state";
      taken := true;
    endif;

  case CRC_ERROR:
    if link_state = UP & outstanding(message.seq) then
      recovering := true;
      error_start := message.seq;
      error_end := next_seq;
      ack := seq_diff(message.seq, 1);
      link_state := DOWN;
      for i : 0..TXQ_DEPTH-1 do
        undefine txq[i];
      endfor;
      txq_count := 0;
      taken := true;
    endif;

  case INIT_REPLY:
    if link_state = WAIT & message.epoch = epoch then
      if SEED = 3 then
        assert credits + message.count <= GRANT "credits exceed the grant";
        credits := credits + message.count;
      else
        credits := message.count;
      endif;
      ack := message.seq;
      link_state := UP;
      taken := true;
    endif;
  endswitch;

  if FRESHNESS then
    assert taken -> message.fresh "stale link message taken";
    assert message.fresh -> taken "link message not expected in this state";
  endif;
end;

-- =============================================================================
-- Block: rc_port and cpl_unit
-- =============================================================================

procedure acknowledge (handshake : boolean);
var request : request_t;
    counted : boolean;
begin
  request := engine[0];
  for i : 0..ENGINE_DEPTH-2 do
    engine[i] := engine[i+1];
  endfor;
  undefine engine[ENGINE_DEPTH-1];
  engine_count := engine_count - 1;

  counted := false;
  if SYNC_FLUSH & !sync_sent then
    -- acknowledgment of a request from before the reset
  elsif SEED = 6 & handshake then
    -- seeded fault
  elsif SEED = 1 then
    synced := true;
    counted := true;
  elsif request.sync then
    if !synced then synced := true; endif;
  elsif synced then
    counted := true;
  endif;

  if counted then
    assert request.fresh & !request.sync "rc acknowledgment of another request counted";
    assert rc_acked < MAX_OUT "more rc acknowledgments than frames";
    assert request.seq = seq_add(release_seq, rc_acked) "rc acknowledgment out of order";
    rc_acked := rc_acked + 1;
  else
    assert !request.fresh | request.sync "rc acknowledgment lost";
  endif;
end;

-- In the step that accepts a SYNC, the engine can also acknowledge the oldest
-- request it owes. That is one from before a core reset, or else the new SYNC,
-- and rc_port takes it as the SYNC acknowledgment if it is marked.
ruleset ack_head : boolean do
  rule "rc request accepted"
    rcq_count > 0 & engine_count < ENGINE_DEPTH & (ack_head -> rcq[0].sync)
  ==>
  var acked : boolean;
  begin
    acked := false;
    if rcq[0].sync then
      sync_sent := true;
      if ack_head & engine_count > 0 then
        acknowledge(true);
        acked := true;
      endif;
      if SYNC_FLUSH then
        undefine engine;
        engine_count := 0;
      endif;
    endif;
    engine[engine_count] := rcq[0];
    engine_count := engine_count + 1;
    for i : 0..RCQ_DEPTH-2 do
      rcq[i] := rcq[i+1];
    endfor;
    undefine rcq[RCQ_DEPTH-1];
    rcq_count := rcq_count - 1;

    if ack_head & !acked then acknowledge(true); endif;
  endrule;
endruleset;

rule "rc acknowledgment"
  engine_count > 0
==>
begin
  acknowledge(false);
end;

rule "release completion"
  completion[release_seq % MAX_OUT].valid & rc_acked > 0
  & (in_error_range(release_seq) | ack_covers(release_seq))
==>
var slot     : slot_t;
    is_error : boolean;
begin
  slot := release_seq % MAX_OUT;
  is_error := in_error_range(release_seq);
  assert completion[slot].seq = release_seq "completion released out of order";
  assert is_error | completion[slot].stored "good completion for a frame the partner did not store";
  assert !is_error | !completion[slot].stored "error completion for a stored frame";

  undefine completion[slot];
  completion[slot].valid := false;
  rc_acked := rc_acked - 1;
  release_seq := seq_add(release_seq, 1);
end;

rule "recovery ends"
  recovering & link_state = UP & release_seq = error_end
==>
begin
  recovering := false;
  if SEED != 5 then
    undefine error_start;
    undefine error_end;
  endif;
end;

-- =============================================================================
-- Partner
-- =============================================================================

ruleset corrupt : boolean do
  rule "partner takes frame"
    tx_link_count > 0 & tx_link[0].kind != INIT & rx_link_count < LINK_DEPTH
  ==>
  var frame : frame_t;
      slot  : slot_t;
  begin
    frame := tx_link[0];
    if partner_errored then
      pop_frame(tx_link, tx_link_count);
    elsif corrupt then
      assert frame.seq = partner_expected "partner got a frame out of order";
      pop_frame(tx_link, tx_link_count);
      partner_errored := true;
      partner_owed := false;
      send_partner(CRC_ERROR, frame.seq, 0);
    else
      assert frame.seq = partner_expected "partner got a frame out of order";
      assert partner_held + frame_cost(frame.kind) <= GRANT "partner buffer overflow";
      pop_frame(tx_link, tx_link_count);
      partner_held := partner_held + frame_cost(frame.kind);
      partner_expected := seq_add(partner_expected, 1);
      partner_owed := true;
      if frame.current then
        slot := frame.seq % MAX_OUT;
        assert completion[slot].valid & completion[slot].seq = frame.seq "partner stored an unknown frame";
        completion[slot].stored := true;
      endif;
    endif;
  endrule;
endruleset;

rule "partner sends ACK"
  partner_owed & rx_link_count < LINK_DEPTH
==>
begin
  partner_owed := false;
  send_partner(ACK, seq_diff(partner_expected, 1), 0);
end;

ruleset amount : 1..GRANT do
  rule "partner returns credits"
    amount <= partner_held & rx_link_count < LINK_DEPTH
  ==>
  begin
    partner_held := partner_held - amount;
    send_partner(CREDIT, 0, amount);
  endrule;
endruleset;

-- The partner answers an INIT only with an empty buffer, so the reply can
-- carry the whole grant.
rule "partner answers INIT"
  tx_link_count > 0 & tx_link[0].kind = INIT & partner_held = 0 & !partner_owed
  & rx_link_count < LINK_DEPTH
==>
var frame   : frame_t;
    message : message_t;
begin
  frame := tx_link[0];
  pop_frame(tx_link, tx_link_count);
  partner_expected := frame.seq;
  partner_errored := false;
  partner_current := frame.current;

  undefine message;
  message.kind := INIT_REPLY;
  message.seq := seq_diff(frame.seq, 1);
  message.count := GRANT;
  message.epoch := frame.epoch;
  message.fresh := partner_current;
  push_message(message);
end;

rule "partner loses INIT"
  tx_link_count > 0 & tx_link[0].kind = INIT
==>
begin
  pop_frame(tx_link, tx_link_count);
end;

-- =============================================================================
-- Core reset
-- =============================================================================

rule "core reset"
  resets_allowed
==>
begin
  block_reset();
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credits within the grant"
  credits <= GRANT;

invariant "outstanding limit"
  seq_diff(next_seq, release_seq) <= MAX_OUT;

invariant "acknowledgment within the outstanding range"
  link_state = UP -> (seq_diff(seq_add(ack, 1), release_seq) <= seq_diff(next_seq, release_seq));

liveness "link up with every completion released"
  link_state = UP & !recovering & synced & release_seq = next_seq & txq_count = 0;
