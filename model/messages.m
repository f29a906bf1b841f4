-- Ordering protocol at message level: host writes, fabric writes and B responses, closes, releases.

const
  STREAMS: 1;
  PORTS: 2;
  TAGS: 1;            -- per port
  SLOTS: 1;           -- write buffer
  WAITING: 2;         -- host AWs accepted whose W beat has not arrived
  FLAGS: 2;           -- flag store entries and counters
  EPOCHS: 4;          -- epoch numbers wrap at this
  COUNT_MOD: 8;       -- issue and acknowledge counts wrap at this

type
  stream_t: 0..STREAMS-1;
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  waiting_t: 0..WAITING-1;
  flag_t: 0..FLAGS-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..COUNT_MOD-1;
  ahead_t: 0..FLAGS + WAITING;

  class_t: enum { BULK, FLAG };

  host_write_t: record
    class: class_t;
    stream: stream_t;
    port: port_t;
    ahead: ahead_t;            -- flag-class writes of the stream with an earlier host AW still to leave
    epoch: epoch_t;            -- taken at the W beat
    count: count_t;            -- flag: bulk writes issued in the epoch it closes
  end;

  tag_entry_t: record
    busy: boolean;
    flag: boolean;
    stream: stream_t;
    epoch: epoch_t;
    ahead: ahead_t;
  end;

  close_t: record
    stream: stream_t;
    epoch: epoch_t;
    count: count_t;
    entry: flag_t;
  end;

  entry_state_t: enum { FREE, PARKED, HELD };

  flag_entry_t: record
    state: entry_state_t;
    stream: stream_t;
    epoch: epoch_t;
    port: port_t;
    counted: boolean;          -- counter written by the close
    counter: count_t;
    data_valid: boolean;
    after: boolean;            -- predecessor has not left
    predecessor: flag_t;
    ahead: ahead_t;
  end;

var
  -- classifier
  open_epoch: array [stream_t] of epoch_t;
  issue: array [stream_t] of count_t;
  waiting: array [waiting_t] of host_write_t;
  waiting_len: 0..WAITING;
  closes: array [flag_t] of close_t;
  closes_len: 0..FLAGS;

  -- write buffer and tag tables
  slot: array [slot_t] of host_write_t;
  slot_busy: array [slot_t] of boolean;
  tag: array [port_t] of array [tag_t] of tag_entry_t;

  -- count pipeline
  ack: array [stream_t] of count_t;
  ack_epoch: array [stream_t] of epoch_t;

  -- release scheduler and flag store
  entry: array [flag_t] of flag_entry_t;
  tail_valid: array [stream_t] of boolean;
  tail: array [stream_t] of flag_t;

  -- flag-class host AWs of each stream that have not left, for the checks only
  announced: array [stream_t] of ahead_t;

-- HELPERS

function live(f: flag_t): boolean;
begin
  return entry[f].state != FREE;
end;

function outstanding(s: stream_t; e: epoch_t): 0..SLOTS + PORTS * TAGS;
var total: 0..SLOTS + PORTS * TAGS;
begin
  total := 0;
  for i: slot_t do
    if slot_busy[i] then
      if slot[i].stream = s & slot[i].epoch = e then
        total := total + 1;
      end;
    end;
  end;
  for p: port_t do
    for t: tag_t do
      if tag[p][t].busy then
        if !tag[p][t].flag & tag[p][t].stream = s & tag[p][t].epoch = e then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- A bulk write with nothing ahead came before every flag-class write of its stream still to leave.
function earlier_bulk(s: stream_t): boolean;
begin
  for w: waiting_t do
    if w < waiting_len then
      if waiting[w].class = BULK & waiting[w].stream = s & waiting[w].ahead = 0 then
        return true;
      end;
    end;
  end;
  for i: slot_t do
    if slot_busy[i] then
      if slot[i].stream = s & slot[i].ahead = 0 then
        return true;
      end;
    end;
  end;
  for p: port_t do
    for t: tag_t do
      if tag[p][t].busy then
        if !tag[p][t].flag & tag[p][t].stream = s & tag[p][t].ahead = 0 then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A B response of epoch e waits for a close of its stream that is older than e. This stands for
-- the fixed close latency, which is shorter than the round trip of any later write.
function behind_close(s: stream_t; e: epoch_t): boolean;
begin
  for c: flag_t do
    if c < closes_len then
      if closes[c].stream = s & closes[c].epoch != e
         & (e + EPOCHS - closes[c].epoch) % EPOCHS <= FLAGS then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_entry(f: flag_t);
begin
  undefine entry[f];
  entry[f].state := FREE;
end;

procedure pop_waiting();
begin
  for w: waiting_t do
    if w + 1 < waiting_len then
      waiting[w] := waiting[w + 1];
    end;
  end;
  waiting_len := waiting_len - 1;
  undefine waiting[waiting_len];
end;

-- The flag's W beat closes the open epoch of its stream.
procedure close_epoch(var w: host_write_t);
begin
  w.epoch := open_epoch[w.stream];
  w.count := issue[w.stream];
  open_epoch[w.stream] := (open_epoch[w.stream] + 1) % EPOCHS;
  issue[w.stream] := 0;
end;

-- The flag takes an entry behind the last flag of its stream and sends its close.
procedure park(w: host_write_t);
var f: flag_t;
begin
  for i: flag_t do
    if !live(i) then
      f := i;
    end;
  end;

  undefine entry[f];
  entry[f].state := PARKED;
  entry[f].stream := w.stream;
  entry[f].epoch := w.epoch;
  entry[f].port := w.port;
  entry[f].counted := false;
  entry[f].data_valid := false;
  entry[f].ahead := w.ahead;
  entry[f].after := tail_valid[w.stream];
  if tail_valid[w.stream] then
    entry[f].predecessor := tail[w.stream];
  end;
  tail_valid[w.stream] := true;
  tail[w.stream] := f;

  closes[closes_len].stream := w.stream;
  closes[closes_len].epoch := w.epoch;
  closes[closes_len].count := w.count;
  closes[closes_len].entry := f;
  closes_len := closes_len + 1;
end;

-- RESET

startstate "reset"
begin
  for s: stream_t do
    open_epoch[s] := 0;
    issue[s] := 0;
    ack[s] := 0;
    ack_epoch[s] := 0;
    tail_valid[s] := false;
    undefine tail[s];
    announced[s] := 0;
  end;
  undefine waiting;
  waiting_len := 0;
  undefine closes;
  closes_len := 0;
  undefine slot;
  for i: slot_t do
    slot_busy[i] := false;
  end;
  for p: port_t do
    for t: tag_t do
      undefine tag[p][t];
      tag[p][t].busy := false;
    end;
  end;
  for f: flag_t do
    free_entry(f);
  end;
end;

-- HOST AW, IN ARRIVAL ORDER

-- An AW is only queued. The write is classified and counted with its W beat.
ruleset s: stream_t; p: port_t do
rule "host bulk AW"
  waiting_len < WAITING
==>
begin
  undefine waiting[waiting_len];
  waiting[waiting_len].class := BULK;
  waiting[waiting_len].stream := s;
  waiting[waiting_len].port := p;
  waiting[waiting_len].ahead := announced[s];
  waiting_len := waiting_len + 1;
end;
end;

-- The host keeps at most FLAGS flag-class writes of a stream in flight, so the flag store never
-- stalls a W beat. This bounds the model and is not a rule of the interface.
ruleset s: stream_t; p: port_t do
rule "host flag AW"
  waiting_len < WAITING & announced[s] < FLAGS
==>
begin
  undefine waiting[waiting_len];
  waiting[waiting_len].class := FLAG;
  waiting[waiting_len].stream := s;
  waiting[waiting_len].port := p;
  waiting[waiting_len].ahead := announced[s];
  announced[s] := announced[s] + 1;
  waiting_len := waiting_len + 1;
end;
end;

-- HOST W, IN AW ORDER

-- A flag's W beat waits while the flag store is full.
rule "host W"
  waiting_len > 0
  & (waiting[0].class = BULK -> exists i: slot_t do !slot_busy[i] end)
  & (waiting[0].class = FLAG -> exists f: flag_t do !live(f) end)
==>
var i: slot_t;
begin
  if waiting[0].class = BULK then
    for j: slot_t do
      if !slot_busy[j] then
        i := j;
      end;
    end;
    slot[i] := waiting[0];
    slot[i].epoch := open_epoch[slot[i].stream];
    slot_busy[i] := true;
    issue[slot[i].stream] := (issue[slot[i].stream] + 1) % COUNT_MOD;
  else
    close_epoch(waiting[0]);
    park(waiting[0]);
  end;
  pop_waiting();
end;

-- FLAG STORE WRITE, BEFORE OR AFTER THE CLOSE

ruleset f: flag_t do
rule "flag data"
  entry[f].state = PARKED & !entry[f].data_valid
==>
begin
  entry[f].data_valid := true;
end;
end;

-- FABRIC AW OF BULK WRITES, ANY ORDER

ruleset i: slot_t; t: tag_t do
rule "bulk AW"
  slot_busy[i] & !tag[slot[i].port][t].busy
==>
begin
  tag[slot[i].port][t].busy := true;
  tag[slot[i].port][t].flag := false;
  tag[slot[i].port][t].stream := slot[i].stream;
  tag[slot[i].port][t].epoch := slot[i].epoch;
  tag[slot[i].port][t].ahead := slot[i].ahead;
  undefine slot[i];
  slot_busy[i] := false;
end;
end;

-- FABRIC B, ANY ORDER AND PORT

ruleset p: port_t; t: tag_t do
rule "B response"
  tag[p][t].busy
  & (tag[p][t].flag | !behind_close(tag[p][t].stream, tag[p][t].epoch))
==>
var
  s: stream_t;
  e: epoch_t;
  matched: boolean;
begin
  if !tag[p][t].flag then
    s := tag[p][t].stream;
    e := tag[p][t].epoch;
    matched := false;
    for f: flag_t do
      if live(f) then
        if entry[f].counted & entry[f].stream = s & entry[f].epoch = e then
          assert !matched "two flag counters hold one key";
          assert entry[f].counter > 0 "flag counter goes negative";
          entry[f].counter := entry[f].counter - 1;
          matched := true;
        end;
      end;
    end;
    if !matched then
      assert ack_epoch[s] = e "B response of an epoch that is neither open nor parked";
      ack[s] := (ack[s] + 1) % COUNT_MOD;
    end;
  end;
  undefine tag[p][t];
  tag[p][t].busy := false;
end;
end;

-- CLOSE AT THE COUNT PIPELINE

rule "close"
  closes_len > 0
==>
var
  c: close_t;
  counter: count_t;
begin
  c := closes[0];
  assert ack_epoch[c.stream] = c.epoch "close of an epoch that is not open";
  assert entry[c.entry].state = PARKED & !entry[c.entry].counted
    & entry[c.entry].stream = c.stream & entry[c.entry].epoch = c.epoch
    "close for an entry that does not expect it";
  counter := (c.count + COUNT_MOD - ack[c.stream]) % COUNT_MOD;
  assert counter = outstanding(c.stream, c.epoch) "flag counter differs from the writes outstanding in its epoch";
  entry[c.entry].counter := counter;
  entry[c.entry].counted := true;
  ack[c.stream] := 0;
  ack_epoch[c.stream] := (c.epoch + 1) % EPOCHS;

  for i: flag_t do
    if i + 1 < closes_len then
      closes[i] := closes[i + 1];
    end;
  end;
  closes_len := closes_len - 1;
  undefine closes[closes_len];
end;

-- RELEASE

-- A flag is dispatched into a flag slot of its port once its count is complete, its data is stored
-- and its predecessor has been dispatched. The scheduler may pick the ready flags in any order.
ruleset f: flag_t do
rule "dispatch"
  entry[f].state = PARKED & entry[f].counted & entry[f].counter = 0 & entry[f].data_valid
  & (entry[f].after -> entry[entry[f].predecessor].state = HELD)
  & !exists g: flag_t do entry[g].state = HELD & entry[g].port = entry[f].port end
==>
begin
  entry[f].state := HELD;
end;
end;

ruleset f: flag_t; t: tag_t do
rule "flag AW"
  entry[f].state = HELD & !entry[f].after & !tag[entry[f].port][t].busy
==>
var s: stream_t;
begin
  s := entry[f].stream;
  assert entry[f].ahead = 0 "flag-class writes of a stream leave out of arrival order";
  assert !earlier_bulk(s) "flag leaves before an earlier bulk write of its stream has its B";
  assert entry[f].data_valid "flag leaves without its data";

  tag[entry[f].port][t].busy := true;
  tag[entry[f].port][t].flag := true;
  undefine tag[entry[f].port][t].stream;
  undefine tag[entry[f].port][t].epoch;
  undefine tag[entry[f].port][t].ahead;

  -- LATER WRITES OF THE STREAM
  for w: waiting_t do
    if w < waiting_len then
      if waiting[w].stream = s & waiting[w].ahead > 0 then
        waiting[w].ahead := waiting[w].ahead - 1;
      end;
    end;
  end;
  for i: slot_t do
    if slot_busy[i] then
      if slot[i].stream = s & slot[i].ahead > 0 then
        slot[i].ahead := slot[i].ahead - 1;
      end;
    end;
  end;
  for p: port_t do
    for u: tag_t do
      if tag[p][u].busy & !tag[p][u].flag then
        if tag[p][u].stream = s & tag[p][u].ahead > 0 then
          tag[p][u].ahead := tag[p][u].ahead - 1;
        end;
      end;
    end;
  end;
  for g: flag_t do
    if live(g) & g != f then
      if entry[g].stream = s then
        entry[g].ahead := entry[g].ahead - 1;
      end;
    end;
  end;
  announced[s] := announced[s] - 1;

  -- SUCCESSORS NO LONGER WAIT
  for g: flag_t do
    if live(g) & g != f then
      if entry[g].after & entry[g].predecessor = f then
        entry[g].after := false;
        undefine entry[g].predecessor;
      end;
    end;
  end;
  if tail_valid[s] then
    if tail[s] = f then
      tail_valid[s] := false;
      undefine tail[s];
    end;
  end;
  free_entry(f);
end;
end;

-- PROPERTIES

invariant "open count plus outstanding writes equals issue count"
  forall s: stream_t do
    ack_epoch[s] = open_epoch[s]
    -> (ack[s] + outstanding(s, open_epoch[s])) % COUNT_MOD = issue[s]
  end;

invariant "flag counter equals its epoch's outstanding writes"
  forall f: flag_t do
    live(f) -> (entry[f].counted -> entry[f].counter = outstanding(entry[f].stream, entry[f].epoch))
  end;

liveness "every parked flag can leave"
  forall f: flag_t do !live(f) end;
