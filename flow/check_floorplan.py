#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

PREFIX_EDGES = [("upd_", "north"), ("pl_", "south"), ("clk", "south"), ("s_axi_", "west"), ("irq", "west"),
                ("ctrl_phase", "west"), ("rst_n", "west"), ("ctrl_rst_n", "west"), ("scan_", "west")]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
SPARE_PREFIX = "spare_"


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "tracks": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif stripped.startswith("TRACKS"):
                words = stripped.split()
                design["tracks"].append((words[1], int(words[6]), words[8]))
            elif re.match(r"(COMPONENTS|PINS|NETS) \d+", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("- "):
            continue
        name = text.split()[1]
        if section == "COMPONENTS":
            master = text.split()[2]
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][name] = {
                "master": master,
                "status": match.group(1) if match else None,
                "place": (int(match.group(2)), int(match.group(3))) if match else None,
                "orient": match.group(4) if match else None,
            }
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", text).group(1)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            special = "+ SPECIAL" in text
            design["pins"][name] = {
                "net": net, "layer": layer.group(1) if layer else None, "special": special,
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
            }
        elif section == "NETS":
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    return design


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def macro_index(name):
    match = re.search(r"\\?\[(\d+)", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    tech = read_make_settings(f"{args.tech}/tech.mk")
    lefs = [tech["CELL_LEF"]] + tech["MACRO_LEFS"].split()
    sizes = read_lef_sizes(lefs)
    start = read_def(args.start_def)
    placed = read_def(args.placed)
    result = Checker()
    dbu = placed["dbu"]

    # outline
    x0, y0, x1, y1 = [value / dbu for value in placed["die"]]
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["ASPECT_RATIO"])
    result.check("outline aspect", abs(width / height - aspect) <= 0.02 * aspect,
                 f"{width:.2f} x {height:.2f} um, ratio {width / height:.3f} against {aspect:g}")
    area = width * height
    result.check("outline area", area <= float(settings["MAX_DIE_AREA"]),
                 f"{area / 1e6:.3f} mm2 against at most {float(settings['MAX_DIE_AREA']) / 1e6:g} mm2")

    # starting utilization
    rows = start["rows"]
    row_height = int(round(sizes["sg13g2_inv_1"][1] * dbu))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in start["components"].values():
        size = sizes.get(component["master"])
        if size:
            used += size[0] * size[1]
    target = float(settings["CORE_UTILIZATION"])
    utilization = 100.0 * used / core_area
    result.check("starting utilization", abs(utilization - target) <= 2.0,
                 f"{utilization:.1f}% of {core_area / 1e6:.3f} mm2 against {target:g}%")

    # macros by row
    macros = {name: component for name, component in placed["components"].items()
              if component["master"].startswith("RM_IHPSG13")}
    banks = sorted((name for name, c in macros.items() if "_1P_" in c["master"]), key=macro_index)
    queues = sorted((name for name, c in macros.items() if "_2P_" in c["master"]), key=macro_index)
    result.check("macro count", len(banks) == 8 and len(queues) == 4,
                 f"{len(banks)} bank and {len(queues)} queue macros")
    if len(banks) != 8 or len(queues) != 4:
        return finish(result)
    core_x0, core_y0, core_x1, core_y1 = [value / dbu for value in core]
    rows_plan = {
        "north": ([queues[0], banks[0], banks[1], banks[2], banks[3], queues[1]], "N"),
        "south": ([queues[2], banks[4], banks[5], banks[6], banks[7], queues[3]], "FS"),
    }
    boxes = {}
    for name, component in macros.items():
        macro_width, macro_height = sizes[component["master"]]
        left, bottom = component["place"][0] / dbu, component["place"][1] / dbu
        boxes[name] = (left, bottom, left + macro_width, bottom + macro_height)
    for row, (members, orient) in rows_plan.items():
        lefts = [boxes[name][0] for name in members]
        orients = {macros[name]["orient"] for name in members}
        result.check(f"{row} row orientation", orients == {orient},
                     f"{' '.join(sorted(orients))}, pins facing the channel need {orient}")
        result.check(f"{row} row order", lefts == sorted(lefts), "west to east as Q B B window B B Q")
        if row == "north":
            edge = all(abs(boxes[name][3] - core_y1) < 1.0 for name in members)
        else:
            edge = all(abs(boxes[name][1] - core_y0) < 1.0 for name in members)
        result.check(f"{row} row on the core edge", edge, f"core y {core_y0:.2f} to {core_y1:.2f}")

    # keep-outs
    halo = float(settings["MACRO_HALO"])
    result.check("halo setting", 20.0 <= halo <= 40.0, f"{halo:g} um")
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component["place"] is None:
            continue
        size = sizes.get(component["master"])
        if not size:
            continue
        left, bottom = component["place"][0] / dbu, component["place"][1] / dbu
        right, top = left + size[0], bottom + size[1]
        for box in boxes.values():
            if left < box[2] + halo - 0.01 and right > box[0] - halo + 0.01 \
                    and bottom < box[3] + halo - 0.01 and top > box[1] - halo + 0.01:
                intruders.append(name)
                break
    result.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo:g} um of a macro" +
                 (f", such as {intruders[0]}" if intruders else ""))

    # pins by edge
    north_window = (boxes[banks[1]][2], boxes[banks[2]][0])
    south_window = (boxes[banks[5]][2], boxes[banks[6]][0])
    misplaced = []
    east = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        if abs(x - x1) < 1.0:
            east.append(name)
        edge = next((edge for prefix, edge in PREFIX_EDGES if name.startswith(prefix)), None)
        if edge == "north":
            ok = abs(y - y1) < 1.0 and north_window[0] <= x <= north_window[1]
        elif edge == "south":
            ok = abs(y - y0) < 1.0 and south_window[0] <= x <= south_window[1]
        elif edge == "west":
            ok = abs(x - x0) < 1.0
        else:
            ok = False
        if not ok:
            misplaced.append(name)
    result.check("no east pins", not east, f"{len(east)} pins on the east edge")
    result.check("pin sides", not misplaced,
                 f"{len(misplaced)} pins off their edge or window" + (f", such as {misplaced[0]}" if misplaced else ""))
    wrong_layers = sorted({pin["layer"] for pin in placed["pins"].values()
                           if not pin["special"] and pin["layer"] not in SIGNAL_LAYERS})
    result.check("pin layers", not wrong_layers, f"signal pins on {' '.join(wrong_layers) or 'Metal1 to Metal5'}")

    # routing layers and tracks
    layers = (tech["MIN_SIGNAL_LAYER"], tech["MAX_SIGNAL_LAYER"])
    result.check("routing layers", layers == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]), f"{layers[0]} to {layers[1]}")
    pitches = {(axis, layer): step for axis, step, layer in placed["tracks"]}
    bad_tracks = [layer for layer in SIGNAL_LAYERS
                  if pitches.get(("X", layer)) != round(0.48 * dbu) or pitches.get(("Y", layer)) != round(0.42 * dbu)]
    result.check("tracks", not bad_tracks, "0.48 um across and 0.42 um up on Metal1 to Metal5"
                 + (f", not on {' '.join(bad_tracks)}" if bad_tracks else ""))

    # scan chains
    chains = int(settings["SCAN_CHAINS"])
    loads = defaultdict(list)
    drivers = {}
    net_of_pin = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            loads[net].append((instance, pin))
    scan_flops = {name for name, c in placed["components"].items() if re.match(r"sg13g2_sdf", c["master"])}
    outputs = {name: pin["net"] for name, pin in placed["pins"].items()}
    chained = set()
    lengths = []
    faults = []
    for chain in range(chains):
        net = outputs.get(f"scan_in[{chain}]")
        end_net = outputs.get(f"scan_out[{chain}]")
        order = []
        inverted = False
        ended = False
        while net is not None:
            found = next_scan_stage(net, end_net, loads, placed["components"], net_of_pin)
            if found is None:
                faults.append(f"chain {chain} breaks after {len(order)} flops at net {net}")
                break
            flop, net, parity = found
            inverted ^= parity
            if flop is None:
                ended = True
                break
            if flop in chained:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            order.append(flop)
        if ended and inverted:
            faults.append(f"chain {chain} inverts")
        if order and re.search(settings["SCAN_NOT_LAST"].replace("*", ".*"), order[-1]):
            faults.append(f"chain {chain} ends on {order[-1]}")
        lengths.append(len(order))
    # A spare flop whose clock is still tied stays off the chains and is counted apart. One
    # that a change has put on a clock must be on a chain like every other flop.
    spares = {name: c for name, c in placed["components"].items() if name.startswith(SPARE_PREFIX)}
    clock_net = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            if pin == "CLK":
                clock_net[instance] = net
    spare_flops = {name for name in scan_flops & set(spares)
                   if clock_net.get(name, "").startswith("spare_tie_")}
    unchained = scan_flops - chained - spare_flops
    result.check("scan chains", not faults and len(lengths) == chains,
                 f"{chains} chains of {min(lengths)} to {max(lengths)} flops" + (f"; {faults[0]}" if faults else ""))
    result.check("every flop on a chain", not unchained and all(
        not re.match(r"sg13g2_(dfrbp|dlh|dll)", c["master"]) for c in placed["components"].values()),
        f"{len(chained - spare_flops)} of {len(scan_flops - spare_flops)} scan flops chained")

    # spare cells
    loose = sorted(name for name, c in spares.items() if c["status"] != "FIXED")
    chained_spares = sorted(spare_flops & chained)
    result.check("spare cells", bool(spares) and not loose and not chained_spares,
                 f"{len(spares)} spare cells, {len(loose)} not fixed, {len(spare_flops)} spare flops, "
                 f"{len(chained_spares)} of them on a chain"
                 + (f", such as {(loose + chained_spares)[0]}" if loose or chained_spares else ""))

    # cells from the set-up's lists
    allowed = set(open(f"{args.tech}/allowed.txt").read().split())
    outside = sorted({c["master"] for c in placed["components"].values()} - allowed)
    result.check("cells from the lists", not outside,
                 f"{len(outside)} masters outside the set-up's lists" + (f", such as {outside[0]}" if outside else ""))
    return finish(result)


def next_scan_stage(net, end_net, loads, components, net_of_pin):
    """Follows a net through buffers and inverters to the one scan input or scan output that it feeds."""
    frontier = [(net, False)]
    seen = set()
    found = []
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            found.append((None, None, parity))
        for instance, pin in loads[current]:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin == "SCD":
                found.append((instance, net_of_pin.get((instance, "Q")), parity))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = "Y" if "_inv_" in master else "X"
                next_net = net_of_pin.get((instance, output))
                if next_net:
                    frontier.append((next_net, parity ^ ("_inv_" in master)))
    return found[0] if len(found) == 1 else None


def finish(result):
    print(f"{result.passes} passed, {result.failures} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
