-- Almond-WCD peer link model

const
  SEQ_MOD: 4;
  DEPTH: 2;
  KEYS: 1;
  VALUES: 1;
  WAYS: 2;
  CHANNEL: 2;
  HOST_BUDGET: 1;
  HOST_SIDES: 2;
  LOSS_BUDGET: 1;
  RESTART_BUDGET: 1;
  CORE_RESET: true;
  MAINTENANCE_RUN: false;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  key_t: 0..KEYS-1;
  value_t: 0..VALUES;
  walk_t: 0..KEYS;
  tag_t: 0..RESTART_BUDGET;
  dir_t: array[key_t] of value_t;

  op_t: enum {OP_NONE, OP_INSERT, OP_MODIFY, OP_INVALIDATE};

  -- op 0 with a value is a restore record, op 0 with marker set is the restore end marker
  record_t: record
    op: op_t;
    key: key_t;
    value: value_t;
    marker: boolean;
  end;

  kind_t: enum {FLIT_IDLE, FLIT_RECORD, FLIT_RESEND, FLIT_START};

  -- Tag and echo are not sent. Tag is the sender's restart count, and echo the partner's
  -- restart count that a link start with seen 1 answers.

  flit_t: record
    kind: kind_t;
    seq: seq_t;
    seen: boolean;
    kept: boolean;
    tag: tag_t;
    echo: tag_t;
    ack: seq_t;
    body: record_t;
  end;

  channel_t: record
    count: 0..CHANNEL;
    slot: array[0..CHANNEL-1] of flit_t;
  end;

  link_t: enum {MAINTENANCE, DOWN, SEEN, UP};
  phase_t: enum {RESTORE_WALK, RESTORE_DONE, RESYNC_WALK, SERVICE};

  entry_t: record
    body: record_t;
    host: boolean;
  end;

  controller_t: record
    link: link_t;
    phase: phase_t;
    walk: walk_t;
    directory_lost: boolean;
    mirror_cleared: boolean;
    kept: boolean;
    partner_end: boolean;
    send_start: boolean;

    head: seq_t;
    count: count_t;
    acked: count_t;
    sent: count_t;
    replay: count_t;
    logged: count_t;
    completed: count_t;
    entry: array[slot_t] of entry_t;
    log: array[slot_t] of record_t;

    partner_tag: tag_t;
    expected: seq_t;
    start: seq_t;
    gap: boolean;
    send_resend: boolean;
    send_ack: boolean;

    local: dir_t;
    mirror: dir_t;

    host_left: 0..HOST_BUDGET;
    tag: tag_t;
    restored: boolean;
    refill: boolean;
    acked_dir: dir_t;
    unknown_count: count_t;
    unknown: array[slot_t] of record_t;
  end;

var
  side: array[side_t] of controller_t;
  channel: array[side_t] of channel_t;
  losses: 0..LOSS_BUDGET;
  restarts: 0..RESTART_BUDGET;


-- directory rules

function used(d: dir_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if d[k] != 0 then n := n + 1; end;
  end;
  return n;
end;

function apply(d: dir_t; op: op_t; k: key_t; v: value_t): dir_t;
var result: dir_t;
begin
  result := d;
  switch op
  case OP_INSERT:
    if result[k] != 0 | used(result) < WAYS then result[k] := v; end;
  case OP_MODIFY:
    if result[k] != 0 then result[k] := v; end;
  case OP_INVALIDATE:
    result[k] := 0;
  else
  end;
  return result;
end;

function empty_dir(): dir_t;
var d: dir_t;
begin
  for k: key_t do d[k] := 0; end;
  return d;
end;

function next_seq(c: controller_t): seq_t;
begin
  return (c.head + c.count) % SEQ_MOD;
end;

function distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;


-- release answered entries in sequence order
procedure release(var c: controller_t);
var slot: slot_t;
begin
  while c.count > 0 & c.acked > 0 & c.completed > 0 do
    slot := c.head % DEPTH;
    if c.entry[slot].host then
      c.acked_dir := apply(c.acked_dir, c.entry[slot].body.op, c.entry[slot].body.key, c.entry[slot].body.value);
    end;
    undefine c.entry[slot];
    undefine c.log[slot];
    c.head := (c.head + 1) % SEQ_MOD;
    c.count := c.count - 1;
    c.acked := c.acked - 1;
    c.sent := c.sent - 1;
    c.replay := c.replay - 1;
    c.logged := c.logged - 1;
    c.completed := c.completed - 1;
  end;
end;

-- check a directory that was lost against what the host was told
procedure check_restored(var c: controller_t);
var candidate: dir_t;
var match: boolean;
begin
  if c.restored then
    candidate := c.acked_dir;
    match := candidate = c.local;
    for i: slot_t do
      if i < c.unknown_count then
        candidate := apply(candidate, c.unknown[i].op, c.unknown[i].key, c.unknown[i].value);
        if candidate = c.local then match := true; end;
      end;
    end;
    assert match "restored directory differs from the acknowledged one";
    c.restored := false;
    c.unknown_count := 0;
    undefine c.unknown;
  end;
  c.acked_dir := c.local;
end;


-- controller state changes

-- The expected sequence is left alone, because a side that kept its state keeps it.
procedure clear_receive(var c: controller_t);
begin
  undefine c.partner_tag;
  undefine c.start;
  c.gap := false;
  c.send_resend := false;
  c.send_ack := false;
  c.partner_end := false;
end;

procedure enter_up(var c: controller_t);
begin
  c.link := UP;
  c.kept := true;
  c.phase := RESTORE_WALK;
  c.walk := 0;
  c.partner_end := false;
end;

procedure allocate(var c: controller_t; op: op_t; k: key_t; v: value_t; marker: boolean; host: boolean);
var slot: slot_t;
begin
  assert c.count < DEPTH "commit table overflow";
  slot := next_seq(c) % DEPTH;
  c.entry[slot].body.op := op;
  if op = OP_NONE & v = 0 then
    undefine c.entry[slot].body.key;
  else
    c.entry[slot].body.key := k;
  end;
  c.entry[slot].body.value := v;
  c.entry[slot].body.marker := marker;
  c.entry[slot].host := host;
  c.count := c.count + 1;
end;

-- Answer every outstanding entry with peer reset. The entries stay until the slice returns
-- their completion, because a freed commit index would take a late completion.
procedure peer_reset(var c: controller_t);
begin
  c.acked := c.count;
  c.sent := c.count;
  c.replay := c.count;
  release(c);
end;

-- take a link start
procedure take_start(var c: controller_t; f: flit_t);
begin
  if !(f.kept & c.kept) then
    c.expected := f.seq;
  end;
  c.start := f.seq;
  c.partner_tag := f.tag;
end;

-- A partner that kept its state gets the outstanding records again from the replay once the
-- link is up, since they are exactly the ones missing from its mirror.
procedure partner_restarted(var c: controller_t; f: flit_t);
begin
  if f.kept then
    c.replay := c.sent;
  else
    peer_reset(c);
  end;
  c.link := SEEN;
  c.send_start := true;
  undefine c.phase;
  undefine c.walk;
  clear_receive(c);
  take_start(c, f);
end;

procedure take_ack(var c: controller_t; ack: seq_t);
var newly: count_t;
begin
  newly := c.acked;
  for i: slot_t do
    if i < c.count then
      if distance(ack, (c.head + i) % SEQ_MOD) < DEPTH then
        newly := i + 1;
      end;
    end;
  end;
  if newly > c.acked then
    assert newly <= c.sent "ack for a record never sent";
    c.acked := newly;
    if c.replay < c.acked then c.replay := c.acked; end;
    release(c);
  end;
end;


-- receive one flit

procedure receive(var c: controller_t; var partner: controller_t; f: flit_t);
var d: seq_t;
var slot: slot_t;
begin
  if c.link = MAINTENANCE then
    return;
  end;

  -- link start
  if f.kind = FLIT_START then
    switch c.link
    case DOWN:
      if !f.seen then
        take_start(c, f);
        c.link := SEEN;
        c.send_start := true;
      elsif f.echo = c.tag then
        take_start(c, f);
        c.send_start := true;
        enter_up(c);
      end;
      -- A link start with seen 1 that answers an earlier restart is dropped. The design
      -- drops every one for the first RESEND_INTERVAL after entering DOWN, which removes
      -- these as long as the interval exceeds the link round trip.
    case SEEN:
      if !f.seen then
        -- the partner lost its state after a kept link start
        if !f.kept then
          peer_reset(c);
        end;
        take_start(c, f);
      else
        enter_up(c);
      end;
    case UP:
      if !f.seen then
        partner_restarted(c, f);
      end;
    else
    end;
    return;
  end;

  -- any other good flit brings a side in SEEN up
  if c.link = DOWN then
    return;
  end;
  if c.link = SEEN then
    enter_up(c);
  end;

  assert !isundefined(f.ack) "flit without an ack from a side that is up";
  take_ack(c, f.ack);

  switch f.kind
  case FLIT_RESEND:
    assert distance(f.seq, (c.head + c.acked) % SEQ_MOD) <= c.count - c.acked
      "resend request for a sequence that is not outstanding";
    c.replay := c.acked;

  case FLIT_RECORD:
    d := distance(f.seq, c.expected);
    if d = 0 then
      -- check the record against its dispatch
      if distance(f.seq, partner.head) < partner.count then
        slot := f.seq % DEPTH;
        assert f.body = partner.entry[slot].body "accepted record differs from the one dispatched";
      end;

      if f.body.op != OP_NONE then
        -- An emptied mirror takes nothing before the end marker, since the resync refills it.
        if !c.mirror_cleared then
          c.mirror := apply(c.mirror, f.body.op, f.body.key, f.body.value);
        end;
      elsif f.body.marker then
        -- An end marker ahead of the last link start is an old one sent again.
        assert !c.partner_end "second restore end marker";
        if distance(f.seq, c.start) < SEQ_MOD / 2 then
          c.partner_end := true;
          c.mirror_cleared := false;
          undefine c.start;
        end;
      elsif f.body.value != 0 then
        assert !c.partner_end "restore record after the restore end marker";
        if c.directory_lost then
          c.local := apply(c.local, OP_INSERT, f.body.key, f.body.value);
        end;
      end;

      c.expected := (c.expected + 1) % SEQ_MOD;
      c.gap := false;
      c.send_resend := false;
      c.send_ack := true;
    elsif d >= SEQ_MOD / 2 then
      c.send_ack := true;
    elsif !c.gap then
      c.gap := true;
      c.send_resend := true;
    end;

  else
  end;
end;

procedure pop(var ch: channel_t);
begin
  for i: 0..CHANNEL-2 do
    ch.slot[i] := ch.slot[i + 1];
  end;
  undefine ch.slot[CHANNEL - 1];
  ch.count := ch.count - 1;
end;

-- Keep what was outstanding, for the check after the restore. A second reset before that
-- check adds to the list, since the first reset's updates are still unknown.
procedure note_unknown(var c: controller_t);
begin
  if !c.restored then
    c.unknown_count := 0;
    undefine c.unknown;
  end;
  for i: slot_t do
    if i < c.count then
      if c.entry[(c.head + i) % DEPTH].host then
        assert c.unknown_count < DEPTH "too many unknown updates to keep";
        c.unknown[c.unknown_count] := c.entry[(c.head + i) % DEPTH].body;
        c.unknown_count := c.unknown_count + 1;
      end;
    end;
  end;
end;

procedure reset_controller(var c: controller_t);
begin
  c.link := DOWN;
  undefine c.phase;
  undefine c.walk;
  c.send_start := true;
  c.head := 0;
  c.count := 0;
  c.acked := 0;
  c.sent := 0;
  c.replay := 0;
  c.logged := 0;
  c.completed := 0;
  undefine c.entry;
  clear_receive(c);
  undefine c.expected;
  c.local := empty_dir();
  c.mirror := empty_dir();
  c.directory_lost := true;
  c.mirror_cleared := true;
  c.kept := false;
  c.restored := true;
end;

function pending(c: controller_t): boolean;
begin
  return (c.link = DOWN | c.link = SEEN | c.link = UP)
         & (c.send_start | c.send_ack
            | (c.link = UP
               & (c.send_resend
                  | (c.replay < c.sent & c.replay < c.completed)
                  | (c.replay = c.sent & c.sent < c.count))));
end;

function link_idle(): boolean;
begin
  return channel[0].count = 0 & channel[1].count = 0 & !pending(side[0]) & !pending(side[1]);
end;

function quiescent(): boolean;
begin
  for s: side_t do
    if side[s].link != UP | side[s].phase != SERVICE | side[s].count != 0
       | side[s].send_start | side[s].send_resend | side[s].send_ack | side[s].gap
       | channel[s].count != 0 then
      return false;
    end;
  end;
  return true;
end;

-- Mark a mirror emptied by a core reset or BIST, where another restart can follow.
procedure note_emptied(s: side_t; emptied: boolean);
begin
  if RESTART_BUDGET > 1 & emptied then
    side[s].refill := true;
  end;
end;

-- A mirror emptied by a core reset or BIST counts as refilled once its side has taken
-- the partner's end marker and the partner is in service with nothing outstanding, so
-- the partner's resync has been accepted.
procedure note_refill(s: side_t);
begin
  if side[s].link = UP & side[s].phase = SERVICE & side[s].count = 0
     & side[1 - s].link = UP & side[1 - s].partner_end then
    side[1 - s].refill := false;
  end;
end;


startstate "both out of reset"
begin
  for s: side_t do
    undefine side[s];
    reset_controller(side[s]);
    side[s].refill := false;
    undefine side[s].log;
    side[s].host_left := (s < HOST_SIDES ? HOST_BUDGET : 0);
    side[s].tag := 0;
    side[s].acked_dir := empty_dir();
    side[s].unknown_count := 0;
    undefine channel[s];
    channel[s].count := 0;
  end;
  losses := 0;
  restarts := 0;
end;


ruleset s: side_t do

  -- host updates
  ruleset op: op_t; k: key_t; v: value_t do
    rule "host update"
      side[s].link = UP & side[s].phase = SERVICE & side[s].host_left > 0
      & side[s].count < DEPTH & side[s].replay = side[s].sent
      & (op = OP_INSERT & v != 0 | op = OP_INVALIDATE & v = 0)
    ==>
    begin
      side[s].local := apply(side[s].local, op, k, v);
      allocate(side[s], op, k, v, false, true);
      side[s].host_left := side[s].host_left - 1;
    end;
  end;

  -- restore walk of the mirror, then the end marker
  rule "restore step"
    side[s].link = UP & side[s].phase = RESTORE_WALK
    & side[s].count < DEPTH & side[s].replay = side[s].sent
  ==>
  var found: boolean;
  var k: key_t;
  begin
    found := false;
    for i: key_t do
      if !found & i >= side[s].walk & side[s].mirror[i] != 0 then
        found := true;
        k := i;
      end;
    end;

    if found then
      allocate(side[s], OP_NONE, k, side[s].mirror[k], false, false);
      side[s].walk := k + 1;
    else
      allocate(side[s], OP_NONE, 0, 0, true, false);
      side[s].phase := RESTORE_DONE;
      undefine side[s].walk;
    end;
  end;

  -- resync walk of the local directory after the partner's end marker
  rule "resync start"
    side[s].link = UP & side[s].phase = RESTORE_DONE & side[s].partner_end
  ==>
  begin
    -- Clear the lost mark only here, because restore records arrive after the link is up.
    side[s].directory_lost := false;
    side[s].phase := RESYNC_WALK;
    side[s].walk := 0;
  end;

  rule "resync step"
    side[s].link = UP & side[s].phase = RESYNC_WALK
    & side[s].count < DEPTH & side[s].replay = side[s].sent
  ==>
  var found: boolean;
  var k: key_t;
  begin
    found := false;
    for i: key_t do
      if !found & i >= side[s].walk & side[s].local[i] != 0 then
        found := true;
        k := i;
      end;
    end;

    if found then
      side[s].local := apply(side[s].local, OP_INSERT, k, side[s].local[k]);
      allocate(side[s], OP_INSERT, k, side[s].local[k], false, false);
      side[s].walk := k + 1;
    else
      undefine side[s].walk;
      check_restored(side[s]);
      side[s].phase := SERVICE;
      note_refill(s);
    end;
  end;

  -- slice log write, then completion
  rule "log write"
    side[s].logged < side[s].count
  ==>
  var slot: slot_t;
  begin
    slot := (side[s].head + side[s].logged) % DEPTH;
    side[s].log[slot] := side[s].entry[slot].body;
    side[s].logged := side[s].logged + 1;
  end;

  rule "completion"
    side[s].completed < side[s].logged
  ==>
  begin
    side[s].completed := side[s].completed + 1;
    release(side[s]);
    note_refill(s);
  end;

  -- transmit in priority order
  rule "transmit"
    channel[s].count < CHANNEL & pending(side[s])
  ==>
  var f: flit_t;
  var slot: slot_t;
  begin
    undefine f;
    if side[s].link != DOWN then
      f.ack := (side[s].expected + SEQ_MOD - 1) % SEQ_MOD;
      side[s].send_ack := false;
    end;

    if side[s].link = UP & side[s].send_resend then
      f.kind := FLIT_RESEND;
      f.seq := side[s].expected;
      side[s].send_resend := false;
    elsif side[s].send_start then
      -- Carry the next sequence to dispatch. Records dispatched before a kept restart but not
      -- yet sent fall before it, so their end marker is taken as an old one.
      f.kind := FLIT_START;
      f.tag := side[s].tag;
      f.seq := next_seq(side[s]);
      f.seen := side[s].link != DOWN;
      f.kept := side[s].kept;
      if f.seen then
        f.echo := side[s].partner_tag;
      end;
      side[s].send_start := false;
    elsif side[s].link = UP & side[s].replay < side[s].sent & side[s].replay < side[s].completed then
      f.kind := FLIT_RECORD;
      f.seq := (side[s].head + side[s].replay) % SEQ_MOD;
      slot := f.seq % DEPTH;
      f.body := side[s].log[slot];
      side[s].replay := side[s].replay + 1;
    elsif side[s].link = UP & side[s].replay = side[s].sent & side[s].sent < side[s].count then
      f.kind := FLIT_RECORD;
      f.seq := (side[s].head + side[s].sent) % SEQ_MOD;
      slot := f.seq % DEPTH;
      f.body := side[s].entry[slot].body;
      side[s].sent := side[s].sent + 1;
      side[s].replay := side[s].sent;
    else
      f.kind := FLIT_IDLE;
    end;

    channel[s].slot[channel[s].count] := f;
    channel[s].count := channel[s].count + 1;
  end;

  -- Let the timers expire only while no flit is in flight or ready to go. The intervals are
  -- far longer than the link round trip, and this keeps the state space small.
  rule "link start interval"
    (side[s].link = DOWN | side[s].link = SEEN) & !side[s].send_start & link_idle()
  ==>
  begin
    side[s].send_start := true;
  end;

  rule "resend interval"
    side[s].link = UP & side[s].gap & !side[s].send_resend & link_idle()
  ==>
  begin
    side[s].send_resend := true;
  end;

  rule "ack timeout"
    side[s].link = UP & side[s].acked < side[s].sent & side[s].replay = side[s].sent & link_idle()
  ==>
  begin
    side[s].replay := side[s].acked;
  end;

  -- receive and lose flits
  rule "receive"
    channel[1 - s].count > 0
  ==>
  var f: flit_t;
  begin
    f := channel[1 - s].slot[0];
    pop(channel[1 - s]);
    receive(side[s], side[1 - s], f);
    note_refill(s);
  end;

  rule "lose flit"
    channel[s].count > 0 & losses < LOSS_BUDGET
  ==>
  begin
    pop(channel[s]);
    losses := losses + 1;
  end;

  -- Reset the core of one side. It leaves reset at once, since the partner may do as much
  -- as it likes meanwhile, and flits wait on the link while it is in reset. A side whose
  -- partner's mirror is still empty from a reset holds the only copy of its directory, and
  -- losing it as well is left out.
  rule "core reset"
    CORE_RESET & restarts < RESTART_BUDGET & side[s].link = UP & !side[1 - s].refill
  ==>
  begin
    note_unknown(side[s]);
    reset_controller(side[s]);
    side[s].tag := side[s].tag + 1;
    restarts := restarts + 1;
    note_emptied(s, true);
  end;

  -- Enter maintenance, with or without BIST. The design enters it whenever the commit table
  -- is empty, also inside a walk. Only a second restart is taken inside a walk, to keep the
  -- runs within the time limit.
  rule "enter maintenance"
    MAINTENANCE_RUN & restarts < RESTART_BUDGET & side[s].link = UP & side[s].count = 0
    & (restarts > 0 | side[s].phase = SERVICE)
  ==>
  begin
    side[s].link := MAINTENANCE;
    undefine side[s].phase;
    undefine side[s].walk;
    clear_receive(side[s]);
    side[s].send_start := false;
    note_unknown(side[s]);
    side[s].restored := true;
    restarts := restarts + 1;
  end;

  -- Leave maintenance after no BIST (0), a BIST of slices that hold no key (1), or a BIST
  -- of the slice that holds the key (2). Any BIST marks the directory lost, and only the
  -- tested slice's banks are emptied. The expected sequence and the kept bit survive, so
  -- the partner replays what was dropped meanwhile.
  ruleset bist: 0..2 do
    rule "leave maintenance"
      side[s].link = MAINTENANCE & (bist = 0 | !side[1 - s].refill)
    ==>
    begin
      if bist > 0 then
        side[s].directory_lost := true;
      end;
      if bist = 2 then
        side[s].local := empty_dir();
        side[s].mirror := empty_dir();
        side[s].mirror_cleared := true;
      end;
      note_emptied(s, bist = 2);
      side[s].tag := side[s].tag + 1;
      side[s].link := DOWN;
      side[s].send_start := true;
    end;
  end;

end;


rule "quiescent"
  quiescent()
==>
begin
end;


-- checks

invariant "mirrors equal the partner directories at quiescence"
  quiescent() -> (side[0].mirror = side[1].local & side[1].mirror = side[0].local);

invariant "host commands only after both restores"
  forall s: side_t do
    (side[s].link = UP & side[s].phase = SERVICE) -> (side[s].partner_end & !side[s].directory_lost)
  end;

liveness "quiescence is always reachable"
  quiescent();
