-- =============================================================================
-- decide_pipeline.m   lookup, decide and insert pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  BANKS     : 1;        -- one set per bank
  WAYS      : 2;
  WINDOW    : 2;        -- window entries, also the lookups in flight
  FPS       : 3;        -- fingerprint alphabet, bank = fp mod BANKS
  SLOTS     : 2;        -- segment slots per lane
  VERSIONS  : 3;        -- ghost: data frames of one fingerprint told apart
  ORDER_MOD : 8;        -- ghost: order tags, more than the fingerprints in flight

  -- A lookup starts only with a window entry free for it, counting lookups in
  -- flight. Without it a lookup starts whenever the result queue has room.
  ADMISSION : true;

  -- A lookup that read its bank before an insert overwrote a way may still
  -- hit the old entry, because its registered result is a candidate. The
  -- sequential cache counts that entry as present for such a lookup.
  VICTIM_HITS : true;

  -- The drain check needs a second pass over every state, which is too slow
  -- for a window of 3. Deadlock is then found by the checker as a state that
  -- no input can change.
  DRAIN_CHECK : true;

  -- Seeded faults, 0 for the design as specified
  --   1  a window entry retires as soon as its word is written
  --   2  the younger decision does not see the older one of the same cycle
  --   3  a pair held by a stall decides lane 0 first
  --   4  the readers counted at the write leave out the compare stage
  SEED      : 0;

  FQ_DEPTH  : 2 * SLOTS;

-- =============================================================================
-- Types
-- =============================================================================

type
  fp_t      : 0..FPS-1;
  input_t   : 0..FPS;             -- FPS means no fingerprint this cycle
  lane_t    : 0..1;
  ver_t     : 0..VERSIONS-1;
  way_t     : 0..WAYS-1;
  bank_t    : 0..BANKS-1;
  entry_t   : 0..WINDOW-1;
  order_t   : 0..ORDER_MOD-1;
  grant_t   : 0..2;
  phase_t   : enum { PENDING, READ, MERGED, WRITTEN };
  stage_t   : enum { ADDRESS, COMPARE, RESULT };

  way_state_t : record
    valid : boolean;
    fp    : fp_t;
    ver   : ver_t;
  end;
  word_t : array [way_t] of way_state_t;

  final_t : record
    fp    : fp_t;
    lane  : lane_t;
    order : order_t;              -- ghost
  end;

  lookup_t : record
    fp       : fp_t;
    lane     : lane_t;
    order    : order_t;           -- ghost
    stage    : stage_t;
    hit      : boolean;           -- registered read result
    hit_ver  : ver_t;
    invalid  : array [way_t] of boolean;
    sees_old : array [entry_t] of boolean;  -- ghost: entry written after this read
  end;

  window_t : record
    valid     : boolean;
    fp        : fp_t;
    ver       : ver_t;
    way       : way_t;
    age       : entry_t;          -- 0 is the oldest
    phase     : phase_t;
    wait      : 0..WINDOW;        -- lookups that read before the write, undecided
    displaced : way_state_t;      -- ghost: what the insert overwrites
  end;

  decision_t : record
    hit : boolean;
    ver : ver_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  fq           : array [0..FQ_DEPTH-1] of final_t;
  fq_count     : 0..FQ_DEPTH;
  flight       : array [0..WINDOW-1] of lookup_t;   -- oldest first
  flight_count : 0..WINDOW;
  window       : array [entry_t] of window_t;
  bank         : array [bank_t] of word_t;
  merge        : array [bank_t] of word_t;           -- insert word between read and write
  pointer      : array [bank_t] of way_t;
  ideal        : array [bank_t] of word_t;           -- ghost: sequential cache
  next_order   : order_t;                            -- ghost

-- =============================================================================
-- Helpers
-- =============================================================================

function bank_of (fp : fp_t) : bank_t;
begin
  return fp % BANKS;
end;

function window_count () : 0..WINDOW;
var count : 0..WINDOW;
begin
  count := 0;
  for e : entry_t do
    if window[e].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function lane_count (lane : lane_t) : 0..FQ_DEPTH;
var count : 0..FQ_DEPTH;
begin
  count := 0;
  for i : 0..FQ_DEPTH-1 do
    if i < fq_count then
      if fq[i].lane = lane then count := count + 1; endif;
    endif;
  endfor;
  for i : 0..WINDOW-1 do
    if i < flight_count then
      if flight[i].lane = lane then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function same_way (a : way_state_t; b : way_state_t) : boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.fp = b.fp & a.ver = b.ver;
end;

function holds (state : way_state_t; fp : fp_t; ver : ver_t) : boolean;
begin
  return state.valid & state.fp = fp & state.ver = ver;
end;

-- a data frame of fp with this version may still be referenced
function version_live (fp : fp_t; ver : ver_t) : boolean;
begin
  for b : bank_t do
    for w : way_t do
      if holds(bank[b][w], fp, ver) | holds(ideal[b][w], fp, ver) then return true; endif;
      if !isundefined(merge[b][w].valid) then
        if holds(merge[b][w], fp, ver) then return true; endif;
      endif;
    endfor;
  endfor;
  for e : entry_t do
    if window[e].valid then
      if window[e].fp = fp & window[e].ver = ver then return true; endif;
      if holds(window[e].displaced, fp, ver) then return true; endif;
    endif;
  endfor;
  for i : 0..WINDOW-1 do
    if i < flight_count then
      if flight[i].stage != ADDRESS then
        if flight[i].fp = fp & flight[i].hit then
          if flight[i].hit_ver = ver then return true; endif;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate
begin
  undefine fq;
  fq_count := 0;
  undefine flight;
  flight_count := 0;
  for e : entry_t do
    undefine window[e];
    window[e].valid := false;
  endfor;
  for b : bank_t do
    for w : way_t do
      undefine bank[b][w];
      bank[b][w].valid := false;
      undefine ideal[b][w];
      ideal[b][w].valid := false;
    endfor;
    undefine merge[b];
    pointer[b] := 0;
  endfor;
  next_order := 0;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

ruleset new0 : input_t; new1 : input_t; grant : grant_t do
  rule "cycle"
    (new0 = FPS | lane_count(0) < SLOTS) & (new1 = FPS | lane_count(1) < SLOTS)
  ==>
  var
    window_start : array [entry_t] of window_t;
    deciding     : 0..2;
    stop         : boolean;
    lookup       : lookup_t;
    own          : decision_t;
    expected     : decision_t;
    older        : lookup_t;
    older_miss   : boolean;
    older_ver    : ver_t;
    older_way    : way_t;
    best_age     : 0..WINDOW;
    free_entry   : 0..WINDOW;
    victim       : 0..WAYS;
    claimed      : boolean;
    new_ver      : 0..VERSIONS;
    used_entry   : array [entry_t] of boolean;
    b            : bank_t;
    port_busy    : array [bank_t] of boolean;
    active       : 0..WINDOW;
    readers      : 0..WINDOW;
    retired      : boolean;
    free_count   : 0..WINDOW;
    starts       : 0..2;
    incoming     : final_t;
    start_count  : 0..WINDOW;
  begin
    window_start := window;
    start_count := window_count();
    for e : entry_t do used_entry[e] := false; endfor;

    -- seeded lane-first pair
    if SEED = 3 & grant = 2 & flight_count = 2 then
      if flight[0].stage = RESULT & flight[1].stage = RESULT
         & flight[0].lane = 1 & flight[1].lane = 0 then
        lookup := flight[0];
        flight[0] := flight[1];
        flight[1] := lookup;
      endif;
    endif;

    -- =========================================================================
    -- Decide, up to two, oldest first
    -- =========================================================================

    deciding := 0;
    stop := false;
    older_miss := false;
    undefine older;
    undefine older_ver;
    undefine older_way;

    for k : 0..1 do
      if !stop & k < grant & k < flight_count then
        if flight[k].stage = RESULT then
          lookup := flight[k];

          -- pipeline candidates: older decision, youngest window match, cache hit
          undefine own;
          if older_miss & SEED != 2 & older.fp = lookup.fp then
            own.hit := true;
            own.ver := older_ver;
          else
            best_age := WINDOW;
            for e : entry_t do
              if window_start[e].valid & window_start[e].fp = lookup.fp then
                if best_age = WINDOW | window_start[e].age > best_age then
                  best_age := window_start[e].age;
                  own.hit := true;
                  own.ver := window_start[e].ver;
                endif;
              endif;
            endfor;
            if best_age = WINDOW then
              own.hit := lookup.hit;
              if lookup.hit then own.ver := lookup.hit_ver; endif;
            endif;
          endif;

          -- ideal: in flight, then the sequential cache, then a displaced entry
          -- that this lookup read before its overwrite
          undefine expected;
          expected.hit := false;
          best_age := WINDOW;
          for e : entry_t do
            if window[e].valid & window[e].fp = lookup.fp then
              if best_age = WINDOW | window[e].age > best_age then
                best_age := window[e].age;
                expected.hit := true;
                expected.ver := window[e].ver;
              endif;
            endif;
          endfor;
          if !expected.hit then
            for w : way_t do
              if ideal[bank_of(lookup.fp)][w].valid then
                if ideal[bank_of(lookup.fp)][w].fp = lookup.fp then
                  expected.hit := true;
                  expected.ver := ideal[bank_of(lookup.fp)][w].ver;
                endif;
              endif;
            endfor;
          endif;
          if !expected.hit then
            for e : entry_t do
              if VICTIM_HITS & window[e].valid & lookup.sees_old[e] then
                if window[e].displaced.valid then
                  if window[e].displaced.fp = lookup.fp then
                    assert !expected.hit "two displaced copies of one fingerprint";
                    expected.hit := true;
                    expected.ver := window[e].displaced.ver;
                  endif;
                endif;
              endif;
            endfor;
          endif;

          -- a miss needs a window entry
          free_entry := WINDOW;
          if !own.hit then
            for e : entry_t do
              if free_entry = WINDOW & !window_start[e].valid & !used_entry[e] then
                free_entry := e;
              endif;
            endfor;
            if ADMISSION then
              assert free_entry < WINDOW "a lookup that read its bank waits on the window";
            endif;
          endif;

          if !own.hit & free_entry = WINDOW then
            stop := true;
          else
            assert lookup.order = 0 "decision out of order";
            assert own.hit = expected.hit "hit differs from the sequential cache";
            if own.hit then
              assert own.ver = expected.ver "hit references another data frame";
            endif;

            b := bank_of(lookup.fp);
            if !own.hit then
              -- victim: lowest invalid unclaimed way, else the rotating pointer
              victim := WAYS;
              for w : way_t do
                if victim = WAYS & lookup.invalid[w] then
                  claimed := false;
                  for e : entry_t do
                    if window_start[e].valid then
                      if bank_of(window_start[e].fp) = b & window_start[e].way = w then
                        claimed := true;
                      endif;
                    endif;
                  endfor;
                  if older_miss then
                    if bank_of(older.fp) = b & older_way = w then claimed := true; endif;
                  endif;
                  if !claimed then victim := w; endif;
                endif;
              endfor;
              if victim = WAYS then
                victim := pointer[b];
                pointer[b] := (pointer[b] + 1) % WAYS;
              endif;

              new_ver := VERSIONS;
              for v : ver_t do
                if new_ver = VERSIONS & !version_live(lookup.fp, v) then new_ver := v; endif;
              endfor;
              assert new_ver < VERSIONS "no free version, raise VERSIONS";

              assert !window[free_entry].valid "window entry taken twice";
              window[free_entry].valid := true;
              window[free_entry].fp := lookup.fp;
              window[free_entry].ver := new_ver;
              window[free_entry].way := victim;
              window[free_entry].age := window_count() - 1;
              window[free_entry].phase := PENDING;
              window[free_entry].wait := 0;
              window[free_entry].displaced := ideal[b][victim];
              used_entry[free_entry] := true;
              ideal[b][victim].valid := true;
              ideal[b][victim].fp := lookup.fp;
              ideal[b][victim].ver := new_ver;

              older_miss := true;
              older_ver := new_ver;
              older_way := victim;
            else
              older_miss := false;
            endif;
            older := lookup;

            -- one fewer reader for every written entry of this bank
            for e : entry_t do
              if window_start[e].valid & window[e].phase = WRITTEN then
                if bank_of(window[e].fp) = b & window[e].wait > 0 then
                  window[e].wait := window[e].wait - 1;
                endif;
              endif;
            endfor;

            deciding := deciding + 1;
            for i : 0..WINDOW-1 do
              if i < flight_count then
                flight[i].order := (flight[i].order + ORDER_MOD - 1) % ORDER_MOD;
              endif;
            endfor;
            for i : 0..FQ_DEPTH-1 do
              if i < fq_count then
                fq[i].order := (fq[i].order + ORDER_MOD - 1) % ORDER_MOD;
              endif;
            endfor;
            next_order := (next_order + ORDER_MOD - 1) % ORDER_MOD;
          endif;
        else
          stop := true;
        endif;
      endif;
    endfor;

    -- =========================================================================
    -- Inserts, one per bank, in window order, on free port cycles
    -- =========================================================================

    for bk : bank_t do
      port_busy[bk] := false;
    endfor;
    for i : 0..WINDOW-1 do
      if i < flight_count then
        if flight[i].stage = ADDRESS then port_busy[bank_of(flight[i].fp)] := true; endif;
      endif;
    endfor;

    for bk : bank_t do
      active := WINDOW;
      for e : entry_t do
        if window_start[e].valid & window[e].phase != WRITTEN & bank_of(window[e].fp) = bk then
          if active = WINDOW then
            active := e;
          elsif window[e].age < window[active].age then
            active := e;
          endif;
        endif;
      endfor;

      if active < WINDOW then
        switch window[active].phase
        case PENDING:
          if !port_busy[bk] then
            merge[bk] := bank[bk];
            window[active].phase := READ;
          endif;
        case READ:
          window[active].phase := MERGED;
        case MERGED:
          if !port_busy[bk] then
            merge[bk][window[active].way].valid := true;
            merge[bk][window[active].way].fp := window[active].fp;
            merge[bk][window[active].way].ver := window[active].ver;
            bank[bk] := merge[bk];
            undefine merge[bk];
            window[active].phase := WRITTEN;

            -- every lookup that has read this bank and does not decide now
            readers := 0;
            for i : 0..WINDOW-1 do
              if i >= deciding & i < flight_count then
                if flight[i].stage = RESULT | (flight[i].stage = COMPARE & SEED != 4) then
                  if bank_of(flight[i].fp) = bk then readers := readers + 1; endif;
                endif;
              endif;
            endfor;
            window[active].wait := readers;
          endif;
        endswitch;
      endif;
    endfor;

    -- =========================================================================
    -- Retire
    -- =========================================================================

    for e : entry_t do
      if window_start[e].valid & window[e].phase = WRITTEN
         & (window[e].wait = 0 | SEED = 1) then
        for f : entry_t do
          if window[f].valid & window[f].age > window[e].age then
            window[f].age := window[f].age - 1;
          endif;
        endfor;
        undefine window[e];
        window[e].valid := false;
        for i : 0..WINDOW-1 do
          if i < flight_count then
            if flight[i].stage != ADDRESS then flight[i].sees_old[e] := true; endif;
          endif;
        endfor;
      endif;
    endfor;

    -- =========================================================================
    -- Advance the lookups
    -- =========================================================================

    for i : 0..WINDOW-1 do
      if i + deciding < flight_count then
        flight[i] := flight[i + deciding];
      else
        undefine flight[i];
      endif;
    endfor;
    flight_count := flight_count - deciding;

    for i : 0..WINDOW-1 do
      if i < flight_count then
        switch flight[i].stage
        case COMPARE:
          flight[i].stage := RESULT;
        case ADDRESS:
          -- the bank was not written this cycle, so its word is the snapshot
          b := bank_of(flight[i].fp);
          flight[i].stage := COMPARE;
          flight[i].hit := false;
          for w : way_t do
            flight[i].invalid[w] := !bank[b][w].valid;
            if bank[b][w].valid then
              if bank[b][w].fp = flight[i].fp then
                flight[i].hit := true;
                flight[i].hit_ver := bank[b][w].ver;
              endif;
            endif;
          endfor;
          for e : entry_t do
            flight[i].sees_old[e] := !(window[e].valid & window[e].phase = WRITTEN);
          endfor;
        endswitch;
      endif;
    endfor;

    -- =========================================================================
    -- Arbitrate, up to two heads in order
    -- =========================================================================

    free_count := 0;
    if WINDOW >= start_count + flight_count + deciding then
      free_count := WINDOW - start_count - flight_count - deciding;
    endif;
    starts := 0;
    for k : 0..1 do
      if k = starts & k < fq_count then
        if (ADMISSION & free_count > k) | (!ADMISSION & flight_count < WINDOW) then
          if k = 0 | bank_of(fq[0].fp) != bank_of(fq[1].fp) then
            flight[flight_count].fp := fq[k].fp;
            flight[flight_count].lane := fq[k].lane;
            flight[flight_count].order := fq[k].order;
            flight[flight_count].stage := ADDRESS;
            flight_count := flight_count + 1;
            starts := starts + 1;
          endif;
        endif;
      endif;
    endfor;
    for i : 0..FQ_DEPTH-1 do
      if i + starts < fq_count then
        fq[i] := fq[i + starts];
      else
        undefine fq[i];
      endif;
    endfor;
    fq_count := fq_count - starts;

    -- =========================================================================
    -- New final fingerprints, lane 0 first
    -- =========================================================================

    if new0 != FPS then
      incoming.fp := new0;
      incoming.lane := 0;
      incoming.order := next_order;
      fq[fq_count] := incoming;
      fq_count := fq_count + 1;
      next_order := (next_order + 1) % ORDER_MOD;
    endif;
    if new1 != FPS then
      incoming.fp := new1;
      incoming.lane := 1;
      incoming.order := next_order;
      fq[fq_count] := incoming;
      fq_count := fq_count + 1;
      next_order := (next_order + 1) % ORDER_MOD;
    endif;
  endrule;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "window entries and lookups in flight fit the window"
  ADMISSION -> window_count() + flight_count <= WINDOW;

invariant "one read-modify-write per bank"
  forall b : bank_t do
    forall e : entry_t do
      forall f : entry_t do
        (e != f & window[e].valid & window[f].valid
         & bank_of(window[e].fp) = b & bank_of(window[f].fp) = b
         & (window[e].phase = READ | window[e].phase = MERGED))
        -> !(window[f].phase = READ | window[f].phase = MERGED)
      endforall
    endforall
  endforall;

invariant "no fingerprint twice in a bank"
  forall b : bank_t do
    forall v : way_t do
      forall w : way_t do
        (v < w & bank[b][v].valid & bank[b][w].valid -> bank[b][v].fp != bank[b][w].fp)
        & (v < w & ideal[b][v].valid & ideal[b][w].valid -> ideal[b][v].fp != ideal[b][w].fp)
      endforall
    endforall
  endforall;

invariant "bank matches the sequential cache less unwritten inserts"
  forall b : bank_t do
    forall w : way_t do
      exists e : entry_t do
        window[e].valid & window[e].phase != WRITTEN
        & bank_of(window[e].fp) = b & window[e].way = w
        & (forall f : entry_t do
             (window[f].valid & window[f].phase != WRITTEN & bank_of(window[f].fp) = b
              & window[f].way = w) -> window[f].age >= window[e].age
           endforall)
        & same_way(bank[b][w], window[e].displaced)
      endexists
      | ((forall e : entry_t do
            !(window[e].valid & window[e].phase != WRITTEN
              & bank_of(window[e].fp) = b & window[e].way = w)
          endforall)
         & same_way(bank[b][w], ideal[b][w]))
    endforall
  endforall;

liveness "pipeline drains"
  !DRAIN_CHECK | (fq_count = 0 & flight_count = 0 & window_count() = 0);
