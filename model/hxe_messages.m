-- One direction of the exchange with both ends of its links: the sending
-- node's stencil engine, shared in-order sp_in port, staging, credit counts
-- and link layer, and the receiving node's deframers, sets and demands.
-- Two faces (forward and backward along one axis): transmit link f arrives
-- on receive link f xor 1. One set of two ways a face, two sites a set in
-- each sweep, two sweeps.
-- Every step is atomic and steps interleave freely, so any link-layer delay
-- of packets and credits is covered.
--
-- The other direction is left out. It meets this one only at each node's
-- parity change, which waits for that node's own demands, and those are
-- answered by the other direction's packets of the same sweep. Sweep k of
-- either direction depends only on sweep k-1 of both, so by induction over
-- the sweeps it is enough to let the sending node's parity change come at
-- any time after its last spinor of the sweep has left the input queue, and
-- the receiving node's at any time after its last demand was answered.
-- Also left out: words within a packet, projection and pre-multiply (a
-- spinor goes from the input queue straight into staging), the lookup
-- pipeline (model hxe_lookup), round-robin among deframers (any may move
-- first), face enables, the face check, resets in mid-traffic, and sizes:
-- one staging slot a link (eight in the design), credit limit 1 (reset
-- value 2), one demand queue entry. With the credit limit of 2 the same
-- check passed once, by hand, in 70 million states and about eight minutes,
-- too long for make model.

const
  CHECKERBOARD_SWEEPS: true;

  -- a full sweep of 64 sites a face brings eight packets to a set of four;
  -- the faulty variant keeps the ratio with one way for two sites
  NUM_WAYS: CHECKERBOARD_SWEEPS ? 2 : 1;
  NUM_SITES: 2;
  NUM_SWEEPS: 2;
  INPUT_DEPTH: 2;
  STAGING_DEPTH: 1;
  CREDIT_LIMIT: 1;
  RECEIVE_DEPTH: 2;
  DEMAND_DEPTH: 1;

  -- design choices; each false value is a known faulty variant
  LINK_STARTS_WITHOUT_CREDITS: true;
  LINK_LAYER_BUFFERS: true;

type
  face_t: 0..1;
  site_t: 0..NUM_SITES-1;
  sweep_t: 0..NUM_SWEEPS-1;
  way_t: 0..NUM_WAYS-1;

  packet_t: record
    site: site_t;
    sweep: sweep_t;
  end;

  spinor_t: record
    face: face_t;
    site: site_t;
    sweep: sweep_t;
  end;

  way_entry_t: record
    valid: boolean;
    packet: packet_t;
  end;

  -- transmit link f of the sender, its link layer and its far deframer
  link_t: record
    staging: array[0..STAGING_DEPTH-1] of packet_t;
    staging_count: 0..STAGING_DEPTH;
    outstanding: 0..CREDIT_LIMIT;
    tx_credits_flying: 0..CREDIT_LIMIT + RECEIVE_DEPTH;
    buffer: array[0..CREDIT_LIMIT-1] of packet_t;
    buffer_count: 0..CREDIT_LIMIT;
    link_credits: 0..RECEIVE_DEPTH;
    wire: array[0..RECEIVE_DEPTH-1] of packet_t;
    wire_count: 0..RECEIVE_DEPTH;
    rx_credits_flying: 0..RECEIVE_DEPTH;
    deframe_reset: boolean;
    deframe: array[0..RECEIVE_DEPTH-1] of packet_t;
    deframe_count: 0..RECEIVE_DEPTH;
  end;

var
  -- SENDING NODE
  send_sweep: 0..NUM_SWEEPS;
  send_pending: boolean;
  sent: array[face_t] of array[site_t] of boolean;
  input: array[0..INPUT_DEPTH-1] of spinor_t;
  input_count: 0..INPUT_DEPTH;

  link: array[face_t] of link_t;

  -- RECEIVING NODE
  demand_sweep: 0..NUM_SWEEPS;
  demand_pending: boolean;
  demanded: array[face_t] of array[site_t] of boolean;
  demand: array[0..DEMAND_DEPTH-1] of spinor_t;
  demand_count: 0..DEMAND_DEPTH;
  ways: array[face_t] of array[way_t] of way_entry_t;
  returned: array[face_t] of array[site_t] of array[sweep_t] of boolean;

-- receive link n is fed by transmit link n xor 1
function sender_face(n: face_t): face_t;
begin
  return 1 - n;
end;

function all_true(table: array[face_t] of array[site_t] of boolean): boolean;
begin
  for f: face_t do
    for s: site_t do
      if !table[f][s] then
        return false;
      end;
    end;
  end;
  return true;
end;

function free_way(n: face_t): boolean;
begin
  for w: way_t do
    if !ways[n][w].valid then
      return true;
    end;
  end;
  return false;
end;

procedure tidy();
begin
  for i: 0..INPUT_DEPTH-1 do
    if i >= input_count then
      undefine input[i];
    end;
  end;
  for i: 0..DEMAND_DEPTH-1 do
    if i >= demand_count then
      undefine demand[i];
    end;
  end;
  for n: face_t do
    for w: way_t do
      if !ways[n][w].valid then
        undefine ways[n][w].packet;
      end;
    end;
  end;
  for f: face_t do
    for i: 0..STAGING_DEPTH-1 do
      if i >= link[f].staging_count then
        undefine link[f].staging[i];
      end;
    end;
    for i: 0..CREDIT_LIMIT-1 do
      if i >= link[f].buffer_count then
        undefine link[f].buffer[i];
      end;
    end;
    for i: 0..RECEIVE_DEPTH-1 do
      if i >= link[f].wire_count then
        undefine link[f].wire[i];
      end;
      if i >= link[f].deframe_count then
        undefine link[f].deframe[i];
      end;
    end;
  end;
end;

-- SENDING NODE: SPINOR ON SP_IN
ruleset f: face_t; s: site_t do
rule "spinor in"
  send_sweep < NUM_SWEEPS & !send_pending & !sent[f][s] & input_count < INPUT_DEPTH
==>
begin
  input[input_count].face := f;
  input[input_count].site := s;
  input[input_count].sweep := send_sweep;
  input_count := input_count + 1;
  sent[f][s] := true;
  if all_true(sent) then
    send_pending := true;
  end;
  tidy();
end;
end;

-- SENDING NODE: IN-ORDER PIPELINE, HEAD ENTERS ONLY WITH A FREE STAGING SLOT
rule "spinor to staging"
  input_count > 0 & link[input[0].face].staging_count < STAGING_DEPTH
==>
var
  head: spinor_t;
begin
  head := input[0];
  alias l: link[head.face] do
    l.staging[l.staging_count].site := head.site;
    l.staging[l.staging_count].sweep := head.sweep;
    l.staging_count := l.staging_count + 1;
  end;
  for i: 0..INPUT_DEPTH-1 do
    if i + 1 < input_count then
      input[i] := input[i + 1];
    end;
  end;
  input_count := input_count - 1;
  tidy();
end;

-- SENDING NODE: PARITY APPLIED WITH THE INPUT QUEUE EMPTY
rule "sender parity applied"
  send_pending & input_count = 0
==>
begin
  send_pending := false;
  send_sweep := send_sweep + 1;
  for f: face_t do
    for s: site_t do
      sent[f][s] := false;
    end;
  end;
end;

-- TRANSMIT: PACKET STARTS WHILE BELOW THE CREDIT LIMIT
-- The link layer takes every packet started (the transmit link has no
-- ready) into its own buffer of CREDIT_LIMIT packets.
ruleset f: face_t do
rule "packet to link layer"
  link[f].staging_count > 0 & link[f].outstanding < CREDIT_LIMIT
==>
begin
  alias l: link[f] do
    if l.buffer_count >= CREDIT_LIMIT then
      error "link layer takes a packet it has no room for";
    end;
    l.buffer[l.buffer_count] := l.staging[0];
    l.buffer_count := l.buffer_count + 1;
    l.outstanding := l.outstanding + 1;
    for i: 0..STAGING_DEPTH-1 do
      if i + 1 < l.staging_count then
        l.staging[i] := l.staging[i + 1];
      end;
    end;
    l.staging_count := l.staging_count - 1;
  end;
  tidy();
end;
end;

-- LINK LAYER: ONTO THE WIRE WITH A CREDIT OF THE FAR DEFRAMER
-- A tx_credit goes back to the sender as the packet leaves the buffer.
ruleset f: face_t do
rule "link layer sends"
  link[f].buffer_count > 0 & link[f].link_credits > 0
==>
begin
  alias l: link[f] do
    l.wire[l.wire_count] := l.buffer[0];
    l.wire_count := l.wire_count + 1;
    l.link_credits := l.link_credits - 1;
    for i: 0..CREDIT_LIMIT-1 do
      if i + 1 < l.buffer_count then
        l.buffer[i] := l.buffer[i + 1];
      end;
    end;
    l.buffer_count := l.buffer_count - 1;
    if LINK_LAYER_BUFFERS then
      l.tx_credits_flying := l.tx_credits_flying + 1;
    end;
  end;
  tidy();
end;
end;

ruleset f: face_t do
rule "tx_credit arrives"
  link[f].tx_credits_flying > 0
==>
begin
  alias l: link[f] do
    l.tx_credits_flying := l.tx_credits_flying - 1;
    if l.outstanding = 0 then
      error "tx_credit with no packet outstanding";
    end;
    l.outstanding := l.outstanding - 1;
  end;
end;
end;

-- WIRE: PACKET INTO THE FAR DEFRAMER
ruleset f: face_t do
rule "packet arrives"
  link[f].wire_count > 0
==>
begin
  alias l: link[f] do
    if l.deframe_reset then
      error "packet arrives while the deframer is in reset";
    end;
    if l.deframe_count >= RECEIVE_DEPTH then
      error "packet arrives with no deframer buffer";
    end;
    l.deframe[l.deframe_count] := l.wire[0];
    l.deframe_count := l.deframe_count + 1;
    for i: 0..RECEIVE_DEPTH-1 do
      if i + 1 < l.wire_count then
        l.wire[i] := l.wire[i + 1];
      end;
    end;
    l.wire_count := l.wire_count - 1;
  end;
  tidy();
end;
end;

-- DEFRAMER RESET ENDS: R CREDITS ON RX_CREDIT
ruleset f: face_t do
rule "deframer leaves reset"
  link[f].deframe_reset
==>
begin
  link[f].deframe_reset := false;
  if LINK_STARTS_WITHOUT_CREDITS then
    link[f].rx_credits_flying := RECEIVE_DEPTH;
  end;
end;
end;

-- LINK LAYER: CREDIT FROM THE FAR DEFRAMER
-- Without its own buffer the link layer would pass each credit on as a
-- tx_credit.
ruleset f: face_t do
rule "rx_credit arrives"
  link[f].rx_credits_flying > 0
==>
begin
  alias l: link[f] do
    l.rx_credits_flying := l.rx_credits_flying - 1;
    if l.link_credits >= RECEIVE_DEPTH then
      error "link layer given more than R credits";
    end;
    l.link_credits := l.link_credits + 1;
    if !LINK_LAYER_BUFFERS then
      l.tx_credits_flying := l.tx_credits_flying + 1;
    end;
  end;
end;
end;

-- RECEIVING NODE: DEFRAMER TO REORDER BUFFER, SET-FULL WAIT
-- The credit goes back as the packet moves.
ruleset n: face_t do
rule "packet into reorder buffer"
  link[sender_face(n)].deframe_count > 0 & free_way(n)
==>
var
  arrival: packet_t;
  placed: boolean;
begin
  alias l: link[sender_face(n)] do
    arrival := l.deframe[0];
    for i: 0..RECEIVE_DEPTH-1 do
      if i + 1 < l.deframe_count then
        l.deframe[i] := l.deframe[i + 1];
      end;
    end;
    l.deframe_count := l.deframe_count - 1;
    l.rx_credits_flying := l.rx_credits_flying + 1;
  end;
  for w: way_t do
    if ways[n][w].valid then
      if ways[n][w].packet.site = arrival.site
         & ways[n][w].packet.sweep % 2 = arrival.sweep % 2 then
        error "two packets of one tag in a set";
      end;
    end;
  end;
  placed := false;
  for w: way_t do
    if !placed & !ways[n][w].valid then
      ways[n][w].valid := true;
      ways[n][w].packet := arrival;
      placed := true;
    end;
  end;
  tidy();
end;
end;

-- RECEIVING NODE: DEMAND
ruleset n: face_t; s: site_t do
rule "demand"
  demand_sweep < NUM_SWEEPS & !demand_pending & !demanded[n][s] & demand_count < DEMAND_DEPTH
==>
begin
  demand[demand_count].face := n;
  demand[demand_count].site := s;
  demand[demand_count].sweep := demand_sweep;
  demand_count := demand_count + 1;
  demanded[n][s] := true;
  if all_true(demanded) then
    demand_pending := true;
  end;
  tidy();
end;
end;

-- RECEIVING NODE: OLDEST DEMAND ANSWERED ONCE ITS PACKET IS IN THE SET
ruleset w: way_t do
rule "answer"
  demand_count > 0
  & ways[demand[0].face][w].valid
  & ways[demand[0].face][w].packet.site = demand[0].site
  & ways[demand[0].face][w].packet.sweep % 2 = demand[0].sweep % 2
==>
var
  head: spinor_t;
begin
  head := demand[0];
  assert ways[head.face][w].packet.sweep = head.sweep "wrong sweep's packet returned";
  assert !returned[head.face][head.site][head.sweep] "packet returned twice";
  returned[head.face][head.site][head.sweep] := true;
  ways[head.face][w].valid := false;
  for i: 0..DEMAND_DEPTH-1 do
    if i + 1 < demand_count then
      demand[i] := demand[i + 1];
    end;
  end;
  demand_count := demand_count - 1;
  tidy();
end;
end;

-- RECEIVING NODE: PARITY APPLIED WITH NO DEMAND OUTSTANDING
rule "receiver parity applied"
  demand_pending & demand_count = 0
==>
begin
  demand_pending := false;
  demand_sweep := demand_sweep + 1;
  for n: face_t do
    for s: site_t do
      demanded[n][s] := false;
    end;
  end;
end;

rule "exchange complete"
  send_sweep = NUM_SWEEPS & demand_sweep = NUM_SWEEPS
==>
begin
end;

startstate "core reset of both nodes"
begin
  send_sweep := 0;
  send_pending := false;
  input_count := 0;
  demand_sweep := 0;
  demand_pending := false;
  demand_count := 0;
  for f: face_t do
    for s: site_t do
      sent[f][s] := false;
      demanded[f][s] := false;
      for k: sweep_t do
        returned[f][s][k] := false;
      end;
    end;
    for w: way_t do
      ways[f][w].valid := false;
    end;
    alias l: link[f] do
      l.staging_count := 0;
      l.outstanding := 0;
      l.tx_credits_flying := 0;
      l.buffer_count := 0;
      l.link_credits := LINK_STARTS_WITHOUT_CREDITS ? 0 : RECEIVE_DEPTH;
      l.wire_count := 0;
      l.rx_credits_flying := 0;
      l.deframe_reset := true;
      l.deframe_count := 0;
    end;
  end;
  tidy();
end;

-- PROPERTIES
invariant "exchange complete: every packet demanded and returned once, nothing left"
  (send_sweep = NUM_SWEEPS & demand_sweep = NUM_SWEEPS)
  -> ((forall f: face_t do forall s: site_t do forall k: sweep_t do
         returned[f][s][k] end end end)
      & (forall f: face_t do
           link[f].staging_count = 0 & link[f].buffer_count = 0
           & link[f].wire_count = 0 & link[f].deframe_count = 0
           & forall w: way_t do !ways[f][w].valid end
         end));

invariant "credits conserved on every link"
  !(LINK_STARTS_WITHOUT_CREDITS & LINK_LAYER_BUFFERS)
  | forall f: face_t do
      (link[f].deframe_reset
       | link[f].link_credits + link[f].wire_count + link[f].rx_credits_flying
         + link[f].deframe_count = RECEIVE_DEPTH)
      & link[f].outstanding = link[f].buffer_count + link[f].tx_credits_flying
    end;
