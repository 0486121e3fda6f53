-- Link and merge protocol of mirror_top, one rule per clock cycle

const
  LINKS: 2;
  -- The scheduler never looks at the queue, so the main run has one. make model adds a run with two
  -- queues and copies of up to two cells.
  QUEUES: 1;
  PORTS: 2;
  COPY_CELLS: 3;
  LINK_FIFO: 2;
  ADDRESSES: 5;
  CREDIT_LIMIT: 2;
  POOL_DEPTH: 2 * CREDIT_LIMIT;

type
  Link: 0..LINKS-1;
  Queue: 0..QUEUES-1;
  Port: 0..PORTS-1;
  Index: 0..COPY_CELLS-1;
  Length: 1..COPY_CELLS;
  Slot: 0..LINK_FIFO-1;
  Address: scalarset(ADDRESSES);
  PoolSlot: 0..POOL_DEPTH-1;

  -- cell as the partition holds and sends it
  Cell: record
    queue: Queue;
    index: Index;
    last: boolean;
  end;

  Partition: record
    busy: boolean;
    queue: Queue;
    length: Length;
    next: Index;
    fifo: array[Slot] of Cell;
    count: 0..LINK_FIFO;
    sending: boolean;
    request: boolean;
    requestCell: Cell;
  end;

  Announce: record
    queue: Queue;
    first: boolean;
    last: boolean;
  end;

  Grant: record
    stage: 0..2;
    port: Port;
    addr: Address;
    next: Address;
    head: Address;
    last: boolean;
    queue: Queue;
  end;

  Scheduler: record
    announced: array[Slot] of Announce;
    count: 0..LINK_FIFO;
    inCopy: boolean;
    head: Address;
    successor: Address;
    pending: Grant;
    credit: boolean;
    gap: boolean;
    overtaken: 0..1;
  end;

  Where: enum { Free, Pooled, Reserved, Written, Queued };

  Entry: record
    where: Where;
    link: Link;
    index: Index;
    last: boolean;
    next: Address;
    head: Address;
  end;

var
  partition: array[Link] of Partition;
  scheduler: array[Link] of Scheduler;
  turn: Link;
  pool: array[PoolSlot] of Address;
  pooled: 0..POOL_DEPTH;
  unused: array[Port] of 0..CREDIT_LIMIT;
  outstanding: array[Port] of 0..CREDIT_LIMIT;
  memory: array[Address] of Entry;

-- addresses a grant takes from the pool
function needed(a: Announce): 0..2;
begin
  if a.first & !a.last then return 2; end;
  if a.first | !a.last then return 1; end;
  return 0;
end;

function pool_count(a: Address): 0..POOL_DEPTH;
var n: 0..POOL_DEPTH;
begin
  n := 0;
  for i: PoolSlot do
    if i < pooled then
      if pool[i] = a then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure take_address(var a: Address);
begin
  assert pooled > 0 "address taken from an empty pool";
  a := pool[0];
  for i: PoolSlot do
    if i + 1 < pooled then pool[i] := pool[i + 1]; end;
  end;
  undefine pool[pooled - 1];
  pooled := pooled - 1;
  assert memory[a].where = Pooled "pooled address not in the pool state";
  memory[a].where := Reserved;
end;

function free_count(): 0..ADDRESSES;
var n: 0..ADDRESSES;
begin
  n := 0;
  for a: Address do
    if memory[a].where = Free then n := n + 1; end;
  end;
  return n;
end;

function reserved_holders(a: Address): 0..2 * LINKS;
var n: 0..2 * LINKS;
begin
  n := 0;
  for l: Link do
    if scheduler[l].inCopy then
      if scheduler[l].successor = a then n := n + 1; end;
    end;
    if scheduler[l].pending.stage > 0 then
      if scheduler[l].pending.addr = a then n := n + 1; end;
    end;
  end;
  return n;
end;

function writes_due(k: Port): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for l: Link do
    if scheduler[l].pending.stage > 0 then
      if scheduler[l].pending.port = k then n := n + 1; end;
    end;
  end;
  return n;
end;

function open_copies(): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for l: Link do
    if scheduler[l].inCopy then n := n + 1; end;
  end;
  return n;
end;

-- buffer manager appends a finished copy to its queue
procedure append(head: Address; tail: Address; l: Link);
var a: Address; b: Address; done: boolean;
begin
  a := head;
  done := false;
  for i: Index do
    if !done then
      assert memory[a].where = Written "chain runs through a cell that is not written";
      assert memory[a].link = l "chain mixes cells of two links";
      assert memory[a].index = i "chain lists cells out of order";
      assert memory[a].head = head "chain mixes cells of two copies";
      done := memory[a].last;
      if done then
        assert a = tail "chain ends before the copy's last cell";
      else
        b := memory[a].next;
      end;
      undefine memory[a];
      memory[a].where := Queued;
      memory[a].head := head;
      if !done then a := b; end;
    end;
  end;
  assert done "chain longer than a copy";
end;

procedure write_cell(k: Port; l: Link; g: Grant; c: Cell);
begin
  assert g.port = k;
  assert c.last = g.last "written cell's last flag differs from its request";
  assert c.queue = g.queue "written cell's queue differs from its request";
  assert (c.index = 0) = (g.addr = g.head) "head address does not match the first cell";
  assert memory[g.addr].where = Reserved "write to an address not reserved for it";
  assert outstanding[k] > 0 "write on a port with no outstanding credit";
  outstanding[k] := outstanding[k] - 1;
  memory[g.addr].where := Written;
  memory[g.addr].link := l;
  memory[g.addr].index := c.index;
  memory[g.addr].last := c.last;
  memory[g.addr].head := g.head;
  if c.last then
    undefine memory[g.addr].next;
    append(g.head, g.addr, l);
  else
    memory[g.addr].next := g.next;
  end;
end;

startstate
begin
  for l: Link do
    undefine partition[l];
    partition[l].busy := false;
    partition[l].count := 0;
    partition[l].sending := false;
    partition[l].request := false;
    undefine scheduler[l];
    scheduler[l].count := 0;
    scheduler[l].inCopy := false;
    scheduler[l].pending.stage := 0;
    scheduler[l].credit := false;
    scheduler[l].gap := false;
    scheduler[l].overtaken := 0;
  end;
  turn := 0;
  undefine pool;
  pooled := 0;
  for k: Port do
    unused[k] := 0;
    outstanding[k] := 0;
  end;
  for a: Address do
    undefine memory[a];
    memory[a].where := Free;
  end;
end;

-- One clock cycle. release0/1 pick what each partition's release engine puts into its output FIFO
-- (0 nothing, else the next cell of the open copy, or a new copy of length and queue encoded in the
-- value), and credit0/1 whether the buffer manager returns a credit on that port.
ruleset release0: 0..COPY_CELLS * QUEUES;
        release1: 0..COPY_CELLS * QUEUES;
        credit0: boolean;
        credit1: boolean do
rule "cycle"
  (release0 = 0 | partition[0].count < LINK_FIFO) &
  (release0 <= 1 | !partition[0].busy) &
  (release1 = 0 | partition[1].count < LINK_FIFO) &
  (release1 <= 1 | !partition[1].busy) &
  (!credit0 | outstanding[0] < CREDIT_LIMIT) &
  (!credit1 | outstanding[1] < CREDIT_LIMIT) &
  (free_count() >= (credit0 ? 1 : 0) + (credit1 ? 1 : 0))
==>
var
  choice: array[Link] of 0..COPY_CELLS * QUEUES;
  returned: array[Port] of boolean;
  beat: array[Link] of 0..2;
  data: array[Link] of Cell;
  written: array[Port] of boolean;
  writeLink: array[Port] of Link;
  writeGrant: array[Port] of Grant;
  writeCell: array[Port] of Cell;
  arrived: array[Link] of boolean;
  arrival: array[Link] of Cell;
  granted: array[Link] of boolean;
  portUsed: array[Port] of boolean;
  available: 0..POOL_DEPTH;
  first: Link;
  found: boolean;
  locked: boolean;
  lastGranted: Link;
  anyGranted: boolean;
  need: 0..2;
  l: Link;
  k: Port;
  a: Announce;
  g: Grant;
  c: Cell;
  fresh: Address;
begin
  choice[0] := release0;
  choice[1] := release1;
  returned[0] := credit0;
  returned[1] := credit1;
  undefine data;
  undefine writeLink;
  undefine writeGrant;
  undefine writeCell;
  undefine arrival;
  undefine lastGranted;
  undefine first;

  -- partitions drive beats
  for p: Link do
    beat[p] := 0;
    if partition[p].sending then
      assert !scheduler[p].credit "link received credits in consecutive cycles";
      beat[p] := 2;
      data[p] := partition[p].fifo[0];
    elsif scheduler[p].credit then
      assert partition[p].count > 0 "credit with no announced cell in the output FIFO";
      beat[p] := 1;
      data[p] := partition[p].fifo[0];
    end;
  end;

  -- top takes beats, second beat writes
  for k2: Port do
    written[k2] := false;
  end;
  for p: Link do
    if beat[p] = 0 then
      assert scheduler[p].pending.stage = 0 "granted cell not sent";
    elsif beat[p] = 1 then
      assert scheduler[p].pending.stage = 1 "first beat with no grant";
      scheduler[p].pending.stage := 2;
    else
      assert scheduler[p].pending.stage = 2 "second beat with no grant";
      k := scheduler[p].pending.port;
      assert !written[k] "two writes on one port in a cycle";
      written[k] := true;
      writeLink[k] := p;
      writeGrant[k] := scheduler[p].pending;
      writeCell[k] := data[p];
      undefine scheduler[p].pending;
      scheduler[p].pending.stage := 0;
    end;
  end;

  -- buffer manager takes port 0 before port 1
  cover "last cells of one queue on both ports"
    written[0] & written[1] & writeCell[0].last & writeCell[1].last & writeCell[0].queue = writeCell[1].queue;
  for k2: Port do
    if written[k2] then
      write_cell(k2, writeLink[k2], writeGrant[k2], writeCell[k2]);
    end;
  end;

  -- merge scheduler
  found := false;
  for i: Link do
    l := (turn + i) % LINKS;
    if !found & scheduler[l].count > 0 & !scheduler[l].gap then
      first := l;
      found := true;
    end;
  end;
  available := pooled;
  locked := false;
  anyGranted := false;
  for k2: Port do
    portUsed[k2] := false;
  end;
  for l2: Link do
    granted[l2] := false;
  end;
  if found then
    for i: Link do
      l := (first + i) % LINKS;
      if scheduler[l].count > 0 & !scheduler[l].gap then
        a := scheduler[l].announced[0];
        need := needed(a);
        if need > available then
          if l = first then
            locked := true;
          end;
        elsif !(locked & need > 0) then
          undefine k;
          for k2: Port do
            if isundefined(k) & !portUsed[k2] & unused[k2] > 0 then
              k := k2;
            end;
          end;
          if !isundefined(k) then
            cover "grant with no address while the turn is held" locked;
            portUsed[k] := true;
            unused[k] := unused[k] - 1;
            available := available - need;
            granted[l] := true;
            anyGranted := true;
            lastGranted := l;

            -- the other links' wait for addresses
            for o: Link do
              if o != l & need > 0 & scheduler[o].count > 0 & !scheduler[o].gap &
                 needed(scheduler[o].announced[0]) > 0 then
                assert scheduler[o].overtaken = 0 "link overtaken twice while it waits for addresses";
                scheduler[o].overtaken := 1;
              end;
            end;
            scheduler[l].overtaken := 0;

            -- addresses and pending write
            undefine g;
            g.stage := 1;
            g.port := k;
            g.queue := a.queue;
            g.last := a.last;
            if a.first then
              assert !scheduler[l].inCopy "first cell while a copy is open";
              take_address(g.addr);
              g.head := g.addr;
            else
              assert scheduler[l].inCopy "middle or last cell with no open copy";
              g.addr := scheduler[l].successor;
              g.head := scheduler[l].head;
            end;
            if a.last then
              scheduler[l].inCopy := false;
              undefine scheduler[l].head;
              undefine scheduler[l].successor;
            else
              take_address(g.next);
              scheduler[l].inCopy := true;
              scheduler[l].head := g.head;
              scheduler[l].successor := g.next;
            end;
            assert scheduler[l].pending.stage = 0 "grant while the link's previous cell is in flight";
            scheduler[l].pending := g;

            -- pop announced cell
            for s: Slot do
              if s + 1 < scheduler[l].count then
                scheduler[l].announced[s] := scheduler[l].announced[s + 1];
              end;
            end;
            undefine scheduler[l].announced[scheduler[l].count - 1];
            scheduler[l].count := scheduler[l].count - 1;
          end;
        end;
      end;
    end;
    cover "turn held for addresses" locked;
    cover "both ports granted" portUsed[0] & portUsed[1];
    if locked then
      turn := first;
    elsif anyGranted then
      turn := (lastGranted + 1) % LINKS;
    end;
  end;
  for l2: Link do
    if scheduler[l2].count = 0 | granted[l2] then
      scheduler[l2].overtaken := 0;
    end;
  end;

  -- partitions: free sent slot, release next cell, announce it
  for p: Link do
    arrived[p] := partition[p].request;
    if arrived[p] then
      arrival[p] := partition[p].requestCell;
    end;
    if beat[p] = 2 then
      for s: Slot do
        if s + 1 < partition[p].count then
          partition[p].fifo[s] := partition[p].fifo[s + 1];
        end;
      end;
      undefine partition[p].fifo[partition[p].count - 1];
      partition[p].count := partition[p].count - 1;
    end;
    partition[p].sending := beat[p] = 1;
    partition[p].request := false;
    undefine partition[p].requestCell;
    if choice[p] > 0 then
      if !partition[p].busy then
        partition[p].busy := true;
        partition[p].length := (choice[p] - 1) / QUEUES + 1;
        partition[p].queue := (choice[p] - 1) % QUEUES;
        partition[p].next := 0;
      end;
      c.queue := partition[p].queue;
      c.index := partition[p].next;
      c.last := partition[p].next + 1 = partition[p].length;
      partition[p].fifo[partition[p].count] := c;
      partition[p].count := partition[p].count + 1;
      partition[p].request := true;
      partition[p].requestCell := c;
      if c.last then
        partition[p].busy := false;
        undefine partition[p].queue;
        undefine partition[p].length;
        undefine partition[p].next;
      else
        partition[p].next := partition[p].next + 1;
      end;
    end;
  end;

  -- top queues the requests that arrived this cycle
  for p: Link do
    if arrived[p] then
      assert scheduler[p].count < LINK_FIFO "request into a full announced queue";
      a.queue := arrival[p].queue;
      a.first := arrival[p].index = 0;
      a.last := arrival[p].last;
      scheduler[p].announced[scheduler[p].count] := a;
      scheduler[p].count := scheduler[p].count + 1;
    end;
  end;

  -- credits from the buffer manager
  for k2: Port do
    if returned[k2] then
      undefine fresh;
      for b: Address do
        if isundefined(fresh) & memory[b].where = Free then
          fresh := b;
        end;
      end;
      memory[fresh].where := Pooled;
      assert pooled < POOL_DEPTH "address pool overflow";
      cover "address pool full" pooled + 1 = POOL_DEPTH;
      pool[pooled] := fresh;
      pooled := pooled + 1;
      assert unused[k2] < CREDIT_LIMIT "unused credits overflow";
      unused[k2] := unused[k2] + 1;
      outstanding[k2] := outstanding[k2] + 1;
    end;
  end;

  for l2: Link do
    scheduler[l2].credit := granted[l2];
    scheduler[l2].gap := granted[l2];
  end;
end;
end;

-- The analyzer may read any appended copy at any time. Queue order is left out because it never
-- decides whether an address comes back.
ruleset h: Address do
rule "analyzer frees a copy"
  memory[h].where = Queued & memory[h].head = h
==>
begin
  for a: Address do
    if memory[a].where = Queued then
      if memory[a].head = h then
        undefine memory[a];
        memory[a].where := Free;
      end;
    end;
  end;
end;
end;

-- each address is in exactly one place
invariant "address held once"
  forall a: Address do
    (memory[a].where = Free ->
       pool_count(a) = 0 &
       forall l: Link do
         !(scheduler[l].inCopy & scheduler[l].successor = a) &
         !(scheduler[l].pending.stage > 0 & scheduler[l].pending.addr = a)
       end) &
    (memory[a].where = Pooled -> pool_count(a) = 1) &
    (memory[a].where != Pooled -> pool_count(a) = 0) &
    (memory[a].where = Reserved -> reserved_holders(a) = 1)
  end;

invariant "credits balance"
  forall k: Port do
    outstanding[k] = unused[k] + writes_due(k)
  end;

invariant "pool holds unused credits less reserved successors"
  pooled + open_copies() = unused[0] + unused[1];

