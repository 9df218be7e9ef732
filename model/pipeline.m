-- Request, grant and dequeue pipeline of one partition, cycle by cycle

const
  CELLS: 4;
  QUEUES: 2;             -- queue q requests channel q
  DESTS: 3;              -- destination 0 on queue 0, destinations 1 and 2 share queue 1
  UNSHARED_FLIGHT: 3;
  -- false reproduces the release of every in-flight entry at the grant edge
  RELEASE_SHARED_AT_HEAD_WRITE: true;

type
  cell_t: 0..CELLS-1;
  queue_t: 0..QUEUES-1;
  dest_t: 0..DESTS-1;
  count_t: 0..CELLS;
  flight_t: 0..UNSHARED_FLIGHT;
  port_t: 0..1;
  age_t: 0..2;           -- request loaded 0, 1 or 2 slots ago
  owner_t: enum { FREE, QUEUED, READING };

  request_t: record
    valid: boolean;
    dest: dest_t;
  end;

  -- descriptor output register of a dequeue, in the cycle after the grant
  readout_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    next: cell_t;
    next_dest: dest_t;
    linked: boolean;     -- a link met the dequeue of the last cell
    link_cell: cell_t;
    link_dest: dest_t;
  end;

var
  odd: boolean;          -- second cycle of a partition slot
  link_last_cycle: boolean;

  -- queue table
  head: array[queue_t] of cell_t;
  tail: array[queue_t] of cell_t;
  head_dest: array[queue_t] of dest_t;
  count: array[queue_t] of count_t;
  in_flight: array[queue_t] of flight_t;

  -- descriptors and free list
  next: array[cell_t] of cell_t;
  next_dest: array[cell_t] of dest_t;
  free: array[cell_t] of boolean;

  -- request registers per channel, and the port grant register
  request: array[age_t] of array[queue_t] of request_t;
  grant_valid: boolean;
  grant_channel: queue_t;

  -- allocator pointers
  grant_pointer: array[queue_t] of port_t;
  accept_pointer: array[port_t] of queue_t;

  readout: readout_t;
  freeing_valid: boolean;
  freeing_cell: cell_t;

  -- reference: owner and destination of each cell, queue order
  owner: array[cell_t] of owner_t;
  cell_dest: array[cell_t] of dest_t;
  order: array[queue_t] of array[cell_t] of cell_t;


function shared(q: queue_t): boolean;
begin
  return q = 1;
end;

function queue_of(d: dest_t): queue_t;
begin
  if d = 0 then
    return 0;
  else
    return 1;
  end;
end;

function lowest_free(): cell_t;
begin
  for c: cell_t do
    if free[c] then
      return c;
    end;
  end;
  error "no free cell";
end;

procedure pop_order(q: queue_t);
begin
  for i: 0..CELLS-2 do
    if i + 1 < count[q] then
      order[q][i] := order[q][i + 1];
    end;
  end;
  undefine order[q][count[q] - 1];
end;

procedure clear_request(age: age_t; q: queue_t);
begin
  request[age][q].valid := false;
  undefine request[age][q].dest;
end;

-- Two-iteration round robin over two ports and two channels. Port 1 is a free
-- input, and the credit mask stands for credit_ok and the classes.
procedure allocate(other: 0..3; credit: 0..3);
var
  wants: array[port_t] of array[queue_t] of boolean;
  matched_port: array[port_t] of boolean;
  matched_channel: array[queue_t] of boolean;
  offer: array[queue_t] of port_t;
  offered: array[queue_t] of boolean;
  p: port_t;
  c: queue_t;
begin
  for q: queue_t do
    wants[0][q] := request[1][q].valid & (credit & (1 << q)) != 0;
    wants[1][q] := (other & (1 << q)) != 0;
    matched_channel[q] := false;
  end;
  for i: port_t do
    matched_port[i] := false;
  end;
  grant_valid := false;
  undefine grant_channel;

  for iteration: 1..2 do
    -- grant step
    for q: queue_t do
      offered[q] := false;
      if !matched_channel[q] then
        for k: 0..1 do
          p := (grant_pointer[q] + k) % 2;
          if !offered[q] & !matched_port[p] & wants[p][q] then
            offered[q] := true;
            offer[q] := p;
          end;
        end;
      end;
    end;

    -- accept step
    for i: port_t do
      if !matched_port[i] then
        for k: 0..1 do
          c := (accept_pointer[i] + k) % 2;
          if !matched_port[i] & offered[c] then
            if offer[c] = i then
              matched_port[i] := true;
              matched_channel[c] := true;
              if iteration = 1 then
                grant_pointer[c] := (i + 1) % 2;
                accept_pointer[i] := (c + 1) % 2;
              end;
              if i = 0 then
                grant_valid := true;
                grant_channel := c;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- A link writes the old tail's next field only when the queue holds a cell.
procedure link(d: dest_t; var link_cell: cell_t);
var
  q: queue_t;
  n: cell_t;
begin
  q := queue_of(d);
  n := lowest_free();
  assert owner[n] = FREE "linked cell is not free";

  if count[q] > 0 then
    next[tail[q]] := n;
    next_dest[tail[q]] := d;
  else
    head[q] := n;
    head_dest[q] := d;
  end;
  tail[q] := n;
  undefine next[n];
  undefine next_dest[n];
  free[n] := false;

  owner[n] := QUEUED;
  cell_dest[n] := d;
  order[q][count[q]] := n;
  count[q] := count[q] + 1;
  link_cell := n;
end;


startstate "reset"
begin
  odd := false;
  link_last_cycle := false;
  for q: queue_t do
    undefine head[q];
    undefine tail[q];
    undefine head_dest[q];
    count[q] := 0;
    in_flight[q] := 0;
    for age: age_t do
      clear_request(age, q);
    end;
    for i: cell_t do
      undefine order[q][i];
    end;
    grant_pointer[q] := 0;
  end;
  for c: cell_t do
    undefine next[c];
    undefine next_dest[c];
    free[c] := true;
    owner[c] := FREE;
    undefine cell_dest[c];
  end;
  for p: port_t do
    accept_pointer[p] := 0;
  end;
  grant_valid := false;
  undefine grant_channel;
  undefine readout;
  readout.valid := false;
  freeing_valid := false;
  undefine freeing_cell;
end;


-- First cycle of a slot: the grant register is valid (cycle 10 of the latency table)
ruleset arrival: 0..DESTS do
  rule "first cycle of a slot"
    !odd
    & (arrival = DESTS | (!link_last_cycle & exists c: cell_t do free[c] end))
  ==>
  var
    q: queue_t;
    h: cell_t;
    last: boolean;
    n: cell_t;
  begin
    -- grant takes the head, and the descriptor read clocked at this edge
    -- returns the row as it was before this edge's writes
    last := false;
    if grant_valid then
      q := grant_channel;
      assert request[2][q].valid "grant without a request";
      assert count[q] > 0 "grant for an empty queue";
      h := head[q];
      assert owner[h] = QUEUED & order[q][0] = h "grant does not take the oldest cell";
      assert cell_dest[h] = request[2][q].dest "request names another cell's destination";
      assert head_dest[q] = cell_dest[h] "head destination is stale";
      readout.valid := true;
      readout.queue := q;
      readout.cell := h;
      if isundefined(next[h]) then
        undefine readout.next;
        undefine readout.next_dest;
      else
        readout.next := next[h];
        readout.next_dest := next_dest[h];
      end;
      readout.linked := false;
      last := count[q] = 1;
    end;

    -- link of an arriving cell, seeing the count of this cycle
    if arrival < DESTS then
      link(arrival, n);
      if last & queue_of(arrival) = q then
        readout.linked := true;
        readout.link_cell := n;
        readout.link_dest := arrival;
      end;
      link_last_cycle := true;
    else
      link_last_cycle := false;
    end;
    if readout.valid & !readout.linked then
      undefine readout.link_cell;
      undefine readout.link_dest;
    end;

    -- count and in-flight entry
    if grant_valid then
      owner[h] := READING;
      pop_order(q);
      count[q] := count[q] - 1;
      if !shared(q) | !RELEASE_SHARED_AT_HEAD_WRITE then
        in_flight[q] := in_flight[q] - 1;
      end;
    end;

    -- requests that were not granted
    for c: queue_t do
      if request[2][c].valid & !(grant_valid & grant_channel = c) then
        in_flight[c] := in_flight[c] - 1;
      end;
      clear_request(2, c);
    end;

    -- free the cell whose second row was read in this cycle
    if freeing_valid then
      free[freeing_cell] := true;
      owner[freeing_cell] := FREE;
      undefine cell_dest[freeing_cell];
      undefine next[freeing_cell];
      undefine next_dest[freeing_cell];
      freeing_valid := false;
      undefine freeing_cell;
    end;

    grant_valid := false;
    undefine grant_channel;
    odd := true;
  end;
end;


-- Second cycle of a slot: head write, select, allocation (cycle 11)
ruleset arrival: 0..DESTS do
ruleset select_credit: 0..3 do
ruleset other: 0..3 do
ruleset alloc_credit: 0..3 do
  rule "second cycle of a slot"
    odd
    & (arrival = DESTS | (!link_last_cycle & exists c: cell_t do free[c] end))
  ==>
  var
    q: queue_t;
    new_request: array[queue_t] of request_t;
    link_empty: boolean;
    n: cell_t;
  begin
    -- select reads the table as it stands in this cycle
    for c: queue_t do
      new_request[c].valid := count[c] > in_flight[c]
                            & (select_credit & (1 << c)) != 0
                            & (shared(c) -> in_flight[c] = 0)
                            & in_flight[c] < UNSHARED_FLIGHT;
      if new_request[c].valid then
        new_request[c].dest := head_dest[c];
      else
        undefine new_request[c].dest;
      end;
    end;

    -- head write from the descriptor output
    if readout.valid then
      q := readout.queue;
      link_empty := arrival < DESTS & queue_of(arrival) = q & count[q] = 0;
      if readout.linked then
        head[q] := readout.link_cell;
        head_dest[q] := readout.link_dest;
      elsif count[q] > 0 then
        head[q] := readout.next;
        head_dest[q] := readout.next_dest;
      elsif !link_empty then
        undefine head[q];
        undefine head_dest[q];
        undefine tail[q];
      end;
      if shared(q) & RELEASE_SHARED_AT_HEAD_WRITE then
        in_flight[q] := in_flight[q] - 1;
      end;
      freeing_valid := true;
      freeing_cell := readout.cell;
      undefine readout;
      readout.valid := false;
    end;

    -- a link into an empty queue writes the head itself
    if arrival < DESTS then
      link(arrival, n);
      link_last_cycle := true;
    else
      link_last_cycle := false;
    end;

    -- allocation of the request loaded two slots before the grant
    allocate(other, alloc_credit);

    -- request registers
    for c: queue_t do
      request[2][c] := request[1][c];
      request[1][c] := request[0][c];
      request[0][c] := new_request[c];
      if new_request[c].valid then
        in_flight[c] := in_flight[c] + 1;
      end;
    end;

    odd := false;
  end;
end;
end;
end;
end;


function queued_cells(): count_t;
var sum: count_t;
begin
  sum := 0;
  for c: cell_t do
    if owner[c] = QUEUED then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

function requests_out(q: queue_t): flight_t;
var sum: 0..4;
begin
  sum := 0;
  for age: age_t do
    if request[age][q].valid then
      sum := sum + 1;
    end;
  end;
  if shared(q) & RELEASE_SHARED_AT_HEAD_WRITE & readout.valid then
    if readout.queue = q then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

-- Between the grant edge and the head write the head still names the cell
-- being read.
function head_settled(q: queue_t): boolean;
begin
  return count[q] > 0 & !(readout.valid & readout.queue = q);
end;

invariant "every cell has exactly one owner"
  forall c: cell_t do
    (free[c] = (owner[c] = FREE))
    & ((owner[c] = READING)
       = ((readout.valid & readout.cell = c) | (freeing_valid & freeing_cell = c)))
  end
  & queued_cells() = count[0] + count[1];

invariant "queue order matches the linked list"
  forall q: queue_t do
    (count[q] > 0 -> tail[q] = order[q][count[q] - 1])
    & (head_settled(q) -> head[q] = order[q][0] & head_dest[q] = cell_dest[head[q]])
    & forall i: cell_t do
        i + 1 < count[q] -> next[order[q][i]] = order[q][i + 1]
                            & next_dest[order[q][i]] = cell_dest[order[q][i + 1]]
      end
  end;

invariant "in-flight entries match the requests"
  forall q: queue_t do in_flight[q] = requests_out(q) end;

-- Every request leaves the three request registers within three slots, so
-- a queue that holds a cell and has nothing in flight must be able to request.
invariant "a waiting queue is eligible"
  forall q: queue_t do
    (count[q] > 0 & in_flight[q] = 0)
      -> (count[q] > in_flight[q] & in_flight[q] < UNSHARED_FLIGHT)
  end;
