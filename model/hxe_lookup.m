-- One receive face, two sets of two ways, two sites a set in each sweep.
-- Sweeps repeat forever; a packet is named by its sweep modulo 4, so a
-- packet of sweep k and one of sweep k+2 (same parity) stay apart.
-- Left out: more than one link (so no round-robin), the link layer and its
-- credits (a packet may enter the free deframer entry in any cycle), the
-- rebuild and output registers (one output queue whose entry is taken in
-- one cycle instead of two beats), counters and resets other than the
-- power-up contents of the tag macro, and sizes: one demand queue entry in
-- front of the demand register, two output entries, two sets of two ways
-- (64 sets of four in the design).

const
  NUM_SETS: 2;
  NUM_WAYS: 2;
  NUM_SITES: 2;
  NUM_SWEEPS: 4;
  DEFRAME_DEPTH: 2;
  QUEUE_DEPTH: 1;
  OUTPUT_DEPTH: 2;
  ISSUED_DEPTH: 4;

  -- design choices; each false value is a known faulty variant
  RETRY_IN_COMPARE_CYCLE: true;
  COMPARE_VALID_FROM_FLOP: true;
  WRITE_MERGED_ROW: true;
  VALID_AT_GRANT: true;
  OUTPUT_RESERVED: true;

  -- timing choice, both correct: a hit clears its valid flop at the end of
  -- the compare cycle, or (false) one cycle later, as a registered clear
  CLEAR_IN_COMPARE_CYCLE: true;

type
  set_t: 0..NUM_SETS-1;
  way_t: 0..NUM_WAYS-1;
  site_t: 0..NUM_SITES-1;
  sweep_t: 0..NUM_SWEEPS-1;
  parity_t: 0..1;

  packet_t: record
    set: set_t;
    site: site_t;
    sweep: sweep_t;
  end;

  tag_t: record
    parity: parity_t;
    site: site_t;
  end;

  macro_way_t: record
    valid: boolean;
    parity: parity_t;
    site: site_t;
  end;

  macro_row_t: array[way_t] of macro_way_t;

  lookup_state_t: enum { EMPTY, LOOKUP, COMPARE, WAIT };

  choice_t: 0..NUM_SETS*NUM_SITES;

var
  -- SENDER AND DEMAND SOURCE
  send_sweep: sweep_t;
  sent: array[set_t] of array[site_t] of boolean;
  demand_sweep: sweep_t;
  demanded: array[set_t] of array[site_t] of boolean;

  -- DEFRAMER BUFFER
  deframe: array[0..DEFRAME_DEPTH-1] of packet_t;
  deframe_count: 0..DEFRAME_DEPTH;

  -- TAG TABLES
  valid_flop: array[set_t] of array[way_t] of boolean;
  tag_flop: array[set_t] of array[way_t] of tag_t;
  tag_macro: array[set_t] of macro_row_t;
  valid_pending: record
    active: boolean;
    set: set_t;
    way: way_t;
  end;
  clear_pending: record
    active: boolean;
    set: set_t;
    way: way_t;
  end;

  -- DATA MACRO
  data_macro: array[set_t] of array[way_t] of packet_t;
  data_write: record
    active: boolean;
    set: set_t;
    way: way_t;
    packet: packet_t;
  end;

  -- DEMAND QUEUE AND LOOKUP
  queue: array[0..QUEUE_DEPTH-1] of packet_t;
  queue_count: 0..QUEUE_DEPTH;
  lookup_state: lookup_state_t;
  lookup_demand: packet_t;
  tag_read: macro_row_t;

  -- OUTPUT
  output: array[0..OUTPUT_DEPTH-1] of packet_t;
  output_count: 0..OUTPUT_DEPTH;

  -- REFERENCE ORDER
  issued: array[0..ISSUED_DEPTH-1] of packet_t;
  issued_count: 0..ISSUED_DEPTH;

function parity_of(s: sweep_t): parity_t;
begin
  return s % 2;
end;

function choice_set(c: choice_t): set_t;
begin
  return c / NUM_SITES;
end;

function choice_site(c: choice_t): site_t;
begin
  return c % NUM_SITES;
end;

function set_full(s: set_t): boolean;
begin
  for w: way_t do
    if !valid_flop[s][w] then
      return false;
    end;
  end;
  return true;
end;

function lowest_free(s: set_t): way_t;
begin
  for w: way_t do
    if !valid_flop[s][w] then
      return w;
    end;
  end;
  error "no free way";
  return 0;
end;

function all_true(table: array[set_t] of array[site_t] of boolean): boolean;
begin
  for s: set_t do
    for i: site_t do
      if !table[s][i] then
        return false;
      end;
    end;
  end;
  return true;
end;

function same_packet(a: packet_t; b: packet_t): boolean;
begin
  return a.set = b.set & a.site = b.site & a.sweep = b.sweep;
end;

procedure tidy();
begin
  for i: 0..DEFRAME_DEPTH-1 do
    if i >= deframe_count then
      undefine deframe[i];
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i >= queue_count then
      undefine queue[i];
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if i >= output_count then
      undefine output[i];
    end;
  end;
  for i: 0..ISSUED_DEPTH-1 do
    if i >= issued_count then
      undefine issued[i];
    end;
  end;
  if lookup_state = EMPTY then
    undefine lookup_demand;
  end;
  if lookup_state != COMPARE then
    undefine tag_read;
  end;
  if !data_write.active then
    undefine data_write.set;
    undefine data_write.way;
    undefine data_write.packet;
  end;
  if !valid_pending.active then
    undefine valid_pending.set;
    undefine valid_pending.way;
  end;
  if !clear_pending.active then
    undefine clear_pending.set;
    undefine clear_pending.way;
  end;
  for s: set_t do
    for w: way_t do
      if !valid_flop[s][w]
         & !(valid_pending.active & valid_pending.set = s & valid_pending.way = w) then
        undefine tag_flop[s][w];
      end;
    end;
  end;
end;

-- ONE CLOCK CYCLE
-- demand_choice and arrival_choice name a site of the current sweep;
-- the value NUM_SETS*NUM_SITES means no transfer offered this cycle.
ruleset demand_choice: choice_t; arrival_choice: choice_t; pop: boolean do
rule "cycle"
  (demand_choice = NUM_SETS*NUM_SITES
   | (!demanded[choice_set(demand_choice)][choice_site(demand_choice)]
      & queue_count < QUEUE_DEPTH))
  & (arrival_choice = NUM_SETS*NUM_SITES
     | !sent[choice_set(arrival_choice)][choice_site(arrival_choice)])
  & (!pop | output_count > 0)
==>
var
  hit: boolean;
  hit_way: way_t;
  hits: 0..NUM_WAYS;
  demand_grant: boolean;
  arrival_grant: boolean;
  arrival: packet_t;
  arrival_way: way_t;
  merged: macro_row_t;
  next_tag_read: macro_row_t;
  read_data: packet_t;
  next_state: lookup_state_t;
  new_demand: packet_t;
  handshake: boolean;
  free_count: 0..DEFRAME_DEPTH;
begin
  hit := false;
  hits := 0;

  -- COMPARE AND WAY SELECT
  if lookup_state = COMPARE then
    for w: way_t do
      if COMPARE_VALID_FROM_FLOP then
        if valid_flop[lookup_demand.set][w] then
          assert !isundefined(tag_read[w].site) "compare reads a tag never written";
          if tag_read[w].parity = parity_of(lookup_demand.sweep)
             & tag_read[w].site = lookup_demand.site then
            hits := hits + 1;
            hit := true;
            hit_way := w;
          end;
        end;
      else
        if tag_read[w].valid then
          if tag_read[w].parity = parity_of(lookup_demand.sweep)
             & tag_read[w].site = lookup_demand.site then
            hits := hits + 1;
            hit := true;
            hit_way := w;
          end;
        end;
      end;
    end;
    assert hits <= 1 "two ways hit";
  end;

  -- GRANT: DEMAND OVER ARRIVAL
  demand_grant := lookup_state = LOOKUP;
  arrival_grant := false;
  if !demand_grant & deframe_count > 0 then
    if !set_full(deframe[0].set) then
      arrival_grant := true;
      arrival := deframe[0];
      arrival_way := lowest_free(arrival.set);
      assert !(valid_pending.active & valid_pending.set = arrival.set
               & valid_pending.way = arrival_way) "way allocated twice";
      assert !(data_write.active & data_write.set = arrival.set
               & data_write.way = arrival_way) "way allocated twice";
    end;
  end;

  -- TAG MACRO: READ OR MERGED ROW WRITE
  if demand_grant then
    next_tag_read := tag_macro[lookup_demand.set];
  end;
  if arrival_grant then
    for w: way_t do
      if WRITE_MERGED_ROW & valid_flop[arrival.set][w] then
        merged[w].valid := true;
        merged[w].parity := tag_flop[arrival.set][w].parity;
        merged[w].site := tag_flop[arrival.set][w].site;
      else
        merged[w].valid := false;
        if WRITE_MERGED_ROW then
          undefine merged[w].parity;
          undefine merged[w].site;
        else
          merged[w].parity := 0;
          merged[w].site := 0;
        end;
      end;
    end;
    merged[arrival_way].valid := true;
    merged[arrival_way].parity := parity_of(arrival.sweep);
    merged[arrival_way].site := arrival.site;
  end;

  -- DATA MACRO: ONE ACCESS AN EDGE
  if hit then
    assert !data_write.active "data read and write in one cycle";
    assert !isundefined(data_macro[lookup_demand.set][hit_way].sweep) "data read of an empty way";
    read_data := data_macro[lookup_demand.set][hit_way];
    assert same_packet(read_data, lookup_demand) "wrong packet returned";
  end;
  if data_write.active then
    data_macro[data_write.set][data_write.way] := data_write.packet;
  end;

  -- LOOKUP STATE
  next_state := lookup_state;
  switch lookup_state
  case LOOKUP:
    next_state := COMPARE;
  case COMPARE:
    if hit then
      next_state := EMPTY;
    elsif arrival_grant & arrival.set = lookup_demand.set & RETRY_IN_COMPARE_CYCLE then
      next_state := LOOKUP;
    else
      next_state := WAIT;
    end;
  case WAIT:
    if arrival_grant & arrival.set = lookup_demand.set then
      next_state := LOOKUP;
    end;
  else
  end;

  -- HIT: FREE THE WAY, RESULT OUT
  if clear_pending.active then
    valid_flop[clear_pending.set][clear_pending.way] := false;
    clear_pending.active := false;
  end;
  if hit then
    if CLEAR_IN_COMPARE_CYCLE then
      valid_flop[lookup_demand.set][hit_way] := false;
    else
      clear_pending.active := true;
      clear_pending.set := lookup_demand.set;
      clear_pending.way := hit_way;
    end;
    undefine data_macro[lookup_demand.set][hit_way];
    if !OUTPUT_RESERVED & output_count - (pop ? 1 : 0) >= OUTPUT_DEPTH then
      error "result with no output entry";
    end;
  end;

  -- ARRIVAL: ALLOCATE, DATA NEXT CYCLE
  if valid_pending.active then
    valid_flop[valid_pending.set][valid_pending.way] := true;
    valid_pending.active := false;
  end;
  data_write.active := false;
  if arrival_grant then
    if VALID_AT_GRANT then
      valid_flop[arrival.set][arrival_way] := true;
    else
      valid_pending.active := true;
      valid_pending.set := arrival.set;
      valid_pending.way := arrival_way;
    end;
    tag_flop[arrival.set][arrival_way].parity := parity_of(arrival.sweep);
    tag_flop[arrival.set][arrival_way].site := arrival.site;
    tag_macro[arrival.set] := merged;
    data_write.active := true;
    data_write.set := arrival.set;
    data_write.way := arrival_way;
    data_write.packet := arrival;
    for i: 0..DEFRAME_DEPTH-1 do
      if i + 1 < deframe_count then
        deframe[i] := deframe[i + 1];
      end;
    end;
    deframe_count := deframe_count - 1;
  end;

  -- OUTPUT: POP, THEN PUSH
  if pop then
    assert same_packet(output[0], issued[0]) "demands answered out of order";
    for i: 0..OUTPUT_DEPTH-1 do
      if i + 1 < output_count then
        output[i] := output[i + 1];
      end;
    end;
    output_count := output_count - 1;
    for i: 0..ISSUED_DEPTH-1 do
      if i + 1 < issued_count then
        issued[i] := issued[i + 1];
      end;
    end;
    issued_count := issued_count - 1;
  end;
  if hit & output_count < OUTPUT_DEPTH then
    output[output_count] := read_data;
    output_count := output_count + 1;
  end;

  -- SENDER: NEXT PACKET INTO THE DEFRAMER
  if arrival_choice != NUM_SETS*NUM_SITES & deframe_count < DEFRAME_DEPTH then
    deframe[deframe_count].set := choice_set(arrival_choice);
    deframe[deframe_count].site := choice_site(arrival_choice);
    deframe[deframe_count].sweep := send_sweep;
    deframe_count := deframe_count + 1;
    sent[choice_set(arrival_choice)][choice_site(arrival_choice)] := true;
    if all_true(sent) then
      send_sweep := (send_sweep + 1) % NUM_SWEEPS;
      for s: set_t do
        for i: site_t do
          sent[s][i] := false;
        end;
      end;
    end;
  end;

  -- DEMAND HANDSHAKE
  handshake := demand_choice != NUM_SETS*NUM_SITES;
  if handshake then
    new_demand.set := choice_set(demand_choice);
    new_demand.site := choice_site(demand_choice);
    new_demand.sweep := demand_sweep;
    demanded[new_demand.set][new_demand.site] := true;
    queue[queue_count] := new_demand;
    queue_count := queue_count + 1;
    assert issued_count < ISSUED_DEPTH "reference order overflow";
    issued[issued_count] := new_demand;
    issued_count := issued_count + 1;
  end;

  -- DEMAND REGISTER LOAD
  -- The register takes the next demand only with an output entry free for
  -- its result, and keeps that entry through its misses and retries.
  lookup_state := next_state;
  if demand_grant then
    tag_read := next_tag_read;
  end;
  if lookup_state = EMPTY & queue_count > 0
     & (output_count < OUTPUT_DEPTH | !OUTPUT_RESERVED) then
    lookup_demand := queue[0];
    lookup_state := LOOKUP;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
  end;

  -- PARITY CHANGE WITH NO DEMAND OUTSTANDING
  if all_true(demanded) & issued_count = 0 then
    demand_sweep := (demand_sweep + 1) % NUM_SWEEPS;
    for s: set_t do
      for i: site_t do
        demanded[s][i] := false;
      end;
    end;
  end;

  assert (send_sweep + NUM_SWEEPS - demand_sweep) % NUM_SWEEPS <= 2 "sender too far ahead for the sweep numbering";

  tidy();
end;
end;

-- POWER-UP TAG CONTENTS
-- Every way of the tag macro starts valid with the tag of the first
-- sweep's site 0, so the first demands of set 0 or 1 can match it; the data
-- macro starts unwritten.
startstate "reset"
begin
  send_sweep := 0;
  demand_sweep := 0;
  for s: set_t do
    for i: site_t do
      sent[s][i] := false;
      demanded[s][i] := false;
    end;
  end;
  deframe_count := 0;
  for s: set_t do
    for w: way_t do
      valid_flop[s][w] := false;
      tag_macro[s][w].valid := true;
      tag_macro[s][w].parity := 0;
      tag_macro[s][w].site := 0;
      undefine data_macro[s][w];
    end;
  end;
  valid_pending.active := false;
  clear_pending.active := false;
  data_write.active := false;
  queue_count := 0;
  lookup_state := EMPTY;
  output_count := 0;
  issued_count := 0;
  tidy();
end;

-- PROPERTIES
invariant "way holds one packet"
  forall s: set_t do
    forall w1: way_t do
      forall w2: way_t do
        (w1 < w2 & valid_flop[s][w1] & valid_flop[s][w2])
        -> !(tag_flop[s][w1].parity = tag_flop[s][w2].parity
             & tag_flop[s][w1].site = tag_flop[s][w2].site)
      end
    end
  end;

invariant "valid way holds its packet"
  forall s: set_t do
    forall w: way_t do
      (valid_flop[s][w] & !(data_write.active & data_write.set = s & data_write.way = w)
       & !(clear_pending.active & clear_pending.set = s & clear_pending.way = w))
      -> (!isundefined(data_macro[s][w].sweep)
          & data_macro[s][w].site = tag_flop[s][w].site
          & parity_of(data_macro[s][w].sweep) = tag_flop[s][w].parity)
    end
  end;
