-- CONSTANTS

const
  PORTS: 2;
  REQUESTS: 2;          -- per port
  LINES: 3;             -- one set, the line of three pages
  WAYS: 2;
  MISSES: 2;
  BUFFERS: 1;           -- write-back buffers
  REPLAYS: 3;
  CREDITS: 3;           -- bank issue credits
  VERSIONS: 6;
  FIX: 3;               -- bit 0 cycle-5 state bypass, bit 1 replay entry held to cycle 6

-- TYPES

type
  port_t: 0..PORTS-1;
  seq_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  miss_t: 0..MISSES-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..REPLAYS-1;
  fill_t: 0..REPLAYS;
  credit_t: 0..CREDITS;
  version_t: 0..VERSIONS;

  op_kind: enum {O_NONE, O_REQUEST, O_REPLAY, O_FILL, O_RMW};
  reason_t: enum {BY_LINE, BY_SET};

  op_r: record
    kind: op_kind;
    port: port_t;
    seq: seq_t;
    line: line_t;
    write: boolean;
    miss: miss_t;       -- fill
    way: way_t;         -- second slot of a write
    data: version_t;    -- second slot of a write
    -- state read in cycle 4
    hit: boolean;
    hit_way: way_t;
    wait_line: boolean; -- miss or write-back of the line in flight
    wait_set: boolean;  -- no victim way, miss entry or buffer
    queued: boolean;    -- matches the replay queue
    forced: boolean;    -- cycle-5 bypass sends it to the replay queue
  end;

  way_r: record
    valid: boolean;
    dirty: boolean;
    filling: boolean;
    line: line_t;
    data: version_t;
  end;

  miss_r: record
    busy: boolean;
    returned: boolean;
    line: line_t;
    way: way_t;
    port: port_t;
    seq: seq_t;
    data: version_t;    -- host value seen by the line read
  end;

  buffer_r: record
    busy: boolean;
    line: line_t;
    data: version_t;
  end;

  replay_r: record
    port: port_t;
    seq: seq_t;
    reason: reason_t;
  end;

  request_state: enum {R_IDLE, R_QUEUED, R_PIPE, R_MISS, R_REPLAY, R_DONE};
  request_r: record
    state: request_state;
    line: line_t;
    write: boolean;
  end;

-- STATE

var
  request: array [port_t] of array [seq_t] of request_r;
  issued: array [port_t] of count_t;
  credits: credit_t;
  input: array [slot_t] of replay_r;  -- bank input queue, port and seq only
  input_count: fill_t;

  stage4: op_r;
  stage5: op_r;
  stage6: op_r;
  second_slot: boolean;     -- the op in cycle 4 is a write, the next slot is its own
  changed_last: boolean;    -- the op in cycle 6 last cycle changed set state
  joined_last: boolean;     -- the op in cycle 6 last cycle joined the replay queue
  staged: boolean;          -- line data waiting for its fill slot
  staged_miss: miss_t;
  staged_age: 0..2;
  replay_busy: boolean;     -- the replay head is in the pipeline

  ways: array [way_t] of way_r;
  lru: way_t;
  miss: array [miss_t] of miss_r;
  buffer: array [buffer_t] of buffer_r;
  replay: array [slot_t] of replay_r;
  replay_count: fill_t;

  host: array [line_t] of version_t;
  latest: array [line_t] of version_t;
  next_version: version_t;

-- QUERIES

function cached(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = l endexists;
end;

function missing(l: line_t): boolean;
begin
  return exists m: miss_t do miss[m].busy & miss[m].line = l endexists;
end;

function writing_back(l: line_t): boolean;
begin
  return exists b: buffer_t do buffer[b].busy & buffer[b].line = l endexists;
end;

function free_miss(): boolean;
begin
  return exists m: miss_t do !miss[m].busy endexists;
end;

function free_buffer(): boolean;
begin
  return exists b: buffer_t do !buffer[b].busy endexists;
end;

function victim(): way_t;
begin
  if !ways[lru].filling then return lru; end;
  return 1 - lru;
end;

function no_victim(): boolean;
var v: way_t;
begin
  v := victim();
  return ways[v].filling | (ways[v].valid & ways[v].dirty & !free_buffer()) | !free_miss();
end;

function blocked(l: line_t): boolean;
begin
  if cached(l) then return false; end;
  return missing(l) | writing_back(l) | no_victim();
end;

function empty_op(): op_r;
var o: op_r;
begin
  undefine o;
  o.kind := O_NONE;
  return o;
end;

function idle(): boolean;
begin
  return (forall p: port_t do forall s: seq_t do
            request[p][s].state = R_IDLE | request[p][s].state = R_DONE endforall endforall) &
         (forall m: miss_t do !miss[m].busy endforall) &
         (forall b: buffer_t do !buffer[b].busy endforall) &
         stage4.kind = O_NONE & stage5.kind = O_NONE & stage6.kind = O_NONE;
end;

-- CYCLE 4: READ TAG AND REPLAY STATE

function lookup(o: op_r): op_r;
var r: op_r;
begin
  r := o;
  r.hit := false;
  for w: way_t do
    if ways[w].valid & ways[w].line = o.line then
      r.hit := true;
      r.hit_way := w;
    end;
  endfor;
  r.wait_line := !r.hit & (missing(o.line) | writing_back(o.line));
  r.wait_set := !r.hit & no_victim();
  r.queued := false;
  if o.kind = O_REQUEST then
    for i: slot_t do
      if i < replay_count then
        if replay[i].reason = BY_SET | request[replay[i].port][replay[i].seq].line = o.line then
          r.queued := true;
        end;
      end;
    endfor;
  end;
  r.forced := false;
  return r;
end;

-- CYCLE 6 ACTIONS

procedure check_order(p: port_t; s: seq_t);
begin
  for e: seq_t do
    if e < s & request[p][e].line = request[p][s].line & request[p][e].state != R_DONE then
      error "request completed ahead of an older one from its port to the same line";
    end;
  endfor;
end;

procedure join_replay(o: op_r);
begin
  if o.kind = O_REPLAY & (FIX & 2) != 0 then
    -- the head keeps its place
    replay_busy := false;
  else
    if replay_count = REPLAYS then error "replay queue overflow"; end;
    replay[replay_count].port := o.port;
    replay[replay_count].seq := o.seq;
    if o.wait_line then
      replay[replay_count].reason := BY_LINE;
    else
      replay[replay_count].reason := BY_SET;
    end;
    replay_count := replay_count + 1;
  end;
  request[o.port][o.seq].state := R_REPLAY;
end;

procedure pop_replay();
begin
  for i: slot_t do
    if i + 1 < replay_count then replay[i] := replay[i + 1]; end;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure left_replay(o: op_r);
begin
  if o.kind = O_REPLAY & (FIX & 2) != 0 then
    pop_replay();
    replay_busy := false;
  end;
end;

-- a hit or a fill performs the request on way w; returns the second slot's data for a write
procedure perform(p: port_t; s: seq_t; w: way_t; var written: version_t);
var l: line_t;
begin
  l := request[p][s].line;
  if !(ways[w].valid & ways[w].line = l) then error "hit on a way that no longer holds the line"; end;
  if ways[w].data != latest[l] then error "read returned a value other than the last write"; end;
  check_order(p, s);
  if request[p][s].write then
    next_version := next_version + 1;
    latest[l] := next_version;
    ways[w].dirty := true;
    written := next_version;
  end;
  request[p][s].state := R_DONE;
  lru := 1 - w;
end;

procedure allocate(o: op_r);
var v: way_t; m: miss_t; found: boolean;
begin
  if !free_miss() then error "allocation without a free miss entry"; end;
  v := victim();
  if ways[v].filling then error "allocation without a victim way"; end;
  found := false;
  for i: miss_t do
    if !found & !miss[i].busy then m := i; found := true; end;
  endfor;
  if ways[v].valid & ways[v].dirty then
    found := false;
    for b: buffer_t do
      if !found & !buffer[b].busy then
        buffer[b].busy := true;
        buffer[b].line := ways[v].line;
        buffer[b].data := ways[v].data;
        found := true;
      end;
    endfor;
    if !found then error "dirty victim without a write-back buffer"; end;
  end;
  ways[v].valid := false;
  ways[v].dirty := false;
  ways[v].filling := true;
  undefine ways[v].line;
  undefine ways[v].data;
  lru := 1 - v;
  miss[m].busy := true;
  miss[m].returned := false;
  miss[m].line := o.line;
  miss[m].way := v;
  miss[m].port := o.port;
  miss[m].seq := o.seq;
  -- host read issued now; PCIe ordering gives the value written back before it
  miss[m].data := host[o.line];
  request[o.port][o.seq].state := R_MISS;
  credits := credits + 1;
end;

-- changed: the op wrote tag, miss or buffer state; joined: it went to the replay queue
procedure cycle6(o: op_r; var rmw: op_r; var changed: boolean; var joined: boolean);
var written: version_t; w: way_t; m: miss_t; p: port_t; s: seq_t;
begin
  rmw := empty_op();
  changed := false;
  joined := false;
  switch o.kind
  case O_NONE:
    return;

  case O_RMW:
    if !(ways[o.way].valid & ways[o.way].line = o.line) then error "second slot of a write lost its way"; end;
    ways[o.way].data := o.data;
    return;

  case O_FILL:
    m := o.miss;
    w := miss[m].way;
    if !ways[w].filling then error "fill into a way that is not reserved"; end;
    if miss[m].data != latest[miss[m].line] then error "line fill returned a stale value"; end;
    ways[w].filling := false;
    ways[w].valid := true;
    ways[w].dirty := false;
    ways[w].line := miss[m].line;
    ways[w].data := miss[m].data;
    p := miss[m].port;
    s := miss[m].seq;
    miss[m].busy := false;
    undefine miss[m].returned;
    undefine miss[m].line;
    undefine miss[m].way;
    undefine miss[m].port;
    undefine miss[m].seq;
    undefine miss[m].data;
    -- a write miss merges its word into the fill
    perform(p, s, w, written);
    if request[p][s].write then ways[w].data := written; end;
    changed := true;
    return;

  else
    if o.forced | o.queued | o.wait_line | (!o.hit & o.wait_set) then
      join_replay(o);
      joined := true;
      return;
    end;
    if o.hit then
      left_replay(o);
      perform(o.port, o.seq, o.hit_way, written);
      credits := credits + 1;
      if o.write then
        rmw.kind := O_RMW;
        rmw.way := o.hit_way;
        rmw.line := o.line;
        rmw.data := written;
        changed := true;
      end;
      return;
    end;
    left_replay(o);
    allocate(o);
    changed := true;
  endswitch;
end;

-- START

startstate "preloaded"
begin
  for p: port_t do
    issued[p] := 0;
    for s: seq_t do
      request[p][s].state := R_IDLE;
      undefine request[p][s].line;
      undefine request[p][s].write;
    endfor;
  endfor;
  credits := CREDITS;
  undefine input;
  input_count := 0;
  stage4 := empty_op();
  stage5 := empty_op();
  stage6 := empty_op();
  second_slot := false;
  changed_last := false;
  joined_last := false;
  staged := false;
  undefine staged_miss;
  staged_age := 0;
  replay_busy := false;
  for m: miss_t do
    miss[m].busy := false;
    undefine miss[m].returned;
    undefine miss[m].line;
    undefine miss[m].way;
    undefine miss[m].port;
    undefine miss[m].seq;
    undefine miss[m].data;
  endfor;
  for b: buffer_t do
    buffer[b].busy := false;
    undefine buffer[b].line;
    undefine buffer[b].data;
  endfor;
  undefine replay;
  replay_count := 0;
  for l: line_t do
    host[l] := 0;
    latest[l] := 0;
  endfor;

  -- line 0 dirty in way 0, line 1 clean in way 1
  ways[0].valid := true;
  ways[0].dirty := true;
  ways[0].filling := false;
  ways[0].line := 0;
  ways[0].data := 1;
  ways[1].valid := true;
  ways[1].dirty := false;
  ways[1].filling := false;
  ways[1].line := 1;
  ways[1].data := 0;
  latest[0] := 1;
  next_version := 1;
  lru := 0;
end;

-- CLOCK

-- inputs of one cycle: a request from the station (port PORTS is none), line data of a
-- miss entry (MISSES is none) and wb_done
ruleset arrive: 0..PORTS; l: line_t; wr: boolean; ret: 0..MISSES; done: boolean do
  rule "clock"
    (arrive = PORTS | (issued[arrive] < REQUESTS & credits > 0)) &
    (arrive < PORTS | (l = 0 & !wr)) &
    (ret = MISSES | (miss[ret].busy & !miss[ret].returned & !staged)) &
    (!done | exists b: buffer_t do buffer[b].busy endexists)
  ==>
  var rmw: op_r; changed: boolean; joined: boolean; next4: op_r; found: boolean; entered: boolean; p: port_t; s: seq_t;
  begin
    -- cycle 6
    cycle6(stage6, rmw, changed, joined);

    -- cycle 5: compare with the op in cycle 6 and the one before it
    stage6 := stage5;
    if (FIX & 1) != 0 then
      if (stage6.kind = O_REQUEST | stage6.kind = O_REPLAY) & (changed | changed_last) then
        stage6.forced := true;
      end;
      if stage6.kind = O_REQUEST & (joined | joined_last) then
        stage6.forced := true;
      end;
    end;
    changed_last := changed;
    joined_last := joined;

    -- cycle 4 entry: second slot of a write, fill, replay head, input queue
    entered := false;
    next4 := empty_op();
    if second_slot then
      second_slot := false;
      entered := true;
    end;
    stage5 := stage4;

    if !entered & staged then
      next4.kind := O_FILL;
      next4.miss := staged_miss;
      next4.line := miss[staged_miss].line;
      staged := false;
      undefine staged_miss;
      staged_age := 0;
      entered := true;
    end;

    if !entered & replay_count > 0 & !replay_busy then
      if !blocked(request[replay[0].port][replay[0].seq].line) then
        next4.kind := O_REPLAY;
        next4.port := replay[0].port;
        next4.seq := replay[0].seq;
        next4.line := request[next4.port][next4.seq].line;
        next4.write := request[next4.port][next4.seq].write;
        request[next4.port][next4.seq].state := R_PIPE;
        if (FIX & 2) != 0 then
          replay_busy := true;
        else
          pop_replay();
        end;
        entered := true;
      end;
    end;

    if !entered & input_count > 0 then
      next4.kind := O_REQUEST;
      next4.port := input[0].port;
      next4.seq := input[0].seq;
      next4.line := request[next4.port][next4.seq].line;
      next4.write := request[next4.port][next4.seq].write;
      request[next4.port][next4.seq].state := R_PIPE;
      for i: slot_t do
        if i + 1 < input_count then input[i] := input[i + 1]; end;
      endfor;
      input_count := input_count - 1;
      undefine input[input_count];
      entered := true;
    end;

    if next4.kind != O_NONE then next4 := lookup(next4); end;
    if next4.kind = O_REQUEST | next4.kind = O_REPLAY then
      second_slot := next4.write;
    end;

    -- the second slot writes the row one cycle behind the write
    if rmw.kind != O_NONE then
      if stage6.kind != O_NONE & stage6.kind != O_RMW then
        error "second slot of a write collides with another op";
      end;
      stage6 := rmw;
    end;
    stage4 := next4;

    -- line data: one line staged, its fill takes the next free slot
    if staged then
      staged_age := staged_age + 1;
      if staged_age = 2 then error "read data not accepted"; end;
    end;
    if ret < MISSES then
      miss[ret].returned := true;
      staged := true;
      staged_miss := ret;
      staged_age := 0;
    end;

    -- wb_done for the oldest write-back
    if done then
      found := false;
      for b: buffer_t do
        if !found & buffer[b].busy then
          found := true;
          host[buffer[b].line] := buffer[b].data;
          buffer[b].busy := false;
          undefine buffer[b].line;
          undefine buffer[b].data;
        end;
      endfor;
    end;

    -- station drives a new request
    if arrive < PORTS then
      p := arrive;
      s := issued[p];
      issued[p] := issued[p] + 1;
      request[p][s].state := R_QUEUED;
      request[p][s].line := l;
      request[p][s].write := wr;
      credits := credits - 1;
      input[input_count].port := p;
      input[input_count].seq := s;
      input[input_count].reason := BY_SET;
      input_count := input_count + 1;
    end;
  end;
endruleset;

-- PROPERTIES

invariant "one owner per line"
  forall l: line_t do
    (cached(l) ? 1 : 0) + (missing(l) ? 1 : 0) + (writing_back(l) ? 1 : 0) <= 1
  endforall;

invariant "no line in two ways"
  forall w: way_t do forall x: way_t do
    w = x | !ways[w].valid | !ways[x].valid | ways[w].line != ways[x].line
  endforall endforall;

invariant "last write kept"
  forall l: line_t do
    -- a write whose second slot is in cycle 6 has not reached the row yet
    (forall w: way_t do
       !(ways[w].valid & ways[w].line = l) | ways[w].data = latest[l] |
       (stage6.kind = O_RMW & stage6.line = l) endforall) &
    (forall b: buffer_t do !(buffer[b].busy & buffer[b].line = l) | buffer[b].data = latest[l] endforall) &
    (cached(l) | writing_back(l) | host[l] = latest[l])
  endforall;

-- something that can wake the replay head is always in flight
invariant "replay never stuck"
  replay_count = 0 | replay_busy |
  !blocked(request[replay[0].port][replay[0].seq].line) |
  (exists m: miss_t do miss[m].busy endexists) |
  (exists b: buffer_t do buffer[b].busy endexists) |
  stage4.kind != O_NONE | stage5.kind != O_NONE | stage6.kind != O_NONE;

-- every outstanding request has something in flight that moves it within a bounded time
invariant "no stuck state"
  idle() | input_count > 0 | staged | replay_busy |
  stage4.kind != O_NONE | stage5.kind != O_NONE | stage6.kind != O_NONE |
  (exists m: miss_t do miss[m].busy endexists) |
  (exists b: buffer_t do buffer[b].busy endexists) |
  (replay_count > 0 & !blocked(request[replay[0].port][replay[0].seq].line));
