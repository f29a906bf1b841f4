-- Count pipeline and release of one stream, cycle by cycle, from fabric B to the flag's AW handshake.

const
  EPOCHS: 4;          -- epoch numbers wrap at this
  COUNT_MOD: 8;       -- issue and acknowledge counts wrap at this
  WRITES: 4;          -- bulk writes in flight, B handshake to count update
  FLAGS: 2;           -- flag counters
  PORTS: 4;           -- B handshakes per cycle
  QUEUE: 1;           -- merged updates held behind closes

type
  epoch_t: 0..EPOCHS-1;
  count_t: 0..COUNT_MOD-1;
  num_t: 0..WRITES;
  flag_t: 0..FLAGS-1;
  target_t: 0..FLAGS;          -- FLAGS selects the open epoch
  queue_t: 0..QUEUE-1;
  group_t: array [epoch_t] of num_t;
  moves_t: 0..(1 << FLAGS) - 1;    -- one bit per flag, its port is free this cycle

  kind_t: enum { IDLE, CLOSE, UPDATE };

  op_t: record
    kind: kind_t;
    b: group_t;                -- B responses per epoch
    epoch: epoch_t;            -- epoch closed
    count: count_t;            -- bulk writes issued in it
    entry: flag_t;             -- its flag counter
    target: array [epoch_t] of target_t;
    read_count: count_t;       -- acknowledge table read data
    read_epoch: epoch_t;
  end;

  phase_t: enum { PARKED, SELECTED, HELD, OFFERED };

  flag_entry_t: record
    live: boolean;
    keyed: boolean;            -- key is in the match array
    valid: boolean;            -- counter written
    epoch: epoch_t;
    counter: count_t;
    phase: phase_t;            -- selected and read, waiting in a port slot, in the AW register
    awvalid: boolean;
    after: boolean;            -- predecessor has not had its AW handshake
    predecessor: flag_t;
  end;

  state_t: record
    open_epoch: epoch_t;
    issue: count_t;
    close_in: op_t;
    fabric: group_t;           -- written, no B handshake yet
    s1: group_t;               -- B input register, tag table read
    s2: group_t;               -- tag entries at the merger
    s3: group_t;               -- merged update
    queue: array [queue_t] of group_t;
    queue_len: 0..QUEUE;
    s4: op_t;                  -- match, acknowledge table read
    s5: op_t;                  -- count update and write back
    fwd_valid: boolean;
    fwd_count: count_t;
    fwd_epoch: epoch_t;
    ack_count: count_t;
    ack_epoch: epoch_t;
    flag: array [flag_t] of flag_entry_t;
    order: array [flag_t] of flag_t;
    order_len: 0..FLAGS;
  end;

var
  st: state_t;

-- HELPERS

function empty_group(): group_t;
var g: group_t;
begin
  for e: epoch_t do
    g[e] := 0;
  end;
  return g;
end;

function group_size(g: group_t): 0..EPOCHS * WRITES;
var total: 0..EPOCHS * WRITES;
begin
  total := 0;
  for e: epoch_t do
    total := total + g[e];
  end;
  return total;
end;

function idle_op(): op_t;
var op: op_t;
begin
  undefine op;
  op.kind := IDLE;
  op.b := empty_group();
  return op;
end;

function pending(e: epoch_t): 0..EPOCHS * WRITES;
var total: 0..EPOCHS * WRITES;
begin
  total := st.fabric[e] + st.s1[e] + st.s2[e] + st.s3[e];
  for q: queue_t do
    if q < st.queue_len then
      total := total + st.queue[q][e];
    end;
  end;
  total := total + st.s4.b[e] + st.s5.b[e];
  return total;
end;

function pending_all(): 0..EPOCHS * EPOCHS * WRITES;
var total: 0..EPOCHS * EPOCHS * WRITES;
begin
  total := 0;
  for e: epoch_t do
    total := total + pending(e);
  end;
  return total;
end;

function closing(): boolean;
begin
  return st.close_in.kind = CLOSE | st.s4.kind = CLOSE | st.s5.kind = CLOSE;
end;

function stalled(): boolean;
begin
  return st.close_in.kind = CLOSE & group_size(st.s3) > 0 & st.queue_len = QUEUE;
end;

function window(k: 0..FLAGS): epoch_t;
begin
  return (st.open_epoch + EPOCHS - FLAGS + k) % EPOCHS;
end;

function port_free(moves: moves_t; f: flag_t): boolean;
begin
  return (moves >> f) % 2 = 1;
end;

-- Ready for selection from the cycle after the predecessor was selected.
function ready(f: flag_t): boolean;
begin
  return st.flag[f].live & st.flag[f].valid & st.flag[f].counter = 0 & st.flag[f].phase = PARKED
         & (st.flag[f].after -> st.flag[st.flag[f].predecessor].phase != PARKED);
end;

-- A free port either loads a flag into its AW register or takes the AW that is offered.
function can_move(f: flag_t): boolean;
begin
  return st.flag[f].live
         & (st.flag[f].phase = SELECTED | st.flag[f].phase = HELD
            | (st.flag[f].phase = OFFERED & st.flag[f].awvalid));
end;

-- RESET

startstate "reset"
begin
  undefine st;
  st.open_epoch := 0;
  st.issue := 0;
  st.close_in := idle_op();
  st.fabric := empty_group();
  st.s1 := empty_group();
  st.s2 := empty_group();
  st.s3 := empty_group();
  st.queue_len := 0;
  st.s4 := idle_op();
  st.s5 := idle_op();
  st.fwd_valid := false;
  st.ack_count := 0;
  st.ack_epoch := 0;
  for f: flag_t do
    st.flag[f].live := false;
    st.flag[f].keyed := false;
    st.flag[f].valid := false;
  end;
  st.order_len := 0;
end;

-- ONE CLOCK CYCLE

-- host: 0 nothing, 1 bulk write, 2 flag-class write
-- b0..b2: B handshakes this cycle in the epochs two back, one back and open
-- Only the open epoch and those of the live flags can have writes in flight, so the B handshakes
-- are chosen for these three epochs alone. That keeps the number of rules down.
ruleset host: 0..2; b0: num_t; b1: num_t; b2: num_t do
rule "cycle"
  b0 <= st.fabric[window(0)] & b1 <= st.fabric[window(1)] & b2 <= st.fabric[window(2)]
  & b0 + b1 + b2 <= PORTS
  & (stalled() -> b0 + b1 + b2 = 0)
  & (host = 1 -> pending_all() < WRITES)
  & (host = 2 -> exists f: flag_t do !st.flag[f].live end)
==>
var
  n: state_t;
  b: group_t;
  op: op_t;
  base_count: count_t;
  base_epoch: epoch_t;
  opened: 0..EPOCHS;
  found: boolean;
  slot: flag_t;
begin
  n := st;
  b := empty_group();
  b[window(0)] := b0;
  b[window(1)] := b1;
  b[window(2)] := b2;

  -- STAGE 5: COUNT UPDATE AND WRITE BACK
  op := st.s5;
  n.fwd_valid := false;
  undefine n.fwd_count;
  undefine n.fwd_epoch;
  if op.kind != IDLE then
    if st.fwd_valid then
      base_count := st.fwd_count;
      base_epoch := st.fwd_epoch;
    else
      base_count := op.read_count;
      base_epoch := op.read_epoch;
    end;
  end;

  if op.kind = CLOSE then
    assert base_epoch = op.epoch "close finds another epoch in the acknowledge table";
    assert (op.count + COUNT_MOD - base_count) % COUNT_MOD = pending(op.epoch)
      "new flag counter differs from the writes outstanding in its epoch";
    n.flag[op.entry].valid := true;
    n.flag[op.entry].counter := (op.count + COUNT_MOD - base_count) % COUNT_MOD;
    n.ack_count := 0;
    n.ack_epoch := (op.epoch + 1) % EPOCHS;
    n.fwd_valid := true;
    n.fwd_count := 0;
    n.fwd_epoch := n.ack_epoch;
  end;

  if op.kind = UPDATE then
    for e: epoch_t do
      if op.b[e] > 0 then
        if op.target[e] = FLAGS then
          assert base_epoch = e "B of a closed epoch reaches the acknowledge count";
          n.ack_count := (base_count + op.b[e]) % COUNT_MOD;
          n.ack_epoch := e;
          n.fwd_valid := true;
          n.fwd_count := n.ack_count;
          n.fwd_epoch := e;
        else
          slot := op.target[e];
          assert st.flag[slot].live & st.flag[slot].valid & st.flag[slot].epoch = e
            "B decrement finds no counter";
          assert st.flag[slot].counter >= op.b[e] "flag counter goes negative";
          n.flag[slot].counter := st.flag[slot].counter - op.b[e];
        end;
      end;
    end;
  end;

  -- STAGE 4: MATCH AND TABLE READ
  op := st.s4;
  if op.kind = CLOSE then
    n.flag[op.entry].keyed := true;
  end;
  if op.kind = UPDATE then
    opened := 0;
    for e: epoch_t do
      if op.b[e] > 0 then
        found := false;
        for f: flag_t do
          if st.flag[f].live & st.flag[f].keyed & st.flag[f].epoch = e then
            assert !found "two flag counters hold one key";
            found := true;
            op.target[e] := f;
          end;
        end;
        if !found then
          op.target[e] := FLAGS;
          opened := opened + 1;
        end;
      end;
    end;
    assert opened <= 1 "update holds B responses of two open epochs";
  end;
  if op.kind != IDLE then
    op.read_count := st.ack_count;
    op.read_epoch := st.ack_epoch;
  end;
  n.s5 := op;

  -- PIPELINE INPUT: CLOSES FIRST
  if stalled() then
    n.s4 := st.close_in;
  else
    if st.close_in.kind = CLOSE then
      n.s4 := st.close_in;
      if group_size(st.s3) > 0 then
        n.queue[st.queue_len] := st.s3;
        n.queue_len := st.queue_len + 1;
      end;
    elsif st.queue_len > 0 then
      n.s4 := idle_op();
      n.s4.kind := UPDATE;
      n.s4.b := st.queue[0];
      for q: queue_t do
        if q + 1 < st.queue_len then
          n.queue[q] := st.queue[q + 1];
        end;
      end;
      n.queue_len := st.queue_len - 1;
      if group_size(st.s3) > 0 then
        n.queue[n.queue_len] := st.s3;
        n.queue_len := n.queue_len + 1;
      end;
    elsif group_size(st.s3) > 0 then
      n.s4 := idle_op();
      n.s4.kind := UPDATE;
      n.s4.b := st.s3;
    else
      n.s4 := idle_op();
    end;
    for q: queue_t do
      if q >= n.queue_len then
        undefine n.queue[q];
      end;
    end;

    -- MERGER AND B INPUT
    n.s3 := st.s2;
    n.s2 := st.s1;
    n.s1 := b;
    for e: epoch_t do
      n.fabric[e] := st.fabric[e] - b[e];
    end;
  end;

  -- CLASSIFIER
  n.close_in := idle_op();
  if host = 1 then
    n.fabric[st.open_epoch] := n.fabric[st.open_epoch] + 1;
    n.issue := (st.issue + 1) % COUNT_MOD;
  end;
  if host = 2 then
    found := false;
    for f: flag_t do
      if !found & !st.flag[f].live then
        found := true;
        slot := f;
      end;
    end;
    n.flag[slot].live := true;
    n.flag[slot].keyed := false;
    n.flag[slot].valid := false;
    n.flag[slot].epoch := st.open_epoch;
    n.flag[slot].counter := 0;
    n.flag[slot].phase := PARKED;
    n.flag[slot].after := n.order_len > 0;
    if n.order_len > 0 then
      n.flag[slot].predecessor := n.order[n.order_len - 1];
    end;
    n.order[n.order_len] := slot;
    n.order_len := n.order_len + 1;
    n.close_in.kind := CLOSE;
    n.close_in.epoch := st.open_epoch;
    n.close_in.count := st.issue;
    n.close_in.entry := slot;
    n.open_epoch := (st.open_epoch + 1) % EPOCHS;
    n.issue := 0;
  end;

  st := n;
end;
end;

-- ONE CLOCK CYCLE OF THE RELEASE SIDE

-- The release side has a rule of its own, interleaved with the pipeline's cycle in every order.
-- That includes the lockstep order, and it lets a ready flag wait any number of cycles.
-- select: the scheduler picks this stream's ready flag, otherwise a flag of another stream
-- moves: ports that load a waiting flag or take an offered AW this cycle
ruleset select: boolean; moves: moves_t do
rule "release cycle"
  (select | moves != 0)
  & (select -> exists f: flag_t do ready(f) end)
  & (forall f: flag_t do port_free(moves, f) -> can_move(f) end)
==>
var n: state_t;
begin
  n := st;

  -- FLAG AW HANDSHAKE
  for f: flag_t do
    if port_free(moves, f) & st.flag[f].phase = OFFERED then
      assert st.order[0] = f "flag-class writes of a stream leave out of arrival order";
      undefine n.flag[f];
      n.flag[f].live := false;
      n.flag[f].keyed := false;
      n.flag[f].valid := false;
      for i: flag_t do
        if i + 1 < n.order_len then
          n.order[i] := n.order[i + 1];
        end;
      end;
      n.order_len := n.order_len - 1;
      undefine n.order[n.order_len];

      -- The handshake sets the AWVALID flop of a successor waiting in the AW register of another port.
      for g: flag_t do
        if st.flag[g].live & g != f then
          if st.flag[g].after & st.flag[g].predecessor = f then
            n.flag[g].after := false;
            undefine n.flag[g].predecessor;
            if st.flag[g].phase = OFFERED then
              n.flag[g].awvalid := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- FLAG AT ITS PORT
  for f: flag_t do
    if st.flag[f].live & (st.flag[f].phase = SELECTED | st.flag[f].phase = HELD) then
      if port_free(moves, f) then
        n.flag[f].phase := OFFERED;
        n.flag[f].awvalid := !n.flag[f].after;
      else
        n.flag[f].phase := HELD;
      end;
    end;
  end;

  -- SELECTION AND FLAG STORE READ
  if select then
    for f: flag_t do
      if ready(f) then
        for e: epoch_t do
          if pending(e) > 0 then
            assert (e + EPOCHS - st.flag[f].epoch) % EPOCHS > 0
                 & (e + EPOCHS - st.flag[f].epoch) % EPOCHS
                   <= (st.open_epoch + EPOCHS - st.flag[f].epoch) % EPOCHS
              "flag released before an earlier bulk write was counted";
          end;
        end;
        n.flag[f].phase := SELECTED;
      end;
    end;
  end;

  st := n;
end;
end;

-- PROPERTIES

invariant "flag counter equals its epoch's uncounted writes"
  forall f: flag_t do
    st.flag[f].live & st.flag[f].valid -> st.flag[f].counter = pending(st.flag[f].epoch)
  end;

invariant "open count plus uncounted writes equals issue count"
  !closing() ->
    (st.ack_epoch = st.open_epoch
     & (st.ack_count + pending(st.open_epoch)) % COUNT_MOD = st.issue);

invariant "live epochs fit the epoch range"
  st.order_len < EPOCHS
  & forall e: epoch_t do
      pending(e) > 0 -> (st.open_epoch + EPOCHS - e) % EPOCHS <= FLAGS
    end;

invariant "a quiet pipeline holds only releasable flags"
  (pending_all() = 0 & !closing()) ->
    forall f: flag_t do
      st.flag[f].live -> (st.flag[f].valid & st.flag[f].counter = 0)
    end;

invariant "an offered flag that waits for nothing has AWVALID"
  forall f: flag_t do
    (st.flag[f].live & st.flag[f].phase = OFFERED & !st.flag[f].after) -> st.flag[f].awvalid
  end;

invariant "a flag waits only for another live flag"
  forall f: flag_t do
    (st.flag[f].live & st.flag[f].after)
    -> (st.flag[f].predecessor != f & st.flag[st.flag[f].predecessor].live)
  end;

-- CASES THAT MUST BE REACHED

cover "B matched one cycle behind its close"
  st.s5.kind = CLOSE & st.s4.kind = UPDATE & st.s4.b[st.s5.epoch] > 0;

cover "B counted one cycle ahead of the close"
  st.s5.kind = UPDATE & st.s4.kind = CLOSE & st.s5.b[st.s4.epoch] > 0;

cover "last B two cycles behind its close"
  st.s5.kind = CLOSE & group_size(st.s3) > 0 & st.s3[st.s5.epoch] = pending(st.s5.epoch);

cover "update waits behind a close"
  st.queue_len > 0 & st.s4.kind = CLOSE;

cover "B input stalled behind closes"
  stalled();

cover "four B responses in one cycle"
  group_size(st.s1) = PORTS;

cover "one update spans three epochs"
  st.s4.kind = UPDATE
  & (st.s4.b[0] > 0 ? 1 : 0) + (st.s4.b[1] > 0 ? 1 : 0) + (st.s4.b[2] > 0 ? 1 : 0)
    + (st.s4.b[3] > 0 ? 1 : 0) = 3;

cover "one update completes two flags"
  st.s5.kind = UPDATE & st.order_len = 2
  & st.flag[0].valid & st.flag[1].valid
  & st.flag[0].counter = st.s5.b[st.flag[0].epoch]
  & st.flag[1].counter = st.s5.b[st.flag[1].epoch]
  & st.flag[0].counter > 0 & st.flag[1].counter > 0;

cover "successor loaded at its port while its predecessor is offered"
  exists f: flag_t do
    st.flag[f].live & st.flag[f].phase = OFFERED & st.flag[f].after & !st.flag[f].awvalid
    & st.flag[st.flag[f].predecessor].phase = OFFERED
  end;

cover "successor selected while its predecessor waits at its port"
  exists f: flag_t do
    st.flag[f].live & st.flag[f].phase = SELECTED & st.flag[f].after
    & st.flag[st.flag[f].predecessor].phase = HELD
  end;
