const
  TILES: 3;
  NOBODY: 4;

type
  Agent: 0..3;
  Owner: 0..4;
  Tile: 0..TILES-1;
  Slot: 0..1;
  Version: 0..1;
  Sequence: 0..1;

  Kind: enum { M_NONE, M_LOCK, M_RELEASE, M_GRANT, M_REFUSE,
               M_READ, M_WRITE, M_READ_DATA, M_WRITE_DONE };

  Message: record
    kind: Kind;
    first: Tile;
    count: 1..2;
    version: array [Slot] of Version;
    reference: array [Slot] of boolean;
    sequence: Sequence;
  end;

  Step: enum { IDLE, LOCK, RETRY, READ, WRITE };
  Command: enum { INSERT_C, CLEAR_C, OTHER };

var
  to_lock: array [Agent] of Message;
  from_lock: array [Agent] of Message;
  to_bank: array [Agent] of Message;
  from_bank: array [Agent] of Message;

  owner: array [Tile] of Owner;
  version: array [Tile] of Version;
  reference: array [Tile] of boolean;
  last_sequence: Sequence;

  step: array [Agent] of Step;
  window: array [Agent] of Tile;
  width: array [Agent] of 1..2;

  command: Command;
  next_sequence: Sequence;
  c_live: boolean;
  table_valid: boolean;
  table_covered: boolean;
  sweep_tile: Tile;

-- agents 0 and 1 are lanes
function is_lane(a: Agent): boolean;
begin
  return a <= 1;
end;

procedure clear_message(var m: Message);
begin
  undefine m;
  m.kind := M_NONE;
end;

procedure send_lock(a: Agent; first: Tile; count: 1..2);
begin
  assert to_lock[a].kind = M_NONE "lock request slot busy";
  to_lock[a].kind := M_LOCK;
  to_lock[a].first := first;
  to_lock[a].count := count;
  window[a] := first;
  width[a] := count;
end;

procedure send_release(a: Agent);
begin
  assert to_lock[a].kind = M_NONE "release slot busy";
  to_lock[a].kind := M_RELEASE;
  to_lock[a].first := window[a];
  to_lock[a].count := width[a];
end;

procedure send_read(a: Agent; first: Tile; count: 1..2);
begin
  assert to_bank[a].kind = M_NONE "bank request slot busy";
  to_bank[a].kind := M_READ;
  to_bank[a].first := first;
  to_bank[a].count := count;
end;

procedure reply_lock(a: Agent; k: Kind);
begin
  assert from_lock[a].kind = M_NONE "lock reply slot busy";
  from_lock[a].kind := k;
end;

-- lock table

ruleset a: Agent do
  rule "lock table takes a request"
    to_lock[a].kind != M_NONE
  ==>
  var free: boolean;
  begin
    alias m: to_lock[a] do
      switch m.kind
      case M_LOCK:
        free := true;
        for i: Slot do
          if i < m.count & owner[m.first + i] != NOBODY then
            free := false;
          end;
        end;
        if free then
          for i: Slot do
            if i < m.count then
              owner[m.first + i] := a;
            end;
          end;
          reply_lock(a, M_GRANT);
        else
          reply_lock(a, M_REFUSE);
        end;
      case M_RELEASE:
        for i: Slot do
          if i < m.count then
            assert owner[m.first + i] = a "release of a tile not held";
            owner[m.first + i] := NOBODY;
          end;
        end;
      else
        error "lock table got an unexpected message";
      end;
      clear_message(m);
    end;
  end;
end;

-- banks and crossbar

ruleset a: Agent do
  rule "bank takes a request"
    to_bank[a].kind != M_NONE
  ==>
  begin
    alias m: to_bank[a] do
      assert from_bank[a].kind = M_NONE "bank reply slot busy";
      switch m.kind
      case M_READ:
        undefine from_bank[a];
        from_bank[a].kind := M_READ_DATA;
        from_bank[a].first := m.first;
        from_bank[a].count := m.count;
        for i: Slot do
          if i < m.count then
            assert owner[m.first + i] = a "read of a tile not locked";
            from_bank[a].version[i] := version[m.first + i];
            from_bank[a].reference[i] := reference[m.first + i];
          end;
        end;
      case M_WRITE:
        for i: Slot do
          if i < m.count then
            assert owner[m.first + i] = a "write to a tile not locked";
            assert version[m.first + i] = m.version[i] "lost update";
            version[m.first + i] := 1 - version[m.first + i];
            reference[m.first + i] := m.reference[i];
          end;
        end;
        if a = 2 then
          assert m.sequence = (last_sequence + 1) % 2 "update commands out of stream order";
          last_sequence := m.sequence;
        end;
        undefine from_bank[a];
        from_bank[a].kind := M_WRITE_DONE;
      else
        error "bank got an unexpected message";
      end;
      clear_message(m);
    end;
  end;
end;

-- lanes

ruleset l: 0..1; first: 0..1 do
  rule "lane pops a cell"
    step[l] = IDLE & to_lock[l].kind = M_NONE
  ==>
  begin
    send_lock(l, first, 2);
    step[l] := LOCK;
  end;
end;

ruleset l: 0..1 do
  rule "lane gets a lock reply"
    from_lock[l].kind != M_NONE
  ==>
  begin
    if step[l] != LOCK then
      error "lane got a lock reply it did not expect";
    end;
    switch from_lock[l].kind
    case M_GRANT:
      send_read(l, window[l], 2);
      step[l] := READ;
    case M_REFUSE:
      step[l] := IDLE;
      undefine window[l];
      undefine width[l];
    else
      error "lane got an unexpected lock message";
    end;
    clear_message(from_lock[l]);
  end;

  rule "lane gets bank data"
    from_bank[l].kind != M_NONE
  ==>
  var spread: boolean;
  begin
    alias r: from_bank[l] do
      if step[l] = READ & r.kind = M_READ_DATA then
        -- a lane spreads C only while C is not in the clear table
        spread := !table_valid & (r.reference[0] | r.reference[1]);
        assert to_bank[l].kind = M_NONE "bank request slot busy";
        to_bank[l] := r;
        to_bank[l].kind := M_WRITE;
        for i: Slot do
          to_bank[l].reference[i] := r.reference[i] | spread;
        end;
        step[l] := WRITE;
      elsif step[l] = WRITE & r.kind = M_WRITE_DONE then
        send_release(l);
        step[l] := IDLE;
        undefine window[l];
        undefine width[l];
      else
        error "lane got a bank message it did not expect";
      end;
      clear_message(r);
    end;
  end;
end;

-- update unit, one command at a time in stream order

ruleset c: Command; t: Tile do
  rule "update unit takes a command"
    step[2] = IDLE & to_lock[2].kind = M_NONE
    & (c = OTHER -> t = 1) & (c != OTHER -> t = 0)
    & !(c = INSERT_C & table_valid)
    & !(c = CLEAR_C & c_live & table_valid)
  ==>
  begin
    command := c;
    send_lock(2, t, 1);
    step[2] := LOCK;
  end;
end;

rule "update unit resends its lock request"
  step[2] = RETRY & to_lock[2].kind = M_NONE
==>
begin
  send_lock(2, window[2], 1);
  step[2] := LOCK;
end;

rule "update unit gets a lock reply"
  from_lock[2].kind != M_NONE
==>
begin
  if step[2] != LOCK then
    error "update unit got a lock reply it did not expect";
  end;
  switch from_lock[2].kind
  case M_GRANT:
    send_read(2, window[2], 1);
    step[2] := READ;
  case M_REFUSE:
    step[2] := RETRY;
  else
    error "update unit got an unexpected lock message";
  end;
  clear_message(from_lock[2]);
end;

rule "update unit gets bank data"
  from_bank[2].kind != M_NONE
==>
begin
  alias r: from_bank[2] do
    if step[2] = READ & r.kind = M_READ_DATA then
      assert to_bank[2].kind = M_NONE "bank request slot busy";
      to_bank[2] := r;
      to_bank[2].kind := M_WRITE;
      to_bank[2].sequence := next_sequence;
      next_sequence := (next_sequence + 1) % 2;
      switch command
      case INSERT_C:
        if !c_live then
          c_live := true;
          to_bank[2].reference[0] := true;
        end;
      case CLEAR_C:
        if c_live then
          c_live := false;
          table_valid := true;
          table_covered := false;
        end;
      else
      end;
      step[2] := WRITE;
    elsif step[2] = WRITE & r.kind = M_WRITE_DONE then
      send_release(2);
      step[2] := IDLE;
      undefine window[2];
      undefine width[2];
      undefine command;
    else
      error "update unit got a bank message it did not expect";
    end;
    clear_message(r);
  end;
end;

-- clear table sweep

rule "sweep visits a tile"
  step[3] = IDLE & table_valid & to_lock[3].kind = M_NONE
==>
begin
  if sweep_tile = 0 then
    table_covered := true;
  end;
  send_lock(3, sweep_tile, 1);
  step[3] := LOCK;
end;

rule "sweep resends its lock request"
  step[3] = RETRY & to_lock[3].kind = M_NONE
==>
begin
  send_lock(3, window[3], 1);
  step[3] := LOCK;
end;

rule "sweep gets a lock reply"
  from_lock[3].kind != M_NONE
==>
begin
  if step[3] != LOCK then
    error "sweep got a lock reply it did not expect";
  end;
  switch from_lock[3].kind
  case M_GRANT:
    send_read(3, window[3], 1);
    step[3] := READ;
  case M_REFUSE:
    step[3] := RETRY;
  else
    error "sweep got an unexpected lock message";
  end;
  clear_message(from_lock[3]);
end;

rule "sweep gets bank data"
  from_bank[3].kind != M_NONE
==>
begin
  alias r: from_bank[3] do
    if step[3] = READ & r.kind = M_READ_DATA then
      assert to_bank[3].kind = M_NONE "bank request slot busy";
      to_bank[3] := r;
      to_bank[3].kind := M_WRITE;
      to_bank[3].reference[0] := false;
      step[3] := WRITE;
    elsif step[3] = WRITE & r.kind = M_WRITE_DONE then
      send_release(3);
      step[3] := IDLE;
      if sweep_tile = TILES - 1 & table_covered then
        table_valid := false;
        table_covered := false;
      end;
      sweep_tile := (sweep_tile + 1) % TILES;
      undefine window[3];
      undefine width[3];
    else
      error "sweep got a bank message it did not expect";
    end;
    clear_message(r);
  end;
end;

startstate
begin
  for a: Agent do
    clear_message(to_lock[a]);
    clear_message(from_lock[a]);
    clear_message(to_bank[a]);
    clear_message(from_bank[a]);
    step[a] := IDLE;
    undefine window[a];
    undefine width[a];
  end;
  for t: Tile do
    owner[t] := NOBODY;
    version[t] := 0;
    reference[t] := false;
  end;
  last_sequence := 1;
  next_sequence := 0;
  undefine command;
  c_live := false;
  table_valid := false;
  table_covered := false;
  sweep_tile := 0;
end;

-- properties

function holds_lock(t: Tile): boolean;
var a: Agent;
begin
  if owner[t] = NOBODY then
    return true;
  end;
  a := owner[t];
  return step[a] = READ | step[a] = WRITE
         | to_lock[a].kind = M_RELEASE | from_lock[a].kind = M_GRANT;
end;

invariant "a tile is owned only by an agent between grant and release"
  forall t: Tile do holds_lock(t) end;

invariant "no record names C once C is cleared and its table entry retired"
  (c_live | table_valid)
  | (forall t: Tile do !reference[t] end
     & forall a: 0..1 do
         !(to_bank[a].kind = M_WRITE & (to_bank[a].reference[0] | to_bank[a].reference[1]))
       end);

liveness "update unit finishes its command"
  step[2] = IDLE;

liveness "the clear table entry retires"
  !table_valid;

liveness "lane 0 completes a pop"
  step[0] = WRITE;

liveness "lane 1 completes a pop"
  step[1] = WRITE;
