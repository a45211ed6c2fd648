-- ----------------------------------------------------------------------
-- band_protocol.m           Band markers, crossbar hold, sorter bands
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and variant switch
-- ======================================================================
const
  SOURCES     : 2;
  DESTS       : 1;
  HEAPS       : 2;
  BANDS       : 3;
  LONG_PIECES : 3;
  QUEUE_DEPTH : 2;
  LINK_DEPTH  : 2;
  MAX_PIECES  : 4;

  -- A parity-only band number with a marker count per parity, as first planned
  PARITY_ONLY : false;

type
  source_t  : 0..SOURCES-1;
  dest_t    : 0..DESTS-1;
  band_t    : 0..BANDS-1;
  field_t   : 0..3;
  heap_t    : 0..HEAPS-1;
  queue_n_t : 0..QUEUE_DEPTH;
  link_n_t  : 0..LINK_DEPTH;
  pieces_t  : 0..MAX_PIECES;

  -- The true band travels as a checking field that no design rule reads
  item_t : record
    marker : boolean;
    field  : field_t;
    dest   : dest_t;
    source : source_t;
    band   : band_t;
  end;

  heap_state_t : enum { filling, draining };

  heap_rec_t : record
    state    : heap_state_t;
    band     : 0..BANDS+HEAPS-1;
    entries  : pieces_t;
    received : array [source_t] of pieces_t;
  end;

  sorter_t : record
    link       : array [0..LINK_DEPTH-1] of item_t;
    link_count : link_n_t;
    open_band  : field_t;
    seen_open  : field_t;
    flag       : array [source_t] of array [field_t] of boolean;
    markers    : array [field_t] of 0..SOURCES*BANDS;
    heap       : array [heap_t] of heap_rec_t;
    drain_band : 0..BANDS;
    out_band   : 0..BANDS;
  end;

  cutter_t : record
    band   : 0..BANDS;
    piece  : pieces_t;
    marker : 0..DESTS;
  end;

  queue_t : record
    slot  : array [0..QUEUE_DEPTH-1] of item_t;
    count : queue_n_t;
  end;

var
  cutter : array [source_t] of cutter_t;
  queue  : array [source_t] of queue_t;
  sorter : array [dest_t] of sorter_t;

-- ======================================================================
-- Workload
-- ======================================================================
-- Band 0 is long on source 0, bands 1 and 2 are empty everywhere
function band_pieces(s : source_t; b : band_t) : pieces_t;
begin
  if b = 0 then
    if s = 0 then
      return LONG_PIECES;
    else
      return 1;
    endif;
  endif;
  return 0;
end;

function piece_dest(s : source_t; index : pieces_t) : dest_t;
begin
  return (index + s) % DESTS;
end;

function pieces_for(s : source_t; d : dest_t; b : band_t) : pieces_t;
var n : pieces_t;
begin
  n := 0;
  for i : 0..MAX_PIECES-1 do
    if i < band_pieces(s, b) & piece_dest(s, i) = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function band_field(b : band_t) : field_t;
begin
  if PARITY_ONLY then
    return b % 2;
  endif;
  return b % 4;
end;

function field_mod() : field_t;
begin
  if PARITY_ONLY then
    return 2 - 1;
  endif;
  return 4 - 1;
end;

-- ======================================================================
-- Queues
-- ======================================================================
procedure push_queue(s : source_t; item : item_t);
begin
  assert queue[s].count < QUEUE_DEPTH "source queue overrun";
  queue[s].slot[queue[s].count] := item;
  queue[s].count := queue[s].count + 1;
end;

procedure pop_queue(s : source_t);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queue[s].count then
      queue[s].slot[i] := queue[s].slot[i + 1];
    endif;
  endfor;
  queue[s].count := queue[s].count - 1;
  undefine queue[s].slot[queue[s].count];
end;

procedure pop_link(d : dest_t);
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < sorter[d].link_count then
      sorter[d].link[i] := sorter[d].link[i + 1];
    endif;
  endfor;
  sorter[d].link_count := sorter[d].link_count - 1;
  undefine sorter[d].link[sorter[d].link_count];
end;

-- Items of band open_band and open_band - 1 pass, later ones wait. The
-- crossbar sees xin_open_band through registers, so it uses its own copy.
function passes(d : dest_t; field : field_t) : boolean;
var distance : field_t;
begin
  distance := (field + field_mod() + 1 - sorter[d].seen_open) % (field_mod() + 1);
  return distance = 0 | distance = field_mod();
end;

function band_complete(d : dest_t; field : field_t) : boolean;
begin
  if PARITY_ONLY then
    return sorter[d].markers[field] >= SOURCES;
  endif;
  return forall s : source_t do sorter[d].flag[s][field] endforall;
end;

-- ======================================================================
-- Start
-- ======================================================================
startstate "reset"
  for s : source_t do
    cutter[s].band := 0;
    cutter[s].piece := 0;
    cutter[s].marker := 0;
    queue[s].count := 0;
    for i : 0..QUEUE_DEPTH-1 do
      undefine queue[s].slot[i];
    endfor;
  endfor;
  for d : dest_t do
    sorter[d].link_count := 0;
    for i : 0..LINK_DEPTH-1 do
      undefine sorter[d].link[i];
    endfor;
    sorter[d].open_band := HEAPS - 1;
    sorter[d].seen_open := HEAPS - 1;
    for s : source_t do
      for f : field_t do
        sorter[d].flag[s][f] := false;
      endfor;
    endfor;
    for f : field_t do
      sorter[d].markers[f] := 0;
    endfor;
    for h : heap_t do
      sorter[d].heap[h].state := filling;
      sorter[d].heap[h].band := h;
      sorter[d].heap[h].entries := 0;
      for s : source_t do
        sorter[d].heap[h].received[s] := 0;
      endfor;
    endfor;
    sorter[d].drain_band := 0;
    sorter[d].out_band := 0;
  endfor;
endstartstate;

-- ======================================================================
-- Cutters
-- ======================================================================
ruleset s : source_t do

  rule "cutter sends a piece"
    cutter[s].band < BANDS
    & cutter[s].piece < band_pieces(s, cutter[s].band)
    & queue[s].count < QUEUE_DEPTH
  ==>
  var item : item_t;
  begin
    item.marker := false;
    item.band := cutter[s].band;
    item.field := band_field(cutter[s].band);
    item.dest := piece_dest(s, cutter[s].piece);
    item.source := s;
    push_queue(s, item);
    cutter[s].piece := cutter[s].piece + 1;
  endrule;

  rule "cutter sends a band-end marker"
    cutter[s].band < BANDS
    & cutter[s].piece = band_pieces(s, cutter[s].band)
    & queue[s].count < QUEUE_DEPTH
  ==>
  var item : item_t;
  begin
    item.marker := true;
    item.band := cutter[s].band;
    item.field := band_field(cutter[s].band);
    item.dest := cutter[s].marker;
    item.source := s;
    push_queue(s, item);
    if cutter[s].marker = DESTS - 1 then
      cutter[s].band := cutter[s].band + 1;
      cutter[s].piece := 0;
      cutter[s].marker := 0;
    else
      cutter[s].marker := cutter[s].marker + 1;
    endif;
  endrule;

endruleset;

-- ======================================================================
-- Crossbar
-- ======================================================================
-- Any grant order is explored, which covers the round-robin arbiter
ruleset s : source_t; d : dest_t do

  rule "crossbar passes the head item"
    queue[s].count > 0
    & queue[s].slot[0].dest = d
    & passes(d, queue[s].slot[0].field)
    & sorter[d].link_count < LINK_DEPTH
  ==>
  begin
    sorter[d].link[sorter[d].link_count] := queue[s].slot[0];
    sorter[d].link_count := sorter[d].link_count + 1;
    pop_queue(s);
  endrule;

endruleset;

-- ======================================================================
-- Sorters
-- ======================================================================
ruleset d : dest_t do

  rule "open band reaches the crossbar"
    sorter[d].seen_open != sorter[d].open_band
  ==>
  begin
    sorter[d].seen_open := sorter[d].open_band;
  endrule;

  rule "sorter takes an item"
    sorter[d].link_count > 0
  ==>
  var item : item_t;
  var h : heap_t;
  begin
    item := sorter[d].link[0];
    pop_link(d);
    h := item.field % HEAPS;
    if item.marker then
      if PARITY_ONLY then
        sorter[d].markers[item.field] := sorter[d].markers[item.field] + 1;
      else
        if sorter[d].flag[item.source][item.field] then
          error "marker for a band that this source has already closed";
        endif;
        sorter[d].flag[item.source][item.field] := true;
      endif;
      if item.band < sorter[d].drain_band then
        error "marker of a band that has already drained";
      endif;
    else
      if sorter[d].heap[h].state != filling then
        error "piece for a heap that is draining";
      endif;
      if sorter[d].heap[h].band != item.band then
        error "piece inserted into the heap of another band";
      endif;
      sorter[d].heap[h].entries := sorter[d].heap[h].entries + 1;
      sorter[d].heap[h].received[item.source] := sorter[d].heap[h].received[item.source] + 1;
    endif;
  endrule;

  rule "sorter starts draining a complete band"
    sorter[d].drain_band < BANDS
    & sorter[d].heap[sorter[d].drain_band % HEAPS].state = filling
    & band_complete(d, band_field(sorter[d].drain_band))
  ==>
  var h : heap_t;
  var f : field_t;
  begin
    h := sorter[d].drain_band % HEAPS;
    f := band_field(sorter[d].drain_band);
    for s : source_t do
      if sorter[d].heap[h].received[s] != pieces_for(s, d, sorter[d].drain_band) then
        error "band drains before all of its pieces have arrived";
      endif;
    endfor;
    if PARITY_ONLY then
      sorter[d].markers[f] := sorter[d].markers[f] - SOURCES;
    else
      for s : source_t do
        sorter[d].flag[s][f] := false;
      endfor;
    endif;
    sorter[d].heap[h].state := draining;
  endrule;

  rule "sorter pops a record"
    sorter[d].drain_band < BANDS
    & sorter[d].heap[sorter[d].drain_band % HEAPS].state = draining
  ==>
  var h : heap_t;
  begin
    h := sorter[d].drain_band % HEAPS;
    if sorter[d].heap[h].band != sorter[d].out_band then
      error "bands leave out of order";
    endif;
    if sorter[d].heap[h].entries > 0 then
      sorter[d].heap[h].entries := sorter[d].heap[h].entries - 1;
    endif;

    -- Last pop entered, so the heap takes its next band and the open band moves
    if sorter[d].heap[h].entries = 0 then
      sorter[d].heap[h].state := filling;
      sorter[d].heap[h].band := sorter[d].heap[h].band + HEAPS;
      for s : source_t do
        sorter[d].heap[h].received[s] := 0;
      endfor;
      sorter[d].open_band := (sorter[d].open_band + 1) % (field_mod() + 1);
      sorter[d].drain_band := sorter[d].drain_band + 1;
      sorter[d].out_band := sorter[d].out_band + 1;
    endif;
  endrule;

endruleset;

-- ======================================================================
-- End of the stream
-- ======================================================================
function finished() : boolean;
begin
  return (forall s : source_t do cutter[s].band = BANDS & queue[s].count = 0 endforall)
       & (forall d : dest_t do sorter[d].drain_band = BANDS & sorter[d].link_count = 0 endforall);
end;

-- Keeps the final state from reading as a deadlock
rule "stream finished"
  finished()
==>
begin
endrule;

invariant "items in flight belong to bands that have not drained"
  forall d : dest_t do
    forall i : 0..LINK_DEPTH-1 do
      i < sorter[d].link_count -> sorter[d].link[i].band >= sorter[d].drain_band
    endforall
  endforall;

liveness "every band drains"
  finished();
