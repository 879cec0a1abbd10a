-- Gather and register handshake messages

-- Datapath: one macro of two lines of two words, so positions 0 to 3 and row
-- beats of two lanes. A word is one group of up to two rows and fills one egress
-- beat. Each message waits any number of steps before it is taken.
-- Registers: the four-phase request and acknowledge between the APB side and the
-- main domain, with either reset asserted at any step.
const
  DEPTH: 3;
  NPOS: 4;
  NLINES: 2;
  NCOLUMNS: 2;
  QDEPTH: 2;
  MDEPTH: 2;
  ODEPTH: 2;

  -- Variants, selected by the make target (0 is the design with its open points
  -- settled as the checks need)
  --   1  the marker leaves G1 while a replay is pending
  --   2  the ingress counts a marker when the packer emits it, not at tlast
  --   3  the fill bound ignores the rows held in G1
  --   4  the APB side resets its request payload with apb_presetn
  --   5  the main domain answers a request found high at reset exit as a new one
  --   6  the APB side raises its next request without waiting for the acknowledge to fall
  --   7  the main domain resets its response registers with rst_n
  --   8  rows of the next tile retire while the tile waits to close
  FAULT: 0;

type
  part_t: enum { DATAPATH, REGISTERS };

  pos_t: 0..NPOS-1;
  next_t: 0..NPOS;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  half_t: 0..0;
  line_t: 0..NLINES-1;
  bound_t: 0..NLINES;
  tile_t: 0..1;
  gidx_t: 0..1;
  gcount_t: 0..2;
  column_t: 0..NCOLUMNS-1;
  columns_t: 0..NCOLUMNS;
  qidx_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  midx_t: 0..MDEPTH-1;
  mcount_t: 0..MDEPTH;
  oidx_t: 0..ODEPTH-1;
  ocount_t: 0..ODEPTH;

  row_r: record
    pos: pos_t;
    tile: tile_t;
    slot: slot_t;
  end;

  word_r: record
    marker: boolean;
    tile: tile_t;
    n: gcount_t;
    row: array[gidx_t] of row_r;
  end;

  request_r: record
    write: boolean;
    line: line_t;
    data: tile_t;
    n: gcount_t;
    row: array[gidx_t] of row_r;
  end;

  value_r: record
    row: row_r;
    line: line_t;
    data: tile_t;
  end;

  front_t: enum { F_ROWS, F_ENDED, F_FLUSHED, F_MARKED };

  id_t: 0..2;
  apb_t: enum { A_IDLE, A_WAIT_ACK, A_WAIT_LOW };

var
  part: part_t;

  -- ingress and packer
  front: front_t;
  ftile: tile_t;
  fnext: next_t;
  markers: 0..1;
  done_sent: boolean;
  columns: columns_t;
  cw_valid: boolean;
  cw_column: column_t;

  -- word queue
  q_n: qcount_t;
  q: array[qidx_t] of word_r;

  -- G0 and G1
  g0_valid: boolean;
  g0: word_r;
  gtile: tile_t;
  g1_marker: boolean;
  g1_pend: array[gidx_t] of boolean;
  g1: array[gidx_t] of row_r;
  slot_next: slot_t;
  reserved: count_t;
  after_last: next_t;

  -- macro request queues and arrays, one tile tag for each half and line
  mq_n: array[half_t] of mcount_t;
  mq: array[half_t] of array[midx_t] of request_r;
  mem: array[half_t] of array[line_t] of tile_t;

  -- read values on their way to the reorder buffer, one for each slot
  value_sent: array[slot_t] of boolean;
  value: array[slot_t] of value_r;

  -- reorder buffer
  rob_written: array[slot_t] of boolean;
  rob: array[slot_t] of row_r;
  owned: array[slot_t] of boolean;
  retire_ptr: slot_t;

  -- egress
  fill: gcount_t;
  oq_n: ocount_t;
  oq_rows: array[oidx_t] of gcount_t;
  oq_tlast: array[oidx_t] of boolean;
  close_pending: boolean;
  close_count: count_t;
  out_tile: tile_t;

  -- APB side
  ap: apb_t;
  apb_reset: boolean;
  req: boolean;
  pl_id: id_t;
  pl_write: boolean;
  ack_sync: boolean;
  mrst_sync: boolean;

  -- main domain side
  rst_low: boolean;
  releasing: boolean;
  req_sync: boolean;
  ack: boolean;
  armed: boolean;
  resp_id: id_t;
  resp_err: boolean;

  -- accesses, as seen by the checks
  acc_open: boolean;
  acc_id: id_t;
  acc_write: boolean;
  acc_reset_seen: boolean;
  acc_applied: boolean;
  acc_live: boolean;
  next_id: id_t;
  cut_open: boolean;
  cut_id: id_t;
  cut_applied: boolean;

-- Position map
function half_of(p: pos_t): half_t; begin return 0; end;
function line_of(p: pos_t): line_t; begin return p / 2; end;
function column_half(c: column_t): half_t; begin return 0; end;
function column_line(c: column_t): line_t; begin return c; end;

-- Searches over the rows in flight
function lower_in_flight(t: tile_t; p: next_t): boolean;
begin
  for k: qidx_t do
    if k < q_n then
      if !q[k].marker then
        for i: gidx_t do
          if i < q[k].n then
            if q[k].row[i].tile = t & q[k].row[i].pos < p then return true; endif;
          endif;
        end;
      endif;
    endif;
  end;
  if g0_valid then
    if !g0.marker then
      for i: gidx_t do
        if i < g0.n then
          if g0.row[i].tile = t & g0.row[i].pos < p then return true; endif;
        endif;
      end;
    endif;
  endif;
  for i: gidx_t do
    if g1_pend[i] then
      if g1[i].tile = t & g1[i].pos < p then return true; endif;
    endif;
  end;
  for h: half_t do
    for k: midx_t do
      if k < mq_n[h] then
        if !mq[h][k].write then
          for i: gidx_t do
            if i < mq[h][k].n then
              if mq[h][k].row[i].tile = t & mq[h][k].row[i].pos < p then return true; endif;
            endif;
          end;
        endif;
      endif;
    end;
  end;
  for s: slot_t do
    if value_sent[s] then
      if value[s].row.tile = t & value[s].row.pos < p then return true; endif;
    endif;
    if rob_written[s] then
      if rob[s].tile = t & rob[s].pos < p then return true; endif;
    endif;
  end;
  return false;
end;

function write_queued(): boolean;
begin
  for h: half_t do
    for k: midx_t do
      if k < mq_n[h] then
        if mq[h][k].write then return true; endif;
      endif;
    end;
  end;
  return false;
end;

function fill_bound(): bound_t;
var lowest: next_t;
begin
  lowest := after_last;
  if FAULT != 3 then
    for i: gidx_t do
      if g1_pend[i] then
        if g1[i].pos < lowest then lowest := g1[i].pos; endif;
      endif;
    end;
  endif;
  return (lowest = NPOS) ? NLINES : line_of(lowest);
end;

function g1_holds_rows(): boolean;
begin
  return g1_pend[0] | g1_pend[1];
end;

procedure push_word(m: boolean; n: gcount_t; a: pos_t; b: next_t);
begin
  q[q_n].marker := m;
  q[q_n].tile := ftile;
  q[q_n].n := n;
  undefine q[q_n].row;
  if n > 0 then
    q[q_n].row[0].pos := a;
    q[q_n].row[0].tile := ftile;
  endif;
  if n > 1 then
    q[q_n].row[1].pos := b;
    q[q_n].row[1].tile := ftile;
  endif;
  q_n := q_n + 1;
end;

-- Ingress and packer: full words until tlast has moved, then full words or one
-- partial word, then the marker. The next tile's column beats follow tlast.

ruleset a: pos_t; b: next_t do
  rule "word"
    part = DATAPATH & q_n < QDEPTH & (front = F_ROWS | front = F_ENDED)
    & a >= fnext & (b = NPOS | b > a) & (front = F_ROWS -> b < NPOS)
  ==>
  begin
    if b < NPOS then
      push_word(false, 2, a, b);
      fnext := b + 1;
    else
      push_word(false, 1, a, b);
      fnext := a + 1;
      front := F_FLUSHED;
    endif;
  end;
end;

rule "tlast row beat"
  part = DATAPATH & front = F_ROWS
==>
begin
  assert markers = 0 "tile ends while a marker is counted";
  if FAULT != 2 then markers := 1; endif;
  columns := 0;
  front := F_ENDED;
end;

rule "marker"
  part = DATAPATH & q_n < QDEPTH & (front = F_ENDED | front = F_FLUSHED)
==>
begin
  push_word(true, 0, 0, 0);
  front := F_MARKED;
  if FAULT = 2 then markers := 1; endif;
end;

rule "column beat"
  part = DATAPATH & !cw_valid & columns < NCOLUMNS & front != F_ROWS
==>
begin
  cw_valid := true;
  cw_column := columns;
  columns := columns + 1;
end;

-- The first row beat waits for the marker count to reach 0. Waiting also for the
-- tile's column writes to reach the arrays stands for the timing rule that a
-- tile's own writes land before its first read.
rule "next tile"
  part = DATAPATH & front = F_MARKED & markers = 0 & columns = NCOLUMNS & !cw_valid
  & !write_queued()
==>
begin
  front := F_ROWS;
  ftile := 1 - ftile;
  fnext := 0;
end;

rule "marker done reaches the ingress"
  part = DATAPATH & done_sent
==>
begin
  assert markers = 1 "marker done with no marker counted";
  markers := 0;
  done_sent := false;
end;

-- Gather

rule "G0 takes the queue head"
  part = DATAPATH & !g0_valid & q_n > 0
==>
begin
  assert q[0].tile = gtile "word of the next tile reaches the gather before the marker";
  g0 := q[0];
  g0_valid := true;
  if q_n > 1 then q[0] := q[1]; endif;
  undefine q[q_n - 1];
  q_n := q_n - 1;
end;

rule "G1 takes the group"
  part = DATAPATH & g0_valid & !g1_marker
  & (g0.marker | reserved + g0.n <= DEPTH)
  & (!g1_holds_rows() | (FAULT = 1 & g0.marker))
==>
begin
  if g0.marker then
    g1_marker := true;
  else
    for i: gidx_t do
      if i < g0.n then
        assert g0.row[i].pos >= after_last "rows enter G1 out of position order";
        assert !owned[slot_next] "slot has two owners";
        owned[slot_next] := true;
        g1[i] := g0.row[i];
        g1[i].slot := slot_next;
        g1_pend[i] := true;
        slot_next := (slot_next + 1) % DEPTH;
        after_last := g0.row[i].pos + 1;
      endif;
    end;
    reserved := reserved + g0.n;
  endif;
  g0_valid := false;
  undefine g0;
end;

-- The oldest pending row on a macro wins and rows on its line share the read
ruleset h: half_t do
  rule "G1 issues a read"
    part = DATAPATH & mq_n[h] < MDEPTH
    & ((g1_pend[0] & half_of(g1[0].pos) = h) | (g1_pend[1] & half_of(g1[1].pos) = h))
  ==>
  var w: gidx_t; k: midx_t; l: line_t;
  begin
    if g1_pend[0] & half_of(g1[0].pos) = h then w := 0; else w := 1; endif;
    l := line_of(g1[w].pos);
    k := mq_n[h];
    mq[h][k].write := false;
    mq[h][k].line := l;
    undefine mq[h][k].data;
    mq[h][k].n := 0;
    undefine mq[h][k].row;
    for i: gidx_t do
      if g1_pend[i] then
        if half_of(g1[i].pos) = h & line_of(g1[i].pos) = l then
          cover "line merge" i != w;
          mq[h][k].row[mq[h][k].n] := g1[i];
          mq[h][k].n := mq[h][k].n + 1;
          g1_pend[i] := false;
          undefine g1[i];
        endif;
      endif;
    end;
    cover "replay" g1_pend[1] & half_of(g1[1].pos) = h;
    mq_n[h] := mq_n[h] + 1;
  end;
end;

rule "gather accepts a column write"
  part = DATAPATH & cw_valid & mq_n[column_half(cw_column)] < MDEPTH
  & (markers = 0 | column_line(cw_column) < fill_bound())
==>
var h: half_t; k: midx_t;
begin
  cover "column write passes while rows of the tile are pending" markers = 1;
  h := column_half(cw_column);
  k := mq_n[h];
  mq[h][k].write := true;
  mq[h][k].line := column_line(cw_column);
  mq[h][k].data := 1 - ftile;
  mq[h][k].n := 0;
  undefine mq[h][k].row;
  mq_n[h] := k + 1;
  cw_valid := false;
  undefine cw_column;
end;

rule "marker leaves G1"
  part = DATAPATH & g1_marker & !close_pending & (FAULT = 1 | !g1_holds_rows())
==>
begin
  assert !done_sent "second marker done in flight";
  g1_marker := false;
  after_last := 0;
  gtile := 1 - gtile;
  done_sent := true;
  close_pending := true;
  close_count := reserved;
end;

-- Macros take their requests in order
ruleset h: half_t do
  rule "macro takes a request"
    part = DATAPATH & mq_n[h] > 0
  ==>
  var r: request_r;
  begin
    r := mq[h][0];
    if r.write then
      mem[h][r.line] := r.data;
    else
      for i: gidx_t do
        if i < r.n then
          assert !value_sent[r.row[i].slot] "second value in flight for one slot";
          value_sent[r.row[i].slot] := true;
          value[r.row[i].slot].row := r.row[i];
          value[r.row[i].slot].line := r.line;
          value[r.row[i].slot].data := mem[h][r.line];
        endif;
      end;
    endif;
    if mq_n[h] > 1 then mq[h][0] := mq[h][1]; endif;
    undefine mq[h][mq_n[h] - 1];
    mq_n[h] := mq_n[h] - 1;
  end;
end;

-- Values reach the reorder buffer in any order
ruleset s: slot_t do
  rule "value reaches the reorder buffer"
    part = DATAPATH & value_sent[s]
  ==>
  begin
    assert owned[s] & !rob_written[s] "value for a slot that expects none";
    assert value[s].row.slot = s;
    assert value[s].line = line_of(value[s].row.pos) "row served by a read of another line";
    assert value[s].data = value[s].row.tile "row reads a value written by another tile";
    rob[s] := value[s].row;
    rob_written[s] := true;
    value_sent[s] := false;
    undefine value[s];
  end;
end;

-- Reorder buffer and egress. Rows retire only while the output queue has room for
-- the beat they complete, and a tile waiting to close holds back every row.
rule "row retires"
  part = DATAPATH & rob_written[retire_ptr]
  & (FAULT = 8 | !(close_pending & close_count = 0))
  & (fill = 0 | oq_n < ODEPTH)
==>
var r: row_r;
begin
  r := rob[retire_ptr];
  assert r.tile = out_tile "row of the next tile retires before the tile closes";
  rob_written[retire_ptr] := false;
  undefine rob[retire_ptr];
  owned[retire_ptr] := false;
  assert !lower_in_flight(r.tile, r.pos) "rows leave out of position order";
  retire_ptr := (retire_ptr + 1) % DEPTH;
  reserved := reserved - 1;
  if close_pending then
    close_count := close_count - 1;
  endif;
  fill := fill + 1;
  if fill = 2 then
    oq_rows[oq_n] := 2;
    oq_tlast[oq_n] := false;
    oq_n := oq_n + 1;
    fill := 0;
  endif;
end;

rule "tile closes"
  part = DATAPATH & close_pending & close_count = 0 & oq_n < ODEPTH
==>
begin
  cover "null beat" fill = 0;
  cover "tlast on a partial beat" fill > 0;
  assert !lower_in_flight(out_tile, NPOS) "tile closes before all its rows retired";
  oq_rows[oq_n] := fill;
  oq_tlast[oq_n] := true;
  oq_n := oq_n + 1;
  fill := 0;
  out_tile := 1 - out_tile;
  close_pending := false;
  undefine close_count;
end;

rule "egress beat moves"
  part = DATAPATH & oq_n > 0
==>
begin
  if oq_tlast[0] then
    assert oq_rows[0] < 2 "full beat carries tlast";
  else
    assert oq_rows[0] = 2 "partial beat without tlast";
  endif;
  if oq_n > 1 then
    oq_rows[0] := oq_rows[1];
    oq_tlast[0] := oq_tlast[1];
  endif;
  undefine oq_rows[oq_n - 1];
  undefine oq_tlast[oq_n - 1];
  oq_n := oq_n - 1;
end;

-- APB side, one step per apb_pclk edge that changes something

function main_in_reset(): boolean;
begin
  return rst_low | releasing;
end;

-- The main domain runs ten times faster than apb_pclk, so it finishes its
-- reaction to a request level, and its reset release, between two apb_pclk edges
function main_quiet(): boolean;
begin
  if req_sync != req | releasing then return false; endif;
  if rst_low then return true; endif;
  return req_sync ? ack : (!ack & armed);
end;

procedure answer(err: boolean; id: id_t);
begin
  assert acc_open;
  if err then
    assert !acc_live "access answered with an error after its write took effect";
    assert acc_reset_seen "access answered with an error with no main reset";
  else
    assert id = acc_id "access answered with the response of another";
    assert !acc_write | acc_applied "write answered without being applied";
  endif;
  acc_open := false;
  undefine acc_id;
  undefine acc_write;
  acc_reset_seen := false;
  acc_applied := false;
  acc_live := false;
end;

ruleset w: boolean do
  rule "access starts"
    part = REGISTERS & !acc_open & !apb_reset
  ==>
  begin
    acc_open := true;
    acc_id := next_id;
    acc_write := w;
    -- The APB side's view of the main reset lags the reset by its synchronizer
    acc_reset_seen := main_in_reset() | mrst_sync;
    acc_applied := false;
    acc_live := false;
    next_id := (next_id + 1) % 3;
  end;
end;

rule "access answered while the main domain is seen in reset"
  part = REGISTERS & !apb_reset & acc_open & mrst_sync & (ap = A_IDLE | ap = A_WAIT_ACK) & main_quiet()
==>
begin
  cover "request dropped for the main reset" ap = A_WAIT_ACK;
  answer(true, 0);
  if ap = A_WAIT_ACK then
    req := false;
    ap := A_WAIT_LOW;
  endif;
end;

rule "request rises"
  part = REGISTERS & !apb_reset & acc_open & !mrst_sync & ap = A_IDLE & main_quiet()
  & (FAULT = 6 | !ack_sync)
==>
begin
  pl_id := acc_id;
  pl_write := acc_write;
  req := true;
  ap := A_WAIT_ACK;
end;

rule "acknowledge seen"
  part = REGISTERS & !apb_reset & ap = A_WAIT_ACK & ack_sync & !mrst_sync & main_quiet()
==>
begin
  cover "main domain answers with an error" resp_err;
  answer(resp_err, resp_id);
  req := false;
  ap := (FAULT = 6) ? A_IDLE : A_WAIT_LOW;
end;

rule "acknowledge low seen"
  part = REGISTERS & !apb_reset & ap = A_WAIT_LOW & !ack_sync & main_quiet()
==>
begin
  ap := A_IDLE;
end;

rule "apb_presetn falls"
  part = REGISTERS & !apb_reset
==>
begin
  cover "apb_presetn during a handshake" ap = A_WAIT_ACK;
  cover "apb_presetn with the acknowledge high" ack;
  apb_reset := true;
  if ap = A_WAIT_ACK & req_sync & armed & !main_in_reset() then
    -- The main domain has seen this request and may still apply it once
    assert !cut_open;
    cut_open := true;
    cut_id := acc_id;
    cut_applied := acc_applied;
  endif;
  if acc_open then
    acc_open := false;
    undefine acc_id;
    undefine acc_write;
    acc_reset_seen := false;
    acc_applied := false;
    acc_live := false;
  endif;
  ap := A_IDLE;
  req := false;
  ack_sync := false;
  mrst_sync := false;
  if FAULT = 4 then
    pl_id := 0;
    pl_write := true;
  endif;
end;

-- Low for at least one apb_pclk cycle, so the main domain has seen the request
-- fall and dropped its acknowledge
rule "apb_presetn rises"
  part = REGISTERS & apb_reset & main_quiet()
==>
begin
  apb_reset := false;
end;

-- Crossings

rule "request crosses"
  part = REGISTERS & req_sync != req
==>
begin
  if req & !main_in_reset() then
    assert !ack "request rises while the acknowledge is high";
  endif;
  -- Once the main domain sees the request low, a request cut by apb_presetn is gone
  if !req & cut_open then
    cut_open := false;
    undefine cut_id;
    cut_applied := false;
  endif;
  req_sync := req;
end;

rule "acknowledge crosses"
  part = REGISTERS & !apb_reset & ack_sync != ack & main_quiet()
==>
begin
  if ack then
    assert ap != A_IDLE | mrst_sync "acknowledge with no request";
  endif;
  ack_sync := ack;
end;

rule "reset status crosses"
  part = REGISTERS & !apb_reset & mrst_sync != main_in_reset() & main_quiet()
==>
begin
  mrst_sync := main_in_reset();
  if mrst_sync & acc_open then acc_reset_seen := true; endif;
end;

-- Main domain

rule "rst_n falls"
  part = REGISTERS & !rst_low
==>
begin
  cover "rst_n during a handshake" ap = A_WAIT_ACK;
  cover "rst_n after the write took effect" acc_live;
  rst_low := true;
  releasing := false;
  ack := false;
  armed := false;
  acc_live := false;
  if acc_open then acc_reset_seen := true; endif;
  cut_open := false;
  undefine cut_id;
  cut_applied := false;
  if FAULT = 7 then
    resp_id := 0;
    resp_err := false;
  endif;
end;

rule "rst_n rises"
  part = REGISTERS & rst_low
==>
begin
  rst_low := false;
  releasing := true;
end;

-- Reset release takes three clk cycles, longer than the request synchronizer
rule "main domain leaves reset"
  part = REGISTERS & !rst_low & releasing & req_sync = req
==>
begin
  releasing := false;
  armed := !req_sync | FAULT = 5;
end;

rule "main domain answers a request"
  part = REGISTERS & !main_in_reset() & req_sync & !ack
==>
begin
  resp_id := pl_id;
  cover "request found high at reset exit" !armed;
  if armed then
    resp_err := false;
    if pl_write then
      if acc_open & pl_id = acc_id & !acc_applied then
        acc_applied := true;
        acc_live := true;
      elsif cut_open & pl_id = cut_id & !cut_applied then
        cover "write cut by apb_presetn applied" true;
        cut_applied := true;
      else
        error "write applied twice or for an access that was answered or never sent";
      endif;
    endif;
  else
    -- Found high at reset exit: error and no effect
    resp_err := true;
  endif;
  ack := true;
end;

rule "main domain sees the request low"
  part = REGISTERS & !main_in_reset() & !req_sync & (ack | !armed)
==>
begin
  ack := false;
  armed := true;
end;

-- Start states

procedure clear_datapath();
begin
  undefine front; undefine ftile; undefine fnext; undefine markers; undefine done_sent;
  undefine columns; undefine cw_valid; undefine cw_column;
  undefine q_n; undefine q; undefine g0_valid; undefine g0; undefine gtile;
  undefine g1_marker; undefine g1_pend; undefine g1; undefine slot_next; undefine reserved;
  undefine after_last; undefine mq_n; undefine mq; undefine mem; undefine value_sent;
  undefine value; undefine rob_written; undefine rob; undefine owned; undefine retire_ptr;
  undefine fill; undefine oq_n; undefine oq_rows; undefine oq_tlast; undefine close_pending;
  undefine close_count; undefine out_tile;
end;

procedure clear_registers();
begin
  undefine ap; undefine apb_reset; undefine req; undefine pl_id; undefine pl_write;
  undefine ack_sync; undefine mrst_sync; undefine rst_low; undefine releasing;
  undefine req_sync; undefine ack; undefine armed; undefine resp_id; undefine resp_err;
  undefine acc_open; undefine acc_id; undefine acc_write; undefine acc_reset_seen;
  undefine acc_applied; undefine acc_live; undefine next_id; undefine cut_open;
  undefine cut_id; undefine cut_applied;
end;

startstate "datapath"
begin
  part := DATAPATH;
  clear_registers();
  clear_datapath();
  front := F_ROWS;
  ftile := 0;
  fnext := 0;
  markers := 0;
  done_sent := false;
  columns := NCOLUMNS;
  cw_valid := false;
  q_n := 0;
  g0_valid := false;
  gtile := 0;
  g1_marker := false;
  for i: gidx_t do g1_pend[i] := false; end;
  slot_next := 0;
  reserved := 0;
  after_last := 0;
  for h: half_t do
    mq_n[h] := 0;
    for l: line_t do mem[h][l] := 0; end;
  end;
  for s: slot_t do
    value_sent[s] := false;
    rob_written[s] := false;
    owned[s] := false;
  end;
  retire_ptr := 0;
  fill := 0;
  oq_n := 0;
  close_pending := false;
  out_tile := 0;
end;

startstate "registers"
begin
  part := REGISTERS;
  clear_datapath();
  clear_registers();
  ap := A_IDLE;
  apb_reset := false;
  req := false;
  pl_id := 0;
  pl_write := false;
  ack_sync := false;
  mrst_sync := false;
  rst_low := false;
  releasing := false;
  req_sync := false;
  ack := false;
  armed := true;
  resp_id := 0;
  resp_err := false;
  acc_open := false;
  acc_reset_seen := false;
  acc_applied := false;
  acc_live := false;
  next_id := 0;
  cut_open := false;
  cut_applied := false;
end;

cover "column write waits for the fill bound"
  part = DATAPATH & cw_valid & markers = 1 & column_line(cw_column) >= fill_bound();
cover "value ahead of an older row"
  part = DATAPATH & owned[retire_ptr] & !rob_written[retire_ptr]
  & (rob_written[(retire_ptr + 1) % DEPTH] | rob_written[(retire_ptr + 2) % DEPTH]);
cover "output queue full" part = DATAPATH & oq_n = ODEPTH;
cover "close waits for room" part = DATAPATH & close_pending & close_count = 0 & oq_n = ODEPTH;

invariant "reserved count matches the owned slots"
  part = DATAPATH -> reserved = (owned[0] ? 1 : 0) + (owned[1] ? 1 : 0) + (owned[2] ? 1 : 0);

-- From every state the datapath can drain to the start of a tile, and every APB
-- access can complete
liveness "datapath drains"
  part = DATAPATH -> (front = F_ROWS & fnext = 0 & q_n = 0 & !g0_valid & !g1_marker
                      & reserved = 0 & fill = 0 & oq_n = 0 & !close_pending & !cw_valid);
liveness "access completes"
  part = REGISTERS -> (!acc_open & ap = A_IDLE & !apb_reset);
