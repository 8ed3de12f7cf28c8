-- Bhaktapur-SAR credit and reassembly pipeline, cycle level

-- One rule is one core clock cycle of one slice, its ingress feed and the
-- credit manager. Every register is read from the current state and written
-- into the next, so a value written in one stage is seen by another only
-- through the stalls and bypasses listed here. The inputs of a cycle (the NPU's
-- cell, the shim's two grants and a core reset) are the rule's parameters.

const
  CLIENTS : 2;
  REGION : 2;
  BANKS : 2;
  WB_CELLS : 2;
  PREFETCH_WORDS : 2;
  MAX_CELLS : 3;
  INIT_CYCLES : 2;

  -- Client 1 sends one-cell packets into a one-cell region.
  BACKGROUND : 1;

  -- Each switch selects the decided rule (true) or the rule as first written
  -- (false). The bad variants are run by the Makefile and must fail.
  DESC_AFTER_RETIRE : true;
  RELEASE_KEEPS_INCREMENT : true;
  CM_ADDS_BOTH_ARRIVALS : true;
  FWD_CREDIT_COUNTER : true;

type
  Client : 0..CLIENTS-1;
  Slot : 0..REGION-1;
  SlotCount : 0..REGION;
  Bank : 0..BANKS-1;
  Entry : 0..WB_CELLS-1;
  EntryCount : 0..WB_CELLS;
  CellIndex : 0..MAX_CELLS-1;
  Tag : 0..1;
  Count : 0..REGION+1;
  Owner : enum { FREE, STORED, SENDING };
  EncoderState : enum { IDLE, DATA, TERMINATE };

  Word : record
    tag : Tag;
    index : CellIndex;
  end;

  Cell : record
    client : Client;
    tag : Tag;
    index : CellIndex;
    eop : boolean;
    bad : boolean;
    lost : boolean;
  end;

  CellRegister : record
    valid : boolean;
    cell : Cell;
  end;

  WriteEntry : record
    valid : boolean;
    client : Client;
    slot : Slot;
    word : Word;
    killed : boolean;
    pending : array [Bank] of boolean;
  end;

  Descriptor : record
    cells : 1..REGION;
    failed : boolean;
    wait : EntryCount;
  end;

  Read : record
    valid : boolean;
    client : Client;
    slot : Slot;
    bank : Bank;
    word : Word;
  end;

  Prefetched : record
    slot : Slot;
    bank : Bank;
    word : Word;
  end;

  Message : record
    valid : boolean;
    client : Client;
    count : Count;
  end;

  ClientState : record
    -- region and packet state of the input stage
    write_ptr : Slot;
    read_ptr : Slot;
    used : SlotCount;
    open : boolean;
    count : SlotCount;
    errored : boolean;
    discarding : boolean;
    owner : array [Slot] of Owner;
    cell : array [Slot] of Word;
    eop : array [Slot] of boolean;
    -- descriptor FIFO
    desc : array [Slot] of Descriptor;
    desc_count : SlotCount;
    -- refill
    fill_words : 0..REGION*BANKS;
    prefetch : array [0..PREFETCH_WORDS-1] of Prefetched;
    prefetch_count : 0..PREFETCH_WORDS;
    reads : 0..PREFETCH_WORDS;
    -- encoder
    state : EncoderState;
    words_left : 0..REGION*BANKS;
    cells_left : SlotCount;
    failed : boolean;
    first_word : boolean;
    tag : Tag;
    -- release counter
    release : Count;
  end;

  State : record
    -- top
    credit_init : boolean;
    init_left : 0..INIT_CYCLES;
    clear_pipe : boolean;
    cm : array [Client] of Count;
    cm_next : Client;
    credit_out : Message;
    -- NPU
    npu_credit : array [Client] of Count;
    npu_index : array [Client] of CellIndex;
    npu_tag : array [Client] of Tag;
    -- ingress
    ingress : CellRegister;
    lost : array [Client] of boolean;
    refund : Message;
    wb_credit : EntryCount;
    fwd_credit_pipe : boolean;
    -- slice
    cfg_clear : boolean;
    input : CellRegister;
    wb : array [Entry] of WriteEntry;
    bank : array [Client] of array [Slot] of array [Bank] of Word;
    fill_next : Client;
    read_s1 : Read;
    read_s2 : Read;
    client : array [Client] of ClientState;
    release_next : Client;
    rel_out : Message;
    rel_pipe : Message;
    fwd_credit_count : 0..WB_CELLS+1;
  end;

var
  s : State;

-- Helpers

function region_size(c : Client) : SlotCount;
begin
  if c = BACKGROUND then
    return 1;
  end;
  return REGION;
end;



function next_slot(c : Client; x : Slot) : Slot;
begin
  if x = region_size(c) - 1 then
    return 0;
  end;
  return x + 1;
end;

function previous_slot(c : Client; x : Slot) : Slot;
begin
  if x = 0 then
    return region_size(c) - 1;
  end;
  return x - 1;
end;

function offset_slot(c : Client; x : Slot; k : 0..REGION) : Slot;
begin
  return (x + k) % region_size(c);
end;

function wb_count(var t : State) : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if t.wb[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function visible_words(var t : State; c : Client) : 0..REGION*BANKS;
var n : 0..REGION*BANKS;
begin
  n := 0;
  for d := 0 to REGION-1 do
    if d < t.client[c].desc_count then
      if t.client[c].desc[d].wait = 0 then
        n := n + t.client[c].desc[d].cells * BANKS;
      end;
    end;
  end;
  return n + t.client[c].cells_left * BANKS;
end;

function head_visible(var t : State; c : Client) : boolean;
begin
  return t.client[c].desc_count > 0 & t.client[c].desc[0].wait = 0;
end;

function useful_grant(var t : State; c : Client) : boolean;
begin
  return t.client[c].state != IDLE | head_visible(t, c);
end;

-- Reset of every register the protocol uses

procedure reset_client(var t : State; c : Client);
begin
  alias k : t.client[c] do
    undefine k;
    k.write_ptr := 0;
    k.read_ptr := 0;
    k.used := 0;
    k.open := false;
    k.count := 0;
    k.errored := false;
    k.discarding := false;
    for x : Slot do
      k.owner[x] := FREE;
    end;
    k.desc_count := 0;
    k.fill_words := 0;
    k.cells_left := 0;
    k.prefetch_count := 0;
    k.reads := 0;
    k.state := IDLE;
    k.words_left := 0;
    k.failed := false;
    k.first_word := false;
    k.release := region_size(c);
  end;
end;

procedure clear_partitions(var t : State);
begin
  t.refund.valid := false;
  undefine t.refund.client;
  undefine t.refund.count;
  t.wb_credit := WB_CELLS;
  t.fwd_credit_pipe := false;
  t.input.valid := false;
  undefine t.input.cell;
  for e : Entry do
    undefine t.wb[e];
    t.wb[e].valid := false;
  end;
  undefine t.bank;
  t.fill_next := 0;
  undefine t.read_s1;
  t.read_s1.valid := false;
  undefine t.read_s2;
  t.read_s2.valid := false;
  for c : Client do
    t.lost[c] := false;
    reset_client(t, c);
  end;
  t.release_next := 0;
  t.rel_out.valid := false;
  undefine t.rel_out.client;
  undefine t.rel_out.count;
  t.rel_pipe.valid := false;
  undefine t.rel_pipe.client;
  undefine t.rel_pipe.count;
  t.fwd_credit_count := 0;
end;

procedure core_reset(var t : State);
begin
  clear_partitions(t);
  t.ingress.valid := false;
  undefine t.ingress.cell;
  t.credit_init := true;
  t.init_left := INIT_CYCLES;
  t.clear_pipe := true;
  t.cfg_clear := true;
  for c : Client do
    t.cm[c] := 0;
    -- The NPU has stopped and dropped its credits within NPU_STOP_CYCLES,
    -- long before the init window ends.
    t.npu_credit[c] := 0;
    t.npu_index[c] := 0;
  end;
  t.cm_next := 0;
  t.credit_out.valid := false;
  undefine t.credit_out.client;
  undefine t.credit_out.count;
end;

startstate "core reset"
begin
  undefine s;
  core_reset(s);
  for c : Client do
    s.npu_tag[c] := 0;
  end;
end;

-- One cycle

-- send: 0 none; 1 to 4 a cell of client 0 (bit 0 of send - 1 marks the last
-- cell, bit 1 an unmapped queue, for a first cell only); 5 a cell of client 1.
-- grant: 0 none, else client + 1. A grant that can only give an idle block
-- changes nothing, so it is left out.
ruleset send : 0..5; grant0 : 0..CLIENTS; grant1 : 0..CLIENTS; reset : boolean do
rule "cycle"
  (send >= 1 & send <= 4 -> (s.npu_credit[0] > 0 & ((send - 1) % 2 = 1 | s.npu_index[0] < MAX_CELLS - 1)))
  & (send >= 3 & send <= 4 -> s.npu_index[0] = 0)
  & (send >= 5 -> s.npu_credit[1] > 0)
  & (grant0 != 0 -> useful_grant(s, grant0 - 1))
  & (grant1 != 0 -> useful_grant(s, grant1 - 1) | grant1 = grant0)
  & (reset -> (send = 0 & grant0 = 0 & grant1 = 0))
  & (send != 0 -> !s.ingress.valid)
==>
var n : State;
var x : Cell;
var c : Client;
var g : Client;
var sop : boolean;
var inc : array [Client] of Count;
var bank_busy : array [Bank] of boolean;
var writer : array [Bank] of 0..WB_CELLS;
var retired : EntryCount;
var free_entry : 0..WB_CELLS;
var found : boolean;
var p : Prefetched;
var lane_client : 0..CLIENTS;
var arrive : array [Client] of Count;
begin
  n := s;

  if reset then
    core_reset(n);
    s := n;
    return;
  end;

  for k : Client do
    inc[k] := 0;
    arrive[k] := 0;
  end;

  -- Top: init window and cfg_clear pipeline
  if s.credit_init then
    if s.init_left = 0 then
      n.credit_init := false;
    else
      n.init_left := s.init_left - 1;
    end;
  end;
  n.clear_pipe := s.credit_init;
  n.cfg_clear := s.clear_pipe;

  -- Ingress: map check, then forward when a write-buffer credit is held
  n.refund.valid := false;
  undefine n.refund.client;
  undefine n.refund.count;
  n.input.valid := false;
  undefine n.input.cell;
  if s.fwd_credit_pipe then
    n.wb_credit := n.wb_credit + 1;
  end;
  if s.ingress.valid then
    x := s.ingress.cell;
    if s.cfg_clear then
      n.ingress.valid := false;
    elsif x.bad then
      n.refund.valid := true;
      n.refund.client := x.client;
      n.refund.count := 1;
      n.lost[x.client] := true;
      n.ingress.valid := false;
    elsif s.wb_credit > 0 then
      x.lost := s.lost[x.client];
      x.bad := false;
      n.lost[x.client] := false;
      n.input.valid := true;
      n.input.cell := x;
      n.wb_credit := n.wb_credit - 1;
      n.ingress.valid := false;
    end;
    if !n.ingress.valid then
      undefine n.ingress.cell;
    end;
  end;

  -- NPU: one cell into a free ingress register, which stands for the
  -- elastic-buffer credit
  if s.credit_out.valid then
    n.npu_credit[s.credit_out.client] := n.npu_credit[s.credit_out.client] + s.credit_out.count;
  end;
  if send != 0 then
    undefine x;
    if send <= 4 then
      c := 0;
    else
      c := 1;
    end;
    if s.npu_index[c] = 0 & c != BACKGROUND then
      n.npu_tag[c] := 1 - s.npu_tag[c];
    end;
    x.client := c;
    x.tag := n.npu_tag[c];
    x.index := s.npu_index[c];
    x.eop := c = 1 | (send - 1) % 2 = 1;
    x.bad := send = 3 | send = 4;
    x.lost := false;
    n.npu_credit[c] := n.npu_credit[c] - 1;
    if x.eop then
      n.npu_index[c] := 0;
    else
      n.npu_index[c] := s.npu_index[c] + 1;
    end;
    n.ingress.valid := true;
    n.ingress.cell := x;
  end;

  if !s.cfg_clear then

  -- Slice read: the refill drives one bank address a cycle
  for b : Bank do
    bank_busy[b] := false;
  end;
  n.read_s2 := s.read_s1;
  if s.read_s1.valid then
    n.read_s2.word := s.bank[s.read_s1.client][s.read_s1.slot][s.read_s1.bank];
  end;
  n.read_s1.valid := false;
  undefine n.read_s1.client;
  undefine n.read_s1.slot;
  undefine n.read_s1.bank;
  undefine n.read_s1.word;
  found := false;
  for step := 0 to CLIENTS-1 do
    g := (s.fill_next + step) % CLIENTS;
    if !found
       & s.client[g].fill_words < visible_words(s, g)
       & s.client[g].prefetch_count + s.client[g].reads < PREFETCH_WORDS then
      found := true;
      n.read_s1.valid := true;
      n.read_s1.client := g;
      n.read_s1.slot := offset_slot(g, s.client[g].read_ptr, s.client[g].fill_words / BANKS);
      n.read_s1.bank := s.client[g].fill_words % BANKS;
      bank_busy[n.read_s1.bank] := true;
      n.client[g].fill_words := s.client[g].fill_words + 1;
      n.client[g].reads := n.client[g].reads + 1;
      n.fill_next := (g + 1) % CLIENTS;
      if n.read_s1.bank = 0 then
        assert s.client[g].owner[n.read_s1.slot] = STORED "refill of a slot not stored";
        n.client[g].owner[n.read_s1.slot] := SENDING;
      else
        assert s.client[g].owner[n.read_s1.slot] = SENDING "refill of a slot not being sent";
      end;
    end;
  end;
  if s.read_s2.valid then
    alias k : n.client[s.read_s2.client] do
      k.prefetch[k.prefetch_count].slot := s.read_s2.slot;
      k.prefetch[k.prefetch_count].bank := s.read_s2.bank;
      k.prefetch[k.prefetch_count].word := s.read_s2.word;
      k.prefetch_count := k.prefetch_count + 1;
      k.reads := k.reads - 1;
    end;
  end;

  -- Slice write buffer: each bank the refill leaves free takes the oldest
  -- entry that still needs it, so entries retire in order and a rolled-back
  -- slot taken again is written last by its new cell
  retired := 0;
  for b : Bank do
    writer[b] := WB_CELLS;
    if !bank_busy[b] then
      for e : Entry do
        if s.wb[e].valid & s.wb[e].pending[b] & writer[b] = WB_CELLS then
          writer[b] := e;
        end;
      end;
    end;
    if writer[b] != WB_CELLS then
      alias w : s.wb[writer[b]] do
        n.bank[w.client][w.slot][b] := w.word;
        n.wb[writer[b]].pending[b] := false;
      end;
    end;
  end;
  for e : Entry do
    if n.wb[e].valid & forall b : Bank do !n.wb[e].pending[b] end then
      retired := retired + 1;
      if !n.wb[e].killed then
        assert n.client[n.wb[e].client].owner[n.wb[e].slot] != FREE "write to a free slot";
      end;
      undefine n.wb[e];
      n.wb[e].valid := false;
    end;
  end;
  -- keep the entries in age order
  for e : Entry do
    if e < WB_CELLS - 1 then
      if !n.wb[e].valid & n.wb[e+1].valid then
        n.wb[e] := n.wb[e+1];
        undefine n.wb[e+1];
        n.wb[e+1].valid := false;
      end;
    end;
  end;
  for k : Client do
    for d := 0 to REGION-1 do
      if d < n.client[k].desc_count then
        if DESC_AFTER_RETIRE then
          if n.client[k].desc[d].wait > retired then
            n.client[k].desc[d].wait := n.client[k].desc[d].wait - retired;
          else
            n.client[k].desc[d].wait := 0;
          end;
        else
          n.client[k].desc[d].wait := 0;
        end;
      end;
    end;
  end;

  -- Slice input stage: slot allocation and packet state
  if s.input.valid then
    x := s.input.cell;
    c := x.client;
    sop := x.index = 0;
    alias k : n.client[c] do
      if x.lost & k.open then
        k.errored := true;
      end;
      if k.discarding & !sop then
        if x.eop then
          k.discarding := false;
        end;
        inc[c] := inc[c] + 1;
        n.fwd_credit_count := n.fwd_credit_count + 1;
      else
        k.discarding := false;
        if sop & k.open then
          k.desc[k.desc_count].cells := k.count;
          k.desc[k.desc_count].failed := true;
          k.desc[k.desc_count].wait := wb_count(n);
          k.desc_count := k.desc_count + 1;
          k.open := false;
          k.count := 0;
          k.errored := false;
        end;
        if !sop & !k.open then
          inc[c] := inc[c] + 1;
          n.fwd_credit_count := n.fwd_credit_count + 1;
        elsif s.client[c].used = region_size(c) then
          error "full region with a compliant NPU";
        elsif !x.eop & k.count + 1 = region_size(c) then
          -- oversize: free the open packet and this cell, roll back
          for i := 1 to REGION do
            if i <= k.count then
              k.write_ptr := previous_slot(c, k.write_ptr);
              for e : Entry do
                if n.wb[e].valid & n.wb[e].client = c & n.wb[e].slot = k.write_ptr then
                  n.wb[e].killed := true;
                end;
              end;
              assert k.owner[k.write_ptr] = STORED "discard of a slot not stored";
              k.owner[k.write_ptr] := FREE;
              undefine k.cell[k.write_ptr];
              undefine k.eop[k.write_ptr];
            end;
          end;
          inc[c] := inc[c] + k.count + 1;
          k.used := k.used - k.count;
          k.open := false;
          k.count := 0;
          k.errored := false;
          k.discarding := true;
          n.fwd_credit_count := n.fwd_credit_count + 1;
        else
          free_entry := WB_CELLS;
          for e : Entry do
            if !n.wb[e].valid & free_entry = WB_CELLS then
              free_entry := e;
            end;
          end;
          assert free_entry != WB_CELLS "write buffer overrun";
          assert k.owner[k.write_ptr] = FREE "slot allocated twice";
          k.owner[k.write_ptr] := STORED;
          k.cell[k.write_ptr].tag := x.tag;
          k.cell[k.write_ptr].index := x.index;
          k.eop[k.write_ptr] := x.eop;
          n.wb[free_entry].valid := true;
          n.wb[free_entry].client := c;
          n.wb[free_entry].slot := k.write_ptr;
          n.wb[free_entry].word.tag := x.tag;
          n.wb[free_entry].word.index := x.index;
          n.wb[free_entry].killed := false;
          for b : Bank do
            n.wb[free_entry].pending[b] := true;
          end;
          k.write_ptr := next_slot(c, k.write_ptr);
          k.used := k.used + 1;
          if sop then
            k.open := true;
            k.count := 1;
            k.errored := false;
          else
            k.count := k.count + 1;
          end;
          if x.eop then
            k.desc[k.desc_count].cells := k.count;
            k.desc[k.desc_count].failed := k.errored;
            k.desc[k.desc_count].wait := wb_count(n);
            k.desc_count := k.desc_count + 1;
            k.open := false;
            k.count := 0;
            k.errored := false;
          end;
        end;
      end;
    end;
  end;

  -- Encoder: lane 0 then lane 1, lane 1 continuing from lane 0's result
  for lane := 0 to 1 do
    if lane = 0 then
      lane_client := grant0;
    else
      lane_client := grant1;
    end;
    if lane_client != 0 then
      g := lane_client - 1;
      alias k : n.client[g] do
        switch k.state
        case IDLE:
          -- start only on a complete packet whose first words are prefetched
          if head_visible(s, g) & k.prefetch_count >= BANKS then
            -- the descriptor leaves the FIFO as the packet starts
            k.state := DATA;
            k.words_left := k.desc[0].cells * BANKS;
            k.cells_left := k.desc[0].cells;
            k.failed := k.desc[0].failed;
            k.first_word := true;
            for d := 0 to REGION-2 do
              k.desc[d] := k.desc[d+1];
            end;
            undefine k.desc[REGION-1];
            k.desc_count := k.desc_count - 1;
          end;
        case DATA:
          if k.prefetch_count > 0 then
            p := k.prefetch[0];
            for i := 0 to PREFETCH_WORDS-2 do
              k.prefetch[i] := k.prefetch[i+1];
            end;
            undefine k.prefetch[PREFETCH_WORDS-1];
            k.prefetch_count := k.prefetch_count - 1;
            assert p.slot = k.read_ptr "word from another slot";
            assert !isundefined(p.word.tag) "word read before it was written";
            assert p.word = k.cell[p.slot] "word of another cell";
            if !k.failed & g != BACKGROUND then
              if k.first_word then
                assert p.word.index = 0 "good packet does not begin with its first cell";
                k.tag := p.word.tag;
              else
                assert p.word.tag = k.tag "cells of two packets in one good packet";
              end;
            end;
            k.first_word := false;
            k.words_left := k.words_left - 1;
            if p.bank = BANKS - 1 then
              -- last word of a cell frees its slot
              if !k.failed & k.words_left = 0 then
                assert k.eop[p.slot] "good packet does not end with its last cell";
              end;
              assert k.owner[p.slot] = SENDING "free of a slot not being sent";
              k.owner[p.slot] := FREE;
              undefine k.cell[p.slot];
              undefine k.eop[p.slot];
              undefine n.bank[g][p.slot];
              k.cells_left := k.cells_left - 1;
              k.read_ptr := next_slot(g, k.read_ptr);
              k.used := k.used - 1;
              k.fill_words := k.fill_words - BANKS;
              inc[g] := inc[g] + 1;
            end;
            if k.words_left = 0 then
              k.state := TERMINATE;
            end;
          end;
        case TERMINATE:
          -- T_k, or E and then T_0 for an errored packet, both one grant here
          k.state := IDLE;
          undefine k.tag;
          k.failed := false;
        end;
      end;
    end;
  end;

  -- Release counters: add this cycle's frees, drain one client a cycle
  for k : Client do
    n.client[k].release := n.client[k].release + inc[k];
  end;
  n.rel_out.valid := false;
  undefine n.rel_out.client;
  undefine n.rel_out.count;
  found := false;
  for step := 0 to CLIENTS-1 do
    g := (s.release_next + step) % CLIENTS;
    if !found & s.client[g].release > 0 then
      found := true;
      n.rel_out.valid := true;
      n.rel_out.client := g;
      n.rel_out.count := s.client[g].release;
      if RELEASE_KEEPS_INCREMENT then
        n.client[g].release := n.client[g].release - s.client[g].release;
      else
        n.client[g].release := 0;
      end;
      n.release_next := (g + 1) % CLIENTS;
    end;
  end;
  n.rel_pipe := s.rel_out;

  -- Write-buffer credits back to the ingress, one pulse a cycle
  n.fwd_credit_count := n.fwd_credit_count + retired;
  if FWD_CREDIT_COUNTER then
    n.fwd_credit_pipe := n.fwd_credit_count > 0;
    if n.fwd_credit_count > 0 then
      n.fwd_credit_count := n.fwd_credit_count - 1;
    end;
  else
    n.fwd_credit_pipe := n.fwd_credit_count > 0;
    n.fwd_credit_count := 0;
  end;

  else
    clear_partitions(n);
  end;

  -- Credit manager: add the slice's and the ingress's releases, send one
  if s.rel_pipe.valid then
    arrive[s.rel_pipe.client] := arrive[s.rel_pipe.client] + s.rel_pipe.count;
  end;
  if s.refund.valid then
    if CM_ADDS_BOTH_ARRIVALS then
      arrive[s.refund.client] := arrive[s.refund.client] + s.refund.count;
    elsif !(s.rel_pipe.valid & s.rel_pipe.client = s.refund.client) then
      arrive[s.refund.client] := arrive[s.refund.client] + s.refund.count;
    end;
  end;
  n.credit_out.valid := false;
  undefine n.credit_out.client;
  undefine n.credit_out.count;
  if !s.credit_init then
    found := false;
    for step := 0 to CLIENTS-1 do
      g := (s.cm_next + step) % CLIENTS;
      if !found & s.cm[g] > 0 then
        found := true;
        n.credit_out.valid := true;
        n.credit_out.client := g;
        n.credit_out.count := s.cm[g];
        n.cm[g] := 0;
        n.cm_next := (g + 1) % CLIENTS;
      end;
    end;
    for k : Client do
      n.cm[k] := n.cm[k] + arrive[k];
    end;
  end;

  s := n;
end;
end;

-- Checks

function in_flight(var t : State; c : Client) : 0..4;
var m : 0..4;
begin
  m := 0;
  if t.ingress.valid & t.ingress.cell.client = c then
    m := m + 1;
  end;
  if t.input.valid & t.input.cell.client = c then
    m := m + 1;
  end;
  return m;
end;

function returning(var t : State; c : Client) : 0..4*(REGION+1);
var m : 0..4*(REGION+1);
begin
  m := t.client[c].release + t.cm[c];
  if t.rel_out.valid & t.rel_out.client = c then
    m := m + t.rel_out.count;
  end;
  if t.rel_pipe.valid & t.rel_pipe.client = c then
    m := m + t.rel_pipe.count;
  end;
  if t.refund.valid & t.refund.client = c then
    m := m + t.refund.count;
  end;
  if t.credit_out.valid & t.credit_out.client = c then
    m := m + t.credit_out.count;
  end;
  return m;
end;

invariant "client credits balance"
  (!s.credit_init & !s.clear_pipe & !s.cfg_clear) ->
  forall c : Client do
    s.npu_credit[c] + in_flight(s, c) + s.client[c].used + returning(s, c) = region_size(c)
  end;

invariant "write-buffer credits balance"
  !s.cfg_clear ->
  s.wb_credit + (s.input.valid ? 1 : 0) + wb_count(s) + s.fwd_credit_count
    + (s.fwd_credit_pipe ? 1 : 0) = WB_CELLS;

invariant "slot owners match the region pointers"
  forall c : Client do
    forall x : Slot do
      (s.client[c].owner[x] != FREE)
        = (x < region_size(c)
           & (x + region_size(c) - s.client[c].read_ptr) % region_size(c) < s.client[c].used)
    end
  end;

liveness "bridge drains with every credit back at the NPU"
  !s.credit_init & !s.cfg_clear & !s.ingress.valid & !s.input.valid & wb_count(s) = 0
  & forall c : Client do
      s.npu_credit[c] = region_size(c) & s.client[c].used = 0
    end;
