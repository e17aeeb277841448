#!/usr/bin/env python3
import argparse
import fnmatch
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = "flow/scripts/clock_targets.tcl"


class Missing(Exception):
    pass


def run_corner(tool, corner, liberty, spef, args, out):
    arrivals = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    arrivals.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_CORNER": corner,
        "CLOCK_LIBERTY": " ".join(liberty),
        "CLOCK_DATABASE": args.database,
        "CLOCK_SDC": args.sdc,
        "CLOCK_SPEF": spef,
        "CLOCK_ARRIVALS": str(arrivals),
    })
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(tool) + [SCRIPT], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Missing(f"{corner}: the timing session exited with {status}, see {log}")
    return arrivals


def read_arrivals(path, corner):
    data = {"clocks": {}, "registers": {}, "srams": [], "captures": {}, "ports": []}
    ended = False
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "corner":
                    data["corner"] = fields[1]
                elif kind == "unannotated":
                    data["unannotated"] = int(fields[1])
                elif kind == "loaded_unannotated":
                    data.setdefault("loaded_unannotated", []).append(fields[1])
                elif kind == "bare_clock":
                    data.setdefault("bare_clock", []).append(fields[1])
                elif kind == "clock":
                    data["clocks"][fields[1]] = (float(fields[2]), fields[3] == "1")
                elif kind == "register":
                    clock, group, late, _, pin = fields[1:6]
                    data["registers"].setdefault(pin, []).append((clock, group, float(late)))
                elif kind == "sram":
                    clock, late, _, pin = fields[1:5]
                    slew = float(fields[5]) if len(fields) > 5 else None
                    master = fields[6] if len(fields) > 6 else None
                    data["srams"].append((clock, pin, float(late), slew, master))
                elif kind == "capture":
                    data["captures"].setdefault(fields[1], []).append(fields[2])
                elif kind == "port":
                    data["ports"].append((fields[1], fields[3]))
                elif kind == "shared":
                    data.setdefault("shared", {})[fields[1]] = (float(fields[2]), fields[3])
                elif kind == "clock_nets":
                    data["clock_nets"] = int(fields[1])
                elif kind == "end":
                    ended = True
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise Missing(f"{path}:{number}: line not understood: {line.strip()}")
    if not ended:
        raise Missing(f"{path}: cut off before its end line")
    if data.get("corner") != corner:
        raise Missing(f"{path}: holds corner {data.get('corner')}, not {corner}")
    if "loaded_unannotated" in data:
        raise Missing(f"{corner}: {len(data['loaded_unannotated'])} drivers with loads have no parasitics, "
                      f"such as {', '.join(data['loaded_unannotated'][:5])}")
    if "bare_clock" in data:
        raise Missing(f"{corner}: clock nets without parasitics, driven by {', '.join(data['bare_clock'][:5])}")
    if not data.get("clock_nets"):
        raise Missing(f"{corner}: no clock net was walked")
    return data


def spread(values):
    return min(values), max(values), sum(values) / len(values), max(values) - min(values)


def measure(data, budgets, corner):
    rows = []
    errors = []

    def check(name, values, insertion=None, skew=None, shared=0.0):
        if not values:
            errors.append(f"{corner}: {name}: no registers or pins found")
            rows.append((corner, name, 0, None, None, None, None, "", "MISSING"))
            return
        low, high, mean, width = spread(values)
        budget = []
        verdict = "ok"
        for figure, value, limit in (("insertion", high - shared, insertion), ("skew", width, skew)):
            if limit is None:
                continue
            budget.append(f"{figure} {limit:.3f}" + (f" below {shared:.3f}" if figure == "insertion" and shared else ""))
            if value > limit:
                verdict = "OVER"
                errors.append(f"{corner}: {name}: {figure} {value:.3f} ns over its budget of {limit:.3f} ns")
        rows.append((corner, name, len(values), low, high, mean, width, ", ".join(budget), verdict))

    # A register that a generated clock reaches belongs to that clock alone.
    generated = {name for name, (_, is_generated) in data["clocks"].items() if is_generated}
    owner = {}
    for pin, entries in data["registers"].items():
        chosen = [entry for entry in entries if entry[0] in generated] or entries
        if len({entry[0] for entry in chosen}) > 1:
            errors.append(f"{corner}: {pin} is clocked by {', '.join(entry[0] for entry in chosen)}")
        owner[pin] = chosen[0]
    instance_of = {pin.rsplit("/", 1)[0]: pin for pin in owner}

    # With insertion_from = "shared" the insertion counts from the last net that the
    # clocks of all registers pass through, where the derates start to act.
    shared = 0.0
    if any(budget.get("insertion_from") == "shared" for budget in budgets["clock"].values()):
        roots = data.get("shared", {})
        if len(roots) != 1:
            errors.append(f"{corner}: {len(roots)} shared clock trunks found, one expected")
        else:
            (shared, where), = roots.values()
            data["shared_note"] = f"{corner}: every register's clock passes through {where}, reached at {shared:.3f} ns"
    for clock, budget in budgets["clock"].items():
        if budget.get("insertion_from", "port") not in ("port", "shared"):
            raise ValueError(f"insertion_from of {clock}: {budget['insertion_from']}")
        if clock not in data["clocks"]:
            errors.append(f"{corner}: clock {clock} is not defined")
            continue
        below = shared if budget.get("insertion_from") == "shared" else 0.0
        arrivals = [late for name, _, late in owner.values() if name == clock]
        check(f"{clock} registers", arrivals, insertion=budget["insertion"], skew=budget["skew"], shared=below)
        srams = [late for name, _, late, _, _ in data["srams"] if name == clock]
        if budget["sram_reads"]:
            check(f"{clock} sram clock pins", srams, insertion=budget["insertion"], shared=below)
        elif srams:
            errors.append(f"{corner}: {clock} reaches {len(srams)} sram clock pins, none expected")
    for clock in data["clocks"]:
        if clock not in budgets["clock"]:
            errors.append(f"{corner}: clock {clock} has no budget")

    groups = {}
    for clock, group, late in owner.values():
        if group != "free":
            groups.setdefault(group, []).append((clock, late))
    for group, budget in budgets["group"].items():
        arrivals = [late for clock, late in groups.get(group, []) if clock == budget["clock"]]
        check(f"{budget['clock']} gated by {group}", arrivals, skew=budget["skew"])
    for group in groups:
        if group not in budgets["group"]:
            errors.append(f"{corner}: clock gate {group} has no budget")

    for name, budget in budgets["interface"].items():
        cells = {cell for port, cell in data["ports"]
                 if any(fnmatch.fnmatchcase(port, pattern) for pattern in budget["ports"])}
        arrivals = []
        for cell in sorted(cells):
            pin = instance_of.get(cell)
            if pin is None:
                continue
            clock, _, late = owner[pin]
            if clock != budget["clock"]:
                errors.append(f"{corner}: {name} interface register {cell} is on {clock}, not {budget['clock']}")
                continue
            arrivals.append(late)
        check(f"{budget['clock']} {name} port registers", arrivals, skew=budget["skew"])

    # lead of every sram read port over each of its capture registers, and the slew at
    # every sram clock pin, against the window of its macro or else of the corner
    tables = {table["macro"]: table for table in budgets.get("sram", {}).values()}
    leads = []
    slews = []
    ports = {}
    for clock, pin, late, slew, master in data["srams"]:
        if tables:
            table = tables.get(master)
            if table is None:
                errors.append(f"{corner}: {pin} is a pin of {master}, which has no [sram] budget")
                continue
            low, high = table["lead"][corner]
            limit = table["slew"][corner]
            if slew is None:
                errors.append(f"{corner}: {pin}: no slew measured")
            else:
                slews.append((corner, pin, slew, limit))
                if slew > limit:
                    errors.append(f"{corner}: {pin}: slew {slew:.3f} ns over its budget of {limit:.3f} ns")
        else:
            low, high = budgets["corner"][corner]["sram_lead"]
        captures = [owner[instance_of[cell]][2] for cell in data["captures"].get(pin, []) if cell in instance_of]
        if not captures:
            continue
        ports[master] = ports.get(master, 0) + 1
        first = min(captures) - late
        last = max(captures) - late
        passed = first >= low and last <= high
        mean = sum(captures) / len(captures) - late
        leads.append((corner, pin, len(captures), late, first, mean, last, "ok" if passed else "OUT"))
        if not passed:
            errors.append(f"{corner}: {pin} leads its capture registers by {first:.3f} to {last:.3f} ns, "
                          f"outside {low:.2f} to {high:.2f} ns")
    expected = sum(budget["sram_reads"] for budget in budgets["clock"].values())
    if len(leads) != expected:
        errors.append(f"{corner}: {len(leads)} sram read ports with capture registers, {expected} expected")
    for name, table in budgets.get("sram", {}).items():
        if ports.get(table["macro"], 0) != table["reads"]:
            errors.append(f"{corner}: {ports.get(table['macro'], 0)} {name} read ports with capture registers, "
                          f"{table['reads']} expected")
    return rows, leads, slews, errors


def tcl_word(value):
    return "{" + str(value) + "}"


def write_tcl(budgets, path):
    """Budgets as Tcl, for the post-route clock stage of the flow."""
    lines = []
    for corner, setting in budgets["corner"].items():
        if "sram_lead" in setting:
            low, high = setting["sram_lead"]
            lines.append(f"dict set sram_lead {corner} {{{low} {high}}}")
    for table in budgets.get("sram", {}).values():
        for corner in budgets["corner"]:
            low, high = table["lead"][corner]
            lines.append(f"dict set sram_windows {table['macro']} {corner} {{{low} {high}}}")
            lines.append(f"dict set sram_windows {table['macro']} slew {corner} {table['slew'][corner]}")
    # a budget counted from the shared trunk is marked, and the flow adds that trunk's arrival
    insertion = {name: f"{budget['insertion']}" + (" from_shared 1" if budget.get("insertion_from") == "shared" else "")
                 for name, budget in budgets["clock"].items()}
    for name, budget in budgets["clock"].items():
        lines.append(f"dict set skew_groups {tcl_word(name + ' registers')} "
                     f"{{kind clock clock {name} skew {budget['skew']} insertion {insertion[name]}}}")
    for name, budget in budgets["group"].items():
        lines.append(f"dict set skew_groups {tcl_word(budget['clock'] + ' gated by ' + name)} "
                     f"{{kind gate gate {tcl_word(name)} clock {budget['clock']} skew {budget['skew']} "
                     f"insertion {insertion[budget['clock']]}}}")
    for name, budget in budgets["interface"].items():
        ports = " ".join(budget["ports"])
        lines.append(f"dict set skew_groups {tcl_word(budget['clock'] + ' ' + name + ' port registers')} "
                     f"{{kind interface ports {tcl_word(ports)} clock {budget['clock']} skew {budget['skew']} "
                     f"insertion {insertion[budget['clock']]}}}")
    Path(path).write_text("set sram_lead [dict create]\nset sram_windows [dict create]\nset skew_groups [dict create]\n"
                          + "\n".join(lines) + "\n")


def number(value, width=8):
    return f"{value:{width}.3f}" if value is not None else " " * (width - 1) + "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner, once for each corner of the budgets")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--budgets", default="flow/clock_targets.toml")
    parser.add_argument("--tool", default=os.environ.get("PNR_RUN"),
                        help="command that runs a Tcl script in the layout tool (default: $PNR_RUN)")
    parser.add_argument("--out", default="build/clock_targets")
    parser.add_argument("--write-tcl", metavar="FILE", help="only write the budgets as Tcl into FILE")
    args = parser.parse_args()

    errors = []
    try:
        with open(args.budgets, "rb") as file:
            budgets = tomllib.load(file)
        for key in ("corner", "clock", "group", "interface"):
            if not budgets.get(key):
                raise Missing(f"{args.budgets}: no [{key}] table")
        for corner, setting in budgets["corner"].items():
            if "sram_lead" not in setting and not budgets.get("sram"):
                raise Missing(f"{args.budgets}: corner {corner} has no sram_lead and there is no [sram] table")
    except (OSError, tomllib.TOMLDecodeError, Missing) as error:
        print(f"check_clocks: FAIL: {error}")
        return 1
    if args.write_tcl:
        try:
            write_tcl(budgets, args.write_tcl)
        except (KeyError, TypeError, ValueError) as error:
            print(f"check_clocks: FAIL: {args.budgets} is incomplete: {error!r}")
            return 1
        return 0
    if not args.tool:
        print("check_clocks: FAIL: no tool command, give --tool or set PNR_RUN")
        return 1
    if not Path(args.database).is_file():
        print(f"check_clocks: FAIL: no database {args.database}")
        return 1

    spefs = {}
    for item in args.spef:
        corner, _, path = item.partition("=")
        spefs[corner] = path
    for corner in spefs:
        if corner not in budgets["corner"]:
            errors.append(f"{corner}: no such corner in {args.budgets}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    leads = []
    slews = []
    notes = []
    for corner, setting in budgets["corner"].items():
        try:
            spef = spefs.get(corner)
            if not spef:
                raise Missing(f"{corner}: no parasitics given")
            if not Path(spef).is_file():
                raise Missing(f"{corner}: no parasitics file {spef}")
            liberty = [os.path.expandvars(path) for path in setting["liberty"]]
            for path in liberty:
                if not Path(path).is_file():
                    raise Missing(f"{corner}: no library {path}")
            data = read_arrivals(run_corner(args.tool, corner, liberty, spef, args, out), corner)
        except Missing as error:
            errors.append(str(error))
            continue
        try:
            corner_rows, corner_leads, corner_slews, corner_errors = measure(data, budgets, corner)
        except (KeyError, TypeError, ValueError) as error:
            errors.append(f"{corner}: {args.budgets} is incomplete: {error!r}")
            continue
        if "shared_note" in data:
            notes.append(data["shared_note"])
        notes.append(f"{corner}: {data.get('unannotated', '?')} drivers without parasitics, each of them "
                     f"driving nothing, and none on the {data['clock_nets']} clock nets")
        rows += corner_rows
        leads += corner_leads
        slews += corner_slews
        errors += corner_errors

    lines = [f"{'corner':6} {'clock pins':52} {'count':>6} {'min':>8} {'max':>8} {'mean':>8} {'skew':>8}  budget"]
    for corner, name, count, low, high, mean, skew, budget, verdict in rows:
        lines.append(f"{corner:6} {name:52} {count:6d} {number(low)} {number(high)} {number(mean)} {number(skew)}"
                     f"  {budget} {verdict}")
    lines.append("")
    lines.append(f"{'corner':6} {'sram read clock':52} {'regs':>6} {'arrival':>8} {'lead min':>8} {'mean':>8} "
                 f"{'max':>8}")
    for corner, pin, count, late, first, mean, last, verdict in leads:
        lines.append(f"{corner:6} {pin:52} {count:6d} {number(late)} {number(first)} {number(mean)} {number(last)}"
                     f"  {verdict}")
    if slews:
        lines.append("")
        lines.append(f"{'corner':6} {'sram clock pin':52} {'slew':>8} {'budget':>8}")
        for corner, pin, slew, limit in slews:
            lines.append(f"{corner:6} {pin:52} {number(slew)} {number(limit)}  {'ok' if slew <= limit else 'OVER'}")
    lines.append("")
    lines += notes
    report = "\n".join(lines)
    print(report)
    (out / "clock_targets.txt").write_text(report + "\n")

    for error in errors:
        print(f"check_clocks: FAIL: {error}")
    if errors:
        return 1
    print("check_clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
