-- Balmhorn-L1D pipeline model

const
  -- 0 is the design; each other value breaks one rule (see README)
  FAULT : 0;
  ENTRIES : 2;
  STORE_FORCE : 8;
  -- cycles that a unique fill waits for its merge before it hands the store back
  MERGE_PATIENCE : 2;
  -- true adds loads of another page and a second fill entry, and leaves out pipe 0, evictions
  -- and the forwarding-off setting (see README)
  OTHER_PAGE : false;

type
  Pipe       : 0..1;
  Entry      : 0..ENTRIES-1;
  Value      : 0..1;
  Mesi       : enum { INV, SHD, EXC, MOD };
  LoadStage  : enum { L_IDLE, L_C1, L_C2, L_C3, L_MISS, L_ENTRY, L_OTHER };
  -- the modelled line, or a line of the same page offset in another page
  Target     : enum { T_LINE, T_OFFSET };
  OtherStage : enum { O_IDLE, O_AR };
  HeadStage  : enum { H_IDLE, H_C2, H_WRITE, H_FILL };
  FillStage  : enum { F_IDLE, F_SEARCH, F_AR, F_R1, F_BURST, F_FULL, F_DATA, F_TAGS };
  SnoopStage : enum { SN_IDLE, SN_1, SN_2, SN_3, SN_4, SN_5, SN_CD, SN_WAIT, SN_OTHER };
  Source     : enum { FROM_NONE, FROM_TAGS, FROM_HELD, FROM_AWVALID };
  WbStage    : enum { W_IDLE, W_HELD, W_AWVALID, W_SENT };
  Holder     : enum { O_INV, O_SHD, O_UNQ };

  -- interconnect activity in one cycle
  Bus        : enum { BUS_IDLE, BUS_READ, BUS_WRITE, BUS_EVICT, BUS_OTHER };

  Load : record
    stage  : LoadStage;
    target : Target;
    older  : array [Entry] of boolean;
    expect : Value;
    fwd    : boolean;
    fwdval : Value;
    hit    : boolean;
    data   : Value;
  end;

  Store : record
    valid : boolean;
    value : Value;
    older : array [Pipe] of boolean;
  end;

  State : record
    ptag      : Mesi;
    data      : Value;
    ld        : array [Pipe] of Load;
    sb        : array [Entry] of Store;
    sb_head   : Entry;
    sb_count  : 0..ENTRIES;
    head      : HeadStage;
    head_wait : 0..STORE_FORCE + 1;
    head_tag  : Mesi;
    head_stale : boolean;
    merge_wait : 0..MERGE_PATIENCE;
    fill      : record
                  stage  : FillStage;
                  unique : boolean;
                  shared : boolean;
                  data   : Value;
                end;
    snoop     : record
                  stage      : SnoopStage;
                  invalidate : boolean;
                  tag        : Mesi;
                  source     : Source;
                  data       : Value;
                end;
    wb        : record stage : WbStage; data : Value; end;
    -- second fill entry, for lines of other pages; held: a snoop of its line is ordered ahead of
    -- its read and not yet answered
    other_fill : OtherStage;
    held      : boolean;
    other     : Holder;
    mem       : Value;
    program   : Value;
    committed : Value;
    forwarding : boolean;
  end;

var
  s : State;

function writable(m : Mesi) : boolean;
begin
  return m = EXC | m = MOD;
end;

function past_first_beat(f : FillStage) : boolean;
begin
  return f = F_BURST | f = F_FULL | f = F_DATA | f = F_TAGS;
end;

-- youngest older store still buffered, for one load's mask
function forwards(older : array [Entry] of boolean) : boolean;
begin
  return exists e : Entry do older[e] & s.sb[e].valid endexists;
end;

function youngest(older : array [Entry] of boolean) : Value;
var e : Entry;
    v : Value;
begin
  e := s.sb_head;
  for i : 0..ENTRIES-1 do
    if older[e] & s.sb[e].valid then
      v := s.sb[e].value;
    end;
    e := (e + 1) % ENTRIES;
  endfor;
  return v;
end;

-- A load parked on a fill of another physical line cannot read the store's bytes.
function holds_merge(e : Entry) : boolean;
begin
  return exists p : Pipe do
    s.sb[e].older[p] & s.ld[p].stage != L_OTHER
  endexists;
end;

function dirty() : boolean;
begin
  return s.ptag = MOD | s.wb.stage != W_IDLE
    | ((s.snoop.stage = SN_5 | s.snoop.stage = SN_CD) & s.snoop.source != FROM_NONE)
    | ((s.fill.stage = F_DATA | s.fill.stage = F_TAGS) & s.fill.unique);
end;

procedure clear_load(var l : Load);
begin
  l.stage := L_IDLE;
  undefine l.target;
  for e : Entry do
    l.older[e] := false;
  endfor;
  undefine l.expect;
  undefine l.fwd;
  undefine l.fwdval;
  undefine l.hit;
  undefine l.data;
end;

ruleset setting : boolean do
startstate
begin
  s.ptag := INV;
  s.data := 0;
  for p : Pipe do
    clear_load(s.ld[p]);
  endfor;
  for e : Entry do
    s.sb[e].valid := false;
    undefine s.sb[e].value;
    for p : Pipe do
      s.sb[e].older[p] := false;
    endfor;
  endfor;
  s.sb_head := 0;
  s.sb_count := 0;
  s.head := H_IDLE;
  s.head_wait := 0;
  undefine s.head_tag;
  s.head_stale := false;
  s.merge_wait := 0;
  s.fill.stage := F_IDLE;
  undefine s.fill.unique;
  undefine s.fill.shared;
  undefine s.fill.data;
  s.snoop.stage := SN_IDLE;
  undefine s.snoop.invalidate;
  undefine s.snoop.tag;
  undefine s.snoop.source;
  undefine s.snoop.data;
  s.wb.stage := W_IDLE;
  undefine s.wb.data;
  s.other_fill := O_IDLE;
  s.held := false;
  s.other := O_INV;
  s.mem := 0;
  s.program := 0;
  s.committed := 0;
  s.forwarding := setting | OTHER_PAGE;
end;
end;

-- pipe 1 may also load the other page (load1 = 2), and snoop_in = 3 sends the held snoop
ruleset load0 : boolean; load1 : 0..2; store : boolean; snoop_in : 0..3; bus : Bus do
rule "cycle"
  (OTHER_PAGE -> !load0 & bus != BUS_EVICT & bus != BUS_WRITE)
  & (!OTHER_PAGE -> load1 != 2 & snoop_in != 3 & bus != BUS_OTHER)
==>
var n : State;
    hold : boolean;
    tag_port : boolean;
    vtag_port : array [Pipe] of boolean;
    data_port : boolean;
    tag_write : boolean;
    head_valid : boolean;
    head_entry : Entry;
    slot : boolean;
    slot_pipe : Pipe;
    waiting_load : boolean;
    value : Value;
    e : Entry;
begin
  n := s;
  tag_port := false;
  data_port := false;
  tag_write := false;
  for p : Pipe do
    vtag_port[p] := false;
  endfor;

  -- The snoop holds every other tag write to its sets from S1 to S4.
  hold := s.snoop.stage = SN_1 | s.snoop.stage = SN_2 | s.snoop.stage = SN_3 | s.snoop.stage = SN_4;
  if FAULT = 4 & s.snoop.stage = SN_WAIT then
    hold := true;
  end;
  if FAULT = 1 then
    hold := false;
  end;

  -- snoop, first on every port
  switch s.snoop.stage
  case SN_IDLE:
    -- No snoop is sent while a fill's first R beat waits to be accepted.
    if snoop_in = 3 then
      if s.held then
        n.snoop.stage := SN_OTHER;
      end;
    elsif snoop_in != 0 & (s.fill.stage != F_R1 | FAULT = 9) then
      n.snoop.stage := SN_1;
      n.snoop.invalidate := snoop_in = 2;
    end;
  case SN_OTHER:
    -- misses, since the other fill has no first beat yet
    tag_port := true;
    n.held := false;
    n.snoop.stage := SN_IDLE;
  case SN_1:
    tag_port := true;
    n.snoop.tag := s.ptag;
    n.snoop.stage := SN_2;
  case SN_2:
    tag_port := true;
    n.snoop.stage := SN_3;
  case SN_3:
    if past_first_beat(s.fill.stage) & FAULT != 3 then
      n.snoop.stage := SN_WAIT;
      undefine n.snoop.tag;
    else
      if s.wb.stage = W_HELD then
        n.snoop.source := FROM_HELD;
      elsif s.wb.stage = W_AWVALID then
        n.snoop.source := FROM_AWVALID;
      elsif s.snoop.tag = MOD then
        n.snoop.source := FROM_TAGS;
      else
        n.snoop.source := FROM_NONE;
      end;
      n.snoop.stage := SN_4;
    end;
  case SN_4:
    tag_port := true;
    for p : Pipe do
      vtag_port[p] := true;
    endfor;
    if s.snoop.tag != INV then
      tag_write := true;
      if s.snoop.invalidate then
        n.ptag := INV;
      else
        n.ptag := SHD;
      end;
    end;
    switch s.snoop.source
    case FROM_TAGS:
      data_port := true;
      n.snoop.data := s.data;
    case FROM_HELD:
      if s.wb.stage != W_HELD then
        error "write-back cancelled with AWVALID up";
      end;
      n.snoop.data := s.wb.data;
      n.wb.stage := W_IDLE;
      undefine n.wb.data;
    case FROM_AWVALID:
      n.snoop.data := s.wb.data;
    else
    endswitch;
    n.snoop.stage := SN_5;
  case SN_5:
    if s.snoop.source = FROM_TAGS then
      data_port := true;
    end;
    if s.snoop.invalidate | s.snoop.tag = INV then
      n.other := O_UNQ;
    else
      n.other := O_SHD;
    end;
    undefine n.snoop.tag;
    undefine n.snoop.invalidate;
    if s.snoop.source = FROM_NONE then
      n.snoop.stage := SN_IDLE;
      undefine n.snoop.source;
    else
      n.snoop.stage := SN_CD;
    end;
  case SN_CD:
    n.mem := s.snoop.data;
    n.snoop.stage := SN_IDLE;
    undefine n.snoop.source;
    undefine n.snoop.data;
  case SN_WAIT:
    if s.fill.stage = F_IDLE then
      n.snoop.stage := SN_1;
    end;
  endswitch;

  -- fill entry
  switch s.fill.stage
  case F_SEARCH:
    -- An upgrade drops its own shared copy here, in all three arrays.
    if !tag_port & !hold & s.wb.stage = W_IDLE then
      tag_port := true;
      if s.ptag != INV then
        assert s.ptag = SHD "unique fill for a writable line";
        for p : Pipe do
          vtag_port[p] := true;
        endfor;
        tag_write := true;
        n.ptag := INV;
      end;
      n.fill.stage := F_AR;
    end;
  case F_AR:
    -- The interconnect serves the fill only between snoops to this block.
    if bus = BUS_READ & s.snoop.stage = SN_IDLE & snoop_in = 0 then
      n.fill.data := s.mem;
      if s.fill.unique then
        n.other := O_INV;
        n.fill.shared := false;
      else
        if s.other != O_INV then
          n.other := O_SHD;
        end;
        n.fill.shared := s.other != O_INV;
      end;
      n.fill.stage := F_R1;
    end;
  case F_R1:
    if bus = BUS_READ then
      n.fill.stage := F_BURST;
    end;
  case F_BURST:
    -- The rest of the burst never waits behind a snoop.
    if bus = BUS_READ then
      n.fill.stage := F_FULL;
    end;
  case F_FULL:
    if exists p : Pipe do s.ld[p].stage = L_MISS endexists then
      for p : Pipe do
        if s.ld[p].stage = L_MISS then
          if forwards(s.ld[p].older) then
            value := youngest(s.ld[p].older);
          else
            value := s.fill.data;
          end;
          if value != s.ld[p].expect then
            error "missed load answered with the wrong data";
          end;
          clear_load(n.ld[p]);
          for x : Entry do
            n.sb[x].older[p] := false;
          endfor;
        end;
      endfor;
    elsif !s.fill.unique then
      n.fill.stage := F_DATA;
    else
      head_entry := s.sb_head;
      if !s.sb[head_entry].valid | s.head != H_FILL then
        error "unique fill without a head store";
      end;
      if FAULT = 6 | !holds_merge(head_entry) then
        n.merge_wait := 0;
        n.fill.data := s.sb[head_entry].value;
        n.committed := s.sb[head_entry].value;
        n.sb[head_entry].valid := false;
        undefine n.sb[head_entry].value;
        for p : Pipe do
          n.sb[head_entry].older[p] := false;
          n.ld[p].older[head_entry] := false;
        endfor;
        n.sb_head := (head_entry + 1) % ENTRIES;
        n.sb_count := s.sb_count - 1;
        n.head := H_IDLE;
        n.fill.stage := F_DATA;
      elsif s.merge_wait = MERGE_PATIENCE & FAULT != 10 then
        -- hand the store back and install the line clean; the store looks up again
        n.merge_wait := 0;
        n.head := H_IDLE;
        n.fill.unique := false;
        n.fill.stage := F_DATA;
      elsif s.merge_wait < MERGE_PATIENCE then
        n.merge_wait := s.merge_wait + 1;
      end;
    end;
  case F_DATA:
    if !data_port then
      data_port := true;
      n.data := s.fill.data;
      n.fill.stage := F_TAGS;
    end;
  case F_TAGS:
    if !tag_port & !hold then
      tag_port := true;
      for p : Pipe do
        vtag_port[p] := true;
      endfor;
      tag_write := true;
      if s.fill.unique then
        n.ptag := MOD;
      elsif s.fill.shared then
        n.ptag := SHD;
      else
        n.ptag := EXC;
      end;
      n.fill.stage := F_IDLE;
      undefine n.fill.unique;
      undefine n.fill.shared;
      undefine n.fill.data;
    end;
  else
  endswitch;

  -- eviction by another line's fill
  if bus = BUS_EVICT & s.ptag != INV & s.fill.stage = F_IDLE & !hold & !tag_port & !data_port
     & (s.ptag != MOD | s.wb.stage = W_IDLE) then
    tag_port := true;
    data_port := true;
    for p : Pipe do
      vtag_port[p] := true;
    endfor;
    tag_write := true;
    if s.ptag = MOD then
      n.wb.stage := W_HELD;
      n.wb.data := s.data;
    end;
    n.ptag := INV;
  end;

  -- write-back entry
  switch s.wb.stage
  case W_HELD:
    -- AWVALID stays low from the race tracker's consult to the cancel.
    if bus = BUS_WRITE & (s.snoop.stage != SN_3 | FAULT = 5) & n.wb.stage = W_HELD then
      n.wb.stage := W_AWVALID;
    end;
  case W_AWVALID:
    if bus = BUS_WRITE then
      n.wb.stage := W_SENT;
    end;
  case W_SENT:
    if bus = BUS_WRITE then
      n.mem := s.wb.data;
      n.wb.stage := W_IDLE;
      undefine n.wb.data;
    end;
  else
  endswitch;

  -- other fill entry: a miss of another line from outside the pipes takes it with a snoop of that
  -- line ordered ahead of its read; its first beat waits until that snoop is answered
  switch s.other_fill
  case O_IDLE:
    if bus = BUS_OTHER & !s.held then
      n.other_fill := O_AR;
      n.held := true;
    end;
  case O_AR:
    if bus = BUS_OTHER & !s.held then
      for p : Pipe do
        if s.ld[p].stage = L_OTHER then
          clear_load(n.ld[p]);
          for x : Entry do
            n.sb[x].older[p] := false;
          endfor;
        end;
      endfor;
      n.other_fill := O_IDLE;
    end;
  endswitch;

  -- store head
  head_entry := s.sb_head;
  head_valid := s.sb[head_entry].valid;
  switch s.head
  case H_IDLE:
    if head_valid then
      waiting_load := !s.forwarding & exists p : Pipe do
        s.ld[p].stage = L_C1 & forwards(s.ld[p].older)
      endexists;
      slot := false;
      for p : Pipe do
        if !slot & s.ld[p].stage != L_C1 & !vtag_port[p] then
          slot := true;
          slot_pipe := p;
        end;
      endfor;
      if !slot & !vtag_port[0] &
         (s.sb_count = ENTRIES |
          (FAULT != 7 & (s.head_wait = STORE_FORCE | waiting_load))) then
        slot := true;
        slot_pipe := 0;
      end;
      if slot then
        vtag_port[slot_pipe] := true;
        n.head_tag := s.ptag;
        n.head_stale := false;
        n.head_wait := 0;
        n.head := H_C2;
      elsif !vtag_port[0] then
        -- count only cycles lost to loads
        n.head_wait := s.head_wait + 1;
      end;
    end;
  case H_C2:
    if (s.head_stale | tag_write) & FAULT != 8 then
      n.head := H_IDLE;
      undefine n.head_tag;
    elsif writable(s.head_tag) then
      n.head := H_WRITE;
    elsif s.fill.stage = F_IDLE then
      n.fill.stage := F_SEARCH;
      n.fill.unique := true;
      n.head := H_FILL;
      undefine n.head_tag;
    else
      n.head := H_IDLE;
      undefine n.head_tag;
    end;
  case H_WRITE:
    -- Data and M are written in one cycle or not at all.
    if (!s.head_stale | FAULT = 8) & !tag_write & !hold & !tag_port & !data_port &
       (FAULT = 6 | !(exists p : Pipe do s.sb[head_entry].older[p] endexists)) then
      tag_port := true;
      data_port := true;
      n.data := s.sb[head_entry].value;
      n.ptag := MOD;
      n.committed := s.sb[head_entry].value;
      n.sb[head_entry].valid := false;
      undefine n.sb[head_entry].value;
      for p : Pipe do
        n.sb[head_entry].older[p] := false;
        n.ld[p].older[head_entry] := false;
      endfor;
      n.sb_head := (head_entry + 1) % ENTRIES;
      n.sb_count := s.sb_count - 1;
    end;
    n.head := H_IDLE;
    undefine n.head_tag;
  else
  endswitch;

  -- A tag write between the head's lookup and its write sends it back.
  if tag_write & (n.head = H_C2 | n.head = H_WRITE) then
    n.head_stale := true;
  end;

  -- load pipes, pipe 0 first on the shared data macro
  for p : Pipe do
    switch s.ld[p].stage
    case L_C1:
      if s.ld[p].target = T_OFFSET then
        -- never cached, never forwarded
        if !vtag_port[p] & !data_port then
          vtag_port[p] := true;
          data_port := true;
          n.ld[p].stage := L_C2;
        end;
      elsif !s.forwarding & forwards(s.ld[p].older) then
        -- waits for the matching store to drain
      elsif !vtag_port[p] & !data_port then
        vtag_port[p] := true;
        data_port := true;
        -- compare against the buffer as it stood at the start of the cycle
        if FAULT = 2 then
          for x : Entry do
            n.ld[p].older[x] := s.sb[x].valid;
          endfor;
          n.ld[p].fwd := forwards(n.ld[p].older);
          if n.ld[p].fwd then
            n.ld[p].fwdval := youngest(n.ld[p].older);
          end;
        else
          n.ld[p].fwd := forwards(s.ld[p].older);
          if n.ld[p].fwd then
            n.ld[p].fwdval := youngest(s.ld[p].older);
          end;
        end;
        n.ld[p].hit := s.ptag != INV;
        n.ld[p].data := s.data;
        n.ld[p].stage := L_C2;
      end;
    case L_C2:
      if s.ld[p].target = T_OFFSET then
        n.ld[p].stage := L_ENTRY;
      elsif s.ld[p].fwd | s.ld[p].hit then
        n.ld[p].stage := L_C3;
        for x : Entry do
          n.sb[x].older[p] := false;
        endfor;
      else
        n.ld[p].stage := L_MISS;
        undefine n.ld[p].fwd;
        undefine n.ld[p].fwdval;
        undefine n.ld[p].hit;
        undefine n.ld[p].data;
        if s.fill.stage = F_IDLE & n.fill.stage = F_IDLE then
          n.fill.stage := F_SEARCH;
          n.fill.unique := false;
        end;
      end;
    case L_C3:
      if s.ld[p].fwd then
        value := s.ld[p].fwdval;
      else
        value := s.ld[p].data;
      end;
      if value != s.ld[p].expect then
        error "load answered with the wrong data";
      end;
      clear_load(n.ld[p]);
    case L_MISS:
      -- A load that missed while the fill installed looks up again.
      if s.fill.stage = F_IDLE & n.ld[p].stage = L_MISS then
        n.ld[p].stage := L_C1;
      end;
    case L_ENTRY:
      -- waits for the other fill entry
      if n.other_fill = O_IDLE then
        n.other_fill := O_AR;
        n.ld[p].stage := L_OTHER;
      end;
    else
    endswitch;
  endfor;

  -- store accepted; it is older than a load accepted in the same cycle
  if store & n.sb_count < ENTRIES then
    e := (n.sb_head + n.sb_count) % ENTRIES;
    n.sb[e].valid := true;
    n.sb[e].value := 1 - s.program;
    for p : Pipe do
      n.sb[e].older[p] := n.ld[p].stage = L_C1 | n.ld[p].stage = L_C2 | n.ld[p].stage = L_MISS
                          | n.ld[p].stage = L_ENTRY | n.ld[p].stage = L_OTHER;
    endfor;
    n.sb_count := n.sb_count + 1;
    n.program := 1 - s.program;
  end;

  -- loads accepted
  for p : Pipe do
    if (p = 0 & load0 | p = 1 & load1 = 1) & s.ld[p].stage = L_IDLE then
      n.ld[p].stage := L_C1;
      n.ld[p].target := T_LINE;
      n.ld[p].expect := n.program;
      for x : Entry do
        n.ld[p].older[x] := n.sb[x].valid;
      endfor;
    end;
    if p = 1 & load1 = 2 & s.ld[p].stage = L_IDLE then
      n.ld[p].stage := L_C1;
      n.ld[p].target := T_OFFSET;
    end;
  endfor;

  s := n;
end;
end;

-- ownership

invariant "one writer"
  (writable(s.ptag) -> s.other = O_INV)
  & (past_first_beat(s.fill.stage) & (s.fill.unique | !s.fill.shared) -> s.other = O_INV);

-- data

invariant "the cache holds the latest committed store"
  s.ptag != INV -> s.data = s.committed;

-- order

invariant "memory holds the latest committed store when nothing is dirty"
  !dirty() -> s.mem = s.committed;

-- progress

invariant "the head store gets a lookup slot within the forcing delay"
  s.head_wait <= STORE_FORCE;

liveness "loads are answered"
  forall p : Pipe do s.ld[p].stage = L_IDLE endforall;

liveness "the store buffer drains"
  s.sb_count = 0;

liveness "snoops complete"
  s.snoop.stage = SN_IDLE;

liveness "fills complete"
  s.fill.stage = F_IDLE & s.other_fill = O_IDLE;
