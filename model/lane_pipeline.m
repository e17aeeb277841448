const
  TILES: 4;
  BANKS: 2;
  NOBODY: 3;
  UPDATE: 2;

type
  Tile: 0..TILES-1;
  Bank: 0..BANKS-1;
  Lane: 0..1;
  Owner: 0..3;
  Slot: 0..1;
  Version: 0..1;
  Stage: enum { IDLE, LOCK, READ, EVALUATE, WRITE, RELEASE };
  Operation: enum { NO_ACCESS, READ_ACCESS, WRITE_ACCESS };

  Access: record
    operation: Operation;
    agent: Owner;
    tile: Tile;
    slot: Slot;
  end;

  Agent: record
    stage: Stage;
    first: Tile;
    count: 1..2;
    read_pending: array [Slot] of boolean;
    write_pending: array [Slot] of boolean;
    data: array [Slot] of Version;
  end;

var
  owner: array [Tile] of Owner;
  version: array [Tile] of Version;
  sram: array [Bank] of Access;
  agent: array [Owner] of Agent;
  planner_bank: 0..BANKS;
  older_writer: Lane;
  read_turn: Lane;
  next_sequence: Version;
  last_sequence: Version;
  command_sequence: Version;

function bank_of(t: Tile): Bank;
begin
  return t % BANKS;
end;

procedure grant(b: Bank; a: Owner; i: Slot; operation: Operation);
begin
  sram[b].operation := operation;
  sram[b].agent := a;
  sram[b].tile := agent[a].first + i;
  sram[b].slot := i;
end;

procedure make_idle(a: Owner);
begin
  undefine agent[a];
  agent[a].stage := IDLE;
end;

-- one clock cycle; the rulesets give the inputs of the cycle

ruleset planner_request: 0..1;
        pop_0: 0..TILES-1; pop_1: 0..TILES-1;
        command: 1..2;
        writes_0: 2..3; writes_1: 2..3 do
  rule "clock"
    (agent[0].stage = IDLE | pop_0 = 0)
    & (agent[1].stage = IDLE | pop_1 = 0)
    & (agent[UPDATE].stage = IDLE | command = 2)
    & (agent[0].stage = EVALUATE | writes_0 = 3)
    & (agent[1].stage = EVALUATE | writes_1 = 3)
  ==>
  var
    next_owner: array [Tile] of Owner;
    granted: boolean;
    free: boolean;
    pick: Owner;
    old_stage: array [Owner] of Stage;
  begin
    -- sram accesses granted in the last cycle take effect now
    for b: Bank do
      alias s: sram[b] do
        if s.operation != NO_ACCESS & s.agent != NOBODY then
          assert owner[s.tile] = s.agent "sram access to a tile not locked";
          if s.operation = READ_ACCESS then
            agent[s.agent].data[s.slot] := version[s.tile];
          else
            assert agent[s.agent].data[s.slot] = version[s.tile] "lost update";
            version[s.tile] := 1 - version[s.tile];
            if s.agent = UPDATE then
              assert command_sequence = (last_sequence + 1) % 2 "update commands out of stream order";
              last_sequence := command_sequence;
            end;
          end;
        end;
        undefine s;
        s.operation := NO_ACCESS;
      end;
    end;

    for a: Owner do
      old_stage[a] := agent[a].stage;
    end;
    next_owner := owner;

    -- lock table: update unit first, then the lanes
    for k: 0..2 do
      if k = 0 then
        pick := UPDATE;
      else
        pick := k - 1;
      end;
      if old_stage[pick] = LOCK then
        free := true;
        for i: Slot do
          if i < agent[pick].count & next_owner[agent[pick].first + i] != NOBODY then
            free := false;
          end;
        end;
        if free then
          for i: Slot do
            if i < agent[pick].count then
              next_owner[agent[pick].first + i] := pick;
              agent[pick].read_pending[i] := true;
            end;
          end;
          agent[pick].stage := READ;
        end;
      end;
    end;

    -- bank grants: planner, update unit, lane writes oldest first, lane reads in turn
    for b: Bank do
      granted := planner_bank = b;
      if granted then
        sram[b].operation := READ_ACCESS;
        sram[b].agent := NOBODY;
      end;
      for k: 0..5 do
        if k <= 1 then
          pick := UPDATE;
        elsif k = 2 | k = 4 then
          pick := (k = 2) ? older_writer : read_turn;
        else
          pick := (k = 3) ? 1 - older_writer : 1 - read_turn;
        end;
        for i: Slot do
          if !granted then
            if (k = 0 | k = 2 | k = 3) & old_stage[pick] = WRITE then
              if agent[pick].write_pending[i] & bank_of(agent[pick].first + i) = b then
                grant(b, pick, i, WRITE_ACCESS);
                agent[pick].write_pending[i] := false;
                granted := true;
              end;
            elsif (k = 1 | k = 4 | k = 5) & old_stage[pick] = READ then
              if agent[pick].read_pending[i] & bank_of(agent[pick].first + i) = b then
                grant(b, pick, i, READ_ACCESS);
                agent[pick].read_pending[i] := false;
                granted := true;
              end;
            end;
          end;
        end;
      end;
    end;
    read_turn := 1 - read_turn;

    -- stages
    for a: Owner do
      alias g: agent[a] do
        switch old_stage[a]
        case READ:
          if !g.read_pending[0] & !g.read_pending[1] then
            g.stage := EVALUATE;
          end;
        case EVALUATE:
          if a = UPDATE then
            g.write_pending[0] := true;
            g.write_pending[1] := false;
            command_sequence := next_sequence;
            next_sequence := (next_sequence + 1) % 2;
          elsif a = 0 then
            g.write_pending[0] := (writes_0 % 2) = 1;
            g.write_pending[1] := writes_0 >= 2;
          else
            g.write_pending[0] := (writes_1 % 2) = 1;
            g.write_pending[1] := writes_1 >= 2;
          end;
          if g.write_pending[0] | g.write_pending[1] then
            g.stage := WRITE;
            if a != UPDATE & old_stage[1 - a] != WRITE then
              older_writer := a;
            end;
          else
            g.stage := RELEASE;
          end;
        case WRITE:
          if !g.write_pending[0] & !g.write_pending[1] then
            g.stage := RELEASE;
          end;
        case RELEASE:
          for i: Slot do
            if i < g.count then
              assert next_owner[g.first + i] = a "release of a tile not held";
              next_owner[g.first + i] := NOBODY;
            end;
          end;
          make_idle(a);
        else
        end;
      end;
    end;
    owner := next_owner;

    -- new work for the next cycle, pop n locks tiles n - 1 and n
    for l: Lane do
      if old_stage[l] = IDLE then
        if (l = 0 & pop_0 >= 1) | (l = 1 & pop_1 >= 1) then
          agent[l].stage := LOCK;
          agent[l].count := 2;
          if l = 0 then agent[l].first := pop_0 - 1; else agent[l].first := pop_1 - 1; end;
          agent[l].read_pending[0] := false;
          agent[l].read_pending[1] := false;
          agent[l].write_pending[0] := false;
          agent[l].write_pending[1] := false;
        end;
      end;
    end;
    if old_stage[UPDATE] = IDLE & command = 1 then
      agent[UPDATE].stage := LOCK;
      agent[UPDATE].count := 1;
      agent[UPDATE].first := command;
      agent[UPDATE].read_pending[0] := false;
      agent[UPDATE].read_pending[1] := false;
      agent[UPDATE].write_pending[0] := false;
      agent[UPDATE].write_pending[1] := false;
    end;
    -- the planner reads bank 0 or nothing, since its bank choice adds no case
    if planner_request = 0 then
      planner_bank := 0;
    else
      planner_bank := BANKS;
    end;
  end;
end;

startstate
begin
  for t: Tile do
    owner[t] := NOBODY;
    version[t] := 0;
  end;
  for b: Bank do
    undefine sram[b];
    sram[b].operation := NO_ACCESS;
  end;
  for a: Owner do
    make_idle(a);
  end;
  planner_bank := BANKS;
  older_writer := 0;
  read_turn := 0;
  next_sequence := 0;
  last_sequence := 1;
  undefine command_sequence;
end;

invariant "a window is locked only by an agent between lock grant and release"
  forall t: Tile do
    owner[t] = NOBODY
    | (agent[owner[t]].stage != IDLE & agent[owner[t]].stage != LOCK)
  end;

liveness "every pop and command can complete"
  forall a: Owner do agent[a].stage = IDLE end;
