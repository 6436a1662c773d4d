const
  SLICES : 2;
  BATCHES : 4;        -- batches issued in one run
  SLOTS : 2;          -- batch slots per slice, returned over bat_free
  CREDITS : 2;        -- receive entries of a cluster
  FLITS : 2;          -- most flits in a batch
  ORDER : 2;          -- order queue of the distributor

  -- 0 is the design, the others are known-bad variants that must fail
  VARIANT : 0;
  NO_ORDER_FULL : 1;
  DOUBLE_CREDIT : 2;
  UNORDERED_RELEASE : 3;

type
  slice_t : 0..SLICES-1;
  batch_t : 0..BATCHES-1;
  flits_t : 1..FLITS;

  held_t : record
    batch : batch_t;
    flits : flits_t;                      -- flits still to send
  end;

var
  -- DISTRIBUTOR
  next_batch : 0..BATCHES;
  free : array [slice_t] of 0..SLOTS;     -- bat_free credits
  order : array [0..ORDER-1] of slice_t;
  order_count : 0..ORDER;

  -- ROW BUS AND SLICES
  bus : array [slice_t] of array [0..SLOTS-1] of held_t;
  bus_count : array [slice_t] of 0..SLOTS;
  held : array [slice_t] of array [0..SLOTS-1] of held_t;
  held_count : array [slice_t] of 0..SLOTS;
  credit : array [slice_t] of 0..CREDITS;
  free_return : array [slice_t] of 0..SLOTS;

  -- CLUSTER LINKS
  link : array [slice_t] of array [0..CREDITS-1] of batch_t;
  link_count : array [slice_t] of 0..CREDITS;
  received : array [slice_t] of 0..CREDITS;
  credit_return : array [slice_t] of 0..2*CREDITS;

  -- RETIREMENT
  retire : array [slice_t] of array [0..SLOTS-1] of batch_t;
  retire_count : array [slice_t] of 0..SLOTS;
  retired : array [slice_t] of array [0..ORDER-1] of batch_t;
  retired_count : array [slice_t] of 0..ORDER;
  out_valid : boolean;
  out_batch : batch_t;

  -- RASTER
  delivered : 0..BATCHES;

function in_order_queue(s : slice_t) : 0..ORDER;
var n : 0..ORDER;
begin
  n := 0;
  for i : 0..ORDER-1 do
    if i < order_count then
      if order[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_flight() : 0..BATCHES;
var n : 0..BATCHES;
begin
  n := 0;
  if out_valid then
    n := 1;
  end;
  for s : slice_t do
    n := n + bus_count[s] + held_count[s] + retire_count[s] + retired_count[s];
  end;
  return n;
end;

startstate "reset"
begin
  next_batch := 0;
  undefine order;
  order_count := 0;
  undefine bus;
  undefine held;
  undefine link;
  undefine retire;
  undefine retired;
  for s : slice_t do
    free[s] := SLOTS;
    bus_count[s] := 0;
    held_count[s] := 0;
    credit[s] := CREDITS;
    free_return[s] := 0;
    link_count[s] := 0;
    received[s] := 0;
    credit_return[s] := 0;
    retire_count[s] := 0;
    retired_count[s] := 0;
  end;
  out_valid := false;
  undefine out_batch;
  delivered := 0;
end;

-- DISTRIBUTOR

ruleset s : slice_t; n : flits_t do
  rule "issue"
    next_batch < BATCHES & free[s] > 0
    & (order_count < ORDER | VARIANT = NO_ORDER_FULL)
  ==>
  begin
    free[s] := free[s] - 1;
    bus[s][bus_count[s]].batch := next_batch;
    bus[s][bus_count[s]].flits := n;
    bus_count[s] := bus_count[s] + 1;

    -- The broken variant loses the entry that finds the queue full.
    if order_count < ORDER then
      order[order_count] := s;
      order_count := order_count + 1;
    end;
    next_batch := next_batch + 1;
  end;
end;

ruleset s : slice_t do
  rule "bat_free returns"
    free_return[s] > 0
  ==>
  begin
    assert free[s] < SLOTS "bat_free credit above its maximum";
    free[s] := free[s] + 1;
    free_return[s] := free_return[s] - 1;
  end;
end;

-- SLICE

ruleset s : slice_t do
  rule "slice accepts batch"
    bus_count[s] > 0
  ==>
  begin
    assert held_count[s] < SLOTS "batch arrives without a free slot";
    held[s][held_count[s]] := bus[s][0];
    held_count[s] := held_count[s] + 1;
    for i : 0..SLOTS-2 do
      bus[s][i] := bus[s][i+1];
    end;
    undefine bus[s][SLOTS-1];
    bus_count[s] := bus_count[s] - 1;
  end;

  rule "slice sends flit"
    held_count[s] > 0 & credit[s] > 0
  ==>
  var b : batch_t;
  begin
    b := held[s][0].batch;
    credit[s] := credit[s] - 1;
    assert link_count[s] < CREDITS "flit without a receive entry";
    link[s][link_count[s]] := b;
    link_count[s] := link_count[s] + 1;

    if held[s][0].flits = 1 then
      for i : 0..SLOTS-2 do
        held[s][i] := held[s][i+1];
      end;
      undefine held[s][SLOTS-1];
      held_count[s] := held_count[s] - 1;
      free_return[s] := free_return[s] + 1;
      retire[s][retire_count[s]] := b;
      retire_count[s] := retire_count[s] + 1;
    else
      held[s][0].flits := held[s][0].flits - 1;
    end;
  end;

  rule "credit returns"
    credit_return[s] > 0
  ==>
  begin
    assert credit[s] < CREDITS "cluster credit above its maximum";
    credit[s] := credit[s] + 1;
    credit_return[s] := credit_return[s] - 1;
  end;
end;

-- CLUSTER

ruleset s : slice_t do
  rule "cluster receives flit"
    link_count[s] > 0
  ==>
  begin
    assert received[s] < CREDITS "cluster receive buffer overflows";
    received[s] := received[s] + 1;
    for i : 0..CREDITS-2 do
      if i + 1 < link_count[s] then
        link[s][i] := link[s][i+1];
      end;
    end;
    link_count[s] := link_count[s] - 1;
    undefine link[s][link_count[s]];
  end;

  rule "cluster consumes flit"
    received[s] > 0
  ==>
  begin
    received[s] := received[s] - 1;
    credit_return[s] := credit_return[s] + 1;
    if VARIANT = DOUBLE_CREDIT then
      credit_return[s] := credit_return[s] + 1;
    end;
  end;
end;

-- SCOREBOARD

ruleset s : slice_t do
  rule "scoreboard takes retire"
    retire_count[s] > 0
  ==>
  begin
    assert retired_count[s] < in_order_queue(s) "retire of a batch the order queue does not hold";
    retired[s][retired_count[s]] := retire[s][0];
    retired_count[s] := retired_count[s] + 1;
    for i : 0..SLOTS-2 do
      if i + 1 < retire_count[s] then
        retire[s][i] := retire[s][i+1];
      end;
    end;
    retire_count[s] := retire_count[s] - 1;
    undefine retire[s][retire_count[s]];
  end;

  rule "scoreboard releases batch"
    !out_valid & order_count > 0 & retired_count[s] > 0
    & (order[0] = s | VARIANT = UNORDERED_RELEASE)
  ==>
  var k : 0..ORDER-1;
  begin
    out_valid := true;
    out_batch := retired[s][0];
    for i : 0..ORDER-2 do
      if i + 1 < retired_count[s] then
        retired[s][i] := retired[s][i+1];
      end;
    end;
    retired_count[s] := retired_count[s] - 1;
    undefine retired[s][retired_count[s]];

    -- Remove the oldest entry of this slice, the head in the design.
    k := 0;
    while order[k] != s do
      k := k + 1;
    end;
    for i : 0..ORDER-2 do
      if i >= k & i + 1 < order_count then
        order[i] := order[i+1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
  end;
end;

-- RASTER

rule "raster takes batch"
  out_valid
==>
begin
  assert out_batch = delivered "raster receives a batch out of issue order";
  delivered := delivered + 1;
  out_valid := false;
  undefine out_batch;
end;

rule "all batches delivered"
  delivered = BATCHES
==>
begin
end;

-- PROPERTIES

invariant "cluster credits are conserved"
  forall s : slice_t do
    credit[s] + link_count[s] + received[s] + credit_return[s] = CREDITS
  end;

invariant "batch slots are conserved"
  forall s : slice_t do
    free[s] + bus_count[s] + held_count[s] + free_return[s] = SLOTS
  end;

invariant "every issued batch is accounted for once"
  next_batch = delivered + in_flight();

invariant "the order queue holds every batch not yet released"
  forall s : slice_t do
    in_order_queue(s) = bus_count[s] + held_count[s] + retire_count[s] + retired_count[s]
  end;

liveness "every batch reaches the raster link"
  delivered = BATCHES;
