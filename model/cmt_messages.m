-- CONSTANTS

const
  PORTS: 2;
  REQUESTS: 2;          -- per port
  LINES: 3;             -- one set, the line of three pages
  WAYS: 2;
  MISSES: 2;
  BUFFERS: 1;           -- write-back buffers
  REPLAYS: 2;
  CREDITS: 2;           -- bank issue credits
  VERSIONS: 6;          -- preload value plus one per write
  COMMAND: 0;           -- 1 flush, 2 table invalidate, issued once at any time
  FAULT: 0;             -- 0 is the protocol; 1 to 5 each break one rule (see the Makefile)

-- TYPES

type
  port_t: 0..PORTS-1;
  seq_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  miss_t: 0..MISSES-1;
  buffer_t: 0..BUFFERS-1;
  tag_t: 0..MISSES+BUFFERS-1;  -- miss entries first, then write-back buffers
  slot_t: 0..REPLAYS-1;
  fill_t: 0..REPLAYS;
  credit_t: 0..CREDITS;
  version_t: 0..VERSIONS;
  epoch_t: 0..1;

  request_state: enum {R_IDLE, R_MISS, R_REPLAY, R_DONE};
  request_r: record
    state: request_state;
    line: line_t;
    write: boolean;
  end;

  way_r: record
    valid: boolean;
    dirty: boolean;
    filling: boolean;   -- reserved by a miss in flight
    line: line_t;
    data: version_t;
  end;

  miss_state: enum {M_FREE, M_TABLE, M_LINE};
  miss_r: record
    state: miss_state;
    line: line_t;
    way: way_t;
    port: port_t;
    seq: seq_t;
  end;

  buffer_state: enum {W_FREE, W_TRANSLATE, W_TABLE, W_BEAT0, W_BEAT1, W_DONE};
  buffer_r: record
    state: buffer_state;
    line: line_t;
    data: version_t;
    flush: boolean;     -- counted by the flush in progress
    accepted: boolean;  -- last beat accepted at dma_wr
  end;

  reason_t: enum {BY_LINE, BY_SET};
  replay_r: record
    port: port_t;
    seq: seq_t;
    reason: reason_t;
  end;

  read_state: enum {D_IDLE, D_SENT, D_ACCEPTED};
  read_r: record
    state: read_state;
    table: boolean;
    line: line_t;
    data: version_t;    -- host value when the read was accepted
    newer: boolean;     -- a write to the line completed while the read was out
    newdata: version_t;
    epoch: epoch_t;
    stale: boolean;
  end;

  beat_r: record
    line: line_t;
    data: version_t;
    last: boolean;
  end;

-- STATE

var
  request: array [port_t] of array [seq_t] of request_r;
  issued: array [port_t] of count_t;
  credits: credit_t;

  ways: array [way_t] of way_r;
  lru: way_t;           -- next victim
  miss: array [miss_t] of miss_r;
  buffer: array [buffer_t] of buffer_r;
  replay: array [slot_t] of replay_r;
  replay_count: fill_t;
  table_valid: array [line_t] of boolean;
  table_epoch: array [line_t] of epoch_t;

  rd: array [tag_t] of read_r;
  wr_path: array [0..1] of beat_r;  -- beats between the bank and dma_wr
  wr_count: 0..2;
  wb_done_pending: 0..BUFFERS;

  host: array [line_t] of version_t;
  latest: array [line_t] of version_t;  -- value of the last write in the serialization
  next_version: version_t;

  epoch: epoch_t;
  invalidate_issued: boolean;
  invalidate_busy: boolean;
  flush_issued: boolean;
  flush_busy: boolean;
  flush_way: 0..WAYS;
  flush_need: array [line_t] of version_t;

-- QUERIES

function cached(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = l endexists;
end;

function missing(l: line_t): boolean;
begin
  return exists m: miss_t do miss[m].state != M_FREE & miss[m].line = l endexists;
end;

function writing_back(l: line_t): boolean;
begin
  return exists b: buffer_t do
    buffer[b].state != W_FREE & buffer[b].line = l &
    !(FAULT = 1 & buffer[b].state = W_DONE)
  endexists;
end;

function free_miss(): boolean;
begin
  return exists m: miss_t do miss[m].state = M_FREE endexists;
end;

function free_buffer(): boolean;
begin
  return exists b: buffer_t do buffer[b].state = W_FREE endexists;
end;

-- LRU victim, or the other way when the LRU way has a fill in flight
function victim(): way_t;
begin
  if !ways[lru].filling then return lru; end;
  return 1 - lru;
end;

function victim_ok(): boolean;
var v: way_t;
begin
  v := victim();
  if ways[v].filling then return false; end;
  if ways[v].valid & ways[v].dirty & !free_buffer() then return false; end;
  return free_miss();
end;

-- why a lookup of line l cannot complete or allocate now
function blocked(l: line_t): boolean;
begin
  if cached(l) then return false; end;
  if missing(l) | writing_back(l) then return true; end;
  return !victim_ok();
end;

function by_line(l: line_t): boolean;
begin
  return !cached(l) & (missing(l) | writing_back(l));
end;

function replay_match(l: line_t): boolean;
begin
  if FAULT = 4 then return false; end;
  return exists i: slot_t do
    i < replay_count &
    (replay[i].reason = BY_SET | request[replay[i].port][replay[i].seq].line = l)
  endexists;
end;

function idle(): boolean;
begin
  return (forall p: port_t do forall s: seq_t do
            request[p][s].state = R_IDLE | request[p][s].state = R_DONE endforall endforall) &
         (forall m: miss_t do miss[m].state = M_FREE endforall) &
         (forall b: buffer_t do buffer[b].state = W_FREE endforall) &
         (forall t: tag_t do rd[t].state = D_IDLE endforall) &
         wr_count = 0 & wb_done_pending = 0 & !flush_busy & !invalidate_busy;
end;

-- ACTIONS

procedure use_way(w: way_t);
begin
  lru := 1 - w;
end;

procedure perform(p: port_t; s: seq_t; w: way_t);
var l: line_t;
begin
  l := request[p][s].line;
  assert ways[w].valid & ways[w].line = l "perform on a way without the line";
  assert ways[w].data = latest[l] "cached data is not the last write";

  -- same port, same line, in order
  for e: seq_t do
    if e < s & request[p][e].line = l & request[p][e].state != R_DONE then
      error "request completed ahead of an older one from its port to the same line";
    end;
  endfor;

  if request[p][s].write then
    next_version := next_version + 1;
    ways[w].data := next_version;
    ways[w].dirty := true;
    latest[l] := next_version;
  end;
  request[p][s].state := R_DONE;
  use_way(w);
end;

procedure send_read(t: tag_t; table: boolean; l: line_t);
begin
  if rd[t].state != D_IDLE then error "read tag reused before its data returned"; end;
  rd[t].state := D_SENT;
  rd[t].table := table;
  rd[t].line := l;
  rd[t].epoch := epoch;
  rd[t].stale := false;
  undefine rd[t].data;
  rd[t].newer := false;
  undefine rd[t].newdata;
end;

procedure release_read(t: tag_t);
begin
  rd[t].state := D_IDLE;
  undefine rd[t].table;
  undefine rd[t].line;
  undefine rd[t].data;
  undefine rd[t].newer;
  undefine rd[t].newdata;
  undefine rd[t].epoch;
  undefine rd[t].stale;
end;

procedure start_writeback(b: buffer_t; w: way_t; flush: boolean);
begin
  buffer[b].state := W_TRANSLATE;
  buffer[b].line := ways[w].line;
  buffer[b].data := ways[w].data;
  buffer[b].flush := flush;
  buffer[b].accepted := false;
end;

procedure clear_way(w: way_t);
begin
  ways[w].valid := false;
  ways[w].dirty := false;
  undefine ways[w].line;
  undefine ways[w].data;
end;

-- a lookup that hits or allocates; the caller checked blocked()
procedure lookup(p: port_t; s: seq_t);
var l: line_t; v: way_t; m: miss_t; found: boolean;
begin
  l := request[p][s].line;
  for w: way_t do
    if ways[w].valid & ways[w].line = l then
      perform(p, s, w);
      return;
    end;
  endfor;

  v := victim();
  found := false;
  for i: miss_t do
    if !found & miss[i].state = M_FREE then m := i; found := true; end;
  endfor;

  -- dirty victim read into a buffer reserved now
  if ways[v].valid & ways[v].dirty then
    found := false;
    for b: buffer_t do
      if !found & buffer[b].state = W_FREE then
        start_writeback(b, v, flush_busy & v >= flush_way & FAULT != 5);
        found := true;
      end;
    endfor;
    assert found "dirty victim without a write-back buffer";
  end;
  clear_way(v);
  ways[v].filling := true;
  use_way(v);

  miss[m].line := l;
  miss[m].way := v;
  miss[m].port := p;
  miss[m].seq := s;
  request[p][s].state := R_MISS;
  if table_valid[l] then
    miss[m].state := M_LINE;
    send_read(m, false, l);
  else
    miss[m].state := M_TABLE;
    send_read(m, true, l);
  end;
end;

procedure join_replay(p: port_t; s: seq_t);
var l: line_t;
begin
  if replay_count = REPLAYS then error "replay queue overflow"; end;
  l := request[p][s].line;
  replay[replay_count].port := p;
  replay[replay_count].seq := s;
  if by_line(l) then
    replay[replay_count].reason := BY_LINE;
  else
    replay[replay_count].reason := BY_SET;
  end;
  replay_count := replay_count + 1;
  request[p][s].state := R_REPLAY;
end;

procedure pop_replay();
begin
  for i: slot_t do
    if i + 1 < replay_count then replay[i] := replay[i + 1]; end;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure return_credit();
begin
  credits := credits + 1;
end;

-- START

startstate "empty"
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
  for w: way_t do
    clear_way(w);
    ways[w].filling := false;
  endfor;
  lru := 0;
  for m: miss_t do
    miss[m].state := M_FREE;
    undefine miss[m].line;
    undefine miss[m].way;
    undefine miss[m].port;
    undefine miss[m].seq;
  endfor;
  for b: buffer_t do
    buffer[b].state := W_FREE;
    undefine buffer[b].line;
    undefine buffer[b].data;
    undefine buffer[b].flush;
    undefine buffer[b].accepted;
  endfor;
  replay_count := 0;
  for i: slot_t do undefine replay[i]; endfor;
  for t: tag_t do release_read(t); endfor;
  for i: 0..1 do undefine wr_path[i]; endfor;
  wr_count := 0;
  wb_done_pending := 0;
  for l: line_t do
    table_valid[l] := false;
    table_epoch[l] := 0;
    host[l] := 0;
    latest[l] := 0;
    flush_need[l] := 0;
  endfor;
  next_version := 0;
  epoch := 0;
  invalidate_issued := false;
  invalidate_busy := false;
  flush_issued := false;
  flush_busy := false;
  flush_way := 0;

  -- line 0 dirty in way 0, line 1 clean in way 1, both translations cached
  ways[0].valid := true;
  ways[0].dirty := true;
  ways[0].line := 0;
  ways[0].data := 1;
  latest[0] := 1;
  ways[1].valid := true;
  ways[1].line := 1;
  ways[1].data := 0;
  next_version := 1;
  table_valid[0] := true;
  table_valid[1] := true;

  -- the flush run starts with every translation cached to keep its size down
  if COMMAND = 1 then table_valid[2] := true; end;
end;

-- REQUESTERS

-- station arbitration order is the order of this rule, so the station queue is not kept
ruleset p: port_t; l: line_t; wr: boolean do
  rule "request reaches the bank"
    issued[p] < REQUESTS & credits > 0
  ==>
  var s: seq_t;
  begin
    s := issued[p];
    issued[p] := issued[p] + 1;
    request[p][s].line := l;
    request[p][s].write := wr;
    credits := credits - 1;
    if FAULT = 3 then return_credit(); end;
    if replay_match(l) | blocked(l) then
      join_replay(p, s);
    else
      lookup(p, s);
      if FAULT != 3 then return_credit(); end;
    end;
  end;
endruleset;

-- REPLAY

rule "replay head re-enters"
  replay_count > 0 & !blocked(request[replay[0].port][replay[0].seq].line)
==>
var p: port_t; s: seq_t;
begin
  p := replay[0].port;
  s := replay[0].seq;
  pop_replay();
  lookup(p, s);
  if FAULT != 3 then return_credit(); end;
end;

-- HOST ARBITER AND DMA ENGINE

ruleset t: tag_t do
  rule "dma_rd accepts read"
    rd[t].state = D_SENT
  ==>
  begin
    rd[t].state := D_ACCEPTED;
    if !rd[t].table then rd[t].data := host[rd[t].line]; end;
  end;
endruleset;

rule "bank sends write-back beat"
  exists b: buffer_t do buffer[b].state = W_BEAT0 | buffer[b].state = W_BEAT1 endexists &
  wr_count < 2
==>
var found: boolean;
begin
  found := false;
  for b: buffer_t do
    if !found & (buffer[b].state = W_BEAT0 | buffer[b].state = W_BEAT1) then
      found := true;
      wr_path[wr_count].line := buffer[b].line;
      wr_path[wr_count].data := buffer[b].data;
      wr_path[wr_count].last := buffer[b].state = W_BEAT1;
      wr_count := wr_count + 1;
      if buffer[b].state = W_BEAT0 then
        buffer[b].state := W_BEAT1;
      else
        buffer[b].state := W_DONE;
      end;
    end;
  endfor;
end;

rule "dma_wr accepts beat"
  wr_count > 0
==>
var beat: beat_r;
begin
  beat := wr_path[0];
  if wr_count = 2 then
    wr_path[0] := wr_path[1];
  else
    undefine wr_path[0];
  end;
  undefine wr_path[1];
  wr_count := wr_count - 1;
  if beat.last then
    host[beat.line] := beat.data;
    for b: buffer_t do
      if buffer[b].state = W_DONE & buffer[b].line = beat.line then buffer[b].accepted := true; end;
    endfor;
    for t: tag_t do
      if rd[t].state = D_ACCEPTED & !rd[t].table & rd[t].line = beat.line then
        rd[t].newer := true;
        rd[t].newdata := beat.data;
      end;
    endfor;
    if wb_done_pending = BUFFERS then error "wb_done without a write-back in flight"; end;
    wb_done_pending := wb_done_pending + 1;
  end;
end;

-- the bank's oldest write-back completes
rule "bank receives wb_done"
  wb_done_pending > 0
==>
var found: boolean;
begin
  wb_done_pending := wb_done_pending - 1;
  found := false;
  for b: buffer_t do
    if !found & buffer[b].state = W_DONE then
      found := true;
      buffer[b].state := W_FREE;
      undefine buffer[b].line;
      undefine buffer[b].data;
      undefine buffer[b].flush;
      undefine buffer[b].accepted;
    end;
  endfor;
  if !found then error "unexpected wb_done"; end;
end;

-- read data returns in any order; a write that completed while the read was out may be seen
ruleset t: tag_t; fresh: boolean do
  rule "read data returns"
    rd[t].state = D_ACCEPTED & (!fresh | rd[t].newer)
  ==>
  var l: line_t; data: version_t; stale: boolean; table: boolean; w: way_t; p: port_t; s: seq_t; found: boolean;
  begin
    l := rd[t].line;
    table := rd[t].table;
    stale := rd[t].stale;
    if fresh then
      data := rd[t].newdata;
    elsif !table then
      data := rd[t].data;
    end;
    release_read(t);

    if t < MISSES then
      if table then
        -- translation for a miss entry
        if miss[t].state != M_TABLE | miss[t].line != l then error "unexpected table data for a miss entry"; end;
        if !invalidate_busy & stale then error "stale translation used after the invalidate ended"; end;
        if !stale | FAULT = 2 then
          table_valid[l] := true;
          table_epoch[l] := epoch;
        end;
        miss[t].state := M_LINE;
        send_read(t, false, l);
      else
        -- line fill, performed in the next pipeline slot
        if miss[t].state != M_LINE | miss[t].line != l then error "unexpected line data"; end;
        w := miss[t].way;
        assert ways[w].filling "fill into a way that is not reserved";
        assert data = latest[l] "host returned a value other than the last write";
        ways[w].filling := false;
        ways[w].valid := true;
        ways[w].dirty := false;
        ways[w].line := l;
        ways[w].data := data;
        p := miss[t].port;
        s := miss[t].seq;
        miss[t].state := M_FREE;
        undefine miss[t].line;
        undefine miss[t].way;
        undefine miss[t].port;
        undefine miss[t].seq;
        perform(p, s, w);
      end;
    else
      -- victim translation for a write-back buffer
      if !table then error "line data on a write-back buffer tag"; end;
      if buffer[t - MISSES].state != W_TABLE | buffer[t - MISSES].line != l then
        error "unexpected table data for a write-back buffer";
      end;
      if !stale | FAULT = 2 then
        table_valid[l] := true;
        table_epoch[l] := epoch;
      end;
      buffer[t - MISSES].state := W_BEAT0;
    end;

    -- the table invalidate ends when no stale fetch is left
    if invalidate_busy & !(exists u: tag_t do rd[u].state != D_IDLE & rd[u].stale endexists) then
      invalidate_busy := false;
    end;
  end;
endruleset;

-- WRITE-BACK TRANSLATION

ruleset b: buffer_t do
  rule "write-back translates victim page"
    buffer[b].state = W_TRANSLATE
  ==>
  begin
    if table_valid[buffer[b].line] then
      buffer[b].state := W_BEAT0;
    else
      buffer[b].state := W_TABLE;
      send_read(MISSES + b, true, buffer[b].line);
    end;
  end;
endruleset;

-- COMMANDS

rule "table invalidate command"
  COMMAND = 2 & !invalidate_issued
==>
begin
  invalidate_issued := true;
  epoch := 1;
  for l: line_t do table_valid[l] := false; endfor;
  for t: tag_t do
    if rd[t].state != D_IDLE & rd[t].table then rd[t].stale := true; end;
  endfor;
  invalidate_busy := exists t: tag_t do rd[t].state != D_IDLE & rd[t].stale endexists;
  if FAULT = 2 then invalidate_busy := false; end;
end;

rule "flush command"
  COMMAND = 1 & !flush_issued
==>
begin
  flush_issued := true;
  flush_busy := true;
  flush_way := 0;
  for l: line_t do
    flush_need[l] := 0;
  endfor;
  for w: way_t do
    if ways[w].valid & ways[w].dirty then flush_need[ways[w].line] := ways[w].data; end;
  endfor;
  for b: buffer_t do
    if buffer[b].state != W_FREE then
      if !buffer[b].accepted then flush_need[buffer[b].line] := buffer[b].data; end;
      buffer[b].flush := true;
    end;
  endfor;
end;

-- a way with a fill in flight holds no line dirty at the command, so the walk passes it
rule "flush walks a way"
  flush_busy & flush_way < WAYS &
  !(ways[flush_way].valid & ways[flush_way].dirty & !free_buffer())
==>
var found: boolean;
begin
  if ways[flush_way].valid then
    if ways[flush_way].dirty then
      found := false;
      for b: buffer_t do
        if !found & buffer[b].state = W_FREE then
          start_writeback(b, flush_way, true);
          found := true;
        end;
      endfor;
    end;
    clear_way(flush_way);
  end;
  flush_way := flush_way + 1;
end;

rule "flush ends"
  flush_busy & flush_way = WAYS &
  !(exists b: buffer_t do buffer[b].state != W_FREE & buffer[b].flush endexists)
==>
begin
  for l: line_t do
    if flush_need[l] != 0 & host[l] < flush_need[l] then
      error "flush ended before a dirty line reached host memory";
    end;
  endfor;
  flush_busy := false;
  flush_way := 0;
  for l: line_t do flush_need[l] := 0; endfor;
end;

-- the run is over; keeps the final state from counting as stuck
rule "quiescent"
  idle() & issued[0] = REQUESTS & issued[1] = REQUESTS
==>
begin
end;

-- PROPERTIES

invariant "one owner per line"
  forall l: line_t do
    (cached(l) ? 1 : 0) + (missing(l) ? 1 : 0) +
    ((exists b: buffer_t do
        buffer[b].state != W_FREE & buffer[b].line = l & !buffer[b].accepted endexists) ? 1 : 0) <= 1
  endforall;

invariant "no line in two ways"
  forall w: way_t do forall x: way_t do
    w = x | !ways[w].valid | !ways[x].valid | ways[w].line != ways[x].line
  endforall endforall;

-- the last write of every line is held by its owner, or by host memory when it has none
invariant "last write kept"
  forall l: line_t do
    (forall w: way_t do !(ways[w].valid & ways[w].line = l) | ways[w].data = latest[l] endforall) &
    (forall w: way_t do !(ways[w].valid & ways[w].line = l & !ways[w].dirty) | host[l] = latest[l] endforall) &
    (forall b: buffer_t do
       !(buffer[b].state != W_FREE & !buffer[b].accepted & buffer[b].line = l) |
       buffer[b].data = latest[l] endforall) &
    (cached(l) | (exists b: buffer_t do
                    buffer[b].state != W_FREE & !buffer[b].accepted & buffer[b].line = l endexists) |
     host[l] = latest[l])
  endforall;

invariant "no stale translation installed"
  forall l: line_t do !table_valid[l] | table_epoch[l] = epoch endforall;

liveness "every request completes"
  idle();
