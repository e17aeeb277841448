#!/usr/bin/env python3
"""Reference model of Benitoite-EDT: cell store, update stream, queue, lanes and planner port."""

import argparse
import random
import sys

SIZE = 128
TILES = 64
CELLS = SIZE * SIZE
BUCKETS = 128

NONE = 0
VALID = 1
OBSTACLE = 2
RAISE = 3
STATE_NAMES = ("NONE", "VALID", "OBSTACLE", "RAISE")

OP_INSERT = 1
OP_CLEAR = 2

QUEUE_CAPACITY = 2048
HIGH_MARK = 1536
LOW_MARK = 1024
CLEAR_TABLE_SIZE = 8
OVERFLOW_GROUPS = 1024

NEIGHBOR_STEPS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


# cell, record and word formats

def cell_index(x, y):
    return (y << 7) | x


def cell_xy(cell):
    return cell & 0x7F, cell >> 7


def d2(cx, cy, ox, oy):
    return (cx - ox) * (cx - ox) + (cy - oy) * (cy - oy)


def bucket(distance2):
    if distance2 < 32:
        return distance2
    p = distance2.bit_length() - 1
    return 32 + 8 * (p - 5) + ((distance2 >> (p - 3)) & 7)


def encode_record(state, x, y):
    return (state << 14) | (y << 7) | x


def decode_record(word):
    return (word >> 14) & 3, word & 0x7F, (word >> 7) & 0x7F


def encode_command(op, x, y):
    return (op << 14) | (y << 7) | x


def decode_command(word):
    return (word >> 14) & 3, word & 0x7F, (word >> 7) & 0x7F


def tile_cells(tx, ty):
    return [cell_index(2 * tx + (i & 1), 2 * ty + (i >> 1)) for i in range(4)]


def tile_bank(tx, ty):
    return (((tx >> 1) ^ (ty >> 1)) & 1) << 2 | (ty & 1) << 1 | (tx & 1)


def tile_address(tx, ty):
    return (ty >> 1) << 4 | (tx >> 2)


def cell_group(cell):
    x, y = cell_xy(cell)
    return (y >> 2) << 5 | (x >> 2)


def neighbor_table():
    table = []
    for cell in range(CELLS):
        x, y = cell_xy(cell)
        table.append(tuple(cell_index(x + dx, y + dy) for dx, dy in NEIGHBOR_STEPS
                           if 0 <= x + dx < SIZE and 0 <= y + dy < SIZE))
    return table


NEIGHBORS = neighbor_table()


# cost curve

class Curve:
    def __init__(self, breaks=(2, 9, 100), bases=(253, 200, 160, 60), slopes=(0, 64, 16, 1)):
        self.breaks = (0,) + tuple(breaks)
        self.bases = tuple(bases)
        self.slopes = tuple(slopes)

    def cost(self, distance2):
        # the highest breakpoint reached wins, so out-of-order breakpoints stay defined
        k = 0
        for index in (3, 2, 1):
            if distance2 >= self.breaks[index]:
                k = index
                break
        return max(0, self.bases[k] - (((distance2 - self.breaks[k]) * self.slopes[k]) >> 4))

    def record_cost(self, cell, record):
        state, ox, oy = decode_record(record)
        if state == OBSTACLE:
            return 254
        if state == RAISE:
            return 255
        if state == NONE:
            return 0
        cx, cy = cell_xy(cell)
        return self.cost(d2(cx, cy, ox, oy))


# queue

class Queue:
    """Bucketed queue with a choice of pop order.

    bucket: lowest bucket, last in first out. shuffle: lowest bucket, any entry.
    window: any of the WINDOW entries nearest the head, like pops in flight in the lanes.
    random: any entry.
    """

    WINDOW = 16

    def __init__(self, order, rng, capacity=None):
        self.order = order
        self.rng = rng
        self.capacity = capacity
        self.count = 0
        self.buckets = [[] for _ in range(BUCKETS)]
        self.flat = []
        self.lowest = BUCKETS

    def full(self):
        return self.capacity is not None and self.count >= self.capacity

    def push(self, cell, key):
        self.count += 1
        if self.order == "random":
            self.flat.append(cell)
            return
        self.buckets[key].append(cell)
        if key < self.lowest:
            self.lowest = key

    def pop(self):
        if self.count == 0:
            return None
        self.count -= 1
        if self.order == "random":
            flat = self.flat
            i = self.rng.randrange(len(flat))
            flat[i], flat[-1] = flat[-1], flat[i]
            return flat.pop()
        while not self.buckets[self.lowest]:
            self.lowest += 1
        entries = self.buckets[self.lowest]
        if self.order == "window":
            choices = []
            key = self.lowest
            while len(choices) < self.WINDOW and key < BUCKETS:
                listed = self.buckets[key]
                take = min(self.WINDOW - len(choices), len(listed))
                choices.extend((key, len(listed) - 1 - j) for j in range(take))
                key += 1
            key, i = self.rng.choice(choices)
            entries = self.buckets[key]
            entries[i], entries[-1] = entries[-1], entries[i]
        elif self.order == "shuffle":
            i = self.rng.randrange(len(entries))
            entries[i], entries[-1] = entries[-1], entries[i]
        return entries.pop()


# block model

class EdtModel:
    def __init__(self, order="bucket", seed=1, capacity=None, high_mark=HIGH_MARK,
                 low_mark=LOW_MARK, table_size=CLEAR_TABLE_SIZE, command_weight=None,
                 sweep_weight=0.25, curve=None, table_rule="raise"):
        self.table_rule = table_rule
        self.rng = random.Random(seed)
        self.state = [NONE] * CELLS
        self.ox = [0] * CELLS
        self.oy = [0] * CELLS
        self.queue = Queue(order, self.rng, capacity)
        self.high_mark = high_mark if capacity is not None else None
        self.low_mark = low_mark
        self.table_size = table_size
        self.table = {}
        self.sweep_tile = 0
        self.overflow_map = set()
        self.overflow_hold = False
        self.overflow_events = 0
        self.command_weight = command_weight
        self.sweep_weight = sweep_weight
        self.curve = curve or Curve()
        self.pending = []
        self.pending_head = 0
        self.stats = {"pops": 0, "lower": 0, "raise": 0, "stale": 0, "pushes": 0,
                      "writes": 0, "commands": 0, "sweep_tiles": 0, "steps": 0}

    # pushes

    def push(self, cell, key):
        self.stats["pushes"] += 1
        if self.queue.full():
            self.overflow_map.add(cell_group(cell))
            self.overflow_events += 1
            self.overflow_hold = True
            return
        self.queue.push(cell, key)

    def write(self, cell, state, x, y):
        self.stats["writes"] += 1
        self.state[cell] = state
        self.ox[cell] = x
        self.oy[cell] = y

    # update stream

    def feed(self, words):
        self.pending.extend(words)

    def stream_held(self):
        if self.high_mark is not None and self.queue.count >= self.high_mark:
            return True
        if self.overflow_map or self.overflow_hold:
            return True
        return False

    def command_blocked(self, word):
        op, x, y = decode_command(word)
        cell = cell_index(x, y)
        if op == OP_INSERT and self.state[cell] != OBSTACLE and (x, y) in self.table:
            return True
        if op == OP_CLEAR and self.state[cell] == OBSTACLE and len(self.table) >= self.table_size:
            return True
        return False

    def apply_command(self, word):
        op, x, y = decode_command(word)
        cell = cell_index(x, y)
        self.stats["commands"] += 1
        if op == OP_INSERT:
            if self.state[cell] == OBSTACLE:
                return
            self.write(cell, OBSTACLE, x, y)
            self.push(cell, 0)
        elif op == OP_CLEAR:
            if self.state[cell] != OBSTACLE:
                return
            self.write(cell, RAISE, x, y)
            self.push(cell, 0)
            self.table[(x, y)] = TILES * TILES

    # clear table sweep

    def sweep_step(self, tile=None):
        self.stats["sweep_tiles"] += 1
        if tile is None:
            tile = self.sweep_tile
            self.sweep_tile = (self.sweep_tile + 1) % (TILES * TILES)
        tx = tile & (TILES - 1)
        ty = tile >> 6
        for cell in tile_cells(tx, ty):
            if self.state[cell] == VALID and (self.ox[cell], self.oy[cell]) in self.table:
                self.write(cell, RAISE, self.ox[cell], self.oy[cell])
                self.push(cell, 0)
        for entry in list(self.table):
            self.table[entry] -= 1
            if self.table[entry] == 0:
                del self.table[entry]

    # overflow map sweep

    def overflow_ready(self):
        if not self.overflow_map or self.queue.count > self.low_mark:
            return False
        capacity = self.queue.capacity
        return capacity is None or self.queue.count + 16 <= capacity

    def overflow_step(self):
        group = min(self.overflow_map)
        self.overflow_map.discard(group)
        gx = (group & 31) << 2
        gy = (group >> 5) << 2
        for y in range(gy, gy + 4):
            for x in range(gx, gx + 4):
                self.push(cell_index(x, y), 0)

    def update_overflow_hold(self):
        if self.overflow_hold and not self.overflow_map and self.queue.count <= self.low_mark:
            self.overflow_hold = False

    # propagation

    def pop_one(self):
        cell = self.queue.pop()
        if cell is None:
            return False
        self.stats["pops"] += 1
        self.propagate(cell)
        return True

    def propagate(self, cell):
        state = self.state
        rstate = state[cell]
        if rstate == NONE:
            self.stats["stale"] += 1
            return
        ox = self.ox[cell]
        oy = self.oy[cell]
        table = self.table
        if rstate == RAISE or (rstate == VALID and (ox, oy) in table):
            self.stats["raise"] += 1
            self.raise_cell(cell)
        else:
            self.stats["lower"] += 1
            self.lower_cell(cell, ox, oy)

    def raise_cell(self, cell):
        self.write(cell, NONE, 0, 0)
        table = self.table
        for n in NEIGHBORS[cell]:
            nstate = self.state[n]
            if nstate == VALID:
                nxy = (self.ox[n], self.oy[n])
                if nxy in table:
                    self.write(n, RAISE, nxy[0], nxy[1])
                    self.push(n, 0)
                    continue
            if nstate == VALID or nstate == OBSTACLE:
                nx, ny = cell_xy(n)
                self.push(n, bucket(d2(nx, ny, self.ox[n], self.oy[n])))

    def lower_cell(self, cell, ox, oy):
        state = self.state
        table = self.table
        for n in NEIGHBORS[cell]:
            nstate = state[n]
            if nstate == OBSTACLE or nstate == RAISE:
                continue
            nx, ny = cell_xy(n)
            dist = d2(nx, ny, ox, oy)
            if nstate == VALID:
                rx = self.ox[n]
                ry = self.oy[n]
                if (rx, ry) in table:
                    if self.table_rule == "raise":
                        self.write(n, RAISE, rx, ry)
                        self.push(n, 0)
                        continue
                elif (dist, oy, ox) >= (d2(nx, ny, rx, ry), ry, rx):
                    continue
            self.write(n, VALID, ox, oy)
            self.push(n, bucket(dist))

    # scheduling

    def settled(self):
        return self.queue.count == 0 and not self.table and not self.overflow_map

    def command_ready(self):
        if self.pending_head >= len(self.pending):
            return False
        word = self.pending[self.pending_head]
        if word is None:
            return self.settled()
        return not self.stream_held() and not self.command_blocked(word)

    def offer(self, word):
        """Apply one command at once, as the next beat of the stream."""
        if self.stream_held() or self.command_blocked(word):
            raise RuntimeError("command %04x held" % word)
        self.apply_command(word)

    def step(self):
        """One action: a command, a sweep tile, an overflow group or a pop. False when idle."""
        self.stats["steps"] += 1
        self.update_overflow_hold()
        actions = []
        if self.command_ready():
            if self.command_weight is None:
                if self.settled():
                    actions.append(("command", 1.0))
            else:
                actions.append(("command", self.command_weight))
        if self.table:
            actions.append(("sweep", self.sweep_weight))
        if self.overflow_ready():
            actions.append(("overflow", 1.0))
        if self.queue.count:
            actions.append(("pop", 1.0))
        if not actions:
            return False
        total = sum(weight for _, weight in actions)
        pick = self.rng.random() * total
        for action, weight in actions:
            pick -= weight
            if pick < 0:
                break
        if action == "command":
            word = self.pending[self.pending_head]
            self.pending_head += 1
            if word is not None:
                self.apply_command(word)
        elif action == "sweep":
            self.sweep_step()
        elif action == "overflow":
            self.overflow_step()
        else:
            self.pop_one()
        return True

    def run(self, step_limit=50_000_000):
        for _ in range(step_limit):
            if not self.step():
                if self.pending_head < len(self.pending):
                    raise RuntimeError("update stream stuck at command %d" % self.pending_head)
                return self
        raise RuntimeError("no settled map after %d steps" % step_limit)

    # map access

    def record(self, cell):
        return encode_record(self.state[cell], self.ox[cell], self.oy[cell])

    def tile_word(self, tx, ty):
        word = 0
        for i, cell in enumerate(tile_cells(tx, ty)):
            word |= self.record(cell) << (16 * i)
        return word

    def planner_response(self, tile_request):
        tx = tile_request & 63
        ty = (tile_request >> 6) & 63
        word = 0
        for i, cell in enumerate(tile_cells(tx, ty)):
            word |= self.curve.record_cost(cell, self.record(cell)) << (8 * i)
        return word

    def obstacles(self):
        return [cell for cell in range(CELLS) if self.state[cell] == OBSTACLE]


# checks of a settled map

def candidate_key(cell, ox, oy):
    cx, cy = cell_xy(cell)
    return (d2(cx, cy, ox, oy), oy, ox)


def check_properties(model, expected_obstacles):
    """Return a list of property failures of a settled map (empty when it holds)."""
    failures = []
    state, ox, oy = model.state, model.ox, model.oy
    expected = set(expected_obstacles)
    for cell in range(CELLS):
        s = state[cell]
        x, y = cell_xy(cell)
        if s == RAISE:
            failures.append("RAISE left at (%d,%d)" % (x, y))
        elif s == OBSTACLE and (cell not in expected or (ox[cell], oy[cell]) != (x, y)):
            failures.append("OBSTACLE at (%d,%d) not an obstacle" % (x, y))
        elif s != OBSTACLE and cell in expected:
            failures.append("obstacle (%d,%d) missing" % (x, y))
        elif s == VALID and cell_index(ox[cell], oy[cell]) not in expected:
            failures.append("VALID (%d,%d) names dead obstacle (%d,%d)" % (x, y, ox[cell], oy[cell]))
        elif s == NONE and expected:
            failures.append("NONE at (%d,%d) with obstacles present" % (x, y))
        if len(failures) > 20:
            return failures
    for cell in range(CELLS):
        if state[cell] not in (VALID, OBSTACLE):
            continue
        for n in NEIGHBORS[cell]:
            if state[n] != VALID:
                continue
            if candidate_key(n, ox[cell], oy[cell]) < candidate_key(n, ox[n], oy[n]):
                nx, ny = cell_xy(n)
                failures.append("(%d,%d) improves from its neighbor" % (nx, ny))
                if len(failures) > 20:
                    return failures
    return failures


def exact_map(obstacles):
    """Nearest obstacle of every cell by (d2, y, x), as (d2, ox, oy) lists; numpy if present."""
    if not obstacles:
        return None
    try:
        import numpy as np
    except ImportError:
        np = None
    points = sorted((cell_xy(c)[1], cell_xy(c)[0]) for c in obstacles)
    if np is None:
        result = []
        for cell in range(CELLS):
            cx, cy = cell_xy(cell)
            best = min((d2(cx, cy, x, y), y, x) for y, x in points)
            result.append((best[0], best[2], best[1]))
        return result
    oy_arr = np.array([p[0] for p in points], dtype=np.int64)
    ox_arr = np.array([p[1] for p in points], dtype=np.int64)
    ys, xs = np.divmod(np.arange(CELLS, dtype=np.int64), SIZE)
    dist = (xs[:, None] - ox_arr[None, :]) ** 2 + (ys[:, None] - oy_arr[None, :]) ** 2
    # points are sorted by (y, x), so argmin picks the first of equal d2, which is the tie rule
    best = np.argmin(dist, axis=1)
    best_d2 = dist[np.arange(CELLS), best]
    return list(zip(best_d2.tolist(), ox_arr[best].tolist(), oy_arr[best].tolist()))


def compare_exact(model, exact):
    """Largest d2 excess over the exact map and the counts of differing cells."""
    if exact is None:
        return {"max_excess": 0, "cells_d2": 0, "cells_obstacle": 0, "max_d2": 0, "worst": None}
    max_excess = 0
    worst = None
    cells_d2 = 0
    cells_obstacle = 0
    max_exact = 0
    for cell in range(CELLS):
        exact_d2, ex, ey = exact[cell]
        max_exact = max(max_exact, exact_d2)
        if model.state[cell] not in (VALID, OBSTACLE):
            continue
        cx, cy = cell_xy(cell)
        model_d2 = d2(cx, cy, model.ox[cell], model.oy[cell])
        if (model.ox[cell], model.oy[cell]) != (ex, ey):
            cells_obstacle += 1
        if model_d2 != exact_d2:
            cells_d2 += 1
            if model_d2 - exact_d2 > max_excess:
                max_excess = model_d2 - exact_d2
                worst = (cx, cy, model_d2, exact_d2)
    return {"max_excess": max_excess, "cells_d2": cells_d2, "cells_obstacle": cells_obstacle,
            "max_d2": max_exact, "worst": worst}


# scenes

def random_scene(seed, obstacles, churn, clear_share=0.5):
    """Random inserts, then churn of inserts and clears. Returns (commands, live obstacle cells)."""
    rng = random.Random(seed)
    live = set()
    commands = []
    while len(live) < obstacles:
        x, y = rng.randrange(SIZE), rng.randrange(SIZE)
        if cell_index(x, y) not in live:
            live.add(cell_index(x, y))
            commands.append(encode_command(OP_INSERT, x, y))
    for _ in range(churn):
        if live and rng.random() < clear_share:
            cell = rng.choice(sorted(live))
            live.discard(cell)
            commands.append(encode_command(OP_CLEAR, *cell_xy(cell)))
        else:
            x, y = rng.randrange(SIZE), rng.randrange(SIZE)
            live.add(cell_index(x, y))
            commands.append(encode_command(OP_INSERT, x, y))
    return commands, live


def snapshot(model):
    return (tuple(model.state), tuple(model.ox), tuple(model.oy))


def map_difference(first, second):
    return sum(1 for cell in range(CELLS)
               if (first[0][cell], first[1][cell], first[2][cell])
               != (second[0][cell], second[1][cell], second[2][cell]))


ORDERS = ("bucket", "shuffle", "window", "random")


def study_scene(job):
    scene_seed, obstacles, churn, runs, interleave, capacity, rule = job
    commands, live = random_scene(scene_seed, obstacles, churn)
    exact = exact_map(sorted(live))
    results = []
    reference = None
    plans = [("bucket", 0)] + [(order, k) for k in range(1, runs + 1) for order in ORDERS[1:]]
    for order, k in plans:
        model = EdtModel(order=order, seed=scene_seed * 1000 + k, capacity=capacity,
                         command_weight=interleave, table_rule=rule)
        model.feed(commands)
        model.run()
        failures = check_properties(model, live)
        error = compare_exact(model, exact)
        snap = snapshot(model)
        if reference is None:
            reference = snap
            differ = 0
        else:
            differ = map_difference(reference, snap)
        results.append({"scene": scene_seed, "order": order, "run": k, "failures": failures,
                        "differ": differ, "pops": model.stats["pops"],
                        "overflow": model.overflow_events, **error})
    return results


def run_study(args):
    jobs = []
    for obstacles in args.obstacles:
        for i in range(args.scenes):
            seed = args.seed + 100 * obstacles + i
            jobs.append((seed, obstacles, args.churn, args.runs, args.interleave, args.capacity,
                         args.table_rule))
    if args.jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(args.jobs) as pool:
            outcome = pool.map(study_scene, jobs)
    else:
        outcome = [study_scene(job) for job in jobs]

    print("scene   obst order    run  differ  excess  cells_d2  cells_obst  max_d2  pops     overflow  failures")
    summary = {}
    for results, job in zip(outcome, jobs):
        for r in results:
            print("%-7d %4d %-8s %3d  %6d  %6d  %8d  %10d  %6d  %-8d %8d  %d" % (
                r["scene"], job[1], r["order"], r["run"], r["differ"], r["max_excess"], r["cells_d2"],
                r["cells_obstacle"], r["max_d2"], r["pops"], r["overflow"], len(r["failures"])))
            for failure in r["failures"][:3]:
                print("        ", failure)
            entry = summary.setdefault(r["order"], {"runs": 0, "dependent": 0, "differ": 0,
                                                    "excess": 0, "cells_d2": 0, "cells": 0,
                                                    "failures": 0, "worst": None})
            entry["runs"] += 1
            entry["dependent"] += r["differ"] > 0
            entry["differ"] = max(entry["differ"], r["differ"])
            if r["max_excess"] > entry["excess"]:
                entry["excess"] = r["max_excess"]
                entry["worst"] = (r["scene"],) + r["worst"]
            entry["cells_d2"] += r["cells_d2"]
            entry["cells"] += CELLS
            entry["failures"] += bool(r["failures"])
    print()
    print("order    runs  maps_differing_from_bucket  most_cells_differing  max_d2_excess  cells_d2_wrong  failed_runs  worst(scene,x,y,d2,exact)")
    for order in ORDERS:
        if order not in summary:
            continue
        e = summary[order]
        print("%-8s %4d  %26d  %20d  %13d  %13.4f%%  %11d  %s" % (
            order, e["runs"], e["dependent"], e["differ"], e["excess"],
            100.0 * e["cells_d2"] / e["cells"], e["failures"], e["worst"]))
    return 0 if all(e["failures"] == 0 for e in summary.values()) else 1


# fixed cases

def settle(model):
    model.feed([None])
    model.run()


def column_refs(model, ox, oy):
    return [cell_xy(c) for c in range(CELLS)
            if model.state[c] in (VALID, RAISE) and (model.ox[c], model.oy[c]) == (ox, oy)]


def report_case(name, model, live, exact_check=True):
    failures = check_properties(model, live)
    error = compare_exact(model, exact_map(sorted(live))) if exact_check else None
    status = "pass" if not failures else "FAIL"
    text = "%-34s %-6s %-5s pops %-7d overflow %-5d" % (name, model.queue.order, status,
                                                         model.stats["pops"], model.overflow_events)
    if error:
        text += " excess %d cells_d2 %d" % (error["max_excess"], error["cells_d2"])
    print(text)
    for failure in failures[:5]:
        print("    ", failure)
    return not failures


RACE_OBSTACLES = ((10, 7), (13, 0), (18, 0), (18, 1), (23, 5), (27, 6), (32, 11))


def fixed_scene(name):
    insert = lambda x, y: encode_command(OP_INSERT, x, y)
    clear = lambda x, y: encode_command(OP_CLEAR, x, y)
    pitch = range(10, 119, 18)
    scenes = {
        "case1": [insert(32, 25), None, insert(33, 21), insert(31, 27), None, clear(32, 25), None,
                  clear(33, 21), clear(31, 27), None],
        "case2-redundant": [insert(x, 50) for x in range(SIZE)] + [None, clear(64, 50), clear(64, 51), None],
        "case2-insert-clear": [insert(x, 50) for x in range(SIZE)]
                              + [None, clear(64, 50), insert(64, 51), clear(64, 51), None],
        "o3": [insert(x, y) for y in pitch for x in pitch] + [None],
        "race": [insert(x, y) for x, y in RACE_OBSTACLES] + [None, clear(18, 0), None],
    }
    return scenes[name]


def live_after(words):
    live = set()
    for word in words:
        if word is None:
            continue
        op, x, y = decode_command(word)
        if op == OP_INSERT:
            live.add(cell_index(x, y))
        elif op == OP_CLEAR:
            live.discard(cell_index(x, y))
    return live


def case_race(order, seed, rule):
    words = fixed_scene("race")
    model = EdtModel(order=order, seed=seed, table_rule=rule)
    model.feed(words)
    model.run()
    return report_case("race clear (18,0)", model, live_after(words))


def case_clear_chain(order, seed, rule):
    model = EdtModel(order=order, seed=seed, table_rule=rule)
    c, a, b = (32, 25), (33, 21), (31, 27)
    model.feed([encode_command(OP_INSERT, *c), None,
                encode_command(OP_INSERT, *a), encode_command(OP_INSERT, *b), None,
                encode_command(OP_CLEAR, *c), None])
    model.run()
    ok = report_case("case1 after clear C", model, {cell_index(*a), cell_index(*b)})
    model.feed([encode_command(OP_CLEAR, *a), encode_command(OP_CLEAR, *b), None])
    model.run()
    ok &= report_case("case1 after clear A, B", model, set())
    all_none = all(s == NONE for s in model.state)
    if not all_none:
        print("     records not NONE after the last clear")
    return ok and all_none


def case_row(order, seed, variant, rule):
    model = EdtModel(order=order, seed=seed, command_weight=1.0, table_rule=rule)
    model.feed([encode_command(OP_INSERT, x, 50) for x in range(SIZE)] + [None])
    model.run()
    live = {cell_index(x, 50) for x in range(SIZE)}
    below = cell_index(64, 51)
    model.offer(encode_command(OP_CLEAR, 64, 50))
    live.discard(cell_index(64, 50))
    while model.state[below] != RAISE:
        model.pop_one()
    if variant == "redundant":
        model.offer(encode_command(OP_CLEAR, 64, 51))
    else:
        model.offer(encode_command(OP_INSERT, 64, 51))
        model.offer(encode_command(OP_CLEAR, 64, 51))
    settle(model)
    ok = report_case("case2 %s" % variant, model, live)
    refs = column_refs(model, 64, 50)
    if refs:
        print("     (64,50) still referenced by", refs[:8])
    return ok and not refs


def case_grid(order, seed, capacity, rule):
    model = EdtModel(order=order, seed=seed, capacity=capacity, command_weight=1.0,
                     table_rule=rule)
    pitch = range(10, 119, 18)
    live = {cell_index(x, y) for y in pitch for x in pitch}
    model.feed([encode_command(OP_INSERT, x, y) for y in pitch for x in pitch])
    model.run()
    label = "O3 grid %s" % ("capacity %d" % capacity if capacity else "unbounded")
    ok = report_case(label, model, live)
    return ok, model


def run_cases(args):
    ok = True
    for order in ORDERS:
        for k in range(args.runs):
            seed = args.seed + k
            rule = args.table_rule
            ok &= case_clear_chain(order, seed, rule)
            ok &= case_row(order, seed, "redundant", rule)
            ok &= case_row(order, seed, "insert-clear", rule)
            ok &= case_race(order, seed, rule)
            plain_ok, plain = case_grid(order, seed, None, rule)
            bounded_ok, bounded = case_grid(order, seed, QUEUE_CAPACITY, rule)
            ok &= plain_ok and bounded_ok
            same = map_difference(snapshot(plain), snapshot(bounded))
            print("O3 grid cells differing, capacity vs unbounded: %d" % same)
    print("cases", "pass" if ok else "FAIL")
    return 0 if ok else 1


# command files for the testbench

def read_commands(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words.append(None if line.lower() == "settle" else int(line, 16))
    return words


def write_scene(args):
    if args.name == "random":
        words, _ = random_scene(args.seed, args.obstacles, args.churn)
    else:
        words = fixed_scene(args.name)
    for word in words:
        print("settle" if word is None else "%08x" % word)
    return 0


def run_file(args):
    model = EdtModel(order=args.order, seed=args.seed, capacity=args.capacity,
                     command_weight=args.interleave, table_rule=args.table_rule)
    model.feed(read_commands(args.commands))
    model.run()
    output = open(args.output, "w") if args.output else sys.stdout
    for ty in range(TILES):
        for tx in range(TILES):
            print("%016x" % model.tile_word(tx, ty), file=output)
    if args.output:
        output.close()
    print("pops %d pushes %d overflow %d" % (model.stats["pops"], model.stats["pushes"],
                                             model.overflow_events), file=sys.stderr)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    study = sub.add_parser("study", help="pop order study against the exact map")
    study.add_argument("--seed", type=int, default=1)
    study.add_argument("--scenes", type=int, default=4)
    study.add_argument("--obstacles", type=int, nargs="+", default=[8, 64, 256])
    study.add_argument("--churn", type=int, default=64)
    study.add_argument("--runs", type=int, default=3)
    study.add_argument("--interleave", type=float, default=None,
                       help="command weight against one pop; default applies commands only when settled")
    study.add_argument("--capacity", type=int, default=None)
    study.add_argument("--jobs", type=int, default=4)

    cases = sub.add_parser("cases", help="fixed scenes")
    cases.add_argument("--seed", type=int, default=1)
    cases.add_argument("--runs", type=int, default=2)

    run = sub.add_parser("run", help="settle a command file and print the tile words")
    run.add_argument("commands")
    run.add_argument("-o", "--output")
    run.add_argument("--order", choices=ORDERS, default="bucket")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--capacity", type=int, default=QUEUE_CAPACITY)
    run.add_argument("--interleave", type=float, default=1.0)

    scene = sub.add_parser("scene", help="print a scene as a command file")
    scene.add_argument("name", choices=("random", "case1", "case2-redundant", "case2-insert-clear",
                                         "o3", "race"))
    scene.add_argument("--seed", type=int, default=1)
    scene.add_argument("--obstacles", type=int, default=64)
    scene.add_argument("--churn", type=int, default=64)

    for sub_parser in (study, cases, run):
        sub_parser.add_argument("--table-rule", choices=("overwrite", "raise"), default="raise",
                                help="what lower does to a VALID record of a cleared obstacle")

    args = parser.parse_args(argv)
    if args.command == "study":
        return run_study(args)
    if args.command == "cases":
        return run_cases(args)
    if args.command == "scene":
        return write_scene(args)
    return run_file(args)


if __name__ == "__main__":
    sys.exit(main())
