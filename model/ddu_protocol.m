-- ============================================================================
-- ddu_protocol.m : slice messages among front table, tracker, bank, promotion
-- ============================================================================
--
-- Every unit acts on the head of one of its channels in any order, so any
-- delay of any message is explored.  Sizes: three keys, one bucket of two
-- slots (or two buckets with key 3 alone), one front-table entry, two tracker
-- entries, threshold 2 (or 1), a promotion queue of one, two batches of at
-- most four key entries (three with two buckets).  Left out: cycle timing
-- (see the pipeline model), hit counters and aging (the victim is the only
-- entry), output credits, clear and BIST except the clear taken once every
-- batch has drained.  A batch end joins the youngest tracker entry that is
-- still reading, unless that entry is a demotion.  Otherwise it waits at the
-- tracker input until every older key has its result.
--
-- VARIANT selects the design under test:
--   0  specification
--   1  demotion bypasses the tracker
--   2  promotion frees the slot instead of keeping it with count 0
--   3  a copy merges into an entry that already has its outcome
--   6  the outcome waits while the promotion queue is full
--   7  entry freed when its write-back is sent, reads ahead of writes
--   8  demotion promotes when its joined count reaches the threshold
--   9  copy from a later batch joins as a marker, not as a follower
--  10  batch ends also join a demotion

const
  KEY_COUNT     : 3;
  BUCKET_COUNT  : 1;
  SLOT_COUNT    : 2;
  FT_ENTRIES    : 1;
  TRACKER_COUNT : 2;
  THRESHOLD     : 2;
  PROMO_DEPTH   : 1;
  CAPACITY      : 2;
  KEY_LIMIT     : 4;
  BATCH_LIMIT   : 2;
  MAX_COPIES    : 2;
  VARIANT       : 0;

type
  key_t     : 1..KEY_COUNT;
  bucket_t  : 0..1;
  slot_t    : 0..SLOT_COUNT-1;
  find_t    : 0..SLOT_COUNT;
  fte_t     : 0..FT_ENTRIES-1;
  tracker_t : 0..TRACKER_COUNT-1;
  count_t   : 0..THRESHOLD;
  batch_t   : 0..BATCH_LIMIT;
  ends_t    : 0..BATCH_LIMIT;
  depth_t   : 0..PROMO_DEPTH;
  fill_t    : 0..CAPACITY;

  slot_word_t : record
    valid : boolean;
    key   : key_t;
    count : count_t;
  end;

  word_t : array [slot_t] of slot_word_t;

  kind_t : enum { LOOKUP, DEMOTE, FOLLOW, MARKER };

  -- one message format for every channel
  message_t : record
    kind  : kind_t;
    key   : key_t;
    count : count_t;
    batch : batch_t;
    ends  : ends_t;
    entry  : tracker_t;
    bucket : bucket_t;
    word   : word_t;
    old    : word_t;
  end;

  channel_t : record
    fill : fill_t;
    slot : array [0..CAPACITY-1] of message_t;
  end;

  entry_state_t : enum { FREE, READING, WRITING };

  entry_t : record
    state : entry_state_t;
    kind  : kind_t;
    key   : key_t;
    count : count_t;
    batch : batch_t;
    ends  : ends_t;
    word  : word_t;
  end;

  promotion_state_t : enum { IDLE, INSTALLING };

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
  lookups     : channel_t;
  misses      : channel_t;
  demotions   : channel_t;
  reads       : channel_t;
  results     : channel_t;
  writes      : channel_t;
  releases    : channel_t;
  bank        : array [bucket_t] of word_t;
  front       : array [fte_t] of front_entry_t;
  tracker     : array [tracker_t] of entry_t;
  queue       : array [0..PROMO_DEPTH-1] of key_t;
  queued      : depth_t;
  promotion   : promotion_state_t;
  install     : record full : boolean; key : key_t; end;
  eviction    : record full : boolean; some : boolean; key : key_t; end;

  -- input budget and output order
  keys_in     : 0..KEY_LIMIT;
  batch_in    : batch_t;
  batch_out   : batch_t;

  -- what has left the slice since the last clear
  arrived     : array [0..BATCH_LIMIT-1] of array [key_t] of boolean;
  overflowed  : array [0..BATCH_LIMIT-1] of array [key_t] of boolean;
  left_new    : array [key_t] of boolean;
  count_lost  : boolean;
  deferred    : array [key_t] of boolean;

-- ============================================================================
-- Channels
-- ============================================================================

procedure send(var channel : channel_t; message : message_t);
begin
  assert channel.fill < CAPACITY "channel overrun";
  channel.slot[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i : 0..CAPACITY-1 do
    if i + 1 < channel.fill then
      channel.slot[i] := channel.slot[i+1];
    endif;
  end;
  channel.fill := channel.fill - 1;
  undefine channel.slot[channel.fill];
end;

procedure empty_channel(var channel : channel_t);
begin
  undefine channel;
  channel.fill := 0;
end;

function room(channel : channel_t) : boolean;
begin
  return channel.fill < CAPACITY;
end;

function waiting(channel : channel_t) : boolean;
begin
  return channel.fill > 0;
end;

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
  return exists e : fte_t do front[e].valid & front[e].key = key end;
end;

function in_queue(key : key_t) : boolean;
begin
  return (exists i : 0..PROMO_DEPTH-1 do i < queued & queue[i] = key end)
       | (install.full & install.key = key);
end;

function demotion_pending(key : key_t) : boolean;
begin
  return (eviction.full & eviction.some & eviction.key = key)
       | (exists i : 0..CAPACITY-1 do
            i < demotions.fill & demotions.slot[i].key = key end)
       | (exists t : tracker_t do
            tracker[t].state = READING & tracker[t].kind = DEMOTE & tracker[t].key = key end);
end;

-- The word that the bank will hold once its queued write-backs land.
function settled_word(bucket : bucket_t) : word_t;
var
  word : word_t;
begin
  word := bank[bucket];
  for i : 0..CAPACITY-1 do
    if i < writes.fill then
      if writes.slot[i].bucket = bucket then
        word := writes.slot[i].word;
      endif;
    endif;
  end;
  return word;
end;

function zero_slot(key : key_t) : boolean;
var
  word : word_t;
begin
  word := settled_word(bucket_of(key));
  return exists s : slot_t do word[s].valid & word[s].key = key & word[s].count = 0 end;
end;

function quiet() : boolean;
begin
  return !waiting(lookups) & !waiting(misses) & !waiting(demotions) & !waiting(reads)
       & !waiting(results) & !waiting(writes) & !waiting(releases)
       & (forall t : tracker_t do tracker[t].state = FREE end)
       & queued = 0 & promotion = IDLE & !install.full & !eviction.full;
end;

function results_pending() : boolean;
begin
  return exists t : tracker_t do
    tracker[t].state = READING & (tracker[t].kind = LOOKUP | tracker[t].kind = FOLLOW)
  end;
end;

-- Reads and results keep their order, so the last of them belongs to the
-- youngest entry that is still reading.
function youngest_reading() : 0..TRACKER_COUNT;
begin
  if waiting(reads) then
    return reads.slot[reads.fill-1].entry;
  endif;
  if waiting(results) then
    return results.slot[results.fill-1].entry;
  endif;
  return TRACKER_COUNT;
end;

procedure free_entry(t : tracker_t);
begin
  undefine tracker[t];
  tracker[t].state := FREE;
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
-- Outcome of a bank result
-- ============================================================================

function outcome_of(entry : entry_t) : outcome_t;
var
  out   : outcome_t;
  slot  : find_t;
  total : count_t;
begin
  out.write := false;
  out.promote := false;
  out.result := false;
  out.overflow := false;
  out.word := entry.word;
  slot := find_key(entry.word, entry.key);

  -- follower, overflow only on a full bucket without its key
  if entry.kind = FOLLOW then
    if slot = SLOT_COUNT & find_free(entry.word) = SLOT_COUNT then
      out.result := true;
      out.overflow := true;
    endif;
    return out;
  endif;

  -- demotion into its reserved slot
  if entry.kind = DEMOTE then
    if slot = SLOT_COUNT then
      if VARIANT != 2 then
        error "demotion found no slot for its key";
      endif;
      slot := find_free(entry.word);
      if slot = SLOT_COUNT then
        return out;
      endif;
      out.word[slot].valid := true;
      out.word[slot].key := entry.key;
    elsif VARIANT != 2 then
      assert entry.word[slot].count = 0 "demoted key's slot does not hold count 0";
    endif;
    out.write := true;
    if entry.count >= THRESHOLD & VARIANT = 8 then
      out.promote := true;
      out.word[slot].count := 0;
    else
      out.word[slot].count := entry.count;
    endif;
    return out;
  endif;

  -- lookup that finds its key
  if slot != SLOT_COUNT then
    if entry.word[slot].count = 0 then
      cover !in_front(entry.key) "late copy dropped on a count 0 slot";
      return out;
    endif;
    total := add_count(entry.word[slot].count, entry.count);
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
  slot := find_free(entry.word);
  if slot = SLOT_COUNT then
    out.overflow := true;
    return out;
  endif;
  out.write := true;
  out.word[slot].valid := true;
  out.word[slot].key := entry.key;
  if entry.count >= THRESHOLD then
    out.promote := true;
    out.word[slot].count := 0;
  else
    out.word[slot].count := entry.count;
  endif;
  return out;
end;

-- ============================================================================
-- Tracker compare
-- ============================================================================

-- Only lookups and demotions write the bank, so followers are never
-- compared.
function tracked(entry : entry_t; kind : kind_t) : boolean;
begin
  if entry.state = FREE | entry.kind = FOLLOW then
    return false;
  endif;
  if VARIANT = 1 & (entry.kind = DEMOTE | kind = DEMOTE) then
    return false;
  endif;
  return true;
end;

function other_key_waits(key : key_t; kind : kind_t) : boolean;
begin
  return exists t : tracker_t do
    tracked(tracker[t], kind) & tracker[t].key != key
    & bucket_of(tracker[t].key) = bucket_of(key)
  end;
end;

function free_slot() : 0..TRACKER_COUNT;
begin
  for t : tracker_t do
    if tracker[t].state = FREE then
      return t;
    endif;
  end;
  return TRACKER_COUNT;
end;

procedure allocate(message : message_t);
var
  t       : 0..TRACKER_COUNT;
  request : message_t;
begin
  t := free_slot();
  tracker[t].state := READING;
  tracker[t].kind := message.kind;
  tracker[t].key := message.key;
  if message.kind != FOLLOW then
    tracker[t].count := message.count;
  endif;
  if message.kind != DEMOTE then
    tracker[t].batch := message.batch;
  endif;
  tracker[t].ends := message.ends;
  undefine request;
  request.kind := message.kind;
  request.entry := t;
  request.bucket := bucket_of(message.key);
  send(reads, request);
end;

-- ============================================================================
-- Start and input
-- ============================================================================

procedure reset_slice();
begin
  empty_channel(lookups);
  empty_channel(misses);
  empty_channel(demotions);
  empty_channel(reads);
  empty_channel(results);
  empty_channel(writes);
  empty_channel(releases);
  for b : bucket_t do
    for s : slot_t do
      undefine bank[b][s];
      bank[b][s].valid := false;
    end;
  end;
  for e : fte_t do
    undefine front[e];
    front[e].valid := false;
  end;
  for t : tracker_t do
    free_entry(t);
  end;
  undefine queue;
  queued := 0;
  promotion := IDLE;
  undefine install;
  install.full := false;
  undefine eviction;
  eviction.full := false;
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

-- The front table's input is a single register.
ruleset key : key_t; copies : 1..MAX_COPIES; ends : 0..1 do
  rule "lookup"
    keys_in < KEY_LIMIT & batch_in + ends <= BATCH_LIMIT & batch_in < BATCH_LIMIT
    & !waiting(lookups)
  ==>
  var
    message : message_t;
  begin
    undefine message;
    message.kind := LOOKUP;
    message.key := key;
    message.count := copies;
    message.batch := batch_in;
    message.ends := ends;
    send(lookups, message);
    arrived[batch_in][key] := true;
    keys_in := keys_in + 1;
    batch_in := batch_in + ends;
  end;
end;

rule "batch end without keys"
  batch_in < BATCH_LIMIT & !waiting(lookups)
==>
var
  message : message_t;
begin
  undefine message;
  message.kind := MARKER;
  message.ends := 1;
  send(lookups, message);
  batch_in := batch_in + 1;
end;

rule "clear after the last batch"
  batch_in = BATCH_LIMIT & batch_out = BATCH_LIMIT & quiet()
==>
begin
  reset_slice();
end;

-- ============================================================================
-- Front table
-- ============================================================================

rule "front table takes a lookup"
  waiting(lookups) & room(misses)
==>
var
  message : message_t;
begin
  message := lookups.slot[0];
  pop(lookups);
  if message.kind = LOOKUP then
    if in_front(message.key) then
      if message.ends = 0 then
        return;
      endif;
      message.kind := MARKER;
      undefine message.key;
      undefine message.count;
      undefine message.batch;
    endif;
  endif;
  send(misses, message);
end;

ruleset victim : fte_t do
  rule "front table takes an install"
    install.full & !eviction.full
  ==>
  var
    placed : boolean;
  begin
    assert !in_front(install.key) "install of a key already in the front table";
    placed := false;
    eviction.full := true;
    eviction.some := false;
    for e : fte_t do
      if !front[e].valid & !placed then
        front[e].valid := true;
        front[e].key := install.key;
        placed := true;
      endif;
    end;
    if !placed then
      eviction.some := true;
      eviction.key := front[victim].key;
      front[victim].key := install.key;
    endif;
    undefine install;
    install.full := false;
  end;
end;

-- ============================================================================
-- Promotion unit
-- ============================================================================

rule "promotion unit sends an install"
  promotion = IDLE & queued > 0 & !install.full
==>
begin
  install.full := true;
  install.key := queue[0];
  promotion := INSTALLING;
  for i : 0..PROMO_DEPTH-1 do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    endif;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

rule "promotion unit takes an eviction"
  eviction.full & room(demotions)
==>
var
  message : message_t;
begin
  assert promotion = INSTALLING "eviction without an install";
  if eviction.some then
    undefine message;
    message.kind := DEMOTE;
    message.key := eviction.key;
    message.count := 1;
    message.ends := 0;
    send(demotions, message);
  endif;
  promotion := IDLE;
  undefine eviction;
  eviction.full := false;
end;

-- ============================================================================
-- Tracker
-- ============================================================================

rule "tracker takes a miss"
  waiting(misses)
==>
var
  message : message_t;
  young   : 0..TRACKER_COUNT;
  leader  : 0..TRACKER_COUNT;
  merged  : boolean;
  blocked : boolean;
begin
  message := misses.slot[0];

  -- batch end, into the entry just ahead or after every older result
  if message.kind = MARKER then
    young := youngest_reading();
    if young != TRACKER_COUNT then
      if tracker[young].kind != DEMOTE | VARIANT = 10 then
        cover tracker[young].kind = FOLLOW "marker ends join a follower";
        cover tracker[young].ends > 0 "marker ends join an entry that carries ends";
        tracker[young].ends := tracker[young].ends + message.ends;
        pop(misses);
        return;
      endif;
      cover true "marker behind a demotion waits";
    endif;
    if !results_pending() then
      pop(misses);
      emit_ends(message.ends);
    endif;
    return;
  endif;

  if other_key_waits(message.key, LOOKUP) then
    return;
  endif;

  -- same key: join as a marker or a follower, or wait on a finished outcome
  merged := false;
  blocked := false;
  leader := TRACKER_COUNT;
  for t : tracker_t do
    if tracked(tracker[t], LOOKUP) & tracker[t].key = message.key & !merged then
      if tracker[t].state = READING
         & (tracker[t].kind = DEMOTE | tracker[t].batch = message.batch | VARIANT = 9) then
        cover tracker[t].kind = DEMOTE "copy merged into a demotion";
        tracker[t].count := add_count(tracker[t].count, message.count);
        merged := true;
      elsif tracker[t].state = READING then
        leader := t;
      elsif tracker[t].state = WRITING & VARIANT = 3
         & (tracker[t].kind = DEMOTE | tracker[t].batch = message.batch) then
        count_lost := true;
        merged := true;
      else
        blocked := true;
      endif;
    endif;
  end;
  if merged then
    if message.ends = 0 then
      pop(misses);
    else
      misses.slot[0].kind := MARKER;
      undefine misses.slot[0].key;
      undefine misses.slot[0].count;
      undefine misses.slot[0].batch;
    endif;
    return;
  endif;
  if blocked | free_slot() = TRACKER_COUNT | !room(reads) then
    return;
  endif;
  pop(misses);

  -- A copy of a later batch adds its count to the lookup ahead and reads the
  -- bucket only to learn whether the key overflows in its own batch.
  if leader != TRACKER_COUNT then
    cover true "copy joins as a follower";
    tracker[leader].count := add_count(tracker[leader].count, message.count);
    message.kind := FOLLOW;
  endif;
  allocate(message);
end;

rule "tracker takes a demotion write"
  waiting(demotions) & free_slot() != TRACKER_COUNT & room(reads)
  & !other_key_waits(demotions.slot[0].key, DEMOTE)
==>
var
  message : message_t;
begin
  message := demotions.slot[0];
  pop(demotions);
  allocate(message);
end;

rule "tracker takes a bank result"
  waiting(results) & room(writes)
==>
var
  message : message_t;
  t       : tracker_t;
  outcome : outcome_t;
  write   : message_t;
  slot    : find_t;
begin
  message := results.slot[0];
  t := message.entry;
  assert tracker[t].state = READING "bank result for an entry that is not reading";
  tracker[t].word := message.word;
  outcome := outcome_of(tracker[t]);

  -- A full promotion queue leaves the count at the threshold, so the next
  -- copy promotes, because the outcome must never wait on the front table.
  if outcome.promote & queued = PROMO_DEPTH then
    if VARIANT = 6 then
      return;
    endif;
    cover true "promotion deferred by a full queue";
    outcome.promote := false;
    slot := find_key(outcome.word, tracker[t].key);
    outcome.word[slot].count := THRESHOLD;
    deferred[tracker[t].key] := true;
  endif;
  pop(results);

  cover outcome.promote & outcome.result "insert promoted at once";
  cover outcome.write & tracker[t].kind = DEMOTE "demotion written";

  -- A demotion never promotes, so a joined count at the threshold waits in
  -- the bank for the next copy of its key.  The broken variant 8 cannot
  -- reach the covers below and takes them as hit, since rumur skips the
  -- liveness check after a missed cover.
  cover VARIANT = 8 | (outcome.promote & tracker[t].kind = LOOKUP & !outcome.result
        & tracker[t].word[find_key(tracker[t].word, tracker[t].key)].count >= THRESHOLD)
        "copy promotes a key held at the threshold";
  cover VARIANT = 8 | (tracker[t].kind = DEMOTE & tracker[t].count >= THRESHOLD)
        "demotion left at the threshold";
  if tracker[t].kind = DEMOTE & tracker[t].count >= THRESHOLD & !outcome.promote then
    deferred[tracker[t].key] := true;
  endif;
  if outcome.promote then
    assert VARIANT = 2 | (!in_queue(tracker[t].key) & !in_front(tracker[t].key)) "key promoted twice";
    if VARIANT = 2 then
      slot := find_key(outcome.word, tracker[t].key);
      undefine outcome.word[slot];
      outcome.word[slot].valid := false;
    endif;
    deferred[tracker[t].key] := false;
    queue[queued] := tracker[t].key;
    queued := queued + 1;
  endif;
  if outcome.result then
    emit_result(tracker[t].key, tracker[t].batch, outcome.overflow);
  endif;
  cover BUCKET_COUNT = 2 | (tracker[t].kind = FOLLOW & outcome.overflow)
        "follower overflows in its own batch";
  cover tracker[t].kind = FOLLOW & find_key(tracker[t].word, tracker[t].key) = SLOT_COUNT
        & !outcome.result "follower reads ahead of the insert of its key";
  assert tracker[t].kind != DEMOTE | tracker[t].ends = 0
         "batch end on a demotion without an output credit";
  emit_ends(tracker[t].ends);
  if outcome.write then
    undefine write;
    write.entry := t;
    write.bucket := bucket_of(tracker[t].key);
    write.word := outcome.word;
    write.old := tracker[t].word;
    send(writes, write);
    tracker[t].state := WRITING;
    if VARIANT = 7 then
      free_entry(t);
    endif;
  else
    free_entry(t);
  endif;
end;

rule "tracker takes a release"
  waiting(releases)
==>
var
  t : tracker_t;
begin
  t := releases.slot[0].entry;
  pop(releases);
  if VARIANT != 7 then
    assert tracker[t].state = WRITING "release for an entry that is not writing";
    free_entry(t);
  endif;
end;

-- ============================================================================
-- Bank
-- ============================================================================

rule "bank serves a read"
  waiting(reads) & room(results) & (!waiting(writes) | VARIANT = 7)
==>
var
  message : message_t;
begin
  message := reads.slot[0];
  pop(reads);
  message.word := bank[message.bucket];
  send(results, message);
end;

rule "bank serves a write-back"
  waiting(writes) & room(releases)
==>
var
  message : message_t;
begin
  message := writes.slot[0];
  pop(writes);
  assert same_word(bank[message.bucket], message.old)
         "two writes to one bucket started from the same old word";
  bank[message.bucket] := message.word;
  undefine message.word;
  undefine message.old;
  send(releases, message);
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
  VARIANT = 1 | VARIANT = 2 | VARIANT = 7 | forall k : key_t do
    zero_slot(k) = (in_front(k) | in_queue(k) | demotion_pending(k))
  end;

function count_in_range(bucket : bucket_t) : boolean;
var
  word : word_t;
begin
  word := settled_word(bucket);
  return forall s : slot_t do
    word[s].valid -> (word[s].count < THRESHOLD | deferred[word[s].key])
  end;
end;

invariant "slot count below the threshold unless its promotion was deferred"
  forall b : bucket_t do count_in_range(b) end;

invariant "front-table key not queued again"
  forall k : key_t do !(in_front(k) & in_queue(k)) end;

invariant "install only while installing"
  install.full -> promotion = INSTALLING;

invariant "no merged count lost"
  !count_lost;

cover "demotion waits on another key"
  waiting(demotions) & other_key_waits(demotions.slot[0].key, DEMOTE);

cover "lookup waits in the tracker"
  waiting(misses) & misses.slot[0].kind = LOOKUP
  & other_key_waits(misses.slot[0].key, LOOKUP);

cover "install evicts"
  eviction.full & eviction.some;

liveness "every key and batch end leaves"
  quiet() & batch_out = batch_in & batch_in = BATCH_LIMIT;
