-- ============================================================================
-- ddu_pipeline.m : slice stages 5 to 9, cycle by cycle
-- ============================================================================
--
-- Sizes are cut to the smallest that collide: three keys, one bucket of two
-- slots (or two buckets with key 3 alone), one front-table entry, threshold 2
-- (or 1), a promotion queue of one, two batches of at most five key entries.
-- Left out: hit counters and aging (the victim is the only entry), the
-- ingress queue and the output credits (an idle input cycle stands for both),
-- clear and BIST except the clear taken once every batch has drained, and the
-- ring.  The ends field holds at most ENDS_MAX, 7 in the design.  Two
-- batches fill it only when ENDS_MAX is cut to 1.
--
-- VARIANT selects the design under test:
--   0  specification
--   1  demotion bypasses the tracker
--   2  promotion frees the slot instead of keeping it with count 0
--   3  tracker compare includes the entry in its outcome cycle
--   4  insert that reaches the threshold is not promoted
--   5  count 0 means held in the front table, strictly
--   6  stage 9 waits while the promotion queue is full
--   8  demotion promotes when its joined count reaches the threshold
--   9  copy from a later batch joins as a marker, not as a follower
--  10  marker ends also join a demotion
--  11  marker ends join stage 8 past an entry in stage 7

const
  KEY_COUNT    : 3;
  BUCKET_COUNT : 1;
  SLOT_COUNT   : 2;
  FT_ENTRIES   : 1;
  THRESHOLD    : 2;
  PROMO_DEPTH  : 1;
  KEY_LIMIT    : 5;
  BATCH_LIMIT  : 2;
  MAX_COPIES   : 2;
  ENDS_MAX     : 2;
  VARIANT      : 0;

type
  key_t    : 1..KEY_COUNT;
  bucket_t : 0..1;
  slot_t   : 0..SLOT_COUNT-1;
  find_t   : 0..SLOT_COUNT;
  entry_t  : 0..FT_ENTRIES-1;
  count_t  : 0..THRESHOLD;
  batch_t  : 0..BATCH_LIMIT;
  ends_t   : 0..BATCH_LIMIT;
  depth_t  : 0..PROMO_DEPTH;

  slot_word_t : record
    valid : boolean;
    key   : key_t;
    count : count_t;
  end;

  word_t : array [slot_t] of slot_word_t;

  kind_t : enum { LOOKUP, DEMOTE, FOLLOW, MARKER };

  item_t : record
    full  : boolean;
    kind  : kind_t;
    key   : key_t;
    count : count_t;
    batch : batch_t;
    ends  : ends_t;
    word  : word_t;
  end;

  front_entry_t : record
    valid : boolean;
    key   : key_t;
  end;

  outcome_t : record
    write    : boolean;
    promote  : boolean;
    result   : boolean;
    overflow : boolean;
    word     : word_t;
  end;

var
  bank       : array [bucket_t] of word_t;
  front      : array [entry_t] of front_entry_t;
  queue      : array [0..PROMO_DEPTH-1] of key_t;
  queued     : depth_t;
  stage5     : item_t;
  stage6     : item_t;
  stage7     : item_t;
  stage8     : item_t;
  stage9     : item_t;

  -- input budget and output order
  keys_in    : 0..KEY_LIMIT;
  batch_in   : batch_t;
  batch_out  : batch_t;

  -- what has left the slice since the last clear
  arrived    : array [0..BATCH_LIMIT-1] of array [key_t] of boolean;
  overflowed : array [0..BATCH_LIMIT-1] of array [key_t] of boolean;
  left_new   : array [key_t] of boolean;
  count_lost : boolean;
  deferred   : array [key_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function bucket_of(key : key_t) : bucket_t;
begin
  if BUCKET_COUNT = 2 & key = KEY_COUNT then
    return 1;
  endif;
  return 0;
end;

function find_key(word : word_t; key : key_t) : find_t;
begin
  for s : slot_t do
    if word[s].valid then
      if word[s].key = key then
        return s;
      endif;
    endif;
  end;
  return SLOT_COUNT;
end;

function find_free(word : word_t) : find_t;
begin
  for s : slot_t do
    if !word[s].valid then
      return s;
    endif;
  end;
  return SLOT_COUNT;
end;

function same_word(a : word_t; b : word_t) : boolean;
begin
  for s : slot_t do
    if a[s].valid != b[s].valid then
      return false;
    endif;
    if a[s].valid then
      if a[s].key != b[s].key | a[s].count != b[s].count then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function add_count(a : count_t; b : count_t) : count_t;
begin
  if a + b > THRESHOLD then
    return THRESHOLD;
  endif;
  return a + b;
end;

function ever_overflowed(key : key_t) : boolean;
begin
  return exists b : 0..BATCH_LIMIT-1 do overflowed[b][key] end;
end;

function in_front(key : key_t) : boolean;
begin
  return exists e : entry_t do front[e].valid & front[e].key = key end;
end;

function in_queue(key : key_t) : boolean;
begin
  return exists i : 0..PROMO_DEPTH-1 do i < queued & queue[i] = key end;
end;

function is_demotion(item : item_t; key : key_t) : boolean;
begin
  if !item.full then
    return false;
  endif;
  return item.kind = DEMOTE & item.key = key;
end;

function being_demoted(key : key_t) : boolean;
begin
  return is_demotion(stage6, key) | is_demotion(stage7, key)
       | is_demotion(stage8, key) | is_demotion(stage9, key);
end;

function zero_slot(key : key_t) : boolean;
begin
  return exists b : bucket_t do exists s : slot_t do
    bank[b][s].valid & bank[b][s].key = key & bank[b][s].count = 0
  end end;
end;

function pipeline_empty() : boolean;
begin
  return !stage5.full & !stage6.full & !stage7.full & !stage8.full & !stage9.full;
end;

procedure empty_item(var item : item_t);
begin
  undefine item;
  item.full := false;
end;

-- ============================================================================
-- Stage 9 outcome
-- ============================================================================

function outcome_of(item : item_t) : outcome_t;
var
  out   : outcome_t;
  slot  : find_t;
  total : count_t;
begin
  out.write := false;
  out.promote := false;
  out.result := false;
  out.overflow := false;
  out.word := item.word;
  if item.kind = MARKER then
    return out;
  endif;
  slot := find_key(item.word, item.key);

  -- follower, overflow only on a full bucket without its key
  if item.kind = FOLLOW then
    if slot = SLOT_COUNT & find_free(item.word) = SLOT_COUNT then
      out.result := true;
      out.overflow := true;
    endif;
    return out;
  endif;

  -- demotion into its reserved slot
  if item.kind = DEMOTE then
    if slot = SLOT_COUNT then
      if VARIANT != 2 then
        error "demotion found no slot for its key";
      endif;
      slot := find_free(item.word);
      if slot = SLOT_COUNT then
        return out;
      endif;
      out.word[slot].valid := true;
      out.word[slot].key := item.key;
    else
      if VARIANT != 2 then
        assert item.word[slot].count = 0 "demoted key's slot does not hold count 0";
      endif;
    endif;
    out.write := true;
    if item.count >= THRESHOLD & VARIANT = 8 then
      out.promote := true;
      out.word[slot].count := 0;
    else
      out.word[slot].count := item.count;
    endif;
    return out;
  endif;

  -- lookup that finds its key
  if slot != SLOT_COUNT then
    if item.word[slot].count = 0 then
      cover !in_front(item.key) "late copy dropped on a count 0 slot";
      return out;
    endif;
    total := add_count(item.word[slot].count, item.count);
    out.write := true;
    if total >= THRESHOLD then
      out.promote := true;
      out.word[slot].count := 0;
    else
      out.word[slot].count := total;
    endif;
    return out;
  endif;

  -- lookup that inserts or overflows
  out.result := true;
  slot := find_free(item.word);
  if slot = SLOT_COUNT then
    out.overflow := true;
    return out;
  endif;
  out.write := true;
  out.word[slot].valid := true;
  out.word[slot].key := item.key;
  if item.count >= THRESHOLD & VARIANT != 4 then
    out.promote := true;
    out.word[slot].count := 0;
  else
    out.word[slot].count := item.count;
  endif;
  return out;
end;

-- The freed-slot design writes the promoted slot as invalid.
procedure free_promoted(var word : word_t; key : key_t);
var
  slot : find_t;
begin
  slot := find_key(word, key);
  if slot != SLOT_COUNT then
    undefine word[slot];
    word[slot].valid := false;
  endif;
end;

-- ============================================================================
-- Output checks
-- ============================================================================

procedure emit_result(key : key_t; batch : batch_t; overflow : boolean);
begin
  assert batch <= batch_out "result of a later batch before the end of an earlier one";
  assert batch >= batch_out "result after the end of its batch";
  assert arrived[batch][key] "key left in a batch it did not arrive in";
  assert !left_new[key] "key left again after leaving as new";
  cover BUCKET_COUNT = 2 | (overflow & overflowed[0][key] & batch = 1) "overflow key again in the next batch";
  if overflow then
    overflowed[batch][key] := true;
  else
    assert !ever_overflowed(key) "key left as new after leaving as overflow";
    left_new[key] := true;
  endif;
end;

procedure emit_ends(ends : ends_t);
var
  left : ends_t;
begin
  left := ends;
  while left > 0 do
    left := left - 1;
    assert batch_out < BATCH_LIMIT "batch end that never arrived";
    for k : key_t do
      if arrived[batch_out][k] then
        assert left_new[k] | overflowed[batch_out][k] "key missing from the batch in which it arrived";
      endif;
    end;
    batch_out := batch_out + 1;
  end;
end;

-- ============================================================================
-- Tracker compare
-- ============================================================================

-- Only lookups and demotions write the bank, so markers and followers are
-- never compared.
function tracked(entry : item_t; item : item_t) : boolean;
begin
  if !entry.full then
    return false;
  endif;
  if entry.kind != LOOKUP & entry.kind != DEMOTE then
    return false;
  endif;
  if VARIANT = 1 & (entry.kind = DEMOTE | item.kind = DEMOTE) then
    return false;
  endif;
  return bucket_of(entry.key) = bucket_of(item.key);
end;

-- A demotion waits on every entry of its bucket, a lookup only on other keys.
function bucket_hazard(entry : item_t; item : item_t) : boolean;
begin
  if !tracked(entry, item) then
    return false;
  endif;
  return entry.key != item.key | item.kind = DEMOTE;
end;

function joins(entry : item_t; item : item_t) : boolean;
begin
  if !tracked(entry, item) | item.kind != LOOKUP then
    return false;
  endif;
  return entry.key = item.key;
end;

-- A copy of the same batch, or one that joins a demotion, keeps only its
-- batch ends. A copy of a later batch follows the entry as a follower.
function joins_as_marker(entry : item_t; item : item_t) : boolean;
begin
  return entry.kind = DEMOTE | entry.batch = item.batch | VARIANT = 9;
end;

-- A marker's ends join the entry just ahead of it when that entry holds an
-- output credit and the sum fits. Demotions hold no credit.
function takes_ends(entry : item_t; marker : item_t) : boolean;
begin
  if !entry.full then
    return false;
  endif;
  if entry.kind = DEMOTE & VARIANT != 10 then
    return false;
  endif;
  return entry.ends + marker.ends <= ENDS_MAX;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(offer : item_t; victim : entry_t);
var
  outcome      : outcome_t;
  stall9       : boolean;
  write_now    : boolean;
  stage7_free  : boolean;
  watch9       : boolean;
  hazard       : boolean;
  merge_stage  : 0..9;
  as_marker    : boolean;
  end_stage    : 0..9;
  ahead        : item_t;
  queued_start : depth_t;
  demotion     : item_t;
  free_entry   : 0..FT_ENTRIES;
  hit          : boolean;
  read_waited  : boolean;
  held_back    : boolean;
begin
  read_waited := false;
  held_back := false;
  queued_start := queued;

  -- stage 9 decision
  stall9 := false;
  write_now := false;
  if stage9.full then
    outcome := outcome_of(stage9);
    if outcome.promote & queued = PROMO_DEPTH & VARIANT = 6 then
      stall9 := true;
    endif;
    write_now := outcome.write & !stall9;
  endif;

  -- A copy joins an entry only in a cycle in which stage 7 takes it, as the
  -- bank request register does, so a follower never waits behind its entry.
  stage7_free := !stage7.full
               | ((!stage8.full | !stall9) & (stage7.kind = MARKER | !write_now));

  -- marker join, stage 7 as it advances or stage 8 behind an empty stage 7
  end_stage := 0;
  if stage6.full & stage6.kind = MARKER & stage7_free then
    if stage7.full then
      ahead := stage7;
    else
      ahead := stage8;
    endif;
    if VARIANT = 11 & takes_ends(stage8, stage6) then
      end_stage := 8;
    elsif takes_ends(ahead, stage6) then
      end_stage := stage7.full ? 7 : 8;
    endif;
    cover end_stage = 0 & ahead.full & ahead.kind = DEMOTE
          "marker behind a demotion enters stage 7";
    cover ENDS_MAX >= BATCH_LIMIT | (end_stage = 0 & ahead.full & ahead.kind != DEMOTE)
          "marker join refused, ends field full";
  endif;
  if end_stage = 7 then
    cover stage7.kind = FOLLOW "marker ends join a follower";
    cover ENDS_MAX < BATCH_LIMIT | stage7.ends > 0
          "marker ends join an entry that carries ends";
    stage7.ends := stage7.ends + stage6.ends;
    empty_item(stage6);
  elsif end_stage = 8 then
    cover ENDS_MAX < BATCH_LIMIT | stage8.kind = MARKER
          "marker ends join a marker";
    stage8.ends := stage8.ends + stage6.ends;
    empty_item(stage6);
  endif;
  cover end_stage = 7 "marker ends join stage 7";
  cover end_stage = 8 "marker ends join stage 8";

  -- stage 6 tracker compare, on the entries of the cycle start
  watch9 := stall9 | VARIANT = 3;
  hazard := false;
  merge_stage := 0;
  as_marker := false;
  if stage6.full & (stage6.kind = LOOKUP | stage6.kind = DEMOTE) then
    hazard := bucket_hazard(stage7, stage6) | bucket_hazard(stage8, stage6)
            | (watch9 & bucket_hazard(stage9, stage6));
    if !hazard & stage7_free then
      if joins(stage7, stage6) then
        merge_stage := 7;
        as_marker := joins_as_marker(stage7, stage6);
      elsif joins(stage8, stage6) then
        merge_stage := 8;
        as_marker := joins_as_marker(stage8, stage6);
      elsif watch9 & joins(stage9, stage6) then
        merge_stage := 9;
        as_marker := joins_as_marker(stage9, stage6);
      endif;
    endif;
  endif;

  -- join, as a marker or a follower
  if merge_stage != 0 then
    switch merge_stage
    case 7:
      cover stage7.kind = DEMOTE "copy merged into a demotion";
      stage7.count := add_count(stage7.count, stage6.count);
    case 8: stage8.count := add_count(stage8.count, stage6.count);
    case 9:
      if stall9 then
        stage9.count := add_count(stage9.count, stage6.count);
      else
        count_lost := true;
      endif;
    endswitch;
    if !as_marker then
      stage6.kind := FOLLOW;
      undefine stage6.count;
    elsif stage6.ends = 0 then
      empty_item(stage6);
    else
      stage6.kind := MARKER;
      undefine stage6.key;
      undefine stage6.count;
      undefine stage6.batch;
    endif;
  endif;

  cover hazard & stage6.kind = DEMOTE
        & !(bucket_hazard(stage7, stage6) & stage7.key = stage6.key)
        & !(bucket_hazard(stage8, stage6) & stage8.key = stage6.key)
        "demotion waits on another key";
  cover stage6.full & stage6.kind = DEMOTE
        & ((bucket_hazard(stage7, stage6) & stage7.key = stage6.key)
           | (bucket_hazard(stage8, stage6) & stage8.key = stage6.key))
        "demotion waits on an entry of its own key";
  cover hazard & stage6.kind = LOOKUP "lookup waits in the tracker";
  cover merge_stage != 0 "copy merged in the tracker";
  cover merge_stage != 0 & !as_marker "copy joins as a follower";

  -- stage 9 outcome and write-back
  if stage9.full & !stall9 then
    outcome := outcome_of(stage9);

    -- A full promotion queue leaves the count at the threshold, so the next
    -- copy promotes, because stage 9 must never wait on the front table.
    if outcome.promote & queued = PROMO_DEPTH then
      held_back := true;
      outcome.promote := false;
      outcome.word[find_key(outcome.word, stage9.key)].count := THRESHOLD;
      deferred[stage9.key] := true;
    endif;
    if stage9.kind = MARKER then
      emit_ends(stage9.ends);
    else
      if outcome.write then
        assert same_word(bank[bucket_of(stage9.key)], stage9.word)
               "two writes to one bucket started from the same old word";
        if outcome.promote & VARIANT = 2 then
          free_promoted(outcome.word, stage9.key);
        endif;
        bank[bucket_of(stage9.key)] := outcome.word;
      endif;
      cover outcome.promote & outcome.result "insert promoted at once";
      cover outcome.write & stage9.kind = DEMOTE "demotion written";

      -- A demotion never promotes, so a joined count at the threshold waits
      -- in the bank for the next copy of its key.  The broken variant 8
      -- cannot reach the covers below and takes them as hit, since rumur
      -- skips the liveness check after a missed cover.
      cover VARIANT = 8 | (outcome.promote & stage9.kind = LOOKUP & !outcome.result
            & stage9.word[find_key(stage9.word, stage9.key)].count >= THRESHOLD)
            "copy promotes a key held at the threshold";
      cover VARIANT = 8 | (stage9.kind = DEMOTE & stage9.count >= THRESHOLD)
            "demotion left at the threshold";
      if stage9.kind = DEMOTE & stage9.count >= THRESHOLD & !outcome.promote then
        deferred[stage9.key] := true;
      endif;
      if outcome.promote then
        assert VARIANT = 2 | (!in_queue(stage9.key) & !in_front(stage9.key)) "key promoted twice";
        deferred[stage9.key] := false;
        queue[queued] := stage9.key;
        queued := queued + 1;
      endif;
      if outcome.result then
        emit_result(stage9.key, stage9.batch, outcome.overflow);
      endif;
      cover BUCKET_COUNT = 2 | (stage9.kind = FOLLOW & outcome.overflow)
            "follower overflows in its own batch";
      cover stage9.kind = FOLLOW & find_key(stage9.word, stage9.key) = SLOT_COUNT
            & !outcome.result "follower reads ahead of the insert of its key";
      assert stage9.kind != DEMOTE | stage9.ends = 0
             "batch end on a demotion without an output credit";
      emit_ends(stage9.ends);
    endif;
    empty_item(stage9);
  endif;

  cover BUCKET_COUNT = 1 | held_back "promotion deferred by a full queue";

  -- stage 8 to 9
  if stage8.full & !stage9.full then
    stage9 := stage8;
    empty_item(stage8);
  endif;

  -- stage 7 read, lost to a write-back in the same cycle
  if stage7.full & !stage8.full then
    if stage7.kind = MARKER then
      stage8 := stage7;
      empty_item(stage7);
    elsif write_now then
      read_waited := true;
    else
      stage8 := stage7;
      stage8.word := bank[bucket_of(stage7.key)];
      empty_item(stage7);
    endif;
  endif;

  cover BUCKET_COUNT = 1 | read_waited "read waits for a write-back";

  -- stage 6 allocate
  if stage6.full & !stage7.full & !hazard then
    stage7 := stage6;
    empty_item(stage6);
  endif;

  -- stage 5 install, ahead of any lookup while a promotion waits
  if queued_start > 0 then
    free_entry := FT_ENTRIES;
    for e : entry_t do
      if !front[e].valid & free_entry = FT_ENTRIES then
        free_entry := e;
      endif;
    end;
    if free_entry != FT_ENTRIES then
      front[free_entry].valid := true;
      front[free_entry].key := queue[0];
    elsif stage6.full then
      cover true "install waits for the tracker input";
    else
      demotion.full := true;
      demotion.kind := DEMOTE;
      demotion.key := front[victim].key;
      demotion.count := 1;
      undefine demotion.batch;
      demotion.ends := 0;
      undefine demotion.word;
      stage6 := demotion;
      front[victim].key := queue[0];
      free_entry := victim;
    endif;
    if free_entry != FT_ENTRIES then
      for i : 0..PROMO_DEPTH-1 do
        if i + 1 < queued then
          queue[i] := queue[i+1];
        endif;
      end;
      queued := queued - 1;
      undefine queue[queued];
    endif;

  -- stage 5 lookup
  elsif stage5.full then
    hit := false;
    if stage5.kind = LOOKUP then
      hit := in_front(stage5.key);
    endif;
    if hit & stage5.ends = 0 then
      empty_item(stage5);
    elsif !stage6.full then
      stage6 := stage5;
      if hit then
        stage6.kind := MARKER;
        undefine stage6.key;
        undefine stage6.count;
        undefine stage6.batch;
      endif;
      empty_item(stage5);
    endif;
  endif;

  -- input register
  if offer.full & !stage5.full then
    stage5 := offer;
    if offer.kind = LOOKUP then
      arrived[batch_in][offer.key] := true;
      keys_in := keys_in + 1;
    endif;
    batch_in := batch_in + offer.ends;
  endif;
end;

-- ============================================================================
-- Start, inputs and clear
-- ============================================================================

procedure reset_slice();
begin
  for b : bucket_t do
    for s : slot_t do
      undefine bank[b][s];
      bank[b][s].valid := false;
    end;
  end;
  for e : entry_t do
    undefine front[e];
    front[e].valid := false;
  end;
  undefine queue;
  queued := 0;
  empty_item(stage5);
  empty_item(stage6);
  empty_item(stage7);
  empty_item(stage8);
  empty_item(stage9);
  keys_in := 0;
  batch_in := 0;
  batch_out := 0;
  for b : 0..BATCH_LIMIT-1 do
    for k : key_t do
      arrived[b][k] := false;
      overflowed[b][k] := false;
    end;
  end;
  for k : key_t do
    left_new[k] := false;
    deferred[k] := false;
  end;
  count_lost := false;
end;

startstate "reset"
  reset_slice();
end;

ruleset victim : entry_t do

  ruleset key : key_t; copies : 1..MAX_COPIES; ends : 0..1 do
    rule "key"
      keys_in < KEY_LIMIT & batch_in + ends <= BATCH_LIMIT & batch_in < BATCH_LIMIT
    ==>
    var
      offer : item_t;
    begin
      undefine offer;
      offer.full := true;
      offer.kind := LOOKUP;
      offer.key := key;
      offer.count := copies;
      offer.batch := batch_in;
      offer.ends := ends;
      clock(offer, victim);
    end;
  end;

  rule "batch end without keys"
    batch_in < BATCH_LIMIT
  ==>
  var
    offer : item_t;
  begin
    undefine offer;
    offer.full := true;
    offer.kind := MARKER;
    offer.ends := 1;
    clock(offer, victim);
  end;

  rule "idle"
    true
  ==>
  var
    offer : item_t;
  begin
    empty_item(offer);
    clock(offer, victim);
  end;

end;

rule "clear after the last batch"
  batch_in = BATCH_LIMIT & batch_out = BATCH_LIMIT & pipeline_empty() & queued = 0
==>
begin
  reset_slice();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "key holds at most one slot"
  forall b : bucket_t do forall s : slot_t do forall t : slot_t do
    (s != t & bank[b][s].valid & bank[b][t].valid) -> bank[b][s].key != bank[b][t].key
  end end end;

invariant "slot in the key's own bucket"
  forall b : bucket_t do forall s : slot_t do
    bank[b][s].valid -> bucket_of(bank[b][s].key) = b
  end end;

invariant "count 0 marks a front-table key, a queued install or a demotion"
  VARIANT = 2 | VARIANT = 5 | forall k : key_t do
    zero_slot(k) = (in_front(k) | in_queue(k) | being_demoted(k))
  end;

invariant "count 0 marks a front-table key"
  VARIANT != 5 | forall k : key_t do zero_slot(k) = in_front(k) end;

invariant "slot count below the threshold unless its promotion was deferred"
  forall b : bucket_t do forall s : slot_t do
    bank[b][s].valid -> (bank[b][s].count < THRESHOLD | deferred[bank[b][s].key])
  end end;

invariant "front-table key not queued again"
  forall k : key_t do !(in_front(k) & in_queue(k)) end;

invariant "no merged count lost"
  !count_lost;

liveness "every key and batch end leaves"
  pipeline_empty() & queued = 0 & batch_out = batch_in & batch_in = BATCH_LIMIT;
