-- ============================================================================
-- hmb_window.m: merge window, bank access and drain
-- ============================================================================

-- One rule is one rising edge of the partition clock. A cell word is reduced
-- to three counters: cnt saturates like the moments, last is the arrival
-- index (within its cell) of the newest return in cnt, and seen counts every
-- return, as the minimum and maximum do.

const
  BANKS          : 2;
  CELLS          : 6;
  WINDOW_DEPTH   : 3;
  BATCH          : 4;
  SATURATION     : 3;
  FRAME_RETURNS  : 7;
  DRAIN_START    : 4;

type
  cell_t    : 0 .. CELLS - 1;
  bank_t    : 0 .. BANKS - 1;
  fill_t    : 0 .. WINDOW_DEPTH;
  size_t    : 0 .. BATCH;
  count_t   : 0 .. SATURATION;
  index_t   : 0 .. FRAME_RETURNS;
  wait_t    : 0 .. DRAIN_START;
  next_t    : 0 .. CELLS;

  head_t    : enum { NOTHING, RET, TOKEN };
  mode_t    : enum { RUN, WAIT_DRAIN, DRAIN };

  -- WAITING: no read yet. ADDRESS: read in the address register (edge e).
  -- SAMPLED: read sampled (e + 1). CAPTURED: read data captured (e + 2).
  -- LOADED: write data and write address loaded (e + 3).
  phase_t   : enum { WAITING, ADDRESS, SAMPLED, CAPTURED, LOADED };

  word_t : record
    cnt  : count_t;
    last : index_t;
    seen : index_t;
  end;

  -- urgent: a return was held behind this entry (rule 2) in the last cycle
  entry_t : record
    cell   : cell_t;
    first  : index_t;
    size   : size_t;
    phase  : phase_t;
    urgent : boolean;
    data   : word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  memory        : array [cell_t] of word_t;
  window        : array [0 .. WINDOW_DEPTH - 1] of entry_t;
  fill          : fill_t;

  head          : head_t;
  head_cell     : cell_t;
  arrived       : index_t;
  received      : array [cell_t] of index_t;

  mode          : mode_t;
  token_seen    : boolean;
  drain_wait    : wait_t;
  next_cell     : next_t;
  drain_address : next_t;
  drain_sampled : next_t;
  drain_data    : word_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(cell : cell_t) : bank_t;
begin
  return cell % BANKS;
end;

function mergeable(phase : phase_t) : boolean;
begin
  return phase = WAITING | phase = ADDRESS | phase = SAMPLED;
end;

-- write-stage rule
function merge(word : word_t; first : index_t; size : size_t) : word_t;
var
  result : word_t;
  taken  : size_t;
begin
  taken := SATURATION - word.cnt;
  if size < taken then
    taken := size;
  end;
  result.cnt := word.cnt + taken;
  if taken > 0 then
    result.last := first + taken - 1;
  else
    result.last := word.last;
  end;
  result.seen := word.seen + size;
  return result;
end;

procedure clear_word(var word : word_t);
begin
  word.cnt  := 0;
  word.last := 0;
  word.seen := 0;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "after the bank sweep"
  for c : cell_t do
    clear_word(memory[c]);
    received[c] := 0;
  end;
  for i : 0 .. WINDOW_DEPTH - 1 do
    undefine window[i];
  end;
  fill          := 0;
  head          := NOTHING;
  undefine head_cell;
  arrived       := 0;
  mode          := RUN;
  token_seen    := false;
  undefine drain_wait;
  next_cell     := 0;
  drain_address := CELLS;
  drain_sampled := CELLS;
  undefine drain_data;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- choice: a return to that cell, CELLS for no transfer, CELLS + 1 for the
-- token. credit: the drain holds a drain credit in this cycle. The guard only
-- drops choices that cannot change the next state.
ruleset choice : 0 .. CELLS + 1; credit : boolean do
rule "clock edge"
  (credit -> mode = DRAIN)
  & (choice = CELLS
     | (!token_seen & mode = RUN & (choice = CELLS + 1 | arrived < FRAME_RETURNS)))
==>
  var
    old      : array [0 .. WINDOW_DEPTH - 1] of entry_t;
    old_fill : fill_t;
    retire   : array [0 .. WINDOW_DEPTH - 1] of boolean;
    used     : array [bank_t] of boolean;
    blocked  : boolean;
    found    : boolean;
    target   : fill_t;
    accepted : boolean;
    captured : next_t;
    word     : word_t;
    cell     : cell_t;
    bank     : bank_t;
    pack     : fill_t;
  begin
    old := window;
    old_fill := fill;
    for i : 0 .. WINDOW_DEPTH - 1 do
      retire[i] := false;
    end;
    for b : bank_t do
      used[b] := false;
    end;

    -- SRAM read samples, before any write of this edge
    for i : 0 .. WINDOW_DEPTH - 1 do
      if i < old_fill then
        if old[i].phase = ADDRESS then
          window[i].data := memory[old[i].cell];
          window[i].phase := SAMPLED;
        elsif old[i].phase = SAMPLED then
          window[i].phase := CAPTURED;
        end;
      end;
    end;
    captured := drain_sampled;
    word := drain_data;
    if drain_address < CELLS then
      drain_data := memory[drain_address];
    else
      undefine drain_data;
    end;

    -- window writes sampled
    for i : 0 .. WINDOW_DEPTH - 1 do
      if i < old_fill then
        if old[i].phase = LOADED then
          memory[old[i].cell] := old[i].data;
          retire[i] := true;
        end;
      end;
    end;

    -- write data load, ahead of any read in its bank
    for i : 0 .. WINDOW_DEPTH - 1 do
      if i < old_fill then
        if old[i].phase = CAPTURED then
          for j : 0 .. WINDOW_DEPTH - 1 do
            if j < i & old[j].cell = old[i].cell & !retire[j] then
              error "same-cell entries write out of allocation order";
            end;
          end;
          bank := bank_of(old[i].cell);
          if used[bank] then
            error "two accesses in one bank";
          end;
          used[bank] := true;
          window[i].data := merge(old[i].data, old[i].first, old[i].size);
          window[i].phase := LOADED;
        end;
      end;
    end;

    -- window reads per bank, the urgent entry first, then oldest first
    if !token_seen then
      for b : bank_t do
        if !used[b] then
          found := false;
          for pass : 0 .. 1 do
            for i : 0 .. WINDOW_DEPTH - 1 do
              if !found & i < old_fill then
                if old[i].phase = WAITING & bank_of(old[i].cell) = b
                   & (pass = 1 | old[i].urgent) then
                  blocked := false;
                  for j : 0 .. WINDOW_DEPTH - 1 do
                    if j < i & old[j].cell = old[i].cell & old[j].phase != LOADED then
                      blocked := true;
                    end;
                  end;
                  if !blocked then
                    window[i].phase := ADDRESS;
                    used[b] := true;
                    found := true;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- drain capture, fold and clear sample
    if captured < CELLS then
      for i : 0 .. WINDOW_DEPTH - 1 do
        if i < old_fill then
          if old[i].cell = captured then
            if old[i].phase != WAITING then
              error "drain read passed an entry in flight";
            end;
            word := merge(word, old[i].first, old[i].size);
            retire[i] := true;
          end;
        end;
      end;
      assert word.seen = received[captured] "drained word misses a return";
      assert word.cnt = (received[captured] < SATURATION ? received[captured] : SATURATION)
        "drained count is not the capped return count";
      assert word.last = word.cnt "drained moments are not the first returns";
      clear_word(memory[captured]);
      received[captured] := 0;
    end;

    -- drain clear load, one cycle after its read
    drain_sampled := drain_address;
    if drain_address < CELLS then
      bank := bank_of(drain_address);
      if used[bank] then
        error "two accesses in one bank";
      end;
      used[bank] := true;
    end;

    -- drain read load
    drain_address := CELLS;
    if mode = DRAIN & credit & next_cell < CELLS then
      bank := bank_of(next_cell);
      if used[bank] then
        error "two accesses in one bank";
      end;
      used[bank] := true;
      drain_address := next_cell;
      next_cell := next_cell + 1;
    end;

    -- window stage, with the urgent mark registered from the old state
    for i : 0 .. WINDOW_DEPTH - 1 do
      if i < old_fill then
        window[i].urgent := head = RET & old[i].cell = head_cell
                            & old[i].phase = WAITING & old[i].size = BATCH;
      end;
    end;
    accepted := false;
    if head = RET then
      found := false;
      for i : 0 .. WINDOW_DEPTH - 1 do
        if !found & i < old_fill then
          if old[i].cell = head_cell & mergeable(old[i].phase) & old[i].size < BATCH then
            found := true;
            target := i;
          end;
        end;
      end;
      if found then
        window[target].size := window[target].size + 1;
        accepted := true;
      else
        blocked := false;
        for i : 0 .. WINDOW_DEPTH - 1 do
          if i < old_fill then
            if old[i].cell = head_cell & old[i].phase = WAITING then
              blocked := true;
            end;
          end;
        end;
        if !blocked & old_fill < WINDOW_DEPTH then
          window[old_fill].cell  := head_cell;
          window[old_fill].first := received[head_cell] + 1;
          window[old_fill].size  := 1;
          window[old_fill].phase := WAITING;
          window[old_fill].urgent := false;
          undefine window[old_fill].data;
          fill := fill + 1;
          accepted := true;
        end;
      end;
      if accepted then
        received[head_cell] := received[head_cell] + 1;
      end;
    elsif head = TOKEN then
      token_seen := true;
      mode := WAIT_DRAIN;
      drain_wait := DRAIN_START - 1;
      accepted := true;
    end;

    -- drain start
    if mode = WAIT_DRAIN & head != TOKEN then
      if drain_wait = 1 then
        mode := DRAIN;
        undefine drain_wait;
      else
        drain_wait := drain_wait - 1;
      end;
    end;

    -- retire and compact, keeping allocation order
    pack := 0;
    for i : 0 .. WINDOW_DEPTH - 1 do
      if i < fill then
        if !retire[i] then
          if pack != i then
            window[pack] := window[i];
          end;
          pack := pack + 1;
        end;
      end;
    end;
    for i : 0 .. WINDOW_DEPTH - 1 do
      if i >= pack then
        undefine window[i];
      end;
    end;
    fill := pack;

    -- end of frame
    if mode = DRAIN & captured = CELLS - 1 then
      assert fill = 0 "window not empty after the drain";
      mode := RUN;
      token_seen := false;
      next_cell := 0;
      arrived := 0;
    end;

    -- next transfer at the FIFO head
    if head = NOTHING | accepted then
      head := NOTHING;
      undefine head_cell;
      if !token_seen & mode = RUN then
        if choice < CELLS & arrived < FRAME_RETURNS then
          head := RET;
          head_cell := choice;
          arrived := arrived + 1;
        elsif choice = CELLS + 1 then
          head := TOKEN;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most one unread entry per cell"
  forall i : 0 .. WINDOW_DEPTH - 1 do
    forall j : 0 .. WINDOW_DEPTH - 1 do
      (i < j & j < fill) -> !(window[i].cell = window[j].cell
                              & window[i].phase = WAITING
                              & window[j].phase = WAITING)
    end
  end;

invariant "at most one entry per cell open for merging"
  forall i : 0 .. WINDOW_DEPTH - 1 do
    forall j : 0 .. WINDOW_DEPTH - 1 do
      (i < j & j < fill) -> !(window[i].cell = window[j].cell
                              & mergeable(window[i].phase) & window[i].size < BATCH
                              & mergeable(window[j].phase) & window[j].size < BATCH)
    end
  end;

invariant "at most one urgent entry"
  forall i : 0 .. WINDOW_DEPTH - 1 do
    forall j : 0 .. WINDOW_DEPTH - 1 do
      (i < j & j < fill) -> !(window[i].urgent & window[j].urgent)
    end
  end;

invariant "no return after the token"
  token_seen -> head != RET;
