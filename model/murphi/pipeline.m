-- Gather pipeline G0 to G6, cycle by cycle

-- Two banks, two halves, two lines of one word: positions 0 to 7, row beats of
-- two lanes, words and egress beats of four rows, groups of two rows. Line
-- merging needs lines of two words, so the model is also run with one bank and
-- WORDS = 2.
const
  DEPTH: 3;
  GROUP: 2;
  ROWS: 4;
  BANKS: 2;
  WORDS: 1;
  NCOLUMNS: 4;
  LANES: BANKS * WORDS;
  NPOS: LANES * NCOLUMNS;
  NLINES: (NCOLUMNS + 1) / 2;
  LATENCY: 7;

  -- Variants, selected by the make target (0 is the design with its open points
  -- settled as the checks need)
  --   1  slot taken from a two-bit sequence number modulo the depth
  --   2  close count taken from the reserved count without this cycle's retirements
  --   3  rows of the next tile retire while a null beat waits for room
  --   4  first-try rows of a group that waited in G0 stay in the latency monitor
  --   5  the ingress counts a marker when the packer emits it, not at tlast
  --   6  slots freed in a cycle count as free in that cycle
  FAULT: 0;

type
  pos_t: 0..NPOS-1;
  next_t: 0..NPOS;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  seq_t: 0..3;
  line_t: 0..NLINES-1;
  bound_t: 0..NLINES;
  half_t: 0..1;
  tile_t: 0..1;
  widx_t: 0..ROWS-1;
  wcount_t: 0..ROWS;
  gidx_t: 0..GROUP-1;
  gcount_t: 0..GROUP;
  age_t: 0..LATENCY;
  column_t: 0..NCOLUMNS-1;
  columns_t: 0..NCOLUMNS;
  stage_t: 2..6;
  entry_t: 0..1;
  entries_t: 0..2;

  row_r: record
    pos: pos_t;
    tile: tile_t;
    widx: widx_t;
    wend: boolean;
    slot: slot_t;
    lost: boolean;
    age: age_t;
    line: line_t;
  end;

  stage_r: record
    n: gcount_t;
    row: array[gidx_t] of row_r;
  end;

  beat_r: record
    rows: wcount_t;
    done: boolean;
    tlast: boolean;
  end;

  front_t: enum { F_ROWS, F_ENDED, F_FLUSHED, F_MARKED };

var
  -- ingress and packer, as stimulus
  front: front_t;
  ftile: tile_t;
  fnext: next_t;
  fsecond: boolean;
  markers: 0..1;
  columns: columns_t;
  cw_valid: boolean;
  cw_column: column_t;

  -- head of the word queue, one group at a time
  q_valid: boolean;
  q_marker: boolean;
  q_tile: tile_t;
  q: stage_r;

  -- G0
  g0_valid: boolean;
  g0_marker: boolean;
  g0_tile: tile_t;
  g0: stage_r;

  -- G1
  g1_marker: boolean;
  g1_tile: tile_t;
  g1_pend: array[gidx_t] of boolean;
  g1: array[gidx_t] of row_r;
  slot_next: slot_t;
  slot_seq: seq_t;
  reserved: count_t;
  after_last: next_t;
  marker_done: boolean;

  -- G2 to G6
  pipe: array[stage_t] of stage_r;

  -- macros, holding the tile that wrote each half and line
  mem: array[half_t] of array[line_t] of tile_t;
  mw_valid: boolean;
  mw_column: column_t;
  mw_data: tile_t;

  -- reorder buffer
  rob_written: array[slot_t] of boolean;
  rob: array[slot_t] of row_r;
  owned: array[slot_t] of boolean;
  retire_ptr: slot_t;
  since_reserve: array[slot_t] of 0..7;

  -- egress
  oq_n: entries_t;
  oq: array[entry_t] of beat_r;
  close_pending: boolean;
  close_count: count_t;
  out_tile: tile_t;
  tlast_moved: boolean;

-- Position map
function half_of(p: pos_t): half_t; begin return (p / LANES) % 2; end;
function line_of(p: pos_t): line_t; begin return p / (2 * LANES); end;
function same_macro(a: pos_t; b: pos_t): boolean;
begin
  return a % BANKS = b % BANKS & half_of(a) = half_of(b);
end;
function column_half(c: column_t): half_t; begin return c % 2; end;
function column_line(c: column_t): line_t; begin return c / 2; end;

-- Look for a row of tile t anywhere in flight
function stage_holds(st: stage_r; t: tile_t): boolean;
begin
  for i: gidx_t do
    if i < st.n then
      if st.row[i].tile = t then return true; endif;
    endif;
  end;
  return false;
end;

function tile_in_flight(t: tile_t): boolean;
begin
  if q_valid & !q_marker then
    if stage_holds(q, t) then return true; endif;
  endif;
  if g0_valid & !g0_marker then
    if stage_holds(g0, t) then return true; endif;
  endif;
  for i: gidx_t do
    if g1_pend[i] then
      if g1[i].tile = t then return true; endif;
    endif;
  end;
  for s: stage_t do
    if stage_holds(pipe[s], t) then return true; endif;
  end;
  for s: slot_t do
    if rob_written[s] then
      if rob[s].tile = t then return true; endif;
    endif;
  end;
  return false;
end;

function owned_count(): count_t;
var c: count_t;
begin
  c := 0;
  for s: slot_t do
    if owned[s] then c := c + 1; endif;
  end;
  return c;
end;

procedure advance(var st: stage_r);
begin
  for i: gidx_t do
    if i < st.n then
      if !isundefined(st.row[i].age) then
        if st.row[i].age < LATENCY then st.row[i].age := st.row[i].age + 1; endif;
      endif;
    endif;
  end;
end;

procedure clear_stage(var st: stage_r);
begin
  st.n := 0;
  undefine st.row;
end;

procedure load_row(var st: stage_r; i: gidx_t; p: pos_t; w: widx_t; last: boolean);
begin
  st.row[i].pos := p;
  st.row[i].tile := ftile;
  st.row[i].widx := w;
  st.row[i].wend := last;
  st.row[i].lost := false;
end;

-- The next tile's column beats follow tlast back to back, and the next tile
-- starts as soon as the ingress may take its first row beat. The first row beat
-- waits for the marker count to reach 0; waiting also for the column writes to
-- land stands for the timing rule that a tile's own writes precede its reads.
procedure feed_front();
begin
  if !cw_valid & columns < NCOLUMNS & front != F_ROWS then
    cw_valid := true;
    cw_column := columns;
    columns := columns + 1;
  endif;
  if front = F_MARKED & markers = 0 & columns = NCOLUMNS & !cw_valid & !mw_valid then
    front := F_ROWS;
    ftile := 1 - ftile;
    fnext := 0;
  endif;
end;

-- Ingress stimulus. The packer's words reach the queue head one group at a time,
-- and the second group of a word is there as soon as the first one is taken.
-- Words are full until tlast has moved; then one partial word may follow.

ruleset a: pos_t; b: next_t; more: boolean do
  rule "group"
    !q_valid & (front = F_ROWS | front = F_ENDED) & a >= fnext & (b = NPOS | b > a)
    & (front = F_ROWS -> (b < NPOS & (fsecond | (more & b + 2 < NPOS))))
    & (fsecond -> !more)
    & (!fsecond & more -> b < NPOS & b + 1 < NPOS)
  ==>
  var first: widx_t;
  begin
    first := fsecond ? GROUP : 0;
    clear_stage(q);
    load_row(q, 0, a, first, b = NPOS & !more);
    q.n := 1;
    fnext := a + 1;
    if b < NPOS then
      load_row(q, 1, b, first + 1, !more);
      q.n := 2;
      fnext := b + 1;
    endif;
    q_valid := true;
    q_marker := false;
    q_tile := ftile;
    if !more & first + q.n < ROWS then
      front := F_FLUSHED;
    endif;
    fsecond := more;
  end;
end;

rule "tlast row beat"
  front = F_ROWS
==>
begin
  assert markers = 0 "tile ends while a marker is counted";
  if FAULT != 5 then markers := 1; endif;
  columns := 0;
  front := F_ENDED;
  feed_front();
end;

rule "marker"
  !q_valid & !fsecond & (front = F_ENDED | front = F_FLUSHED)
==>
begin
  q_valid := true;
  q_marker := true;
  q_tile := ftile;
  front := F_MARKED;
  if FAULT = 5 then markers := 1; endif;
end;

ruleset ready: boolean do
  rule "clock"
    !(fsecond & !q_valid) & !(front = F_FLUSHED & !q_valid)
  ==>
  var
    issue: array[gidx_t] of boolean;
    served: array[gidx_t] of line_t;
    win: gidx_t;
    any_pend: boolean;
    stuck: boolean;
    read_half: array[half_t] of boolean;
    lowest: next_t;
    bound: bound_t;
    cw_accept: boolean;
    marker_leave: boolean;
    g1_free: boolean;
    enter: boolean;
    take: boolean;
    can_retire: boolean;
    pop: boolean;
    head_tlast: boolean;
    done_pulse: boolean;
    issued: stage_r;
    retired: count_t;
    scan: boolean;
    r: row_r;
    e: entry_t;
    applied: boolean;
    slot: slot_t;
    entering: gcount_t;
  begin
    done_pulse := marker_done;
    for s: slot_t do
      if since_reserve[s] < 7 then since_reserve[s] := since_reserve[s] + 1; endif;
    end;

    -- Resolve G1: the oldest row on a macro wins, rows on its line share the read
    any_pend := false;
    stuck := false;
    read_half[0] := false;
    read_half[1] := false;
    for i: gidx_t do
      issue[i] := false;
      undefine served[i];
      if g1_pend[i] then
        any_pend := true;
        win := i;
        for j: gidx_t do
          if j < win then
            if g1_pend[j] & same_macro(g1[j].pos, g1[i].pos) then
              win := j;
            endif;
          endif;
        end;
        served[i] := line_of(g1[win].pos);
        issue[i] := served[i] = line_of(g1[i].pos);
        if issue[i] then
          read_half[half_of(g1[i].pos)] := true;
          -- Lines of one word cannot merge
          cover "line merge" WORDS = 1 | win != i;
        else
          stuck := true;
          cover "replay" true;
        endif;
      endif;
    end;

    -- Fill bound: the lowest row held in G1, else the position after the last
    -- row that entered G1. A column write also waits for a read of its half.
    if any_pend then
      lowest := NPOS;
      for i: gidx_t do
        if g1_pend[i] then
          if g1[i].pos < lowest then lowest := g1[i].pos; endif;
        endif;
      end;
    else
      lowest := after_last;
    endif;
    bound := (lowest = NPOS) ? NLINES : lowest / (2 * LANES);
    cw_accept := false;
    if cw_valid then
      cw_accept := (markers = 0 | column_line(cw_column) < bound)
                   & !read_half[column_half(cw_column)];
      cover "column write waits for the fill bound" markers != 0 & column_line(cw_column) >= bound;
      cover "column write waits for a read" read_half[column_half(cw_column)];
    endif;

    -- Egress decisions from registers. While a tile waits to close, no row
    -- retires, so its null beat takes the first free entry ahead of the next
    -- tile's rows.
    can_retire := !(oq_n = 2 & oq[0].done & oq[1].done);
    cover "output queue full" !can_retire;
    if FAULT != 3 & close_pending then
      if close_count = 0 then can_retire := false; endif;
    endif;
    pop := false;
    head_tlast := false;
    if ready & oq_n > 0 then
      pop := oq[0].done;
      head_tlast := pop & oq[0].tlast;
    endif;

    -- A macro never holds a read and a write in one cycle
    if mw_valid then
      for i: gidx_t do
        if i < pipe[2].n then
          assert half_of(pipe[2].row[i].pos) != column_half(mw_column) "read and write on one macro";
        endif;
      end;
    endif;

    -- Reorder buffer write from G6
    for i: gidx_t do
      if i < pipe[6].n then
        r := pipe[6].row[i];
        assert owned[r.slot] "value written to a slot with no owner";
        assert !rob_written[r.slot] "slot written twice";
        cover "conflict-free row reaches the reorder buffer" !isundefined(r.age);
        if !isundefined(r.age) then
          assert r.age < LATENCY "first-try row above the latency limit";
          assert r.age + 1 = LATENCY "conflict-free row takes other than 7 cycles to the reorder buffer";
        endif;
        undefine r.age;
        rob[r.slot] := r;
        rob_written[r.slot] := true;
      endif;
    end;
    clear_stage(pipe[6]);

    -- Retire in order, bypass included, never across a beat
    retired := 0;
    scan := can_retire;
    while scan & retired < DEPTH do
      if rob_written[retire_ptr] then
        r := rob[retire_ptr];
        assert r.tile = out_tile "row of the next tile retires before the tile closes";
        rob_written[retire_ptr] := false;
        undefine rob[retire_ptr];
        owned[retire_ptr] := false;
        if oq_n > 0 & !oq[oq_n - 1].done then
          e := oq_n - 1;
        else
          assert oq_n < 2 "row retires with no beat free";
          e := oq_n;
          oq_n := oq_n + 1;
          oq[e].rows := 0;
          oq[e].done := false;
          oq[e].tlast := false;
        endif;
        assert r.widx = oq[e].rows "beat mixes rows of two words";
        oq[e].rows := oq[e].rows + 1;
        if oq[e].rows = ROWS then oq[e].done := true; endif;
        retired := retired + 1;
        retire_ptr := (retire_ptr + 1) % DEPTH;
        if r.wend then scan := false; endif;
      else
        scan := false;
      endif;
    end;

    -- Marker leave, G1 entry and G0 load, with reserved counted from registers
    marker_leave := g1_marker & !close_pending;
    g1_free := !stuck & (!g1_marker | marker_leave);
    if FAULT = 6 then
      enter := g0_valid & g1_free & (g0_marker | reserved - retired + g0.n <= DEPTH);
    else
      enter := g0_valid & g1_free & (g0_marker | reserved + g0.n <= DEPTH);
    endif;
    take := q_valid & (!g0_valid | enter);
    assert !(marker_leave & enter & !g0_marker) "next tile's rows reach G1 beside a leaving marker";
    cover "group waits for reorder slots" g0_valid & g1_free & !g0_marker & reserved + g0.n > DEPTH;
    cover "group waits in G0 behind a replay" g0_valid & stuck;
    cover "marker waits for the previous close" g1_marker & close_pending;

    -- Tile close. The count leaves out the rows that retire at this edge; the
    -- close completes the beat being filled with tlast, else queues a null beat.
    if marker_leave then
      assert g1_tile = out_tile "marker of a later tile leaves G1";
      assert reserved >= retired;
      close_pending := true;
      if FAULT = 2 then
        close_count := reserved;
      else
        close_count := reserved - retired;
      endif;
    elsif close_pending then
      assert close_count >= retired "rows of the next tile retire into a closing tile";
      close_count := close_count - retired;
    endif;
    if close_pending then
      if close_count = 0 then
        applied := false;
        if oq_n > 0 then
          if !oq[oq_n - 1].done then
            oq[oq_n - 1].done := true;
            oq[oq_n - 1].tlast := true;
            applied := true;
            cover "tlast on a partial beat" true;
          endif;
        endif;
        if !applied & oq_n < 2 then
          oq[oq_n].rows := 0;
          oq[oq_n].done := true;
          oq[oq_n].tlast := true;
          oq_n := oq_n + 1;
          applied := true;
          cover "null beat" true;
        endif;
        cover "close waits for a free beat" !applied;
        if applied then
          assert !tile_in_flight(out_tile) "tile closes before all its rows retired";
          out_tile := 1 - out_tile;
          close_pending := false;
          undefine close_count;
        endif;
      endif;
    endif;

    -- Egress port
    tlast_moved := head_tlast;
    if pop then
      if oq[0].tlast then
        assert oq[0].rows < ROWS "full beat carries tlast";
      else
        assert oq[0].rows = ROWS "partial beat without tlast";
      endif;
      if oq_n > 1 then oq[0] := oq[1]; endif;
      undefine oq[oq_n - 1];
      oq_n := oq_n - 1;
    endif;

    -- G2 to G6 shift, macro read captured at G3
    pipe[6] := pipe[5];
    advance(pipe[6]);
    pipe[5] := pipe[4];
    advance(pipe[5]);
    pipe[4] := pipe[3];
    advance(pipe[4]);
    pipe[3] := pipe[2];
    advance(pipe[3]);
    for i: gidx_t do
      if i < pipe[3].n then
        r := pipe[3].row[i];
        assert r.line = line_of(r.pos) "row served by a read of another line";
        assert mem[half_of(r.pos)][r.line] = r.tile "row reads a value written by another tile";
        undefine pipe[3].row[i].pos;
        undefine pipe[3].row[i].line;
      endif;
    end;

    -- Column write performed, then the next one loaded
    if mw_valid then
      mem[column_half(mw_column)][column_line(mw_column)] := mw_data;
      mw_valid := false;
      undefine mw_column;
      undefine mw_data;
    endif;
    if cw_accept then
      mw_valid := true;
      mw_column := cw_column;
      mw_data := 1 - ftile;
      cw_valid := false;
      undefine cw_column;
    endif;

    -- Issue into G2, losers stay as replays
    clear_stage(issued);
    for i: gidx_t do
      if g1_pend[i] then
        if issue[i] then
          r := g1[i];
          r.line := served[i];
          cover "first-try row from a group that waited in G0" !r.lost & isundefined(r.age);
          undefine r.lost;
          if !isundefined(r.age) then
            if r.age < LATENCY then r.age := r.age + 1; endif;
          endif;
          issued.row[issued.n] := r;
          issued.n := issued.n + 1;
          g1_pend[i] := false;
          undefine g1[i];
        else
          g1[i].lost := true;
          undefine g1[i].age;
        endif;
      endif;
    end;
    pipe[2] := issued;

    -- G1 update and slot reservation
    if marker_leave then
      g1_marker := false;
      undefine g1_tile;
      after_last := 0;
    endif;
    marker_done := marker_leave;
    entering := 0;
    if enter then
      if g0_marker then
        g1_marker := true;
        g1_tile := g0_tile;
      else
        for i: gidx_t do
          if i < g0.n then
            r := g0.row[i];
            assert r.pos >= after_last "rows enter G1 out of position order";
            if FAULT = 1 then
              slot := slot_seq % DEPTH;
              slot_seq := (slot_seq + 1) % 4;
            else
              slot := slot_next;
              slot_next := (slot_next + 1) % DEPTH;
            endif;
            assert !owned[slot] "slot has two owners";
            -- Six edges to retirement and one more for the free to count set the
            -- gather rate at ROB_DEPTH / 7 rows a cycle
            assert since_reserve[slot] >= 7 "slot reserved again within 6 edges";
            cover "slot reserved again 7 edges after its last reservation" since_reserve[slot] = 7;
            since_reserve[slot] := 0;
            cover "slot counter wraps inside a group" i = 1 & slot = 0;
            owned[slot] := true;
            r.slot := slot;
            if !isundefined(r.age) then
              if r.age < LATENCY then r.age := r.age + 1; endif;
            endif;
            g1[i] := r;
            g1_pend[i] := true;
            after_last := r.pos + 1;
          endif;
        end;
        entering := g0.n;
      endif;
    endif;
    assert reserved + entering >= retired;
    reserved := reserved + entering - retired;

    -- G0 update from the queue head
    if enter then
      g0_valid := false;
      g0_marker := false;
      undefine g0_tile;
      clear_stage(g0);
    elsif g0_valid then
      -- A group that waits in G0 is no longer conflict-free
      for i: gidx_t do
        if i < g0.n then
          if FAULT = 4 then
            if g0.row[i].age < LATENCY then g0.row[i].age := g0.row[i].age + 1; endif;
          else
            undefine g0.row[i].age;
          endif;
        endif;
      end;
    endif;
    if take then
      g0_valid := true;
      g0_marker := q_marker;
      if q_marker then
        g0_tile := q_tile;
      else
        g0 := q;
        for i: gidx_t do
          if i < g0.n then g0.row[i].age := 0; endif;
        end;
      endif;
      q_valid := false;
      q_marker := false;
      undefine q_tile;
      clear_stage(q);
    endif;

    -- Ingress marker count follows the registered done pulse
    if done_pulse then
      assert markers = 1 "marker done with no marker counted";
      markers := 0;
    endif;
    feed_front();
  end;
end;

startstate "reset"
begin
  front := F_ROWS;
  ftile := 0;
  fnext := 0;
  fsecond := false;
  markers := 0;
  columns := NCOLUMNS;
  cw_valid := false;
  undefine cw_column;

  q_valid := false;
  q_marker := false;
  undefine q_tile;
  clear_stage(q);

  g0_valid := false;
  g0_marker := false;
  undefine g0_tile;
  clear_stage(g0);

  g1_marker := false;
  undefine g1_tile;
  for i: gidx_t do g1_pend[i] := false; end;
  undefine g1;
  slot_next := 0;
  slot_seq := 0;
  reserved := 0;
  after_last := 0;
  marker_done := false;

  for s: stage_t do clear_stage(pipe[s]); end;

  for h: half_t do
    for l: line_t do mem[h][l] := 0; end;
  end;
  mw_valid := false;
  undefine mw_column;
  undefine mw_data;

  for s: slot_t do
    rob_written[s] := false;
    owned[s] := false;
    since_reserve[s] := 7;
  end;
  undefine rob;
  retire_ptr := 0;

  oq_n := 0;
  undefine oq;
  close_pending := false;
  undefine close_count;
  out_tile := 0;
  tlast_moved := false;
end;

invariant "reserved count matches the owned slots"
  reserved = owned_count();

liveness "a tile can always close" tlast_moved;
