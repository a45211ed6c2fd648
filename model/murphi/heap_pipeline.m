-- ----------------------------------------------------------------------
-- heap_pipeline.m           One heap's level pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes, timing rules and variant switch
-- ======================================================================
const
  LEVELS            : 3;
  SLOTS             : 7;
  KEYS              : 3;
  BANDS             : 2;

  POP_SPACING       : 2;
  FILL_TO_DRAIN_GAP : 2;
  DRAIN_TO_FILL_GAP : 1;

  -- Pop moves the last entry to the root and sinks it, as first planned
  POP_FROM_LAST     : false;

type
  level_t : 0..LEVELS-1;
  slot_t  : 1..SLOTS;
  count_t : 0..SLOTS;
  key_t   : 0..KEYS-1;
  band_t  : 0..BANDS-1;
  gap_t   : 0..3;

  -- An invalid entry compares above every key and carries no key
  entry_t : record
    valid : boolean;
    key   : key_t;
  end;

  op_kind_t : enum { insert, pop };

  op_t : record
    kind   : op_kind_t;
    band   : band_t;
    key    : key_t;
    target : slot_t;
    hole   : slot_t;
    carry  : entry_t;
    done   : boolean;
  end;

  -- Register-file read data, one sibling pair or one node a level
  read_t : record
    base  : slot_t;
    pair  : boolean;
    entry : array [0..1] of entry_t;
  end;

  bypass_t : record
    slot  : slot_t;
    entry : entry_t;
  end;

  phase_t : enum { fill, drain, finished };

var
  memory      : array [slot_t] of entry_t;
  stage       : array [level_t] of op_t;
  stage_busy  : array [level_t] of boolean;
  read_data   : array [level_t] of read_t;
  read_live   : array [level_t] of boolean;
  bypass      : array [level_t] of bypass_t;
  bypass_live : array [level_t] of boolean;

  phase       : phase_t;
  band        : band_t;
  filled      : count_t;
  popped      : count_t;
  since_pop   : gap_t;
  since_ins   : gap_t;

  -- Reference counts and order, for checking only
  inserted    : array [band_t] of array [key_t] of count_t;
  removed     : array [band_t] of array [key_t] of count_t;
  last_out    : array [band_t] of key_t;
  out_started : array [band_t] of boolean;

-- ======================================================================
-- Tree geometry
-- ======================================================================
function level_of(s : slot_t) : level_t;
begin
  if s >= 4 then
    return 2;
  elsif s >= 2 then
    return 1;
  endif;
  return 0;
end;

function ancestor(s : slot_t; l : level_t) : slot_t;
var a : slot_t;
begin
  a := s;
  while level_of(a) > l do
    a := a / 2;
  endwhile;
  return a;
end;

function below(a : entry_t; b : entry_t) : boolean;
begin
  if !a.valid then
    return false;
  endif;
  if !b.valid then
    return true;
  endif;
  return a.key < b.key;
end;

-- ======================================================================
-- Reads through the bypass
-- ======================================================================
-- The bypass register holds the entry written at the last edge, and its
-- registered slot match picks it over the macro's read data.
function read_slot(l : level_t; s : slot_t) : entry_t;
begin
  if bypass_live[l] & bypass[l].slot = s then
    return bypass[l].entry;
  endif;
  if !read_live[l] then
    error "level used without a read presented in the cycle before";
  endif;
  if s = read_data[l].base then
    return read_data[l].entry[0];
  endif;
  if read_data[l].pair & s = read_data[l].base + 1 then
    return read_data[l].entry[1];
  endif;
  error "level used with the read of another slot";
  return read_data[l].entry[0];
end;

-- ======================================================================
-- One clock cycle
-- ======================================================================
-- Each stage decides from the reads captured at the last edge, then all
-- writes, reads and stage moves take effect at the closing edge.
procedure clock(issue : boolean; kind : op_kind_t; key : key_t);
var
  next_stage  : array [level_t] of op_t;
  next_busy   : array [level_t] of boolean;
  write_live  : array [level_t] of boolean;
  write_slot  : array [level_t] of slot_t;
  write_entry : array [level_t] of entry_t;
  want_live   : array [level_t] of boolean;
  want_base   : array [level_t] of slot_t;
  want_pair   : array [level_t] of boolean;
  op          : op_t;
  node        : entry_t;
  left        : entry_t;
  right       : entry_t;
  root        : entry_t;
  smaller     : entry_t;
  smaller_at  : slot_t;
  last_slot   : slot_t;
begin
  for k : level_t do
    next_busy[k] := false;
    write_live[k] := false;
    want_live[k] := false;
    undefine next_stage[k];
    undefine write_slot[k];
    undefine write_entry[k];
    undefine want_base[k];
    undefine want_pair[k];
  endfor;

  -- Stages
  for k : level_t do
    if stage_busy[k] & !stage[k].done then
      op := stage[k];

      if op.kind = insert then
        node := read_slot(k, ancestor(op.target, k));
        write_live[k] := true;
        write_slot[k] := ancestor(op.target, k);
        if level_of(op.target) = k then
          if node.valid then
            error "insert reached an occupied target slot";
          endif;
          write_entry[k].valid := true;
          write_entry[k].key := op.key;
          op.done := true;
        else
          if !node.valid then
            error "insert path passes an empty node";
          endif;
          if op.key < node.key then
            write_entry[k].valid := true;
            write_entry[k].key := op.key;
            op.key := node.key;
          else
            write_entry[k] := node;
          endif;
          if k < LEVELS-1 then
            if want_live[k+1] then
              error "two reads of one level in a cycle";
            endif;
            want_live[k+1] := true;
            want_base[k+1] := ancestor(op.target, k+1);
            want_pair[k+1] := false;
          endif;
        endif;

      else
        if k = 0 then
          root := read_slot(0, 1);
          if !root.valid then
            error "pop found the root empty";
          endif;
          if out_started[op.band] & root.key < last_out[op.band] then
            error "pop output out of key order";
          endif;
          if removed[op.band][root.key] >= inserted[op.band][root.key] then
            error "pop output a key more often than it was inserted";
          endif;
          removed[op.band][root.key] := removed[op.band][root.key] + 1;
          last_out[op.band] := root.key;
          out_started[op.band] := true;
        endif;

        write_live[k] := true;
        write_slot[k] := op.hole;
        if k = LEVELS-1 then
          if POP_FROM_LAST then
            write_entry[k] := op.carry;
          else
            write_entry[k].valid := false;
            undefine write_entry[k].key;
          endif;
          op.done := true;
        else
          left := read_slot(k+1, 2 * op.hole);
          right := read_slot(k+1, 2 * op.hole + 1);
          if POP_FROM_LAST then
            -- The entry from the last slot sinks below its smaller child
            if below(right, left) then
              smaller := right;
              smaller_at := 2 * op.hole + 1;
            else
              smaller := left;
              smaller_at := 2 * op.hole;
            endif;
            if below(smaller, op.carry) then
              write_entry[k] := smaller;
              op.hole := smaller_at;
            else
              write_entry[k] := op.carry;
              op.done := true;
            endif;
          else
            if !left.valid & !right.valid then
              write_entry[k].valid := false;
              undefine write_entry[k].key;
              op.done := true;
            elsif below(right, left) then
              write_entry[k] := right;
              op.hole := 2 * op.hole + 1;
            else
              write_entry[k] := left;
              op.hole := 2 * op.hole;
            endif;
          endif;
          if !op.done & k + 2 <= LEVELS-1 then
            if want_live[k+2] then
              error "two reads of one level in a cycle";
            endif;
            want_live[k+2] := true;
            want_base[k+2] := 2 * op.hole;
            want_pair[k+2] := true;
          endif;
        endif;
      endif;

      if k < LEVELS-1 & !op.done then
        next_stage[k+1] := op;
        next_busy[k+1] := true;
      endif;
    endif;
  endfor;

  -- Issue
  if issue then
    undefine op;
    op.kind := kind;
    op.band := band;
    op.done := false;
    if kind = insert then
      op.key := key;
      op.target := filled + 1;
      filled := filled + 1;
      inserted[band][key] := inserted[band][key] + 1;
    else
      op.hole := 1;
      if POP_FROM_LAST then
        -- The first plan took the last slot at issue and freed it at once
        last_slot := filled - popped;
        if last_slot > 1 then
          op.carry := memory[last_slot];
          memory[last_slot].valid := false;
          undefine memory[last_slot].key;
        else
          op.carry.valid := false;
        endif;
      endif;
      popped := popped + 1;
    endif;
    if want_live[0] then
      error "two reads of level 0 in one cycle";
    endif;
    want_live[0] := true;
    want_base[0] := 1;
    want_pair[0] := false;
    if kind = pop then
      if want_live[1] then
        error "two reads of level 1 in one cycle";
      endif;
      want_live[1] := true;
      want_base[1] := 2;
      want_pair[1] := true;
    endif;
    if next_busy[0] then
      error "two operations in level 0";
    endif;
    next_stage[0] := op;
    next_busy[0] := true;
  endif;

  -- Closing edge: reads see the old contents, and a read of the slot
  -- being written returns undefined data, so only the bypass may serve it
  for k : level_t do
    read_live[k] := want_live[k];
    if want_live[k] then
      read_data[k].base := want_base[k];
      read_data[k].pair := want_pair[k];
      read_data[k].entry[0] := memory[want_base[k]];
      if write_live[k] & write_slot[k] = want_base[k] then
        undefine read_data[k].entry[0];
      endif;
      if want_pair[k] then
        read_data[k].entry[1] := memory[want_base[k] + 1];
        if write_live[k] & write_slot[k] = want_base[k] + 1 then
          undefine read_data[k].entry[1];
        endif;
      else
        undefine read_data[k].entry[1];
      endif;
    else
      undefine read_data[k];
    endif;

    bypass_live[k] := write_live[k];
    if write_live[k] then
      bypass[k].slot := write_slot[k];
      bypass[k].entry := write_entry[k];
      memory[write_slot[k]] := write_entry[k];
    else
      undefine bypass[k];
    endif;

    stage[k] := next_stage[k];
    stage_busy[k] := next_busy[k];
  endfor;

  -- Distance in cycles from the last issue of each kind, saturating
  if issue & kind = pop then
    since_pop := 1;
  elsif since_pop < 3 then
    since_pop := since_pop + 1;
  endif;
  if issue & kind = insert then
    since_ins := 1;
  elsif since_ins < 3 then
    since_ins := since_ins + 1;
  endif;
end;

-- ======================================================================
-- Band control
-- ======================================================================
-- The pop count closes the band, and the heap is free once its last pop
-- has entered
procedure close_band_if_drained();
begin
  if phase = drain & popped = filled then
    if band = BANDS-1 then
      phase := finished;
    else
      band := band + 1;
      phase := fill;
      filled := 0;
      popped := 0;
    endif;
  endif;
end;

function pipeline_empty() : boolean;
begin
  return forall k : level_t do !stage_busy[k] endforall;
end;

-- ======================================================================
-- Start
-- ======================================================================
startstate "heap cleared"
  for s : slot_t do
    memory[s].valid := false;
    undefine memory[s].key;
  endfor;
  for k : level_t do
    undefine stage[k];
    stage_busy[k] := false;
    undefine read_data[k];
    read_live[k] := false;
    undefine bypass[k];
    bypass_live[k] := false;
  endfor;
  phase := fill;
  band := 0;
  filled := 0;
  popped := 0;
  since_pop := 3;
  since_ins := 3;
  for b : band_t do
    for k : key_t do
      inserted[b][k] := 0;
      removed[b][k] := 0;
    endfor;
  endfor;
  for b : band_t do
    undefine last_out[b];
    out_started[b] := false;
  endfor;
endstartstate;

-- ======================================================================
-- Cycles
-- ======================================================================
ruleset key : key_t do
  rule "insert"
    phase = fill & filled < SLOTS
    & (band = 0 | since_pop >= DRAIN_TO_FILL_GAP)
  ==>
  begin
    clock(true, insert, key);
  endrule;
endruleset;

rule "pop"
  (phase = fill & filled > 0 & since_ins >= FILL_TO_DRAIN_GAP)
  | (phase = drain & popped < filled & since_pop >= POP_SPACING)
==>
begin
  phase := drain;
  clock(true, pop, 0);
  close_band_if_drained();
endrule;

rule "idle cycle"
  phase != finished | !pipeline_empty()
==>
begin
  clock(false, pop, 0);
endrule;

rule "both bands drained"
  phase = finished & pipeline_empty()
==>
begin
end;

invariant "a drained heap holds no valid entry"
  (phase = finished & pipeline_empty())
    -> forall s : slot_t do !memory[s].valid endforall;

invariant "every inserted key leaves exactly once"
  (phase = finished & pipeline_empty())
    -> forall b : band_t do
         forall k : key_t do
           removed[b][k] = inserted[b][k]
         endforall
       endforall;
