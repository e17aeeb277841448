#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
PARTS = LAYERS + ["vias"]
SETUP_ROLES = {"setup", "output setup"}
ARRIVAL_BAR = 0.05
CAPACITANCE_BAR = 0.10
ONE_SIDED_NETS = 0.01

# stage: database, clocks propagated, parasitics
STAGES = {
    "synthesis": ("synth/{top}.v", False, "none"),
    "placement": ("6_place.odb", False, "placement"),
    "clock_tree": ("7_cts.odb", True, "placement"),
    "global_route": ("8_global_route.odb", True, "global_routing"),
    "signoff": ("final.odb", True, "spef"),
}

# A value of exactly 0 falls back to the one set for all corners, so a switched-off layer gets a
# negligible one.
OFF = 1e-12


class Failure(Exception):
    pass


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def session_script(stage, args, workdir, extra=""):
    database, propagated, parasitics = STAGES[stage]
    database = (Path(args.flow) / database.format(top=args.top)).resolve()
    if not database.exists():
        raise Failure(f"{stage}: {database} is missing")
    lines = ["define_corners slow",
             f"foreach lib {tcl_list(args.liberty)} {{ read_liberty -corner slow $lib }}"]

    if database.suffix == ".odb":
        lines.append(f"read_db {database}")
    else:
        lines += [f"source {Path(args.tech).resolve() / 'tech.tcl'}",
                  "read_lef $tech_lef",
                  "read_lef $cell_lef",
                  "foreach lef $macro_lefs { read_lef $lef }",
                  f"read_verilog {database}",
                  f"link_design {args.top}"]

    # parasitics go in ahead of the constraints too, since their port budgets read clock arrivals
    if parasitics == "spef":
        load = [f"read_spef {args.spef}"]
    elif parasitics == "none":
        load = []
    else:
        load = [f"source {args.rc}", f"estimate_parasitics -{parasitics}"]
    lines += load
    lines.append(f"set ::clock_tree_built {int(propagated)}")
    lines.append(f"read_sdc {Path(args.sdc).resolve()}")
    if propagated:
        lines.append("set_propagated_clock [all_clocks]")
    if parasitics in ("placement", "global_routing"):
        lines.append(f"estimate_parasitics -{parasitics} -spef_file {workdir / 'estimate.spef'}")
    else:
        lines += load

    lines += [
        "",
        f"set out [open {workdir / 'ends.tsv'} w]",
        "foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {",
        "    puts $out [join [list [$end check_role] [get_full_name [get_property $end endpoint]] \\",
        "        [get_property $end slack] [get_property $end arrival] [get_property $end required] \\",
        "        [get_full_name [get_property $end startpoint]]] \\t]",
        "}",
        "close $out",
        "",
    ]
    return "\n".join(lines) + extra


def run_session(stage, args, extra="", name=None):
    workdir = Path(args.out).resolve() / (name or stage)
    workdir.mkdir(parents=True, exist_ok=True)
    for old in workdir.glob("*"):
        old.unlink()
    script = workdir / "session.tcl"
    script.write_text(session_script(stage, args, workdir, extra))
    command = shlex.split(args.pnr) + ["-log", str(workdir / "session.log"), str(script)]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (workdir / "session.out").write_text(result.stdout)
    print(f"  {stage:13} {time.time() - start:6.1f} s  {workdir}")
    if result.returncode != 0 or not (workdir / "ends.tsv").exists():
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Failure(f"{stage} session failed (exit {result.returncode}):\n{tail}")
    return workdir


def split_script(values, workdir):
    # One more estimate for each layer alone and one for the vias alone, so that the
    # estimate of every net splits into parts.
    lines = []
    for part in PARTS:
        lines.append(f"# {part} alone")
        for layer in LAYERS:
            res, cap = values[layer] if layer == part else (OFF, OFF)
            lines.append(f"set_layer_rc -corner slow -layer {layer} -resistance {res:.6e} -capacitance {cap:.6e}")
        for via in VIAS:
            res = values[via][0] if part == "vias" else OFF
            lines.append(f"set_layer_rc -corner slow -via {via} -resistance {res:.6e}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc -corner slow -{kind} -resistance {OFF} -capacitance {OFF}")
        lines.append(f"estimate_parasitics -global_routing -spef_file {workdir / ('part_' + part + '.spef')}")
        lines.append("")
    return "\n".join(lines)


def read_ends(path):
    ends = {}
    for line in open(path):
        role, pin, slack, arrival, required, start = line.rstrip("\n").split("\t")
        if role not in SETUP_ROLES or slack in ("", "INF"):
            continue
        ends[pin] = {"slack": float(slack), "arrival": float(arrival), "required": float(required), "start": start}
    if not ends:
        raise Failure(f"{path}: no setup endpoints")
    return ends


def worst_endpoints(ends, count):
    ranked = sorted(ends, key=lambda pin: ends[pin]["slack"])
    if len(ranked) < count:
        raise Failure(f"only {len(ranked)} setup endpoints at sign-off, {count} asked for")
    return ranked[:count]


def clean(name):
    return name.replace("\\", "")


def read_spef(path, resistance=True):
    # total capacitance (pF) and the sum of the resistors (ohm) of each net
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    cap_unit = 1.0
    res_unit = 1.0
    names = {}
    nets = {}
    in_names = False
    in_resistors = False
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                in_resistors = False
                if line.startswith("*D_NET"):
                    words = line.split()
                    net = clean(names.get(words[1], words[1]))
                    nets[net] = [float(words[2]) * cap_unit, 0.0]
                    in_names = False
                elif line.startswith("*RES"):
                    in_resistors = resistance
                elif line.startswith("*PORTS"):
                    in_names = False
                elif in_names:
                    words = line.split(maxsplit=1)
                    if len(words) == 2:
                        names[words[0]] = words[1].strip()
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    cap_unit = float(words[1]) * scale[words[2].upper()]
                elif line.startswith("*R_UNIT"):
                    words = line.split()
                    res_unit = float(words[1]) * scale[words[2].upper()]
                elif line.startswith("*NAME_MAP"):
                    in_names = True
            elif in_resistors:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * res_unit
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def read_parts(workdir, resistance=False):
    parts = {}
    for part in PARTS:
        path = workdir / f"part_{part}.spef"
        if not path.exists():
            raise Failure(f"{path} is missing")
        parts[part] = read_spef(path, resistance)
    return parts


def routed_lengths(path):
    # routed length of each net on each signal layer, in DEF units
    lengths = {}
    in_nets = False
    net = None
    wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as layout:
        for line in layout:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = clean(text.split()[1])
                lengths[net] = dict.fromkeys(LAYERS, 0)
                continue
            match = wire.search(text)
            if net is None or not match or match.group(1) not in LAYERS or "RECT" in match.group(2):
                continue
            last = None
            for x_text, y_text in point.findall(match.group(2)):
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    lengths[net][match.group(1)] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if not lengths:
        raise Failure(f"{path}: no routed nets")
    return lengths


def longest_layer(lengths):
    layers = {}
    for net, by_layer in lengths.items():
        longest = max(LAYERS, key=lambda layer: by_layer[layer])
        if by_layer[longest] > 0:
            layers[net] = longest
    return layers


def estimate_lengths(parts, values):
    # global-route length on each layer, from each layer's part of the capacitance
    return {net: {layer: parts[layer][net][0] / values[layer][1] for layer in LAYERS} for net in parts["vias"]}


def compare_arrivals(reference, estimate, endpoints):
    rows = []
    missing = []
    for pin in endpoints:
        if pin not in estimate:
            missing.append(pin)
            continue
        signoff = reference[pin]["arrival"]
        estimated = estimate[pin]["arrival"]
        rows.append({"endpoint": pin, "signoff_ns": signoff, "estimate_ns": estimated,
                     "error": (estimated - signoff) / signoff,
                     "signoff_slack_ns": reference[pin]["slack"], "estimate_slack_ns": estimate[pin]["slack"]})
    return rows, missing


def compare_layers(extracted, estimated, layers, grouping):
    rows = []
    for layer in LAYERS:
        members = [net for net, found in layers.items() if found == layer]
        nets = [net for net in members if net in extracted and net in estimated]
        row = {"grouping": grouping, "layer": layer, "nets": len(nets),
               "estimate_only": sum(1 for net in members if net not in extracted),
               "estimate_pf": sum(estimated[net][0] for net in nets),
               "extracted_pf": sum(extracted[net][0] for net in nets),
               "estimate_kohm": sum(estimated[net][1] for net in nets) / 1e3,
               "extracted_kohm": sum(extracted[net][1] for net in nets) / 1e3}
        row["cap_ratio"] = row["estimate_pf"] / row["extracted_pf"] if row["extracted_pf"] else 0.0
        row["res_ratio"] = row["estimate_kohm"] / row["extracted_kohm"] if row["extracted_kohm"] else 0.0
        rows.append(row)
    return rows


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value for key, value in row.items()})


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def layer_table(rows):
    return rst_table(["Layer", "Nets", "Estimate (pF)", "Extracted (pF)", "C ratio", "R ratio"],
                     [[row["layer"], row["nets"], f"{row['estimate_pf']:.2f}", f"{row['extracted_pf']:.2f}",
                       f"{row['cap_ratio']:.3f}", f"{row['res_ratio']:.3f}"] for row in rows])


def check(args):
    out = Path(args.out)
    values = read_rc(args.rc)
    print("sessions")
    reference = read_ends(run_session("signoff", args) / "ends.tsv")
    route_dir = run_session("global_route", args, split_script(values, Path(args.out).resolve() / "global_route"))
    estimate = read_ends(route_dir / "ends.tsv")

    endpoints = worst_endpoints(reference, args.endpoints)
    arrivals, missing_ends = compare_arrivals(reference, estimate, endpoints)

    print("parasitics")
    extracted = read_spef(args.spef)
    estimated = read_spef(route_dir / "estimate.spef")
    estimate_layers = longest_layer(estimate_lengths(read_parts(route_dir), values))
    routed = routed_lengths(args.routed_def)
    routed_layers = longest_layer(routed)
    foreign = len(set(extracted) - set(routed))
    layer_rows = compare_layers(extracted, estimated, estimate_layers, "global route")
    routed_rows = compare_layers(extracted, estimated, routed_layers, "routed")
    only_extracted = len(set(extracted) - set(estimated))
    only_estimated = len(set(estimated) - set(extracted))

    errors = []
    if missing_ends:
        errors.append(f"{len(missing_ends)} of {len(endpoints)} endpoints missing at global route, "
                      f"such as {missing_ends[0]}")
    outside = [row for row in arrivals if abs(row["error"]) > ARRIVAL_BAR]
    if outside:
        worst = max(outside, key=lambda row: abs(row["error"]))
        errors.append(f"{len(outside)} arrivals beyond {ARRIVAL_BAR:.0%}, worst {worst['error']:+.1%} "
                      f"at {worst['endpoint']}")
    if foreign > ONE_SIDED_NETS * len(extracted):
        errors.append(f"{foreign} extracted nets are not in {args.routed_def}: the extraction is of another layout")
    if max(only_extracted, only_estimated) > ONE_SIDED_NETS * len(extracted):
        errors.append(f"{only_extracted} nets extracted only and {only_estimated} estimated only")
    for row in layer_rows:
        if row["nets"] == 0:
            errors.append(f"{row['layer']}: no net on both sides ({row['estimate_only']} estimated only)")
        elif abs(row["cap_ratio"] - 1) > CAPACITANCE_BAR:
            errors.append(f"{row['layer']}: capacitance {row['cap_ratio'] - 1:+.1%} against extraction")

    if arrivals:
        write_csv(out / "arrivals.csv", arrivals)
    write_csv(out / "layers.csv", layer_rows + routed_rows)

    summary = {"rc": str(args.rc), "spef": str(args.spef), "endpoints": len(endpoints), "matched": len(arrivals),
               "nets_extracted_only": only_extracted, "nets_estimated_only": only_estimated,
               "layers": layer_rows + routed_rows, "errors": errors}
    if arrivals:
        summary.update({
            "worst_error": max(arrivals, key=lambda row: abs(row["error"]))["error"],
            "mean_error": sum(row["error"] for row in arrivals) / len(arrivals),
            "mean_abs_error": sum(abs(row["error"]) for row in arrivals) / len(arrivals),
            "within_bar": len(arrivals) - len(outside),
            "signoff_wns_ns": reference[endpoints[0]]["slack"],
            "estimate_wns_ns": min(row["estimate_slack_ns"] for row in arrivals)})
    (out / "check.json").write_text(json.dumps(summary, indent=1) + "\n")

    if arrivals:
        arrival_text = (f"Arrivals at the {len(endpoints)} worst setup endpoints: {summary['within_bar']} within "
                        f"{ARRIVAL_BAR:.0%}, error worst {summary['worst_error']:+.2%}, mean "
                        f"{summary['mean_error']:+.2%}, mean absolute {summary['mean_abs_error']:.2%}. "
                        f"Worst slack on them {summary['estimate_wns_ns']:+.3f} ns estimated, "
                        f"{summary['signoff_wns_ns']:+.3f} ns at sign-off.")
    else:
        arrival_text = "No endpoint matched."
    report = "\n".join([
        "Correlation at global route", "===========================", "",
        f"Estimate: ``{args.rc}``. Extraction: ``{args.spef}``.", "",
        arrival_text, "",
        "Nets grouped by the layer that carries most of their global-route length "
        f"(bar {CAPACITANCE_BAR:.0%}):", "",
        layer_table(layer_rows), "",
        "The same nets grouped by the layer that carries most of their routed length (no bar):", "",
        layer_table(routed_rows), "",
        f"Nets extracted only: {only_extracted}. Nets estimated only: {only_estimated}.", "",
        "Result: " + ("PASS" if not errors else "FAIL, " + "; ".join(errors)), ""])
    (out / "check.rst").write_text(report)
    print(report)
    return 1 if errors else 0


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise Failure("calibration: singular system, a layer carries no estimated wire")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                ratio = rows[row][column] / rows[column][column]
                rows[row] = [a - ratio * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def least_squares(columns, target):
    names = list(columns)
    matrix = [[sum(a * b for a, b in zip(columns[p], columns[q])) for q in names] for p in names]
    vector = [sum(a * b for a, b in zip(columns[p], target)) for p in names]
    return dict(zip(names, solve(matrix, vector)))


def bounded_least_squares(columns, target):
    # Factors may not fall below 1: the lowest one under 1 is fixed at 1, and the rest are
    # fitted again to what is left, until none is under 1.
    fixed = {}
    while True:
        free = {name: column for name, column in columns.items() if name not in fixed}
        rest = [value - sum(columns[name][index] for name in fixed) for index, value in enumerate(target)]
        fitted = least_squares(free, rest) if free else {}
        low = [name for name, value in fitted.items() if value < 1.0]
        if not low:
            return {**fixed, **fitted}
        fixed[min(low, key=fitted.get)] = 1.0


def read_rc(path):
    # the slow corner's values: lines for that corner override plain ones
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) < 3 or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if options.get("-corner", "slow") != "slow":
            continue
        if "-layer" in options:
            values[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-via" in options:
            values[options["-via"]] = (float(options["-resistance"]), 0.0)
    missing = [name for name in LAYERS + VIAS if name not in values]
    if missing:
        raise Failure(f"{path}: no values for {' '.join(missing)}")
    return values


def recorded_command():
    # the layout tool stays out of the record, as it comes from PNR_RUN
    words = []
    skip = False
    for word in sys.argv[1:]:
        if skip:
            skip = False
        elif word == "--pnr":
            skip = True
        elif not word.startswith("--pnr="):
            words.append(shlex.quote(word))
    return "python3 scripts/correlate.py " + " ".join(words) + ", with the layout tool from PNR_RUN"


def calibrate(args):
    # The parts are taken on the kit's values alone, never on an earlier calibration.
    kit_dir = Path(args.out).resolve() / "tech_kit"
    setup = subprocess.run([sys.executable, str(Path(__file__).resolve().parent.parent / "flow/tech/setup.py"),
                            "--calibration", "none", "--out", str(kit_dir)],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if setup.returncode != 0:
        raise Failure(f"technology set-up failed: {setup.stdout.strip()}")
    args.rc = kit_dir / "rc.tcl"
    values = read_rc(args.rc)
    print("sessions")
    workdir = Path(args.out).resolve() / "calibrate"
    run_session("global_route", args, split_script(values, workdir), name="calibrate")

    print("parasitics")
    extracted = read_spef(args.spef)
    whole = read_spef(workdir / "estimate.spef")
    parts = read_parts(workdir, resistance=True)
    nets = sorted(net for net in whole if net in extracted)
    if len(nets) < (1 - ONE_SIDED_NETS) * len(extracted):
        raise Failure(f"calibration: only {len(nets)} of {len(extracted)} extracted nets are estimated")

    # the parts must add up to the whole estimate
    worst_cap = max(abs(sum(parts[part][net][0] for part in PARTS) / whole[net][0] - 1)
                    for net in nets if whole[net][0] > 0)
    total_res = sum(whole[net][1] for net in nets)
    res_error = sum(parts[part][net][1] for part in PARTS for net in nets) / total_res - 1
    print(f"  parts against the whole: capacitance worst net {worst_cap:.1e}, resistance in all {res_error:+.1e}")
    if worst_cap > 1e-3 or abs(res_error) > 1e-2:
        raise Failure("calibration: the parts of the estimate do not add up to the whole")

    # Capacitance: each group of nets (by their longest global-route layer) must match its
    # extraction, five equations in five factors, fitted on relative error.
    groups = longest_layer(estimate_lengths(parts, values))
    members = {layer: [net for net in nets if groups.get(net) == layer] for layer in LAYERS}
    for layer, found in members.items():
        if not found:
            raise Failure(f"calibration: no net is routed mainly on {layer} at global route")
    extracted_sums = {group: sum(extracted[net][0] for net in members[group]) for group in LAYERS}
    columns = {layer: [sum(parts[layer][net][0] for net in members[group]) / extracted_sums[group]
                       for group in LAYERS] for layer in LAYERS}
    fits = {"capacitance": (least_squares(columns, [1.0] * len(LAYERS)),
                            bounded_least_squares(columns, [1.0] * len(LAYERS)))}

    # Resistance: no grouping can tell the vias from the wires, so it is fitted net by net.
    columns = {name: [parts[name][net][1] for net in nets] for name in PARTS}
    target = [extracted[net][1] for net in nets]
    fits["resistance"] = (least_squares(columns, target), bounded_least_squares(columns, target))

    rows = []
    for name in PARTS:
        row = {"layer": name}
        for kind in ("capacitance", "resistance"):
            free, bounded = fits[kind]
            if name in free:
                row[kind + "_free"] = free[name]
                row[kind] = bounded[name]
        rows.append(row)
    print(rst_table(["Layer", "C free fit", "C factor", "R free fit", "R factor"],
                    [[row["layer"]] + [f"{row[key]:.3f}" if key in row else "-" for key in
                                       ("capacitance_free", "capacitance", "resistance_free", "resistance")]
                     for row in rows]))
    write_csv(Path(args.out) / "calibration.csv", rows)

    if args.write:
        layers = {}
        for row in rows:
            for name in (VIAS if row["layer"] == "vias" else [row["layer"]]):
                layers[name] = {key: round(row[key], 4) for key in row if key != "layer"}
        record = {
            "generated": "by scripts/correlate.py calibrate, not by hand",
            "command": recorded_command(),
            "layout": args.layout or "",
            "date": datetime.date.today().isoformat(),
            "extraction": "sign-off, slow corner",
            "method": "estimate_parasitics -global_routing on 8_global_route.odb with the kit's values, one layer "
                      "at a time, against the sign-off's slow extraction of the routed block. Capacitance: nets "
                      "grouped by their longest global-route layer, one equation per group. Resistance: least "
                      "squares net by net, one factor for all vias. Factors are held at 1 or more.",
            "layers": layers,
        }
        Path(args.write).write_text(json.dumps(record, indent=2) + "\n")
        print(f"wrote {args.write}")
    return 0


SRAM_READ_START = re.compile(r"/[AB]_DOUT\[\d+\]$")


def margins(args):
    print("sessions")
    slacks = {}
    for stage in STAGES:
        slacks[stage] = read_ends(run_session(stage, args) / "ends.tsv")
    signoff = slacks["signoff"]
    sets = {"worst": worst_endpoints(signoff, args.endpoints)}

    # SRAM reads can fill the worst set, and the post-route clock stage moves their slack, so
    # the worst endpoints that no SRAM read reaches are measured as well
    logic = {pin: end for pin, end in signoff.items() if not SRAM_READ_START.search(end["start"])}
    sets["logic"] = worst_endpoints(logic, args.endpoints)

    limits = {}
    for item in args.limits or []:
        stage, _, value = item.partition("=")
        if stage not in STAGES or stage == "signoff" or not value:
            raise Failure(f"--limits {item}: give STAGE=NS for a stage before sign-off")
        limits[stage] = float(value)

    rows = []
    errors = []
    for name, endpoints in sets.items():
        for stage in STAGES:
            if stage == "signoff":
                continue
            missing = [pin for pin in endpoints if pin not in slacks[stage]]
            if missing:
                errors.append(f"{name}, {stage}: {len(missing)} endpoints missing, such as {missing[0]}")
                continue
            drops = [slacks[stage][pin]["slack"] - signoff[pin]["slack"] for pin in endpoints]
            worst = max(drops)
            rows.append({"set": name, "stage": stage, "endpoints": len(drops),
                         "stage_wns_ns": min(slacks[stage][pin]["slack"] for pin in endpoints),
                         "drop_worst_ns": worst, "drop_mean_ns": sum(drops) / len(drops),
                         "drop_least_ns": min(drops), "margin_ns": limits.get(stage, ""),
                         "worst_endpoint": endpoints[max(range(len(drops)), key=drops.__getitem__)]})
            if stage in limits and worst > limits[stage]:
                errors.append(f"{name}, {stage}: a drop of {worst:.3f} ns exceeds the margin of "
                              f"{limits[stage]:.3f} ns, at {rows[-1]['worst_endpoint']}")
        rows.append({"set": name, "stage": "signoff", "endpoints": len(endpoints),
                     "stage_wns_ns": signoff[endpoints[0]]["slack"], "drop_worst_ns": 0.0, "drop_mean_ns": 0.0,
                     "drop_least_ns": 0.0, "margin_ns": "", "worst_endpoint": ""})
    write_csv(Path(args.out) / "margins.csv", rows)

    with open(Path(args.out) / "margins_endpoints.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["set", "endpoint"] + list(STAGES))
        for name, endpoints in sets.items():
            for pin in endpoints:
                writer.writerow([name, pin] + [f"{slacks[stage][pin]['slack']:.4f}" if pin in slacks[stage] else ""
                                               for stage in STAGES])

    print(rst_table(["Set", "Stage", "WNS on the set (ns)", "Drop worst (ns)", "Drop mean (ns)", "Drop least (ns)",
                     "Margin (ns)"],
                    [[row["set"], row["stage"], f"{row['stage_wns_ns']:+.3f}", f"{row['drop_worst_ns']:+.3f}",
                      f"{row['drop_mean_ns']:+.3f}", f"{row['drop_least_ns']:+.3f}",
                      "" if row["margin_ns"] == "" else f"{row['margin_ns']:.2f}"] for row in rows]))
    for error in errors:
        print(f"FAIL: {error}")
    if not errors and limits:
        print("margins: every drop is within its stage's margin")
    return 1 if errors else 0


def signoff_libraries(path):
    try:
        text = Path(path).read_text()
    except OSError:
        raise Failure(f"{path} is missing: give the libraries with --liberty")
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise Failure(f"{path}: no library list; give the libraries with --liberty")
    return re.findall(r'"([^"]+)"', match.group(1))


# check: side of the search, roles, corner of the flow's set-up
LIBERTY_CHECKS = {
    "setup": ("max", {"setup", "output setup"}, "slow"),
    "hold": ("min", {"hold", "output hold"}, "fast"),
}
ARRIVAL_PARTS = ("launch_clock", "start", "data_cells", "data_wires")
REQUIRED_PARTS = ("capture_clock", "uncertainty", "crpr", "check")
REPRODUCTION_BAR = 0.010
REPRODUCTION_MEAN_BAR = 0.005

PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
PIN_TEXT = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((?:rise|fall) edge\)$")
CLOCK_LINES = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}


def signoff_session(path):
    # libraries and parasitics of one sign-off timing session, as its own script names them
    try:
        text = Path(path).read_text()
    except OSError:
        raise Failure(f"{path} is missing")
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    spef = re.search(r'set ::so::spef "([^"]+)"', text)
    facts = re.search(r'set ::so::facts "([^"]+)"', text)
    if not libraries or not spef or not facts:
        raise Failure(f"{path}: no library list, parasitics or results file")
    return re.findall(r'"([^"]+)"', libraries.group(1)), Path(spef.group(1)), Path(facts.group(1))


def flow_libraries(tech):
    path = Path(tech) / "tech.tcl"
    try:
        text = path.read_text()
    except OSError:
        raise Failure(f"{path} is missing")
    found = {match.group(1): match.group(2).split() for match in re.finditer(r"^set libs_(\w+) \{(.*)\}$", text, re.M)}
    if not found:
        raise Failure(f"{path}: no libs_ lists")
    return found


def liberty_header(path):
    header = {"library": "", "revision": "", "date": ""}
    with open(path, encoding="latin-1") as handle:
        for _, line in zip(range(80), handle):
            for key, pattern in (("library", r"^\s*library\s*\(\s*(\S+?)\s*\)"),
                                 ("revision", r"^\s*revision\s*:\s*\"?(?:\$Revision:)?\s*([\w.]+)"),
                                 ("date", r"^\s*date\s*:\s*\"(?:\$Date:)?\s*([^\"$]+?)\s*\$?\"")):
                match = re.match(pattern, line)
                if match and not header[key]:
                    header[key] = match.group(1)
    if not header["library"]:
        raise Failure(f"{path}: no library group")
    return header


def library_role(path):
    name = Path(path).name
    match = re.match(r"(RM_\w+?)_(?:slow|typ|fast)_", name)
    if match:
        return match.group(1)
    if name.startswith("sg13g2_stdcell"):
        return "standard cells"
    raise Failure(f"{path}: neither the cell library nor an SRAM view")


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<names>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?P<arguments>(?:[^;"]|"[^"]*")*?)\)\s*;'
    r'|(?P<end>$))', re.S)


def read_cell_library(path):
    # cells with their pins' capacitances and their timing tables, keyed by arc
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"),
                  Path(path).read_text(encoding="latin-1"), flags=re.S).replace("\\\n", " \n")
    stack = []
    cells = {}
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            position = re.compile(r"\s*").match(text, position).end()
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}: cannot read line {line}: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group("end") is not None:
            break
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("names").strip().strip('"'), "attributes": {}}
            stack.append(group)
            if [item["kind"] for item in stack] == ["library", "cell"]:
                cells[group["name"]] = {"pins": {}, "tables": {}}
            continue
        if match.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            group = stack.pop()
            kinds = [item["kind"] for item in stack]
            # pins of a test_cell group are left out, since they carry no capacitance
            if kinds == ["library", "cell"] and group["kind"] == "pin":
                cells[stack[1]["name"]]["pins"][group["name"]] = group["attributes"]
            elif kinds == ["library", "cell", "pin", "timing"] and "values" in group["attributes"]:
                tables = cells[stack[1]["name"]]["tables"]
                timing = stack[3]["attributes"]
                key = (stack[2]["name"], timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                       timing.get("when", ""), group["kind"])
                while key in tables:
                    key = key + ("again",)
                tables[key] = [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?",
                                                                    group["attributes"]["values"])]
            continue
        if stack:
            name = match.group("simple") or match.group("complex")
            value = match.group("value") if match.group("simple") else match.group("arguments")
            stack[-1]["attributes"][name] = value.strip().strip('"')
    if stack or not cells:
        raise Failure(f"{path}: unbalanced braces or no cells")
    return cells


def capacitance_spread(pin):
    # lowest and highest capacitance over the ranges, against the value for the same edge
    low = high = 1.0
    for edge in ("rise", "fall"):
        nominal = float(pin.get(edge + "_capacitance", pin.get("capacitance", "0")))
        if edge + "_capacitance_range" in pin and nominal > 0:
            bounds = pin[edge + "_capacitance_range"].split(",")
            if len(bounds) != 2:
                raise Failure(f"cannot read the capacitance range ({pin[edge + '_capacitance_range']})")
            first, second = (float(value) for value in bounds)
            low = min(low, first / nominal)
            high = max(high, second / nominal)
    return low, high


def compare_cell_libraries(old, new, used):
    rows = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            rows.append({"cell": name, "instances": used.get(name, 0), "only_in": "old" if name in old else "new"})
            continue
        changes = {"delay": 0.0, "transition": 0.0, "constraint": 0.0}
        unmatched = 0
        for key in set(old[name]["tables"]) | set(new[name]["tables"]):
            before = old[name]["tables"].get(key)
            after = new[name]["tables"].get(key)
            if before is None or after is None or len(before) != len(after):
                unmatched += 1
                continue
            kind = ("delay" if key[4].startswith("cell_") else
                    "transition" if key[4].endswith("_transition") else
                    "constraint" if key[4].endswith("_constraint") else None)
            if kind:
                changes[kind] = max(changes[kind], max(abs(b - a) for a, b in zip(before, after)))
        inputs = [pin for pin, attributes in new[name]["pins"].items() if attributes.get("direction") == "input"]
        old_spread = [capacitance_spread(old[name]["pins"][pin]) for pin in inputs if pin in old[name]["pins"]]
        new_spread = [capacitance_spread(new[name]["pins"][pin]) for pin in inputs]
        nominal = []
        for pin in inputs:
            before = float(old[name]["pins"].get(pin, {}).get("capacitance", 0))
            if before:
                nominal.append(abs(float(new[name]["pins"][pin].get("capacitance", 0)) / before - 1))
        rows.append({"cell": name, "instances": used.get(name, 0), "only_in": "",
                     "delay_change_ns": changes["delay"], "transition_change_ns": changes["transition"],
                     "constraint_change_ns": changes["constraint"], "arcs_unmatched": unmatched,
                     "nominal_cap_change": max(nominal, default=0.0),
                     "old_cap_low": min((low for low, _ in old_spread), default=1.0),
                     "old_cap_high": max((high for _, high in old_spread), default=1.0),
                     "new_cap_low": min((low for low, _ in new_spread), default=1.0),
                     "new_cap_high": max((high for _, high in new_spread), default=1.0)})
    return rows


def liberty_script(libraries, spef, side, args, workdir, endpoints=None):
    # The first session of a set lists every endpoint. The second reports the paths to the
    # endpoints chosen from both sets' lists.
    lines = [
        f"foreach lib {tcl_list(libraries)} {{ read_liberty $lib }}",
        f"read_db {(Path(args.flow) / 'final.odb').resolve()}",
        f"read_spef {spef}",
        "set ::clock_tree_built 1",
        f"read_sdc {Path(args.sdc).resolve()}",
        "",
        "# as the sign-off sets up each corner",
        "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
        "set_operating_conditions -analysis_type on_chip_variation",
        "set sta_recovery_removal_checks_enabled 1",
        "set sta_gated_clock_checks_enabled 1",
        f"read_spef {spef}",
        ""]
    if endpoints is None:
        lines += [
            f"set out [open {workdir / 'ends.tsv'} w]",
            f"foreach end [find_timing_paths -path_delay {side} -group_path_count 100000000 -endpoint_path_count 1] {{",
            "    puts $out [join [list [$end check_role] [get_full_name [get_property $end endpoint]] \\",
            "        [get_property $end slack] [get_property $end arrival] [get_property $end required] \\",
            "        [get_full_name [get_property $end startpoint]]] \\t]",
            "}",
            "close $out",
            "",
            "set used {}",
            "foreach instance [get_cells *] { dict incr used [get_property $instance ref_name] }",
            f"set out [open {workdir / 'cells.tsv'} w]",
            "dict for {cell count} $used { puts $out $cell\\t$count }",
            "close $out"]
    else:
        lines += [
            "set targets {}",
            f"set in [open {endpoints}]",
            "foreach name [split [string trim [read $in]] \\n] {",
            "    set found [get_pins -quiet $name]",
            "    if {![llength $found]} { set found [get_ports $name] }",
            "    lappend targets {*}$found",
            "}",
            "close $in",
            f"report_checks -path_delay {side} -to $targets -group_path_count 100000000 -endpoint_path_count 1 \\",
            "    -format full_clock_expanded -fields {input_pin} -digits 6 -no_line_splits \\",
            f"    > {workdir / 'paths.rpt'}"]
    return "\n".join(lines + [""])


def run_liberty_session(script, workdir, name, label):
    (workdir / f"{name}.tcl").write_text(script)
    command = shlex.split(label["pnr"]) + ["-log", str(workdir / f"{name}.log"), str(workdir / f"{name}.tcl")]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (workdir / f"{name}.out").write_text(result.stdout)
    print(f"  {label['text']:22} {time.time() - start:6.1f} s  {workdir}")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Failure(f"{label['text']} failed (exit {result.returncode}):\n{tail}")


def read_side_ends(path, roles):
    # worst check of each endpoint among the roles asked for
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Failure(f"{path} is missing")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if len(words) != 6:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        role, pin, slack, arrival, required, start = words
        if role not in roles or slack in ("", "INF"):
            continue
        try:
            found = {"role": role, "slack": float(slack), "arrival": float(arrival), "required": float(required),
                     "start": clean(start)}
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        pin = clean(pin)
        if pin not in ends or found["slack"] < ends[pin]["slack"]:
            ends[pin] = found
    if not ends:
        raise Failure(f"{path}: no {' or '.join(sorted(roles))} endpoints")
    return ends


def read_paths(path):
    # every path of a report_checks -format full_clock_expanded -fields input_pin report, by endpoint pin
    paths = {}
    state = "between"
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Failure(f"{path} is missing")
    for number, line in enumerate(lines, 1):
        text = line.strip()

        def fail():
            raise Failure(f"{path}:{number}: cannot read '{text}'")

        if line.startswith("Startpoint: "):
            if state != "between":
                fail()
            name, _, note = line[len("Startpoint: "):].partition(" ")
            current = {"start": clean(name), "start_note": note, "launch": [], "capture": []}
            state = "header"
        elif state == "between":
            if text:
                fail()
        elif state == "header":
            if line.startswith("Endpoint: "):
                name, _, note = line[len("Endpoint: "):].partition(" ")
                current["end"], current["end_note"] = clean(name), note
            elif line.startswith("Path Group: "):
                current["group"] = text.split(": ", 1)[1]
            elif line.startswith("Path Type: "):
                current["type"] = text.split(": ", 1)[1]
            elif text.startswith("(") and text.endswith(")"):
                key = "end_note" if "end" in current else "start_note"
                current[key] = text
            elif text.split() == ["Delay", "Time", "Description"] or not text:
                pass
            elif set(text) == {"-"}:
                state = "launch"
            else:
                fail()
        elif state in ("launch", "capture"):
            total = TOTAL_LINE.match(line)
            entry = PATH_LINE.match(line)
            if total and total.group(2) == ("data arrival time" if state == "launch" else "data required time"):
                current["arrival" if state == "launch" else "required"] = float(total.group(1))
                state = "gap" if state == "launch" else "summary"
            elif entry and not total:
                current[state].append((float(entry.group(1)), float(entry.group(2)), entry.group(3) or "",
                                       entry.group(4)))
            else:
                fail()
        elif state == "gap":
            if text:
                fail()
            state = "capture"
        elif state == "summary":
            total = TOTAL_LINE.match(line)
            if total and total.group(2).startswith("slack"):
                current["slack"] = float(total.group(1))
                if not current["launch"] or not current["capture"] or "end" not in current:
                    fail()
                pin = PIN_TEXT.match(current["launch"][-1][3])
                if not pin:
                    fail()
                if clean(pin.group(1)) not in paths or current["slack"] < paths[clean(pin.group(1))]["slack"]:
                    paths[clean(pin.group(1))] = current
                state = "between"
            elif not (total or set(text) == {"-"}):
                fail()
    if state != "between" or not paths:
        raise Failure(f"{path}: report ends inside a path or holds none")
    return paths


def instance_of(pin, cell):
    return pin if cell in ("in", "out") else pin.rsplit("/", 1)[0]


def split_path(record, label):
    # Cuts a path into its launch clock, start arc, data cells and wires, capture clock and
    # adjustments, and checks that the parts add up to the report's own totals.
    launch = record["launch"]
    if not CLOCK_EDGE.match(launch[0][3]):
        raise Failure(f"{label}: the launch side does not begin at a clock edge")
    lines = []
    start_at = None
    for index, (_, _, _, text) in enumerate(launch[1:], 1):
        pin = PIN_TEXT.match(text)
        if text == "input external delay":
            start_at = index
            break
        if pin and instance_of(*pin.groups()) == record["start"]:
            start_at = index + 1
            break
        if not pin and text not in CLOCK_LINES:
            raise Failure(f"{label}: unexpected '{text}' on the launch clock")
    if start_at is None or start_at >= len(launch):
        raise Failure(f"{label}: startpoint {record['start']} not found on its path")
    start_pin = PIN_TEXT.match(launch[start_at][3])
    start_cell = start_pin.group(2) if start_pin else "port"

    parts = {"launch_clock": sum(line[0] for line in launch[1:start_at]), "start": launch[start_at][0],
             "data_cells": 0.0, "data_wires": 0.0}
    previous = None
    for delay, _, edge, text in launch[start_at + 1:]:
        pin = PIN_TEXT.match(text)
        if not pin:
            raise Failure(f"{label}: unexpected '{text}' on the data path")
        instance = instance_of(*pin.groups())
        kind = "cell" if pin.group(2) == "in" or (previous == instance and pin.group(2) != "out") else "wire"
        parts["data_cells" if kind == "cell" else "data_wires"] += delay
        lines.append(("data", kind, pin.group(2), pin.group(1), edge, delay))
        previous = instance
    for delay, _, edge, text in launch[1:start_at + 1]:
        pin = PIN_TEXT.match(text)
        if pin:
            section = "start" if text == launch[start_at][3] else "launch clock"
            lines.append((section, "cell" if section == "start" else "clock", pin.group(2), pin.group(1), edge, delay))

    capture = record["capture"]
    if not CLOCK_EDGE.match(capture[0][3]):
        raise Failure(f"{label}: the capture side does not begin at a clock edge")
    parts.update({"capture_clock": 0.0, "uncertainty": 0.0, "crpr": 0.0, "check": 0.0})
    on_clock = True
    for delay, _, edge, text in capture[1:]:
        pin = PIN_TEXT.match(text)
        if on_clock and (pin or text in CLOCK_LINES):
            parts["capture_clock"] += delay
            if pin:
                lines.append(("capture clock", "clock", pin.group(2), pin.group(1), edge, delay))
            continue
        on_clock = False
        if pin:
            raise Failure(f"{label}: pin '{text}' after the capture clock")
        key = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "crpr"}.get(text, "check")
        parts[key] += delay

    end_pin = PIN_TEXT.match(launch[-1][3])
    tolerance = 2e-6 * (len(launch) + len(capture))
    arrival = launch[0][0] + sum(parts[key] for key in ARRIVAL_PARTS)
    required = capture[0][0] + sum(parts[key] for key in REQUIRED_PARTS)
    if abs(arrival - record["arrival"]) > tolerance or abs(required - record["required"]) > tolerance:
        raise Failure(f"{label}: the parts of the path do not add up to its arrival and required times")
    end_cell = end_pin.group(2)
    kinds = []
    for cell, port in ((start_cell, "input port"), (end_cell, "output port")):
        kinds.append(port if cell in ("port", "out") else "SRAM" if cell.startswith("RM_") else
                     "clock gate" if "lgcp" in cell else "flop")
    return {"parts": parts, "lines": lines, "start_cell": start_cell, "end_cell": end_cell,
            "path_type": f"{kinds[0]} to {kinds[1]}".replace("SRAM to", "SRAM read to"),
            "pins": [(line[0], line[3], line[4]) for line in lines]}


def read_signoff_slacks(path, side):
    # the sign-off timer's own slack of each endpoint, the worst of its checks
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Failure(f"{path} is missing")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) < 6:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        if words[1] != side:
            continue
        try:
            slack = float(words[4])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        pin = clean(words[5])
        found[pin] = min(slack, found.get(pin, slack))
    if not found:
        raise Failure(f"{path}: no {side} slacks")
    return found


def percentile(values, share):
    ranked = sorted(values)
    return ranked[min(len(ranked) - 1, max(0, round(share * (len(ranked) - 1))))]


def compare_endpoints(check, chosen, session, reference, cell_deltas):
    # one row for each endpoint, with the slack change cut into the parts of its path
    signoff, flow = session["signoff"]["ends"], session["flow"]["ends"]
    sign = 1.0 if LIBERTY_CHECKS[check][0] == "max" else -1.0
    rows = []
    for pin in chosen:
        if pin not in reference:
            raise Failure(f"{check}: {pin} is not in the sign-off results {session['facts']}")
        split = {}
        for name in ("signoff", "flow"):
            record = session[name]["paths"].get(pin)
            if record is None:
                raise Failure(f"{check}: no path to {pin} in the report with the {name} views")
            if abs(record["slack"] - session[name]["ends"][pin]["slack"]) > 2e-5:
                raise Failure(f"{check}: with the {name} views the report gives {pin} a slack of "
                              f"{record['slack']}, the search {session[name]['ends'][pin]['slack']}")
            split[name] = split_path(record, f"{check} {name} {pin}")
        row = {"check": check, "endpoint": pin, "path_type": split["signoff"]["path_type"],
               "startpoint": signoff[pin]["start"],
               "slack_signoff_ns": signoff[pin]["slack"], "slack_flow_ns": flow[pin]["slack"],
               "slack_change_ns": flow[pin]["slack"] - signoff[pin]["slack"],
               "arrival_signoff_ns": signoff[pin]["arrival"], "arrival_flow_ns": flow[pin]["arrival"],
               "arrival_change_ns": flow[pin]["arrival"] - signoff[pin]["arrival"],
               "required_change_ns": flow[pin]["required"] - signoff[pin]["required"],
               "same_path": split["signoff"]["pins"] == split["flow"]["pins"],
               "signoff_timer_ns": reference[pin]}
        for key in ARRIVAL_PARTS + REQUIRED_PARTS:
            change = split["flow"]["parts"][key] - split["signoff"]["parts"][key]
            row[key + "_ns"] = (-1 if key in ARRIVAL_PARTS else 1) * sign * change
        rows.append(row)
        if row["same_path"]:
            for before, after in zip(split["signoff"]["lines"], split["flow"]["lines"]):
                cell_deltas.setdefault((before[0], before[1], before[2]), []).append(after[5] - before[5])
    return rows


def liberty(args):
    out = Path(args.out)
    flow_sets = flow_libraries(args.tech)
    sessions = {}
    for check, timing in (("setup", args.signoff_timing), ("hold", args.signoff_fast_timing)):
        libraries, spef, facts = signoff_session(timing)
        corner = LIBERTY_CHECKS[check][2]
        if corner not in flow_sets:
            raise Failure(f"{Path(args.tech) / 'tech.tcl'}: no libs_{corner}")
        sessions[check] = {"spef": spef, "facts": facts, "sets": {"signoff": libraries, "flow": flow_sets[corner]}}
    for session in sessions.values():
        for path in [session["spef"], session["facts"], Path(args.flow) / "final.odb", Path(args.sdc)] + \
                [Path(lib) for group in session["sets"].values() for lib in group]:
            if not Path(path).exists():
                raise Failure(f"{path} is missing")

    # which file each set reads for the cells and for each SRAM
    view_rows = []
    for check, session in sessions.items():
        views = {name: {library_role(lib): lib for lib in group} for name, group in session["sets"].items()}
        if set(views["signoff"]) != set(views["flow"]):
            raise Failure(f"{check}: the sign-off reads views of {sorted(views['signoff'])}, "
                          f"the flow of {sorted(views['flow'])}")
        for role in sorted(views["signoff"], key=lambda role: role != "standard cells"):
            headers = {name: liberty_header(views[name][role]) for name in views}
            view_rows.append({"check": check, "view": role, "signoff_file": views["signoff"][role],
                              "signoff_revision": headers["signoff"]["revision"],
                              "signoff_date": headers["signoff"]["date"],
                              "flow_file": views["flow"][role], "flow_revision": headers["flow"]["revision"],
                              "flow_date": headers["flow"]["date"],
                              "same_content": file_digest(views["signoff"][role]) == file_digest(views["flow"][role])})
        session["views"] = views

    print("sessions")
    for check, session in sessions.items():
        side, roles, _ = LIBERTY_CHECKS[check]
        for name, libraries in session["sets"].items():
            workdir = out.resolve() / f"{check}_{name}"
            workdir.mkdir(parents=True, exist_ok=True)
            for old in workdir.glob("*"):
                old.unlink()
            run_liberty_session(liberty_script(libraries, session["spef"], side, args, workdir), workdir, "ends",
                                {"pnr": args.pnr, "text": f"{check} {name} endpoints"})
            used = {}
            for number, line in enumerate(open(workdir / "cells.tsv"), 1):
                words = line.rstrip("\n").split("\t")
                if len(words) != 2 or not words[1].isdigit():
                    raise Failure(f"{workdir / 'cells.tsv'}:{number}: cannot read '{line.strip()}'")
                used[words[0]] = int(words[1])
            session[name] = {"ends": read_side_ends(workdir / "ends.tsv", roles), "workdir": workdir}
            session["used"] = used

    # the worst endpoints under the sign-off's views, and those whose slack changes most
    for check, session in sessions.items():
        signoff, flow = session["signoff"]["ends"], session["flow"]["ends"]
        missing = [pin for pin in signoff if pin not in flow]
        if missing:
            raise Failure(f"{check}: {len(missing)} endpoints are not timed with the flow's views, "
                          f"such as {missing[0]}")
        if len(signoff) < args.endpoints:
            raise Failure(f"{check}: only {len(signoff)} endpoints, {args.endpoints} asked for")
        session["worst"] = sorted(signoff, key=lambda pin: signoff[pin]["slack"])[:args.endpoints]
        changes = {pin: flow[pin]["slack"] - signoff[pin]["slack"] for pin in signoff}
        session["changed"] = sorted(signoff, key=changes.get)[:args.endpoints]
        session["flow_worst"] = sorted(flow, key=lambda pin: flow[pin]["slack"])[:args.endpoints]
        chosen = out.resolve() / f"{check}_endpoints.txt"
        chosen.write_text("\n".join(sorted(set(session["worst"]) | set(session["changed"]))) + "\n")
        for name, libraries in session["sets"].items():
            workdir = session[name]["workdir"]
            script = liberty_script(libraries, session["spef"], LIBERTY_CHECKS[check][0], args, workdir, chosen)
            run_liberty_session(script, workdir, "paths", {"pnr": args.pnr, "text": f"{check} {name} paths"})
            session[name]["paths"] = read_paths(workdir / "paths.rpt")

    endpoint_rows = []
    summary_rows = []
    part_rows = []
    type_rows = []
    cell_rows = []
    for check, session in sessions.items():
        signoff, flow = session["signoff"]["ends"], session["flow"]["ends"]
        reference = read_signoff_slacks(session["facts"], LIBERTY_CHECKS[check][0])
        all_changes = [flow[pin]["slack"] - signoff[pin]["slack"] for pin in signoff]
        for chosen in ("worst", "changed"):
            cell_deltas = {}
            rows = compare_endpoints(check, session[chosen], session, reference, cell_deltas)
            for row in rows:
                row["set"] = chosen
            endpoint_rows += rows
            changes = [row["slack_change_ns"] for row in rows]
            gaps = {kind: [abs(row["slack_signoff_ns"] - row["signoff_timer_ns"]) for row in rows
                           if ("port" in row["path_type"]) == (kind == "ports")] for kind in ("registers", "ports")}
            summary_rows.append({
                "check": check, "set": chosen, "endpoints": len(rows),
                "signoff_worst_ns": min(row["slack_signoff_ns"] for row in rows),
                "flow_worst_ns": min(row["slack_flow_ns"] for row in rows),
                "change_min_ns": min(changes), "change_mean_ns": sum(changes) / len(changes),
                "change_p10_ns": percentile(changes, 0.1), "change_median_ns": percentile(changes, 0.5),
                "change_p90_ns": percentile(changes, 0.9), "change_max_ns": max(changes),
                "flow_lower": sum(1 for change in changes if change < 0),
                "same_path": sum(1 for row in rows if row["same_path"]),
                "common_worst": len(set(session[chosen]) & set(session["flow_worst"])),
                "timer_gap_registers_ns": max(gaps["registers"], default=0.0),
                "timer_gap_mean_ns": sum(gaps["registers"]) / len(gaps["registers"]) if gaps["registers"] else None,
                "timer_gap_ports_ns": max(gaps["ports"], default=0.0),
                "all_endpoints": len(all_changes), "all_change_min_ns": min(all_changes),
                "all_change_mean_ns": sum(all_changes) / len(all_changes), "all_change_max_ns": max(all_changes)})
            for key in ARRIVAL_PARTS + REQUIRED_PARTS:
                values = [row[key + "_ns"] for row in rows]
                part_rows.append({"check": check, "set": chosen, "part": key, "mean_ns": sum(values) / len(values),
                                  "min_ns": min(values), "max_ns": max(values)})
            for kind in sorted({row["path_type"] for row in rows}):
                values = [row["slack_change_ns"] for row in rows if row["path_type"] == kind]
                type_rows.append({"check": check, "set": chosen, "path_type": kind, "endpoints": len(values),
                                  "mean_ns": sum(values) / len(values), "min_ns": min(values),
                                  "max_ns": max(values)})
            for (section, kind, cell), values in sorted(cell_deltas.items()):
                cell_rows.append({"check": check, "set": chosen, "section": section, "kind": kind, "cell": cell,
                                  "arcs": len(values), "total_ns": sum(values),
                                  "mean_ps": 1000 * sum(values) / len(values),
                                  "max_ps": 1000 * max(values, key=abs)})

    # the cell libraries themselves
    library_rows = []
    for check, session in sessions.items():
        old = read_cell_library(session["views"]["signoff"]["standard cells"])
        new = read_cell_library(session["views"]["flow"]["standard cells"])
        for row in compare_cell_libraries(old, new, session["used"]):
            library_rows.append({"check": check, **row})

    # Ports take their budgets from a reference register that each timer picks for itself, so only
    # register endpoints are held to the sign-off timer. On long paths the two timers differ by tens
    # of picoseconds, so the largest gap is held only on the worst set.
    sets = {"worst": "worst", "changed": "most changed"}
    errors = []
    for row in summary_rows:
        name = f"{row['check']}, {sets[row['set']]}"
        if row["timer_gap_mean_ns"] is None:
            errors.append(f"{name}: no register endpoint to hold to the sign-off timer")
        elif row["timer_gap_mean_ns"] > REPRODUCTION_MEAN_BAR:
            errors.append(f"{name}: at register endpoints the session with the sign-off's views differs from the "
                          f"sign-off timer by {row['timer_gap_mean_ns']:.4f} ns on average")
        elif row["set"] == "worst" and row["timer_gap_registers_ns"] > REPRODUCTION_BAR:
            errors.append(f"{name}: at register endpoints the session with the sign-off's views differs from the "
                          f"sign-off timer by up to {row['timer_gap_registers_ns']:.4f} ns")

    write_csv(out / "endpoints.csv", endpoint_rows)
    write_csv(out / "summary.csv", summary_rows)
    write_csv(out / "parts.csv", part_rows)
    write_csv(out / "path_types.csv", type_rows)
    write_csv(out / "cells.csv", cell_rows)
    write_csv(out / "views.csv", view_rows)
    write_csv(out / "libraries.csv", [row for row in library_rows if "delay_change_ns" in row])
    (out / "liberty.json").write_text(json.dumps({"summary": summary_rows, "parts": part_rows, "views": view_rows,
                                                  "errors": errors}, indent=1) + "\n")

    labels = {"launch_clock": "launch clock", "start": "start arc", "data_cells": "data path cells",
              "data_wires": "data path wires", "capture_clock": "capture clock", "uncertainty": "uncertainty",
              "crpr": "reconvergence credit", "check": "setup or hold time"}
    used = []
    for check in sessions:
        rows = [row for row in library_rows if row["check"] == check and row.get("instances") and
                "delay_change_ns" in row and (row["new_cap_low"], row["new_cap_high"]) != (1.0, 1.0)]
        used += sorted(rows, key=lambda row: -row["instances"])[:12]
    text = [
        "Cell library views", "==================", "",
        rst_table(["Check", "View", "Sign-off file", "Rev.", "Flow file", "Rev.", "Same"],
                  [[row["check"], row["view"], row["signoff_file"], row["signoff_revision"], row["flow_file"],
                    row["flow_revision"], "yes" if row["same_content"] else "no"] for row in view_rows]), "",
        f"Slack with the flow's views less slack with the sign-off's views (ns). The worst are the {args.endpoints} "
        "endpoints with the least slack under the sign-off's views, the most changed those whose slack "
        "falls most. The timer gap is the largest difference between the session with the sign-off's views "
        "and the sign-off's own result, as a mean and a largest figure at registers and as a largest figure at "
        "ports.", "",
        rst_table(["Check", "Set", "WNS sign-off", "WNS flow", "Least", "Mean", "Median", "Most", "Flow lower",
                   "Same path", "Gap mean", "Gap reg.", "Gap ports"],
                  [[row["check"], sets[row["set"]], f"{row['signoff_worst_ns']:+.3f}", f"{row['flow_worst_ns']:+.3f}",
                    f"{row['change_min_ns']:+.3f}", f"{row['change_mean_ns']:+.3f}",
                    f"{row['change_median_ns']:+.3f}", f"{row['change_max_ns']:+.3f}",
                    f"{row['flow_lower']}/{row['endpoints']}", f"{row['same_path']}/{row['endpoints']}",
                    "-" if row["timer_gap_mean_ns"] is None else f"{row['timer_gap_mean_ns']:.4f}",
                    f"{row['timer_gap_registers_ns']:.4f}", f"{row['timer_gap_ports_ns']:.4f}"]
                   for row in summary_rows]), "",
        "Over every endpoint of the check:", "",
        rst_table(["Check", "Endpoints", "Least", "Mean", "Most"],
                  [[row["check"], row["all_endpoints"], f"{row['all_change_min_ns']:+.3f}",
                    f"{row['all_change_mean_ns']:+.3f}", f"{row['all_change_max_ns']:+.3f}"]
                   for row in summary_rows if row["set"] == "worst"]), "",
        "The slack change cut into the parts of each path (ns, negative where the flow's views lose slack):", "",
        rst_table(["Check", "Set", "Part", "Mean", "Least", "Most"],
                  [[row["check"], sets[row["set"]], labels[row["part"]], f"{row['mean_ns']:+.4f}",
                    f"{row['min_ns']:+.4f}", f"{row['max_ns']:+.4f}"] for row in part_rows]), "",
        rst_table(["Check", "Set", "Path", "Endpoints", "Mean", "Least", "Most"],
                  [[row["check"], sets[row["set"]], row["path_type"], row["endpoints"], f"{row['mean_ns']:+.3f}",
                    f"{row['min_ns']:+.3f}", f"{row['max_ns']:+.3f}"] for row in type_rows]), "",
        "Arcs on paths that are the same under both views, largest total first (delay with the flow's "
        "views less delay with the sign-off's):", ""]
    for check in sessions:
        for chosen in sets:
            rows = sorted((row for row in cell_rows if row["check"] == check and row["set"] == chosen),
                          key=lambda row: -abs(row["total_ns"]))[:8]
            text += [f"{check}, {sets[chosen]}:", "",
                     rst_table(["Section", "Kind", "Cell", "Arcs", "Total (ns)", "Mean (ps)", "Largest (ps)"],
                               [[row["section"], row["kind"], row["cell"], row["arcs"], f"{row['total_ns']:+.3f}",
                                 f"{row['mean_ps']:+.2f}", f"{row['max_ps']:+.2f}"] for row in rows]), ""]
    text += [
        "The most used cells with inputs, largest count first (every cell in libraries.csv): the largest "
        "change of their delay, slew and check tables (ns), and the lowest and highest input capacitance over "
        "each file's ranges, against the value for the same edge:", "",
        rst_table(["Check", "Cell", "Instances", "Delay", "Slew", "Check", "Sign-off cap", "Flow cap"],
                  [[row["check"], row["cell"], row["instances"], f"{row['delay_change_ns']:.4f}",
                    f"{row['transition_change_ns']:.4f}", f"{row['constraint_change_ns']:.4f}",
                    f"{row['old_cap_low']:.3f}-{row['old_cap_high']:.3f}",
                    f"{row['new_cap_low']:.3f}-{row['new_cap_high']:.3f}"] for row in used]), "",
        "Result: " + ("PASS" if not errors else "FAIL, " + "; ".join(errors)), ""]
    (out / "liberty.rst").write_text("\n".join(text))
    print("\n".join(text))
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "calibrate", "margins", "liberty"])
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN"),
                        help="layout tool command line for the timing sessions (default $PNR_RUN)")
    parser.add_argument("--flow", default="build/flow", help="folder of the stage checkpoints")
    parser.add_argument("--tech", default="build/flow/tech")
    parser.add_argument("--rc", help="set_layer_rc script (default TECH/rc.tcl)")
    parser.add_argument("--spef", default="build/signoff/benitoite_edt/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--signoff-timing", default="build/signoff/benitoite_edt/timing/func/slow_1p08V_125C/sta.tcl",
                        help="sign-off timing script whose libraries are used")
    parser.add_argument("--signoff-fast-timing",
                        default="build/signoff/benitoite_edt/timing/func/fast_1p32V_m40C/sta.tcl",
                        help="liberty: sign-off timing script of the hold corner")
    parser.add_argument("--liberty", nargs="+", help="slow-corner libraries (default those of --signoff-timing)")
    parser.add_argument("--routed-def", help="routed DEF (default FLOW/final.def)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="benitoite_edt")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--limits", nargs="+", help="margins: STAGE=NS, the margin that each stage's drops must keep within")
    parser.add_argument("--out", help="output folder (default build/corr, for liberty build/liberty_compare)")
    parser.add_argument("--write", help="calibrate: calibration file to write")
    parser.add_argument("--layout", help="calibrate: commit of the layout, recorded in the file")
    args = parser.parse_args()

    try:
        if not args.pnr:
            raise Failure("no layout tool: give --pnr or set PNR_RUN")
        if args.command == "liberty":
            args.out = args.out or "build/liberty_compare"
            Path(args.out).mkdir(parents=True, exist_ok=True)
            return liberty(args)
        args.out = args.out or "build/corr"
        args.rc = Path(args.rc or Path(args.tech) / "rc.tcl").resolve()
        args.spef = Path(args.spef).resolve()
        args.routed_def = Path(args.routed_def or Path(args.flow) / "final.def")
        args.liberty = args.liberty or signoff_libraries(args.signoff_timing)
        for path in [args.rc, args.spef, args.routed_def, Path(args.sdc)] + [Path(lib) for lib in args.liberty]:
            if not Path(path).exists():
                raise Failure(f"{path} is missing")
        Path(args.out).mkdir(parents=True, exist_ok=True)
        return {"check": check, "calibrate": calibrate, "margins": margins}[args.command](args)
    except Failure as error:
        print(f"correlate: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
