-- Bhaktapur-SAR credit and reassembly protocol, message level

-- The NPU, the ingress and one slice exchange cells and credits as atomic
-- messages, and the credit manager returns the credits. Every rule below is one
-- message taken or sent, so any interleaving of them is explored. Ghost fields
-- (cell tags and indices, slot owners, violation counts) exist only for the
-- checks at the end.

const
  CLIENTS : 2;
  REGION : 2;
  EB_SIZE : 2;
  WB_SIZE : 1;
  MAX_CELLS : 3;
  TAGS : 3;

  -- Client 1 only loads the shared buffers: one-cell good packets on credit,
  -- in a region of one cell.
  BACKGROUND : 1;

  -- Each switch selects the decided rule (true) or the rule as first written
  -- (false). The bad variants are run by the Makefile and must fail.
  OVERFLOW_REFUNDS_CLIENT : true;
  OVERFLOW_SETS_LOST : true;
  DESC_AFTER_RETIRE : true;
  DROP_RETURNS_FWD_CREDIT : true;
  CM_CLEARS_ON_INIT : true;

type
  Client : 0..CLIENTS-1;
  Slot : 0..REGION-1;
  SlotCount : 0..REGION;
  CreditCount : 0..REGION+1;
  BufCount : 0..EB_SIZE+1;
  CellIndex : 0..MAX_CELLS-1;
  Tag : 0..TAGS-1;
  Owner : enum { FREE, WRITING, STORED };

  Cell : record
    client : Client;
    tag : Tag;
    index : CellIndex;
    eop : boolean;
    bad : boolean;
    lost : boolean;
  end;

  StoredCell : record
    tag : Tag;
    index : CellIndex;
    eop : boolean;
  end;

  SlotState : record
    owner : Owner;
    cell : StoredCell;
  end;

  Descriptor : record
    cells : 1..REGION;
    failed : boolean;
    wait : 0..WB_SIZE;
  end;

  WriteEntry : record
    client : Client;
    slot : Slot;
    cell : StoredCell;
    killed : boolean;
  end;

  Region : record
    write_ptr : Slot;
    read_ptr : Slot;
    used : SlotCount;
    open : boolean;
    count : SlotCount;
    errored : boolean;
    discarding : boolean;
    slots : array [Slot] of SlotState;
    desc : array [Slot] of Descriptor;
    desc_count : SlotCount;
    sent : SlotCount;
  end;

var
  -- top
  credit_init : boolean;
  cfg_clear : boolean;
  cm_count : array [Client] of CreditCount;

  -- NPU
  npu_credit : array [Client] of CreditCount;
  npu_buf : BufCount;
  npu_index : array [Client] of CellIndex;
  npu_tag : array [Client] of Tag;
  npu_stopped : boolean;

  -- ingress
  eb : array [0..EB_SIZE-1] of Cell;
  eb_count : 0..EB_SIZE;
  lost : array [Client] of boolean;
  wb_credit : 0..WB_SIZE;

  -- slice
  wb : array [0..WB_SIZE-1] of WriteEntry;
  wb_count : 0..WB_SIZE;
  region : array [Client] of Region;

  -- checker
  excess : array [Client] of 0..1;
  excess_buf : 0..1;
  last_good : array [Client] of Tag;
  delivered : array [Client] of boolean;

-- Helpers

function region_size(c : Client) : SlotCount;
begin
  if c = BACKGROUND then
    return 1;
  end;
  return REGION;
end;

function next_slot(c : Client; s : Slot) : Slot;
begin
  if s = region_size(c) - 1 then
    return 0;
  end;
  return s + 1;
end;

function distance(older : Tag; newer : Tag) : Tag;
begin
  return (newer + TAGS - older) % TAGS;
end;

function cells_in_flight(c : Client) : 0..EB_SIZE;
var n : 0..EB_SIZE;
begin
  n := 0;
  for i := 0 to EB_SIZE-1 do
    if i < eb_count & eb[i].client = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function cells_in_bridge(c : Client) : 0..EB_SIZE+REGION;
begin
  return cells_in_flight(c) + region[c].used;
end;

function described_cells(c : Client) : 0..2*REGION;
var n : 0..2*REGION;
begin
  n := 0;
  for d := 0 to REGION-1 do
    if d < region[c].desc_count then
      n := n + region[c].desc[d].cells;
    end;
  end;
  return n;
end;

-- The checker tells packets apart by a tag modulo TAGS, so the NPU waits
-- before reusing a tag that the bridge still holds or that was delivered last.
function tag_free(c : Client; t : Tag) : boolean;
begin
  if cells_in_bridge(c) = 0 then
    return true;
  end;
  if !isundefined(last_good[c]) & last_good[c] = t then
    return false;
  end;
  for i := 0 to EB_SIZE-1 do
    if i < eb_count & eb[i].client = c & eb[i].tag = t then
      return false;
    end;
  end;
  for s : Slot do
    if region[c].slots[s].owner != FREE & region[c].slots[s].cell.tag = t then
      return false;
    end;
  end;
  return true;
end;

-- Clearing

procedure clear_region(c : Client);
begin
  alias r : region[c] do
    undefine r;
    r.write_ptr := 0;
    r.read_ptr := 0;
    r.used := 0;
    r.open := false;
    r.count := 0;
    r.errored := false;
    r.discarding := false;
    for s : Slot do
      r.slots[s].owner := FREE;
    end;
    r.desc_count := 0;
    r.sent := 0;
  end;
end;

procedure clear_partitions();
begin
  undefine eb;
  eb_count := 0;
  for c : Client do
    lost[c] := false;
    clear_region(c);
  end;
  wb_credit := WB_SIZE;
  undefine wb;
  wb_count := 0;
end;

procedure clear_credit_manager();
begin
  for c : Client do
    cm_count[c] := 0;
  end;
end;

-- Credit manager inputs

procedure cm_add(c : Client; n : CreditCount);
begin
  if !credit_init then
    cm_count[c] := cm_count[c] + n;
  end;
end;

-- Slice actions

-- The release counters and the rel channel only delay a credit on its way to
-- the credit manager, so a release is added there at once.
procedure release(c : Client; n : CreditCount);
begin
  cm_add(c, n);
end;

procedure release_buf();
begin
  if !credit_init then
    npu_buf := npu_buf + 1;
  end;
end;

procedure return_fwd_credit();
begin
  if DROP_RETURNS_FWD_CREDIT then
    wb_credit := wb_credit + 1;
  end;
end;

procedure write_descriptor(c : Client; failed : boolean);
begin
  alias r : region[c] do
    r.desc[r.desc_count].cells := r.count;
    r.desc[r.desc_count].failed := failed;
    if DESC_AFTER_RETIRE then
      r.desc[r.desc_count].wait := wb_count;
    else
      r.desc[r.desc_count].wait := 0;
    end;
    r.desc_count := r.desc_count + 1;
    r.open := false;
    r.count := 0;
    r.errored := false;
  end;
end;

-- Oversize discard: free the open packet and the cell that filled it, roll the
-- write pointer back, and mark write-buffer entries of those slots as dead.
procedure discard_open(c : Client);
var s : Slot;
begin
  alias r : region[c] do
    for i := 1 to REGION do
      if i <= r.count then
        if r.write_ptr = 0 then
          r.write_ptr := region_size(c) - 1;
        else
          r.write_ptr := r.write_ptr - 1;
        end;
        s := r.write_ptr;
        assert r.slots[s].owner != FREE "discarded slot already free";
        for w := 0 to WB_SIZE-1 do
          if w < wb_count & wb[w].client = c & wb[w].slot = s then
            wb[w].killed := true;
          end;
        end;
        undefine r.slots[s];
        r.slots[s].owner := FREE;
      end;
    end;
    release(c, r.count + 1);
    r.used := r.used - r.count;
    r.open := false;
    r.count := 0;
    r.errored := false;
    r.discarding := true;
  end;
end;

procedure slice_input(x : Cell);
var c : Client;
var sop : boolean;
var y : StoredCell;
begin
  c := x.client;
  sop := x.index = 0;
  alias r : region[c] do

    if x.lost & r.open then
      r.errored := true;
    end;

    -- discarding an oversize packet
    if r.discarding then
      if sop then
        r.discarding := false;
      else
        if x.eop then
          r.discarding := false;
        end;
        release(c, 1);
        return_fwd_credit();
        return;
      end;
    end;

    -- start on an open packet
    if sop & r.open then
      write_descriptor(c, true);
    end;

    -- orphan
    if !sop & !r.open then
      release(c, 1);
      return_fwd_credit();
      return;
    end;

    -- full region
    if r.used = region_size(c) then
      assert excess[c] > 0 "full region with a compliant NPU";
      excess[c] := excess[c] - 1;
      if r.open then
        r.errored := true;
      end;
      return_fwd_credit();
      return;
    end;

    -- oversize
    if !x.eop & r.count + 1 = region_size(c) then
      discard_open(c);
      return_fwd_credit();
      return;
    end;

    -- accept
    assert r.slots[r.write_ptr].owner = FREE "slot allocated twice";
    assert wb_count < WB_SIZE "write buffer overrun";
    y.tag := x.tag;
    y.index := x.index;
    y.eop := x.eop;
    r.slots[r.write_ptr].owner := WRITING;
    r.slots[r.write_ptr].cell := y;
    wb[wb_count].client := c;
    wb[wb_count].slot := r.write_ptr;
    wb[wb_count].cell := y;
    wb[wb_count].killed := false;
    wb_count := wb_count + 1;
    r.write_ptr := next_slot(c, r.write_ptr);
    r.used := r.used + 1;
    if sop then
      r.open := true;
      r.count := 1;
      r.errored := false;
    else
      r.count := r.count + 1;
    end;
    if x.eop then
      write_descriptor(c, r.errored);
    end;
  end;
end;

procedure ingress_input(x : Cell);
var y : Cell;
begin
  y := x;
  if cfg_clear then
    -- dropped during init, no refund
  elsif y.bad then
    cm_add(y.client, 1);
    release_buf();
    lost[y.client] := true;
  elsif eb_count = EB_SIZE then
    assert excess_buf > 0 "elastic buffer overflow with a compliant NPU";
    if OVERFLOW_REFUNDS_CLIENT then
      cm_add(y.client, 1);
      excess_buf := excess_buf - 1;
    else
      release_buf();
    end;
    if OVERFLOW_SETS_LOST then
      lost[y.client] := true;
    end;
  else
    y.lost := lost[y.client];
    y.bad := false;
    lost[y.client] := false;
    eb[eb_count] := y;
    eb_count := eb_count + 1;
  end;
end;

-- Start state

startstate "core reset"
begin
  for c : Client do
    npu_credit[c] := 0;
    npu_index[c] := 0;
    npu_tag[c] := 0;
    excess[c] := 0;
    undefine last_good[c];
    delivered[c] := false;
  end;
  npu_buf := 0;
  npu_stopped := true;
  excess_buf := 0;
  clear_credit_manager();
  clear_partitions();
  credit_init := true;
  cfg_clear := true;
end;

-- Init and reset

rule "core reset"
  true
==>
begin
  if !credit_init then
    npu_stopped := false;
  end;
  clear_credit_manager();
  clear_partitions();
  credit_init := true;
  cfg_clear := true;
end;

rule "re-initialization starts"
  !credit_init & !cfg_clear
==>
begin
  credit_init := true;
  npu_stopped := false;
  if CM_CLEARS_ON_INIT then
    clear_credit_manager();
  end;
end;

rule "cfg_clear reaches the partitions"
  credit_init & !cfg_clear
==>
begin
  clear_partitions();
  cfg_clear := true;
end;

-- The init window (CREDIT_INIT_CYCLES) outlasts the NPU stop time and the cell
-- bus, so the NPU has stopped and no old cell is left when it ends.
rule "credit_init falls"
  credit_init & cfg_clear & npu_stopped
==>
begin
  credit_init := false;
  npu_stopped := false;
  for c : Client do
    excess[c] := 0;
  end;
  excess_buf := 0;
end;

-- The slices hold each release counter at the region size and the ingress
-- holds its buffer credits at EB_SIZE while cfg_clear is 1, so the full
-- credits follow its fall.
rule "cfg_clear falls"
  !credit_init & cfg_clear
==>
begin
  cfg_clear := false;
  for c : Client do
    cm_add(c, region_size(c));
  end;
  npu_buf := npu_buf + EB_SIZE;
end;

-- NPU

-- The NPU may keep its place in an open packet and go on with the rest of it
-- after the init window (orphans at the slice), or start afresh.
ruleset abandon : boolean do
  rule "NPU sees credit_init"
    credit_init & !npu_stopped
  ==>
  begin
    for c : Client do
      npu_credit[c] := 0;
      if abandon then
        npu_index[c] := 0;
      end;
    end;
    npu_buf := 0;
    npu_stopped := true;
  end;
end;

-- The cell bus adds no ordering, so a cell reaches the ingress as it is sent.
-- A cell sent on an old credit after a reset meets the ingress while cfg_clear
-- is 1.
ruleset c : Client; eop : boolean; bad : boolean; violate : boolean do
  rule "NPU sends a cell"
    !npu_stopped
    & (eop | npu_index[c] < MAX_CELLS - 1)
    & (violate -> (!credit_init & !cfg_clear & excess[c] = 0 & npu_credit[c] = 0 & npu_buf > 0))
    & (!violate -> (npu_credit[c] > 0 & npu_buf > 0))
    & (c = BACKGROUND -> (eop & !bad & !violate))
    & (npu_index[c] = 0 & c != BACKGROUND -> tag_free(c, (npu_tag[c] + 1) % TAGS))
  ==>
  var x : Cell;
  begin
    if npu_index[c] = 0 & c != BACKGROUND then
      npu_tag[c] := (npu_tag[c] + 1) % TAGS;
      if cells_in_bridge(c) = 0 then
        undefine last_good[c];
      end;
    end;
    if c != BACKGROUND then
      delivered[c] := false;
    end;
    x.client := c;
    x.tag := npu_tag[c];
    x.index := npu_index[c];
    x.eop := eop;
    x.bad := bad;
    x.lost := false;
    if violate then
      excess[c] := 1;
    else
      npu_credit[c] := npu_credit[c] - 1;
    end;
    npu_buf := npu_buf - 1;
    if eop then
      npu_index[c] := 0;
    else
      npu_index[c] := npu_index[c] + 1;
    end;
    ingress_input(x);
  end;
end;

ruleset eop : boolean do
  rule "NPU sends without a buffer credit"
    !npu_stopped & !credit_init & !cfg_clear
    & npu_buf = 0 & excess_buf = 0 & npu_credit[0] > 0
    & (eop | npu_index[0] < MAX_CELLS - 1)
    & (npu_index[0] = 0 -> tag_free(0, (npu_tag[0] + 1) % TAGS))
  ==>
  var x : Cell;
  begin
    if npu_index[0] = 0 then
      npu_tag[0] := (npu_tag[0] + 1) % TAGS;
      if cells_in_bridge(0) = 0 then
        undefine last_good[0];
      end;
    end;
    delivered[0] := false;
    x.client := 0;
    x.tag := npu_tag[0];
    x.index := npu_index[0];
    x.eop := eop;
    x.bad := false;
    x.lost := false;
    npu_credit[0] := npu_credit[0] - 1;
    excess_buf := 1;
    if eop then
      npu_index[0] := 0;
    else
      npu_index[0] := npu_index[0] + 1;
    end;
    ingress_input(x);
  end;
end;

-- Ingress

rule "ingress forwards a cell to the slice"
  eb_count > 0 & wb_credit > 0
==>
var x : Cell;
begin
  x := eb[0];
  for i := 0 to EB_SIZE-2 do
    eb[i] := eb[i+1];
  end;
  undefine eb[EB_SIZE-1];
  eb_count := eb_count - 1;
  wb_credit := wb_credit - 1;
  release_buf();
  slice_input(x);
end;

-- Slice

rule "write buffer retires a cell"
  wb_count > 0
==>
var e : WriteEntry;
begin
  e := wb[0];
  for i := 0 to WB_SIZE-1 do
    if i < WB_SIZE-1 then
      wb[i] := wb[i+1];
    end;
  end;
  undefine wb[WB_SIZE-1];
  wb_count := wb_count - 1;
  if !e.killed then
    alias s : region[e.client].slots[e.slot] do
      assert s.owner = WRITING & s.cell = e.cell "write to a slot that is not allocated";
      s.owner := STORED;
    end;
  end;
  for c : Client do
    for d := 0 to REGION-1 do
      if d < region[c].desc_count & region[c].desc[d].wait > 0 then
        region[c].desc[d].wait := region[c].desc[d].wait - 1;
      end;
    end;
  end;
  wb_credit := wb_credit + 1;
end;

-- One cell of the head packet leaves and its slot is freed. The data check
-- runs on every cell of a packet that carries no error.
ruleset c : Client do
  rule "encoder sends a cell"
    !cfg_clear & region[c].desc_count > 0 & region[c].desc[0].wait = 0
  ==>
  var x : StoredCell;
  var first : boolean;
  var last : boolean;
  begin
    alias r : region[c] do
      alias s : r.slots[r.read_ptr] do
        assert s.owner = STORED "read of a slot that is not written";
        x := s.cell;
        undefine s;
        s.owner := FREE;
      end;
      first := r.sent = 0;
      last := r.sent + 1 = r.desc[0].cells;
      if !r.desc[0].failed then
        assert first = (x.index = 0) "good packet does not begin with its first cell";
        assert last = x.eop "good packet does not end with its last cell";
        if c = BACKGROUND then
          -- one-cell packets, no tags
        elsif !first then
          assert x.tag = last_good[c] "cells of two packets in one good packet";
        else
          if !isundefined(last_good[c]) then
            assert distance(last_good[c], x.tag) != 0
                   & distance(last_good[c], x.tag) <= distance(last_good[c], npu_tag[c])
                   "good packet out of order";
          end;
        end;
        if c != BACKGROUND then
          last_good[c] := x.tag;
        end;
        if last & c != BACKGROUND then
          delivered[c] := true;
        end;
      end;
      r.read_ptr := next_slot(c, r.read_ptr);
      r.used := r.used - 1;
      release(c, 1);
      if last then
        for d := 0 to REGION-2 do
          r.desc[d] := r.desc[d+1];
        end;
        undefine r.desc[REGION-1];
        r.desc_count := r.desc_count - 1;
        r.sent := 0;
      else
        r.sent := r.sent + 1;
      end;
    end;
  end;
end;

-- Credit manager

ruleset c : Client do
  rule "credit manager sends client credits"
    cm_count[c] > 0 & !credit_init
  ==>
  begin
    npu_credit[c] := npu_credit[c] + cm_count[c];
    cm_count[c] := 0;
  end;
end;

-- Checks

invariant "client credits balance"
  (!credit_init & !cfg_clear) ->
  forall c : Client do
    npu_credit[c] + cells_in_flight(c) + region[c].used + cm_count[c]
      = region_size(c) + excess[c]
  end;

invariant "buffer credits balance"
  (!credit_init & !cfg_clear) ->
  npu_buf + eb_count = EB_SIZE + excess_buf;

invariant "write-buffer credits balance"
  !cfg_clear -> wb_credit + wb_count = WB_SIZE;

invariant "slot owners match the region pointers"
  forall c : Client do
    forall s : Slot do
      (region[c].slots[s].owner != FREE)
        = (s < region_size(c)
           & (s + region_size(c) - region[c].read_ptr) % region_size(c) < region[c].used)
    end
  end;

invariant "stored cells match descriptors and the open packet"
  forall c : Client do
    region[c].count + described_cells(c) - region[c].sent = region[c].used
  end;

liveness "bridge drains with every credit back at the NPU"
  !credit_init & !cfg_clear & eb_count = 0 & wb_count = 0
  & npu_buf = EB_SIZE + excess_buf
  & forall c : Client do
      npu_credit[c] = region_size(c) + excess[c] & region[c].used = 0 & cm_count[c] = 0
    end;

liveness "client 0 delivers a packet"
  delivered[0];
