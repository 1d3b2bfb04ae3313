-- Blend pipeline ordering

const
  -- Tile slice: word w lies in bank w
  WORDS : 2;
  BANKS : 2;
  ITEMS : 3;

  -- Write history depth and stall bound
  HISTORY : 5;
  STALL_LIMIT : 6;

  -- Seeded faults: 0 none, 1 no write-history merge, 2 hazard check
  -- skips B3, 3 held group compared with itself, 4 no bank-conflict
  -- stall, 5 history four cycles deep, 6 command does not wait for W.
  FAULT : 0;

  -- Check depth: 2 all checks, 1 memory-side checks only (order, single
  -- port, commands, stall bound), 0 end state and liveness only. The
  -- lower depths let a fault run show that the later checks catch it too.
  CHECKS : 2;

type
  WordId : 0 .. WORDS - 1;
  BankId : 0 .. BANKS - 1;
  Pixel : 0 .. 1;
  Mask : 1 .. 3;
  SlotId : 0 .. 1;
  Version : 0 .. ITEMS;
  Kind : enum { NONE, BLEND, CLEAR_TILE, FLUSH_TILE };
  StageId : 0 .. 7;
  Age : 0 .. HISTORY - 1;

  Slot : record
    used : boolean;
    word : WordId;
    mask : Mask;
    expect : array [Pixel] of Version;
    data : array [Pixel] of Version;
  end;

  Stage : record
    full : boolean;
    kind : Kind;
    slot : array [SlotId] of Slot;
  end;

  Entry : record
    used : boolean;
    word : WordId;
    value : array [Pixel] of Version;
  end;

var
  pipe : array [StageId] of Stage;
  stall : boolean;
  stalled_cycles : 0 .. STALL_LIMIT + 1;
  memory : array [WordId] of array [Pixel] of Version;
  accepted : array [WordId] of array [Pixel] of Version;
  history : array [Age] of array [SlotId] of Entry;
  remaining : 0 .. ITEMS;

-- Stage positions
const
  X1 : 0;
  X2 : 1;
  I : 2;
  R : 3;
  B1 : 4;
  B2 : 5;
  B3 : 6;
  W : 7;

function bank_of(word : WordId) : BankId;
begin
  return word % BANKS;
end;

function owns(mask : Mask; pixel : Pixel) : boolean;
begin
  return mask = 3 | (mask = 1 & pixel = 0) | (mask = 2 & pixel = 1);
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.full := false;
end;

procedure clear_entry(var entry : Entry);
begin
  undefine entry;
  entry.used := false;
end;

-- Same pixel in two groups
function pixel_overlap(a : Stage; b : Stage) : boolean;
begin
  if !a.full | !b.full | a.kind != BLEND | b.kind != BLEND then
    return false;
  end;
  for s : SlotId do
    for t : SlotId do
      if a.slot[s].used & b.slot[t].used then
        if a.slot[s].word = b.slot[t].word then
          for p : Pixel do
            if owns(a.slot[s].mask, p) & owns(b.slot[t].mask, p) then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Same bank in two groups
function bank_overlap(a : Stage; b : Stage) : boolean;
begin
  if !a.full | !b.full | a.kind != BLEND | b.kind != BLEND then
    return false;
  end;
  for s : SlotId do
    for t : SlotId do
      if a.slot[s].used & b.slot[t].used then
        if bank_of(a.slot[s].word) = bank_of(b.slot[t].word) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function stages_empty(first : StageId; last : StageId) : boolean;
begin
  for k : StageId do
    if k >= first & k <= last & pipe[k].full then
      return false;
    end;
  end;
  return true;
end;

function command_may_run() : boolean;
begin
  if !pipe[X1].full | pipe[X1].kind = BLEND then
    return false;
  end;
  if FAULT = 6 then
    return stages_empty(X2, B3);
  end;
  return stages_empty(X2, W);
end;

-- X1 takes a new item at the next edge
function x1_takes() : boolean;
begin
  if stall & pipe[X2].full then
    return false;
  end;
  return !pipe[X1].full | pipe[X1].kind = BLEND | command_may_run();
end;

-- Newest matching history entry, or the read data
function merge_value(word : WordId; pixel : Pixel; read : Version) : Version;
var depth : 0 .. HISTORY;
begin
  depth := HISTORY;
  if FAULT = 5 then
    depth := HISTORY - 1;
  end;
  if FAULT != 1 then
    for a : Age do
      if a < depth then
        for s : SlotId do
          if history[a][s].used & history[a][s].word = word then
            return history[a][s].value[pixel];
          end;
        end;
      end;
    end;
  end;
  return read;
end;

startstate "reset"
begin
  for k : StageId do
    clear_stage(pipe[k]);
  end;
  for a : Age do
    for s : SlotId do
      clear_entry(history[a][s]);
    end;
  end;
  for w : WordId do
    for p : Pixel do
      memory[w][p] := 0;
      accepted[w][p] := 0;
    end;
  end;
  stall := false;
  stalled_cycles := 0;
  remaining := ITEMS;
end;

-- One core_clk cycle. The source offers one item (or none) to X1.
ruleset kind : Kind; word0 : WordId; mask0 : Mask; word1 : 0 .. WORDS; mask1 : Mask do
rule "cycle"
  (kind = NONE | (remaining > 0 & x1_takes()))
  & (kind = BLEND | (word0 = 0 & mask0 = 1 & word1 = WORDS & mask1 = 1))
  & (word1 = WORDS | (word1 > word0 & bank_of(word1) != bank_of(word0)))
  & (word1 != WORDS | mask1 = 1)
==>
var
  next : array [StageId] of Stage;
  issue : boolean;
  run_command : boolean;
  take : boolean;
  written : array [SlotId] of Entry;
  value : array [Pixel] of Version;
  offer : Stage;
  hazard : boolean;
begin
  issue := pipe[X2].full & !stall;

  -- Check single-port use
  if issue & bank_overlap(pipe[X2], pipe[W]) then
    error "bank read and written in one cycle";
  end;

  -- Run a command at X1 once X2 to W are empty
  run_command := command_may_run();
  if run_command then
    for w : WordId do
      for p : Pixel do
        if pipe[X1].kind = FLUSH_TILE then
          if CHECKS >= 1 then
            assert memory[w][p] = accepted[w][p] "flush misses an earlier blend";
          end;
        else
          if CHECKS >= 1 then
            assert memory[w][p] + 1 = accepted[w][p] "clear misses an earlier blend";
          end;
        end;
      end;
    end;
  end;

  -- Capture the read of the issuing group
  if issue then
    for s : SlotId do
      if pipe[X2].slot[s].used then
        for p : Pixel do
          pipe[X2].slot[s].data[p] := memory[pipe[X2].slot[s].word][p];
        end;
      end;
    end;
  end;

  -- Check the read data that R takes
  if pipe[I].full & CHECKS >= 2 then
    for s : SlotId do
      if pipe[I].slot[s].used then
        for p : Pixel do
          if owns(pipe[I].slot[s].mask, p) then
            assert pipe[I].slot[s].data[p] + 1 = pipe[I].slot[s].expect[p] "group reads a stale version of its own pixel";
          end;
        end;
      end;
    end;
  end;

  -- Assemble and write the W words
  for s : SlotId do
    clear_entry(written[s]);
  end;
  if pipe[W].full then
    for s : SlotId do
      if pipe[W].slot[s].used then
        alias e : pipe[W].slot[s] do
          for p : Pixel do
            if owns(e.mask, p) then
              value[p] := e.data[p] + 1;
              if CHECKS >= 1 then
                assert memory[e.word][p] + 1 = value[p] "writes of one pixel out of acceptance order";
                assert value[p] = e.expect[p] "write misses an operation of its pixel";
              end;
            else
              value[p] := merge_value(e.word, p, e.data[p]);
              if CHECKS >= 2 then
                assert value[p] = memory[e.word][p] "merged other pixel is not the newest";
              end;
            end;
          end;
          written[s].used := true;
          written[s].word := e.word;
          written[s].value := value;
          memory[e.word] := value;
        end;
      end;
    end;
  end;

  -- Shift the write history
  for a : Age do
    if a < HISTORY - 1 then
      history[HISTORY - 1 - a] := history[HISTORY - 2 - a];
    end;
  end;
  history[0] := written;

  -- Build the offered item
  clear_stage(offer);
  if kind != NONE then
    offer.full := true;
    offer.kind := kind;
    if kind = BLEND then
      offer.slot[0].used := true;
      offer.slot[0].word := word0;
      offer.slot[0].mask := mask0;
      offer.slot[1].used := word1 != WORDS;
      if word1 != WORDS then
        offer.slot[1].word := word1;
        offer.slot[1].mask := mask1;
      end;
    end;
  end;

  -- Advance the stages
  for k : StageId do
    clear_stage(next[k]);
  end;
  for k : StageId do
    if k >= R then
      next[k] := pipe[k - 1];
    end;
  end;
  take := x1_takes();
  if stall & pipe[X2].full then
    next[X2] := pipe[X2];
    next[X1] := pipe[X1];
  else
    next[I] := pipe[X2];
    if pipe[X1].full & pipe[X1].kind = BLEND then
      next[X2] := pipe[X1];
    elsif !take then
      next[X1] := pipe[X1];
    end;
  end;

  -- Accept the offered item into X1
  if take then
    next[X1] := offer;
    if kind != NONE then
      remaining := remaining - 1;
      if kind = BLEND then
        for s : SlotId do
          if offer.slot[s].used then
            for p : Pixel do
              if owns(offer.slot[s].mask, p) then
                accepted[offer.slot[s].word][p] := accepted[offer.slot[s].word][p] + 1;
                next[X1].slot[s].expect[p] := accepted[offer.slot[s].word][p];
              end;
            end;
          end;
        end;
      elsif kind = CLEAR_TILE then
        for w : WordId do
          for p : Pixel do
            accepted[w][p] := accepted[w][p] + 1;
          end;
        end;
      end;
    end;
  end;

  -- Apply a clear
  if run_command & pipe[X1].kind = CLEAR_TILE then
    for w : WordId do
      for p : Pixel do
        memory[w][p] := memory[w][p] + 1;
      end;
    end;
  end;

  -- Decide the stall for the group that X2 holds next
  if FAULT = 3 then
    hazard := pixel_overlap(next[X2], pipe[X2]);
  else
    hazard := pixel_overlap(next[X2], next[I]);
  end;
  hazard := hazard | pixel_overlap(next[X2], next[R]) | pixel_overlap(next[X2], next[B1]) | pixel_overlap(next[X2], next[B2]);
  if FAULT != 2 then
    hazard := hazard | pixel_overlap(next[X2], next[B3]);
  end;
  if FAULT != 4 then
    hazard := hazard | bank_overlap(next[X2], next[W]);
  end;
  stall := hazard;

  -- Count consecutive stalled cycles
  if stall & stalled_cycles <= STALL_LIMIT then
    stalled_cycles := stalled_cycles + 1;
  elsif !stall then
    stalled_cycles := 0;
  end;

  pipe := next;
end;
end;

invariant "a group never stalls more than six consecutive cycles"
  CHECKS < 1 | stalled_cycles <= STALL_LIMIT;

invariant "stored versions equal the operations applied"
  !stages_empty(X1, W)
  | (forall w : WordId do forall p : Pixel do memory[w][p] = accepted[w][p] end end);

liveness "every item is eventually written"
  remaining = 0 & stages_empty(X1, W);
