-- Balmhorn-L1D message model

const
  -- 0 is the design; each other value breaks one rule (see README)
  FAULT : 0;
  NFILL : 2;

type
  Colour     : 0..1;
  FillId     : 0..NFILL-1;
  Data       : 0..1;
  Mesi       : enum { INV, SHD, EXC, MOD };
  FillState  : enum { F_IDLE, F_XLATE, F_ORDER, F_SEARCH, F_AR, F_BURST, F_FULL, F_INSTALL };
  WbState    : enum { W_IDLE, W_HELD, W_AWVALID, W_SENT };
  SnoopState : enum { S_IDLE, S_LOOKUP, S_WAIT, S_RESP };
  SnoopKind  : enum { READ_SHARED, READ_UNIQUE, MAKE_INVALID };
  Beat       : enum { R_NONE, R_FIRST, R_OWED, R_LAST };
  IcState    : enum { IC_IDLE, IC_SNOOP, IC_DATA, IC_FINISH };
  Request    : enum { REQ_NONE, REQ_SHARED, REQ_UNIQUE, REQ_MAKE };

  -- a second line, with one older load parked on its fill and one agent request
  LineId     : enum { LINE_MAIN, LINE_OTHER };
  OtherFill  : enum { X_IDLE, X_ALLOCATED, X_AR, X_DATA, X_DONE };
  OtherReq   : enum { XR_NONE, XR_SNOOP, XR_DONE };

  Line : record
    state : Mesi;
    data  : Data;
  end;

  Fill : record
    state  : FillState;
    colour : Colour;
    unique : boolean;
    loads  : boolean;
    store  : boolean;
    shared : boolean;
    data   : Data;
    older  : array [FillId] of boolean;
  end;

var
  -- this block
  tag   : array [Colour] of Line;
  fill  : array [FillId] of Fill;
  wb    : record state : WbState; data : Data; end;
  snoop : record
            state : SnoopState;
            kind  : SnoopKind;
            line  : LineId;
          end;
  head  : record
            valid  : boolean;
            colour : Colour;
            data   : Data;
            infill : boolean;
          end;

  -- channels between this block and the interconnect
  ar : array [FillId] of boolean;
  r  : array [FillId] of record beat : Beat; data : Data; shared : boolean; end;
  ac : record valid : boolean; kind : SnoopKind; line : LineId; end;
  cr : record valid : boolean; dt : boolean; pd : boolean; is : boolean; line : LineId; end;
  cd : record valid : boolean; data : Data; end;
  w  : record valid : boolean; data : Data; end;
  b  : boolean;

  -- interconnect, memory and the other agent
  ic : record
         state : IcState;
         kind  : SnoopKind;
         dt    : boolean;
         pd    : boolean;
         is    : boolean;
         data  : Data;
       end;
  mem    : Data;
  other  : record state : Mesi; data : Data; req : Request; end;
  latest : Data;

  -- ring setting for the whole run (allocation enabled and a way free)
  allocate_on_miss : boolean;

  -- second line: its fill, the parked load, the agent's request and whether our read is behind it
  xfill   : OtherFill;
  xload   : boolean;
  xreq    : OtherReq;
  xbehind : boolean;

  -- runs with the second line use colour 0 alone, to stay within the time limit
  second_line : boolean;

-- helpers

function valid(m : Mesi) : boolean;
begin
  return m != INV;
end;

function writable(m : Mesi) : boolean;
begin
  return m = EXC | m = MOD;
end;

-- Every tag write to the line's two sets waits while a snoop holds them.
function held() : boolean;
begin
  if snoop.state = S_LOOKUP then
    return true;
  end;
  if FAULT = 3 & snoop.state = S_WAIT then
    return true;
  end;
  return false;
end;


-- A fill holds the line from its first R beat until it installs.
function holds(f : FillId) : boolean;
begin
  return fill[f].state = F_BURST | fill[f].state = F_FULL | fill[f].state = F_INSTALL;
end;

function copies() : 0..4;
var n : 0..4;
begin
  n := 0;
  for c : Colour do
    if valid(tag[c].state) then
      n := n + 1;
    end;
  endfor;
  for f : FillId do
    if holds(f) then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function others() : 0..1;
begin
  if valid(other.state) then
    return 1;
  end;
  return 0;
end;

-- Holders of unique permission, a fill granted E or unique included.
function owners() : 0..5;
var n : 0..5;
begin
  n := 0;
  for c : Colour do
    if writable(tag[c].state) then
      n := n + 1;
    end;
  endfor;
  for f : FillId do
    if holds(f) then
      if fill[f].unique | !fill[f].shared then
        n := n + 1;
      end;
    end;
  endfor;
  if writable(other.state) then
    n := n + 1;
  end;
  return n;
end;

function filling() : boolean;
begin
  return exists f : FillId do holds(f) endexists;
end;

function fill_for(c : Colour) : boolean;
begin
  return exists f : FillId do
    fill[f].state != F_IDLE & fill[f].colour = c
  endexists;
end;

function first_beat_in_flight() : boolean;
begin
  return exists f : FillId do r[f].beat = R_FIRST endexists;
end;

function dirty() : boolean;
begin
  if exists c : Colour do tag[c].state = MOD endexists then
    return true;
  end;
  if other.state = MOD | wb.state != W_IDLE | w.valid then
    return true;
  end;
  if exists f : FillId do fill[f].state = F_INSTALL & fill[f].unique endexists then
    return true;
  end;
  if cr.valid & cr.pd then
    return true;
  end;
  if ic.state != IC_IDLE & ic.state != IC_SNOOP & ic.pd then
    return true;
  end;

  -- A MakeUnique in progress replaces the whole line.
  if ic.state != IC_IDLE & ic.kind = MAKE_INVALID then
    return true;
  end;
  return false;
end;

procedure clear_fill(f : FillId);
begin
  fill[f].state := F_IDLE;
  undefine fill[f].colour;
  undefine fill[f].unique;
  undefine fill[f].loads;
  undefine fill[f].store;
  undefine fill[f].shared;
  undefine fill[f].data;
  for g : FillId do
    fill[f].older[g] := false;
    fill[g].older[f] := false;
  endfor;
end;

procedure allocate(f : FillId; c : Colour; is_store : boolean);
begin
  fill[f].state := F_XLATE;
  fill[f].colour := c;
  fill[f].unique := is_store;
  fill[f].loads := !is_store;
  fill[f].store := is_store;
  fill[f].shared := false;
  undefine fill[f].data;
  for g : FillId do
    fill[f].older[g] := (g != f & fill[g].state != F_IDLE);
  endfor;
end;

ruleset setting : boolean; second : boolean do
startstate
begin
  allocate_on_miss := setting | second;
  second_line := second;
  for c : Colour do
    tag[c].state := INV;
    undefine tag[c].data;
  endfor;
  for f : FillId do
    clear_fill(f);
    ar[f] := false;
    r[f].beat := R_NONE;
    undefine r[f].data;
    undefine r[f].shared;
  endfor;
  wb.state := W_IDLE;
  undefine wb.data;
  snoop.state := S_IDLE;
  undefine snoop.kind;
  undefine snoop.line;
  head.valid := false;
  undefine head.colour;
  undefine head.data;
  undefine head.infill;
  ac.valid := false;
  undefine ac.kind;
  undefine ac.line;
  cr.valid := false;
  undefine cr.dt;
  undefine cr.pd;
  undefine cr.is;
  undefine cr.line;
  cd.valid := false;
  undefine cd.data;
  w.valid := false;
  undefine w.data;
  b := false;
  ic.state := IC_IDLE;
  undefine ic.kind;
  undefine ic.dt;
  undefine ic.pd;
  undefine ic.is;
  undefine ic.data;
  mem := 0;
  latest := 0;
  other.state := INV;
  undefine other.data;
  other.req := REQ_NONE;
  xfill := X_IDLE;
  xload := false;
  xreq := XR_NONE;
  xbehind := false;
end;
end;

-- core side of this block

ruleset c : Colour do

  rule "load miss allocates"
    head.valid = false & tag[c].state = INV & !fill_for(c) & (c = 0 | !second_line)
  ==>
  begin
    for f : FillId do
      if fill[f].state = F_IDLE then
        allocate(f, c, false);
        return;
      end;
    endfor;
  end;

  rule "load miss joins fill"
    head.valid = false & tag[c].state = INV & (c = 0 | !second_line)
  ==>
  begin
    for f : FillId do
      if fill[f].state != F_IDLE & fill[f].colour = c then
        switch fill[f].state
        case F_XLATE, F_ORDER, F_SEARCH, F_AR, F_BURST:
          fill[f].loads := true;
        else
          -- answered already; the load waits for the install and hits
        endswitch;
      end;
    endfor;
  end;

  ruleset d : Data do
    rule "store accepted"
      head.valid = false & (c = 0 | !second_line)
    ==>
    begin
      head.valid := true;
      head.colour := c;
      head.data := d;
      head.infill := false;
    end;
  end;

  rule "evict"
    valid(tag[c].state) & !held() & (tag[c].state != MOD | wb.state = W_IDLE)
  ==>
  begin
    if tag[c].state = MOD then
      if wb.state != W_IDLE then
        return;
      end;
      wb.state := W_HELD;
      wb.data := tag[c].data;
    end;
    tag[c].state := INV;
    undefine tag[c].data;
  end;

end;

rule "store head looks up"
  head.valid & !head.infill & !held() & !fill_for(head.colour)
==>
var c : Colour;
begin
  c := head.colour;
  if writable(tag[c].state) then
    tag[c].state := MOD;
    tag[c].data := head.data;
    latest := head.data;
    head.valid := false;
    undefine head.colour;
    undefine head.data;
    undefine head.infill;
    return;
  end;

  -- An upgrade drops its own shared copy so that later loads join the fill.
  if tag[c].state = SHD & FAULT != 6 then
    tag[c].state := INV;
    undefine tag[c].data;
  end;

  for f : FillId do
    if fill[f].state = F_IDLE then
      allocate(f, c, true);
      head.infill := true;
      return;
    end;
  endfor;
end;

-- fill entries

ruleset f : FillId do

  rule "mmu answers"
    fill[f].state = F_XLATE
  ==>
  begin
    fill[f].state := F_ORDER;
  end;

  rule "fill passes the line compare"
    fill[f].state = F_ORDER & wb.state = W_IDLE &
    !(exists g : FillId do
        g != f &
        (FAULT = 5
          -> fill[f].older[g] & fill[g].state != F_XLATE & fill[g].state != F_IDLE)
        &
        (FAULT != 5
          -> (fill[g].state = F_ORDER & fill[f].older[g]) |
             fill[g].state = F_SEARCH | fill[g].state = F_AR | fill[g].state = F_BURST |
             fill[g].state = F_FULL | fill[g].state = F_INSTALL)
      endexists)
  ==>
  begin
    fill[f].state := F_SEARCH;
  end;

  rule "fill searches the other colour"
    fill[f].state = F_SEARCH & !held()
  ==>
  var c : Colour;
  begin
    c := 1 - fill[f].colour;
    if FAULT != 6 then
      assert tag[fill[f].colour].state = INV "own copy valid at search";
    end;

    -- A victim may have reached the write-back buffer since the compare.
    if wb.state != W_IDLE & FAULT != 9 then
      fill[f].state := F_ORDER;
      return;
    end;

    if tag[c].state = MOD then
      if wb.state != W_IDLE then
        return;
      end;
      wb.state := W_HELD;
      wb.data := tag[c].data;
      tag[c].state := INV;
      undefine tag[c].data;
      fill[f].state := F_ORDER;
      return;
    end;
    if valid(tag[c].state) then
      tag[c].state := INV;
      undefine tag[c].data;
    end;
    fill[f].state := F_AR;
    ar[f] := true;
  end;

  rule "fill takes R beat"
    r[f].beat = R_FIRST | r[f].beat = R_LAST
  ==>
  begin
    if r[f].beat = R_FIRST then
      if fill[f].state != F_AR then
        error "first R beat for a fill that is not waiting";
      end;
      fill[f].state := F_BURST;
      fill[f].data := r[f].data;
      fill[f].shared := r[f].shared;
      r[f].beat := R_OWED;
    else
      if fill[f].state != F_BURST then
        error "last R beat for a fill that is not in its burst";
      end;
      fill[f].state := F_FULL;
      r[f].beat := R_NONE;
    end;
    undefine r[f].data;
    undefine r[f].shared;
  end;

  -- A load parked on another line's fill never reads this store, so it does not hold the merge.
  rule "fill answers loads and merges the store"
    fill[f].state = F_FULL & (FAULT != 12 | !fill[f].store | !xload)
  ==>
  begin
    fill[f].loads := false;
    if fill[f].store then
      if !head.valid | !head.infill then
        error "store merge without a head store";
      end;
      fill[f].data := head.data;
      latest := head.data;
      head.valid := false;
      undefine head.colour;
      undefine head.data;
      undefine head.infill;
    end;
    fill[f].state := F_INSTALL;
  end;

  rule "fill installs"
    fill[f].state = F_INSTALL & allocate_on_miss & !held()
  ==>
  var c : Colour;
  begin
    c := fill[f].colour;
    if FAULT != 6 then
      assert tag[c].state = INV "install over a valid copy";
    end;
    if fill[f].unique then
      tag[c].state := MOD;
    elsif fill[f].shared then
      tag[c].state := SHD;
    else
      tag[c].state := EXC;
    end;
    tag[c].data := fill[f].data;
    clear_fill(f);
  end;

  -- No way may be allocated (way lock or allocation disabled).
  rule "fill ends without install"
    fill[f].state = F_INSTALL & !allocate_on_miss & (!fill[f].unique | wb.state = W_IDLE)
  ==>
  begin
    if fill[f].unique then
      wb.state := W_HELD;
      wb.data := fill[f].data;
    end;
    clear_fill(f);
  end;

end;

-- snoop unit and race tracker

rule "snoop accepted"
  ac.valid & snoop.state = S_IDLE
==>
begin
  snoop.state := S_LOOKUP;
  snoop.kind := ac.kind;
  snoop.line := ac.line;
  ac.valid := false;
  undefine ac.kind;
  undefine ac.line;
end;

rule "waiting snoop restarts"
  snoop.state = S_WAIT & (snoop.line = LINE_MAIN -> !filling()) & (snoop.line = LINE_OTHER -> xfill != X_DATA)
==>
begin
  snoop.state := S_LOOKUP;
end;

rule "snoop looks up the second line"
  snoop.state = S_LOOKUP & snoop.line = LINE_OTHER & !cr.valid & !cd.valid
==>
begin
  if xfill = X_DATA then
    snoop.state := S_WAIT;
    return;
  end;
  cr.valid := true;
  cr.dt := false;
  cr.pd := false;
  cr.is := false;
  cr.line := LINE_OTHER;
  snoop.state := S_RESP;
end;

rule "snoop looks up"
  snoop.state = S_LOOKUP & snoop.line = LINE_MAIN & !cr.valid & !cd.valid
==>
var hit : boolean;
    found : Colour;
begin
  if filling() & FAULT != 1 then
    snoop.state := S_WAIT;
    return;
  end;

  cr.valid := true;
  cr.dt := false;
  cr.pd := false;
  cr.is := false;
  cr.line := LINE_MAIN;

  -- write-back entry before its AW handshake
  if wb.state = W_HELD | (FAULT = 8 & wb.state = W_SENT) then
    if snoop.kind != MAKE_INVALID then
      cr.dt := true;
      cr.pd := FAULT != 11;
      cd.valid := true;
      cd.data := wb.data;
    end;
    wb.state := W_IDLE;
    undefine wb.data;
    snoop.state := S_RESP;
    return;
  end;
  if wb.state = W_AWVALID then
    if snoop.kind != MAKE_INVALID then
      cr.dt := true;
      cd.valid := true;
      cd.data := wb.data;
    end;
    snoop.state := S_RESP;
    return;
  end;

  hit := false;
  for c : Colour do
    if valid(tag[c].state) then
      if hit then
        error "line valid in both colours";
      end;
      hit := true;
      found := c;
    end;
  endfor;

  if hit then
    if tag[found].state = MOD & snoop.kind != MAKE_INVALID then
      cr.dt := true;
      cr.pd := true;
      cd.valid := true;
      cd.data := tag[found].data;
    end;
    if snoop.kind = READ_SHARED then
      tag[found].state := SHD;
      cr.is := true;
    else
      tag[found].state := INV;
      undefine tag[found].data;
    end;
  end;
  snoop.state := S_RESP;
end;

rule "snoop ends"
  snoop.state = S_RESP & !cr.valid & !cd.valid
==>
begin
  snoop.state := S_IDLE;
  undefine snoop.kind;
  undefine snoop.line;
end;

-- write-back entry

rule "write-back raises AWVALID"
  wb.state = W_HELD
==>
begin
  wb.state := W_AWVALID;
end;

rule "B response"
  b
==>
begin
  if wb.state != W_SENT then
    error "B response without a write in flight";
  end;
  b := false;
  wb.state := W_IDLE;
  undefine wb.data;
end;

-- interconnect

rule "interconnect accepts AW"
  wb.state = W_AWVALID
==>
begin
  wb.state := W_SENT;
  w.valid := true;
  w.data := wb.data;
end;

rule "interconnect writes memory"
  w.valid
==>
begin
  mem := w.data;
  w.valid := false;
  undefine w.data;
  b := true;
end;

rule "interconnect serves a fill"
  ic.state = IC_IDLE & !first_beat_in_flight()
==>
begin
  for f : FillId do
    if ar[f] then
      ar[f] := false;
      if other.state = MOD then
        mem := other.data;
      end;
      if fill[f].unique then
        other.state := INV;
        undefine other.data;
      elsif valid(other.state) then
        other.state := SHD;
      end;
      r[f].beat := R_FIRST;
      r[f].data := mem;
      r[f].shared := valid(other.state);
      return;
    end;
  endfor;
end;

-- The rest of a burst never waits behind a snoop.
ruleset f : FillId do
  rule "interconnect sends the last R beat"
    r[f].beat = R_OWED & (FAULT != 2 | snoop.state = S_IDLE)
  ==>
  begin
    r[f].beat := R_LAST;
  end;
end;

-- No snoop goes out while a fill's first R beat is not yet accepted.
rule "interconnect snoops for the other agent"
  ic.state = IC_IDLE & other.req != REQ_NONE & !ac.valid & (FAULT = 4 | !first_beat_in_flight())
==>
begin
  ic.state := IC_SNOOP;
  switch other.req
  case REQ_SHARED:
    ic.kind := READ_SHARED;
  case REQ_UNIQUE:
    ic.kind := READ_UNIQUE;
  else
    ic.kind := MAKE_INVALID;
  endswitch;
  ac.valid := true;
  ac.kind := ic.kind;
  ac.line := LINE_MAIN;
end;

rule "interconnect takes CR"
  cr.valid
==>
begin
  if cr.line = LINE_OTHER then
    if xreq != XR_SNOOP then
      error "CR for the second line without a snoop in flight";
    end;
    xreq := XR_DONE;
    xbehind := false;
    cr.valid := false;
    undefine cr.dt;
    undefine cr.pd;
    undefine cr.is;
    undefine cr.line;
    return;
  end;
  if ic.state != IC_SNOOP then
    error "CR without a snoop in flight";
  end;
  ic.dt := cr.dt;
  ic.pd := cr.pd;
  ic.is := cr.is;
  if cr.dt then
    ic.state := IC_DATA;
  else
    ic.state := IC_FINISH;
  end;
  cr.valid := false;
  undefine cr.dt;
  undefine cr.pd;
  undefine cr.is;
  undefine cr.line;
end;

rule "interconnect takes CD"
  cd.valid & !cr.valid
==>
begin
  if ic.state != IC_DATA then
    error "CD without DataTransfer";
  end;
  ic.data := cd.data;
  ic.state := IC_FINISH;
  cd.valid := false;
  undefine cd.data;
end;

-- A write already accepted from this block lands before memory is read.
rule "interconnect answers the other agent"
  ic.state = IC_FINISH & ic.kind != MAKE_INVALID & (ic.dt | !w.valid | FAULT = 7)
==>
begin
  if ic.pd then
    mem := ic.data;
  end;
  if ic.dt then
    other.data := ic.data;
  else
    other.data := mem;
  end;
  if ic.kind = READ_SHARED & ic.is then
    other.state := SHD;
  else
    other.state := EXC;
  end;
  other.req := REQ_NONE;
  ic.state := IC_IDLE;
  undefine ic.kind;
  undefine ic.dt;
  undefine ic.pd;
  undefine ic.is;
  undefine ic.data;
end;

-- The other agent writes the whole line at once when MakeUnique completes.
ruleset d : Data do
  rule "interconnect completes MakeUnique"
    ic.state = IC_FINISH & ic.kind = MAKE_INVALID
  ==>
  begin
    if ic.dt then
      error "data transfer for MakeInvalid";
    end;
    other.state := MOD;
    other.data := d;
    latest := d;
    other.req := REQ_NONE;
    ic.state := IC_IDLE;
    undefine ic.kind;
    undefine ic.dt;
    undefine ic.pd;
    undefine ic.is;
    undefine ic.data;
  end;
end;

-- other agent

rule "other agent reads shared"
  other.req = REQ_NONE & other.state = INV
==>
begin
  other.req := REQ_SHARED;
end;

rule "other agent reads unique"
  other.req = REQ_NONE & (other.state = INV | other.state = SHD)
==>
begin
  other.req := REQ_UNIQUE;
end;

rule "other agent writes a whole line"
  other.req = REQ_NONE & (other.state = INV | other.state = SHD)
==>
begin
  other.req := REQ_MAKE;
end;

ruleset d : Data do
  rule "other agent stores"
    other.req = REQ_NONE & writable(other.state)
  ==>
  begin
    other.state := MOD;
    other.data := d;
    latest := d;
  end;
end;

-- The interconnect completes a write whose AWVALID is up ahead of this one.
rule "other agent evicts"
  other.req = REQ_NONE & valid(other.state) &
  (other.state != MOD | FAULT = 10 | (wb.state != W_AWVALID & wb.state != W_SENT & !w.valid))
==>
begin
  if other.state = MOD then
    mem := other.data;
  end;
  other.state := INV;
  undefine other.data;
end;

-- second line

rule "load of the second line misses"
  second_line & xfill = X_IDLE & !head.valid
==>
begin
  xfill := X_ALLOCATED;
  xload := true;
end;

rule "second line's fill sends AR"
  xfill = X_ALLOCATED
==>
begin
  xfill := X_AR;
end;

-- The agent's request is ordered when its AC is offered; a read not yet served then waits for its CR.
rule "interconnect orders the agent's request on the second line"
  second_line & xreq = XR_NONE & !ac.valid
==>
begin
  xreq := XR_SNOOP;
  xbehind := xfill = X_AR;
  ac.valid := true;
  ac.kind := READ_UNIQUE;
  ac.line := LINE_OTHER;
end;

rule "interconnect serves the second line's fill"
  xfill = X_AR & !xbehind
==>
begin
  xfill := X_DATA;
end;

rule "second line's fill answers its load and installs"
  xfill = X_DATA
==>
begin
  xfill := X_DONE;
  xload := false;
end;

-- ownership

invariant "one copy in this block"
  copies() <= 1;

invariant "one writer"
  owners() <= 1 & (owners() = 1 -> copies() + others() = 1);

-- data

invariant "every cached copy holds the latest write"
  (forall c : Colour do valid(tag[c].state) -> tag[c].data = latest endforall)
  & (valid(other.state) -> other.data = latest);

invariant "loads are answered with the latest write"
  forall f : FillId do
    fill[f].state = F_FULL & fill[f].loads -> fill[f].data = latest
  endforall;

-- order

invariant "memory holds the latest write when nothing is dirty"
  !dirty() -> mem = latest;

-- races reached

cover "snoop waits for an install"
  snoop.state = S_WAIT;

cover "snoop meets a held write-back"
  snoop.state = S_LOOKUP & wb.state = W_HELD;

cover "snoop meets AWVALID up"
  snoop.state = S_LOOKUP & wb.state = W_AWVALID;

cover "snoop meets an accepted write"
  snoop.state = S_LOOKUP & wb.state = W_SENT;

cover "fill waits for the other colour"
  exists f : FillId do exists g : FillId do
    fill[f].state = F_ORDER & fill[g].state = F_BURST & fill[f].colour != fill[g].colour
  endexists endexists;

cover "unique fill ends in the write-back buffer"
  wb.state = W_HELD & head.valid = false & !valid(tag[0].state) & !valid(tag[1].state);

-- progress

liveness "snoops complete"
  snoop.state = S_IDLE & ic.state = IC_IDLE;

liveness "fills complete"
  forall f : FillId do fill[f].state = F_IDLE endforall;

liveness "write-backs complete"
  wb.state = W_IDLE;

liveness "stores retire"
  !head.valid;

liveness "the second line's load is answered"
  !xload;
