#!/usr/bin/env python3
"""Cycle estimate of the propagation lanes on the obstacle-churn workload."""

import argparse
import random
import sys

import edt_model as edt

IN_FLIGHT = 4
RETRY_DEPTH = 2
POP_BUFFER = 4
QUEUE_POPS_PER_CYCLE = 4.0 / 3.0
READ_TO_EVALUATE = 4
BANKS = 8
SWEEP_IN_FLIGHT = 4

PLANNER, UPDATE, LANE_WRITE, LANE_READ, SWEEP = range(5)
KIND_NAMES = ("planner", "update", "lane write", "lane read", "sweep")


def tile_of(cell):
    x, y = edt.cell_xy(cell)
    return (y >> 1) * edt.TILES + (x >> 1)


def tile_bank_of(tile):
    return edt.tile_bank(tile % edt.TILES, tile // edt.TILES)


def window_tiles(cell):
    x, y = edt.cell_xy(cell)
    tiles = set()
    for dy in (-1, 1):
        for dx in (-1, 1):
            nx = min(max(x + dx, 0), edt.SIZE - 1)
            ny = min(max(y + dy, 0), edt.SIZE - 1)
            tiles.add(tile_of(edt.cell_index(nx, ny)))
    return frozenset(tiles)


class TimedModel(edt.EdtModel):
    """Functional model whose writes are recorded and whose pushes wait for the release."""

    def __init__(self, **options):
        super().__init__(**options)
        self.capture = None

    def write(self, cell, state, x, y):
        if self.capture is not None:
            self.capture[0].add(tile_of(cell))
        super().write(cell, state, x, y)

    def push(self, cell, key):
        if self.capture is not None:
            self.capture[1].append((cell, key))
        else:
            super().push(cell, key)

    def captured(self, action, *arguments):
        self.capture = (set(), [])
        action(*arguments)
        writes, pushes = self.capture
        self.capture = None
        return writes, pushes


class Access:
    """One locked read-modify-write: a lane pop, an update command or a sweep tile visit."""

    def __init__(self, kind, window, serial, cell=None, word=None, tile=None):
        self.kind = kind
        self.window = window
        self.serial = serial
        self.cell = cell
        self.word = word
        self.tile = tile
        self.state = "lock"
        self.refusals = 0
        self.reads = {}
        self.writes = {}
        self.pushes = []
        self.ready_at = None


class Simulation:
    def __init__(self, lanes, planner_rate, seed, obstacles, clear_share, sweep_interval,
                 table_rule="raise", queue_order="bucket"):
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.planner_rate = planner_rate
        self.clear_share = clear_share
        self.sweep_interval = sweep_interval
        self.model = TimedModel(order=queue_order, seed=seed, capacity=edt.QUEUE_CAPACITY,
                                command_weight=1.0, table_rule=table_rule)
        self.live = set()
        self.setup_scene(obstacles)

        self.cycle = 0
        self.serial = 0
        self.pop_buffer = []
        self.queue_credit = 0.0
        self.flight = [[] for _ in range(lanes)]
        self.update = None
        self.sweeps = []
        self.sweep_next = 0
        self.sweep_pointer = 0
        self.command = None
        self.planner_bank = None
        self.rotation = 0
        self.reset_counters()

    def setup_scene(self, obstacles):
        words = []
        while len(self.live) < obstacles:
            x, y = self.rng.randrange(edt.SIZE), self.rng.randrange(edt.SIZE)
            if edt.cell_index(x, y) not in self.live:
                self.live.add(edt.cell_index(x, y))
                words.append(edt.encode_command(edt.OP_INSERT, x, y))
        self.model.feed(words)
        self.model.run()

    def reset_counters(self):
        self.cycles = 0
        self.retired = [0] * self.lanes
        self.lock_requests = 0
        self.lock_refusals = 0
        self.refused_pops = 0
        self.grants = [[0] * 5 for _ in range(BANKS)]
        self.starved = [0] * self.lanes
        self.occupancy = 0
        self.commands = 0
        self.clears = 0
        self.held = {"queue": 0, "clear table": 0}
        self.overflow_start = self.model.overflow_events
        self.sweep_tiles = 0

    # workload

    def next_command(self):
        if self.live and self.rng.random() < self.clear_share:
            cell = self.rng.choice(sorted(self.live))
            self.live.discard(cell)
            return edt.encode_command(edt.OP_CLEAR, *edt.cell_xy(cell))
        x, y = self.rng.randrange(edt.SIZE), self.rng.randrange(edt.SIZE)
        self.live.add(edt.cell_index(x, y))
        return edt.encode_command(edt.OP_INSERT, x, y)

    def take_command(self):
        model = self.model
        if self.command is None:
            self.command = self.next_command()
        if model.stream_held():
            self.held["queue"] += 1
            return None
        if model.command_blocked(self.command):
            self.held["clear table"] += 1
            return None
        word = self.command
        self.command = None
        return word

    # one cycle

    def accesses(self):
        for lane in self.flight:
            yield from lane
        if self.update is not None:
            yield self.update
        yield from self.sweeps

    def step(self):
        model = self.model
        model.update_overflow_hold()
        held_tiles = set()
        for access in self.accesses():
            if access.state != "lock":
                held_tiles |= access.window

        # planner accept, bank request in the next cycle
        planner_now = self.planner_bank
        self.planner_bank = None
        if self.rng.random() < self.planner_rate:
            self.planner_bank = self.rng.randrange(BANKS)

        # update unit and sweep start their accesses
        if self.update is None:
            word = self.take_command()
            if word is not None:
                cell = edt.cell_index(word & 0x7F, (word >> 7) & 0x7F)
                self.serial += 1
                self.update = Access(UPDATE, frozenset([tile_of(cell)]), self.serial, word=word)
        if model.table and self.cycle >= self.sweep_next and len(self.sweeps) < SWEEP_IN_FLIGHT:
            self.serial += 1
            self.sweeps.append(Access(SWEEP, frozenset([self.sweep_pointer]), self.serial,
                                      tile=self.sweep_pointer))
            self.sweep_pointer = (self.sweep_pointer + 1) % (edt.TILES * edt.TILES)
            self.sweep_next = self.cycle + self.sweep_interval

        # lock table: update unit, lanes in rotation, sweep
        candidates = []
        if self.update is not None and self.update.state == "lock":
            candidates.append(self.update)
        for k in range(self.lanes):
            lane = (self.rotation + k) % self.lanes
            waiting = [p for p in self.flight[lane] if p.state == "lock"]
            if waiting:
                candidates.append(waiting[self.cycle % len(waiting)])
        candidates.extend(s for s in self.sweeps if s.state == "lock")
        for access in candidates:
            if access.kind == LANE_READ:
                self.lock_requests += 1
            if access.window & held_tiles:
                if access.kind == LANE_READ:
                    self.lock_refusals += 1
                    if access.refusals == 0:
                        self.refused_pops += 1
                access.refusals += 1
                continue
            held_tiles |= access.window
            access.state = "locked"
            access.reads = {tile_bank_of(t): t for t in access.window}

        # bank grants: planner, update, lane writes oldest first, lane reads in rotation, sweep
        requests = [[] for _ in range(BANKS)]
        if planner_now is not None:
            requests[planner_now].append((PLANNER, 0, None, None))
        for k in range(self.lanes):
            lane = (self.rotation + k) % self.lanes
            for pop in self.flight[lane]:
                self.add_requests(requests, pop, k)
        if self.update is not None:
            self.add_requests(requests, self.update, 0)
        for visit in self.sweeps:
            self.add_requests(requests, visit, visit.serial)
        for bank in range(BANKS):
            if not requests[bank]:
                continue
            kind, _, access, is_write = min(requests[bank], key=lambda r: (r[0], r[1]))
            self.grants[bank][kind] += 1
            if access is None:
                continue
            if is_write:
                del access.writes[bank]
            else:
                del access.reads[bank]
                if not access.reads:
                    access.state = "wait"
                    access.ready_at = self.cycle + READ_TO_EVALUATE

        # evaluate, build writes, write, release
        for lane in range(self.lanes):
            for pop in list(self.flight[lane]):
                if self.advance(pop):
                    self.flight[lane].remove(pop)
                    self.retired[lane] += 1
        if self.update is not None and self.advance(self.update):
            self.update = None
        for visit in list(self.sweeps):
            if self.advance(visit):
                self.sweeps.remove(visit)

        # overflow map sweep
        if model.overflow_ready():
            model.overflow_step()

        # queue to pop buffer, pop buffer to lanes
        self.queue_credit = min(self.queue_credit + QUEUE_POPS_PER_CYCLE, 4.0)
        while self.queue_credit >= 1.0 and len(self.pop_buffer) < POP_BUFFER and model.queue.count:
            self.pop_buffer.append(model.queue.pop())
            self.queue_credit -= 1.0
        for k in range(self.lanes):
            lane = (self.rotation + k) % self.lanes
            flight = self.flight[lane]
            waiting = sum(1 for p in flight if p.state == "lock")
            if len(flight) >= IN_FLIGHT or waiting >= RETRY_DEPTH:
                continue
            if not self.pop_buffer:
                self.starved[lane] += 1
                continue
            cell = self.pop_buffer.pop(0)
            self.serial += 1
            flight.append(Access(LANE_READ, window_tiles(cell), self.serial, cell=cell))

        for access in self.accesses():
            if access.state == "locked":
                access.state = "read"
        self.rotation = (self.rotation + 1) % self.lanes
        self.occupancy += model.queue.count
        self.cycle += 1
        self.cycles += 1

    @staticmethod
    def add_requests(requests, access, order):
        if access.state == "read":
            for bank in access.reads:
                requests[bank].append((access.kind, order, access, False))
        elif access.state == "write":
            kind = LANE_WRITE if access.kind == LANE_READ else access.kind
            order = access.serial if access.kind == LANE_READ else order
            for bank in access.writes:
                requests[bank].append((kind, order, access, True))

    def advance(self, access):
        """Move an access on after its bank grants. True when it releases its lock."""
        model = self.model
        if access.state == "wait" and self.cycle >= access.ready_at:
            if access.kind == LANE_READ:
                writes, pushes = model.captured(model.propagate, access.cell)
                model.stats["pops"] += 1
            elif access.kind == UPDATE:
                writes, pushes = model.captured(model.apply_command, access.word)
                self.commands += 1
                self.clears += (access.word >> 14) == edt.OP_CLEAR
            else:
                writes, pushes = model.captured(model.sweep_step, access.tile)
                self.sweep_tiles += 1
            access.writes = {tile_bank_of(t): t for t in writes}
            access.pushes = pushes
            access.state = "build"
            access.ready_at = self.cycle + 1
        elif access.state == "build" and self.cycle >= access.ready_at:
            access.state = "write"
        elif access.state == "write" and not access.writes:
            access.state = "release"
        elif access.state == "release":
            for cell, key in access.pushes:
                model.push(cell, key)
            return True
        return False

    def run(self, warmup, window):
        for _ in range(warmup):
            self.step()
        self.reset_counters()
        for _ in range(window):
            self.step()
        return self.summary()

    def summary(self):
        cycles = self.cycles
        per_lane = [r / cycles for r in self.retired]
        load = [sum(g) / cycles for g in self.grants]
        by_kind = [sum(self.grants[b][k] for b in range(BANKS)) / cycles / BANKS for k in range(5)]
        retired = sum(self.retired)
        return {
            "lanes": self.lanes,
            "planner_rate": self.planner_rate,
            "cycles": cycles,
            "pops_per_lane_min": min(per_lane),
            "pops_per_lane_mean": sum(per_lane) / len(per_lane),
            "lock_refusal_rate": self.lock_refusals / max(1, self.lock_requests),
            "pops_refused": self.refused_pops / max(1, retired),
            "bank_load_mean": sum(load) / BANKS,
            "bank_load_max": max(load),
            "bank_load_by_kind": by_kind,
            "starved": sum(self.starved) / cycles / self.lanes,
            "queue_mean": self.occupancy / cycles,
            "commands": self.commands,
            "clears": self.clears,
            "held": {k: v / cycles for k, v in self.held.items()},
            "overflow": self.model.overflow_events - self.overflow_start,
            "sweep_tiles": self.sweep_tiles,
        }


def print_result(r):
    kinds = ", ".join("%s %.3f" % (name, value) for name, value in zip(KIND_NAMES, r["bank_load_by_kind"]))
    held = ", ".join("%s %.3f" % item for item in r["held"].items())
    print("LANES %d, planner %.3f requests per cycle, %d cycles" % (r["lanes"], r["planner_rate"], r["cycles"]))
    print("  pops per lane per cycle: lowest lane %.3f, mean %.3f" % (r["pops_per_lane_min"], r["pops_per_lane_mean"]))
    print("  lock: %.3f of requests refused, %.3f of pops refused at least once" % (
        r["lock_refusal_rate"], r["pops_refused"]))
    print("  bank load: mean %.3f, busiest bank %.3f accesses per cycle (%s)" % (
        r["bank_load_mean"], r["bank_load_max"], kinds))
    print("  lanes without a pop %.3f of cycles, queue %.0f entries on average, %d pushes to the overflow map" % (
        r["starved"], r["queue_mean"], r["overflow"]))
    print("  commands %d (clears %d), stream held (%s) of cycles, sweep tiles %d" % (
        r["commands"], r["clears"], held, r["sweep_tiles"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5])
    parser.add_argument("--planner", type=float, nargs="+", default=[0.25])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--obstacles", type=int, default=64)
    parser.add_argument("--clear-share", type=float, default=0.5)
    parser.add_argument("--sweep-interval", type=int, default=4, help="cycles between sweep tile visits")
    parser.add_argument("--table-rule", choices=("overwrite", "raise"), default="raise")
    parser.add_argument("--queue-order", choices=edt.ORDERS, default="bucket")
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args(argv)

    for lanes in args.lanes:
        for rate in args.planner:
            sim = Simulation(lanes, rate, args.seed, args.obstacles, args.clear_share,
                             args.sweep_interval, args.table_rule, args.queue_order)
            print_result(sim.run(args.warmup, args.cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
