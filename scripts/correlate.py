#!/usr/bin/env python3
import argparse
import csv
import datetime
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


def margins(args):
    print("sessions")
    slacks = {}
    for stage in STAGES:
        slacks[stage] = read_ends(run_session(stage, args) / "ends.tsv")
    endpoints = worst_endpoints(slacks["signoff"], args.endpoints)

    rows = []
    errors = []
    for stage in STAGES:
        if stage == "signoff":
            continue
        missing = [pin for pin in endpoints if pin not in slacks[stage]]
        if missing:
            errors.append(f"{stage}: {len(missing)} endpoints missing, such as {missing[0]}")
            continue
        drops = [slacks[stage][pin]["slack"] - slacks["signoff"][pin]["slack"] for pin in endpoints]
        rows.append({"stage": stage, "endpoints": len(drops),
                     "stage_wns_ns": min(slacks[stage][pin]["slack"] for pin in endpoints),
                     "drop_worst_ns": max(drops), "drop_mean_ns": sum(drops) / len(drops),
                     "drop_least_ns": min(drops),
                     "worst_endpoint": endpoints[max(range(len(drops)), key=drops.__getitem__)]})
    rows.append({"stage": "signoff", "endpoints": len(endpoints),
                 "stage_wns_ns": slacks["signoff"][endpoints[0]]["slack"],
                 "drop_worst_ns": 0.0, "drop_mean_ns": 0.0, "drop_least_ns": 0.0, "worst_endpoint": ""})
    write_csv(Path(args.out) / "margins.csv", rows)

    with open(Path(args.out) / "margins_endpoints.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint"] + list(STAGES))
        for pin in endpoints:
            writer.writerow([pin] + [f"{slacks[stage][pin]['slack']:.4f}" if pin in slacks[stage] else ""
                                     for stage in STAGES])

    print(rst_table(["Stage", "WNS on the set (ns)", "Drop worst (ns)", "Drop mean (ns)", "Drop least (ns)"],
                    [[row["stage"], f"{row['stage_wns_ns']:+.3f}", f"{row['drop_worst_ns']:+.3f}",
                      f"{row['drop_mean_ns']:+.3f}", f"{row['drop_least_ns']:+.3f}"] for row in rows]))
    for error in errors:
        print(f"FAIL: {error}")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "calibrate", "margins"])
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN"),
                        help="layout tool command line for the timing sessions (default $PNR_RUN)")
    parser.add_argument("--flow", default="build/flow", help="folder of the stage checkpoints")
    parser.add_argument("--tech", default="build/flow/tech")
    parser.add_argument("--rc", help="set_layer_rc script (default TECH/rc.tcl)")
    parser.add_argument("--spef", default="build/signoff/benitoite_edt/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--signoff-timing", default="build/signoff/benitoite_edt/timing/func/slow_1p08V_125C/sta.tcl",
                        help="sign-off timing script whose libraries are used")
    parser.add_argument("--liberty", nargs="+", help="slow-corner libraries (default those of --signoff-timing)")
    parser.add_argument("--routed-def", help="routed DEF (default FLOW/final.def)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="benitoite_edt")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--out", default="build/corr")
    parser.add_argument("--write", help="calibrate: calibration file to write")
    parser.add_argument("--layout", help="calibrate: commit of the layout, recorded in the file")
    args = parser.parse_args()

    try:
        if not args.pnr:
            raise Failure("no layout tool: give --pnr or set PNR_RUN")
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
