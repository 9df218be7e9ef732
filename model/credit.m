-- Credit protocol of one port, its east counters and the neighbours

const
  VCS: 2;
  DESTS: 2;
  CAP: 2;                -- the 383-cell cap, scaled down
  UP_LIMIT_MAX: 2;
  EAST_LIMIT_MAX: 2;

type
  vc_t: 0..VCS-1;
  dest_t: 0..DESTS-1;
  count_t: 0..CAP;
  up_limit_t: 0..UP_LIMIT_MAX;
  east_t: 0..EAST_LIMIT_MAX;

var
  -- reset state of each side
  core_in_reset: boolean;
  upstream_in_reset: boolean;
  central_in_reset: boolean;

  -- configuration registers
  up_limit: array[vc_t] of up_limit_t;
  east_limit: array[vc_t] of east_t;

  -- upstream link layer
  upstream_credits: array[vc_t] of count_t;

  -- west wires
  pulses: array[vc_t] of count_t;
  cells_west: array[vc_t] of count_t;

  -- port credit state and buffer
  outstanding: array[vc_t] of count_t;
  held: array[vc_t] of count_t;
  queued: array[dest_t] of array[vc_t] of count_t;

  -- east counters, east wires and the central stage
  east_count: array[dest_t] of array[vc_t] of east_t;
  central: array[dest_t] of array[vc_t] of east_t;
  returns: array[dest_t] of array[vc_t] of east_t;


function total_held_and_outstanding(): 0..2*CAP;
var sum: 0..2*CAP;
begin
  sum := 0;
  for v: vc_t do
    sum := sum + held[v] + outstanding[v];
  end;
  return sum;
end;

function total_held(): 0..2*CAP;
var sum: 0..2*CAP;
begin
  sum := 0;
  for v: vc_t do
    sum := sum + held[v];
  end;
  return sum;
end;

function cells_in_buffer(v: vc_t): 0..2*DESTS*CAP;
var sum: 0..2*DESTS*CAP;
begin
  sum := 0;
  for d: dest_t do
    sum := sum + queued[d][v];
  end;
  return sum;
end;

function all_running(): boolean;
begin
  return !core_in_reset & !upstream_in_reset & !central_in_reset;
end;

-- Pulses for one cycle. A VC pulses while it is below its own limit and the
-- total, counting pulses already given to lower VCs in this cycle, is below
-- the cap. Evaluating all VCs in one step is what keeps the cap exact.
function pulse_mask(): array[vc_t] of boolean;
var
  mask: array[vc_t] of boolean;
  total: 0..3*CAP;
begin
  total := total_held_and_outstanding();
  for v: vc_t do
    mask[v] := !core_in_reset
             & held[v] + outstanding[v] < up_limit[v]
             & total < CAP;
    if mask[v] then
      total := total + 1;
    end;
  end;
  return mask;
end;

function pulse_due(): boolean;
var mask: array[vc_t] of boolean;
begin
  mask := pulse_mask();
  return exists v: vc_t do mask[v] end;
end;

procedure clear_all();
begin
  for v: vc_t do
    up_limit[v] := 0;
    east_limit[v] := 0;
    upstream_credits[v] := 0;
    pulses[v] := 0;
    outstanding[v] := 0;
    held[v] := 0;
    cells_west[v] := 0;
    for d: dest_t do
      queued[d][v] := 0;
      east_count[d][v] := 0;
      central[d][v] := 0;
      returns[d][v] := 0;
    end;
  end;
end;


startstate "power-up"
begin
  clear_all();
  core_in_reset := false;
  upstream_in_reset := false;
  central_in_reset := false;
end;


-- Port credit pulses
rule "port sends credit pulses"
  pulse_due()
==>
var mask: array[vc_t] of boolean;
begin
  mask := pulse_mask();
  for v: vc_t do
    if mask[v] then
      outstanding[v] := outstanding[v] + 1;
      pulses[v] := pulses[v] + 1;
    end;
  end;
end;

ruleset v: vc_t do

  rule "upstream takes a credit pulse"
    pulses[v] > 0
  ==>
  begin
    assert !upstream_in_reset "credit pulse reaches upstream in reset";
    pulses[v] := pulses[v] - 1;
    upstream_credits[v] := upstream_credits[v] + 1;
  end;

  rule "upstream sends a cell"
    !upstream_in_reset & upstream_credits[v] > 0
  ==>
  begin
    upstream_credits[v] := upstream_credits[v] - 1;
    cells_west[v] := cells_west[v] + 1;
  end;

  -- CRC error or invalid route entry
  rule "port drops a bad cell"
    cells_west[v] > 0
  ==>
  begin
    assert !core_in_reset "cell reaches the port in reset";
    assert outstanding[v] > 0 "cell on a VC without an outstanding credit";
    cells_west[v] := cells_west[v] - 1;
    outstanding[v] := outstanding[v] - 1;
  end;

  ruleset d: dest_t do

    rule "port stores a cell"
      cells_west[v] > 0
    ==>
    begin
      assert !core_in_reset "cell reaches the port in reset";
      assert outstanding[v] > 0 "cell on a VC without an outstanding credit";
      cells_west[v] := cells_west[v] - 1;
      outstanding[v] := outstanding[v] - 1;
      held[v] := held[v] + 1;
      queued[d][v] := queued[d][v] + 1;
      assert total_held() <= CAP "buffer overrun";
    end;

    -- The read and the free follow the grant after a fixed delay, and the
    -- credit pulse cannot overtake them, so they are one step here.
    rule "grant, read and free"
      !core_in_reset & queued[d][v] > 0 & east_count[d][v] < east_limit[v]
    ==>
    begin
      queued[d][v] := queued[d][v] - 1;
      held[v] := held[v] - 1;
      east_count[d][v] := east_count[d][v] + 1;
      central[d][v] := central[d][v] + 1;
    end;

    rule "central stage returns a credit"
      !central_in_reset & central[d][v] > 0
    ==>
    begin
      central[d][v] := central[d][v] - 1;
      returns[d][v] := returns[d][v] + 1;
    end;

    -- The counter floors at zero and counts an error. Here a return to zero
    -- is a protocol fault, because every neighbour is reset with the core.
    rule "east counter takes a return"
      returns[d][v] > 0
    ==>
    begin
      assert !core_in_reset "credit return reaches the quad in reset";
      assert east_count[d][v] > 0 "credit return to a counter at zero";
      returns[d][v] := returns[d][v] - 1;
      east_count[d][v] := east_count[d][v] - 1;
    end;

  end;

  -- Software writes limits only when every side is out of reset
  ruleset value: up_limit_t do
    rule "write upstream limit"
      all_running() & up_limit[v] != value
    ==>
    begin
      up_limit[v] := value;
    end;
  end;

  ruleset value: east_t do
    rule "write east limit"
      all_running() & value > 0 & east_limit[v] != value
    ==>
    begin
      east_limit[v] := value;
    end;
  end;

end;


-- Core reset
rule "core reset"
  !(core_in_reset & upstream_in_reset & central_in_reset)
==>
begin
  clear_all();
  core_in_reset := true;
  upstream_in_reset := true;
  central_in_reset := true;
end;

-- Each side leaves reset on its own
rule "core leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "upstream leaves reset"
  upstream_in_reset
==>
begin
  upstream_in_reset := false;
end;

rule "central stage leaves reset"
  central_in_reset
==>
begin
  central_in_reset := false;
end;


-- West credit conservation
invariant "upstream credits match the port's outstanding count"
  forall v: vc_t do
    upstream_credits[v] + pulses[v] + cells_west[v] = outstanding[v]
  end;

invariant "held cells match the buffer"
  forall v: vc_t do
    held[v] = cells_in_buffer(v)
  end;

invariant "cap on held cells and outstanding credits"
  total_held_and_outstanding() <= CAP;

-- East credit conservation
invariant "east counter matches cells and returns in flight"
  forall d: dest_t do forall v: vc_t do
    east_count[d][v]
      = central[d][v] + returns[d][v]
  end end;

invariant "central stage never holds more than the largest limit"
  forall d: dest_t do forall v: vc_t do
    central[d][v] <= EAST_LIMIT_MAX
  end end;

-- No deadlock and no lost credit
liveness "every cell can leave and every credit come home"
  forall v: vc_t do
    pulses[v] = 0 & cells_west[v] = 0 & held[v] = 0
    & forall d: dest_t do east_count[d][v] = 0 end
  end;
