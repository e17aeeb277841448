#!/usr/bin/env python3
"""Technology set-up for IHP SG13G2, generated from the installed kit.

Writes Tcl and make fragments and readable cell lists into one folder. The
set-up only narrows what the kit offers: every cell that Liberty marks
dont_use stays out, and routing stays within the layers of the technology LEF.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1", "TopMetal2"]
CALIBRATED_VIAS = ["Via1", "Via2", "Via3", "Via4"]

# the cells' pins sit on a 0.48 um grid across and 0.42 um up, on every
# lower layer, whatever the preferred direction in the technology LEF
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42

SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

CLOCK_BUFFERS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
CLOCK_ROOT_BUFFER = "sg13g2_buf_16"
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
              "sg13g2_buf_1", "sg13g2_buf_2"]
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOW = ("sg13g2_tielo", "L_LO")
FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
ANTENNA_CELL = ("sg13g2_antennanp", "A")
CLOCK_GATE = "sg13g2_slgcp_1"
DRIVER_CELL = "sg13g2_buf_4"

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

NEVER_USED = {
    "sg13g2_dfrbp_2": "excluded by the reference flow's platform for this kit; the set-up keeps every exclusion it makes",
    "sg13g2_lgcp_1": "clock gate without a test enable, so its registers could not shift",
    "sg13g2_sighold": "bus keeper; a synchronous netlist has no floating net to hold",
    "sg13g2_dlhq_1": "latch without a scan twin; every storage cell must sit on a chain",
    "sg13g2_dlhr_1": "latch without a scan twin; every storage cell must sit on a chain",
    "sg13g2_dlhrq_1": "latch without a scan twin; every storage cell must sit on a chain",
    "sg13g2_dllr_1": "latch without a scan twin; every storage cell must sit on a chain",
    "sg13g2_dllrq_1": "latch without a scan twin; every storage cell must sit on a chain",
    "sg13g2_ebufn_2": "three-state driver; the block has no shared bus",
    "sg13g2_ebufn_4": "three-state driver; the block has no shared bus",
    "sg13g2_ebufn_8": "three-state driver; the block has no shared bus",
    "sg13g2_einvn_2": "three-state driver; the block has no shared bus",
    "sg13g2_einvn_4": "three-state driver; the block has no shared bus",
    "sg13g2_einvn_8": "three-state driver; the block has no shared bus",
    "sg13g2_decap_4": "decap cell; as fill it breaks rule M1.b",
    "sg13g2_decap_8": "decap cell; as fill it breaks rule M1.b",
}

# cells that the netlist may hold, though synthesis never maps to them
NOT_MAPPED = {
    CLOCK_GATE: "instantiated by the clock gate wrapper only",
    "sg13g2_sdfrbp_1": "scan flop, placed by the scan swap",
    "sg13g2_sdfrbp_2": "scan flop whose plain twin is never used",
    "sg13g2_sdfrbpq_1": "scan flop, placed by the scan swap",
    "sg13g2_sdfrbpq_2": "scan flop, placed by the scan swap",
    "sg13g2_dlygate4sd1_1": "delay cell, for hold repair only",
    "sg13g2_dlygate4sd2_1": "delay cell, for hold repair only",
    "sg13g2_dlygate4sd3_1": "delay cell, for hold repair only",
    "sg13g2_tiehi": "tie cell, placed by tie insertion and for the spare cells",
    "sg13g2_tielo": "tie cell, placed by tie insertion and for the spare cells",
    "sg13g2_antennanp": "antenna diode, placed by antenna repair only",
    "sg13g2_fill_1": "filler",
    "sg13g2_fill_2": "filler",
    "sg13g2_fill_4": "filler",
    "sg13g2_fill_8": "filler",
}

# cells that the spare cell stage may place, ahead of any functional change
SPARE_CELLS = {
    "sg13g2_inv_2": "spare inverter",
    "sg13g2_nand2_2": "spare two-input NAND",
    "sg13g2_nor2_2": "spare two-input NOR",
    "sg13g2_a21o_2": "spare AND-OR, for an added enable or select term",
    "sg13g2_mux2_2": "spare multiplexer",
    "sg13g2_buf_4": "spare buffer, strong enough to drive a rerouted wire across a module",
    "sg13g2_sdfrbpq_1": "spare flop, the chains' own scan flop, so that a used spare times like the registers beside it",
    "sg13g2_tielo": "holds the spare cells' inputs low",
    "sg13g2_tiehi": "holds the spare flops' resets inactive",
}

# Input pins whose capacitance in the kit's views does not enclose that of the sign-off's copy.
# On these the kit gives one value for the edge, not a range.
CAPACITANCE_EXCEPTIONS = {
    "sg13g2_sdfrbp_1/RESET_B": "rise value 4.2% below the copy at the slow corner; the block does not use the cell",
    "sg13g2_sdfrbp_2/RESET_B": "rise value 0.8% (slow) and 5.7% (fast) above the copy; the block does not use the cell",
}


def read_liberty(path):
    cells = {}
    name = None
    kind = "logic"
    for line in open(path, encoding="latin-1"):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match and line.startswith("  cell"):
            name = match.group(1)
            cells[name] = {"area": 0.0, "dont_use": False, "kind": "logic"}
            continue
        if name is None:
            continue
        if re.match(r"\s*area\s*:", line) and cells[name]["area"] == 0.0:
            cells[name]["area"] = float(line.split(":")[1].strip(" ;\n"))
        elif re.match(r"\s*dont_use\s*:\s*true", line):
            cells[name]["dont_use"] = True
        elif re.match(r"\s*ff\s*\(", line):
            cells[name]["kind"] = "flop"
        elif re.match(r"\s*latch\s*\(", line):
            cells[name]["kind"] = "latch"
        elif re.match(r"\s*clock_gating_integrated_cell", line):
            cells[name]["kind"] = "clock_gate"
    return cells


def read_input_capacitance(path):
    # lowest and highest capacitance of each edge of every input pin, as the timer takes it: the
    # edge's range where Liberty gives one, else its own value
    found = {}
    cell = pin = None
    for line in open(path, encoding="latin-1"):
        match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match and match.group(1) == "cell" and line.startswith("  cell"):
            cell = match.group(2)
        elif match:
            pin = f"{cell}/{match.group(2)}"
        match = re.match(r"\s*(rise|fall)_capacitance(?:\s*:\s*([-\d.e]+)|_range\s*\(\s*([-\d.e]+)\s*,\s*([-\d.e]+))",
                         line)
        if match and pin:
            values = [float(value) for value in match.groups()[1:] if value]
            key = (pin, match.group(1))
            if len(values) == 2 or key not in found:
                found[key] = (min(values), max(values))
    return found


def read_revision(path):
    for line in open(path, encoding="latin-1"):
        match = re.match(r"\s*revision\s*:\s*\"?(?:\$Revision:)?\s*([\w.]+)", line)
        if match:
            return match.group(1)
    return "none"


def read_tech_lef(path):
    layers = {}
    current = None
    for raw in open(path):
        line = raw.strip()
        match = re.match(r"LAYER\s+(\S+)\s*$", line)
        if match and not raw.startswith(" "):
            current = {"name": match.group(1)}
            layers[current["name"]] = current
            continue
        if current is None:
            continue
        if line.startswith("END " + current["name"]):
            current = None
            continue
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "TYPE":
            current["type"] = words[1]
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] == "PITCH":
            current["pitch"] = float(words[1])
        elif words[0] == "WIDTH" and len(words) == 2:
            current["width"] = float(words[1])
        elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
            current["rpersq"] = float(words[2])
        elif words[0] == "RESISTANCE" and len(words) == 2:
            current["rcut"] = float(words[1])
        elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
            current["cpersq"] = float(words[2])
        elif words[0] == "EDGECAPACITANCE":
            current["edgecap"] = float(words[1])
    return layers


def read_cell_lef(path):
    macros = {}
    site = None
    name = None
    for line in open(path):
        match = re.match(r"MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
            macros[name] = {"class": ""}
            continue
        match = re.match(r"SITE\s+(\S+)", line)
        if match and name is None:
            site = match.group(1)
        match = re.match(r"\s+CLASS\s+(.*?)\s*;", line)
        if match and name and not macros[name]["class"]:
            macros[name]["class"] = match.group(1)
    return site, macros


def read_platform_rc(path):
    layers = {}
    vias = {}
    wires = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


def layer_rc(layers, platform_layers):
    rows = []
    for name in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
        lef = layers[name]
        lef_res = lef["rpersq"] / lef["width"] / 1000.0
        lef_cap = None
        if "cpersq" in lef:
            lef_cap = lef["cpersq"] * lef["width"] + 2.0 * lef["edgecap"]
        platform = platform_layers.get(name)
        if platform and platform[1] > 1e-8:
            rows.append((name, platform[0], platform[1], "platform setRC.tcl (correlated to extraction)",
                         "platform setRC.tcl (correlated to extraction)"))
        elif platform:
            # the platform's Metal1 capacitance is a placeholder, so the LEF's own figure is taken
            rows.append((name, platform[0], lef_cap, "platform setRC.tcl (correlated to extraction)",
                         "tech LEF CPERSQDIST x width + 2 x EDGECAPACITANCE"))
        else:
            rows.append((name, lef_res, lef_cap, "tech LEF RPERSQ / width", "tech LEF, not given"))
    return rows


def read_calibration(path):
    # Factors on the layer values, measured against the sign-off's slow extraction.
    # A factor below 1 would loosen the kit, so it is clamped to 1.
    factors = {}
    notes = []
    if path is None:
        return factors, notes
    try:
        record = json.loads(Path(path).read_text())
        layers = record["layers"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"setup: cannot read the RC calibration {path}: {error}")
    for name, values in layers.items():
        if name not in SIGNAL_LAYERS + CALIBRATED_VIAS:
            sys.exit(f"setup: RC calibration names {name}, which is no signal layer or via")
        kinds = ("resistance",) if name in CALIBRATED_VIAS else ("resistance", "capacitance")
        for kind in kinds:
            value = float(values.get(kind, 1.0))
            if value < 1.0:
                notes.append(f"{name} {kind} factor {value:g} clamped to 1")
                value = 1.0
            factors[(name, kind)] = value
    return factors, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--calibration", default=str(Path(__file__).with_name("rc_calibration.json")),
                        help="RC calibration file, or 'none' for the kit's values alone")
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "ihp-sg13g2" / "libs.ref"
    cells_dir = kit / "sg13g2_stdcell"
    sram_dir = kit / "sg13g2_sram"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    tech_lef = cells_dir / "lef" / "sg13g2_tech.lef"
    cell_lef = cells_dir / "lef" / "sg13g2_stdcell.lef"
    macro_lefs = [sram_dir / "lef" / (name + ".lef") for name in SRAM_MACROS]
    libs = {}
    for corner, (cell_corner, sram_corner) in CORNERS.items():
        libs[corner] = [cells_dir / "lib" / f"sg13g2_stdcell_{cell_corner}.lib"]
        libs[corner] += [sram_dir / "lib" / f"{name}_{sram_corner}.lib" for name in SRAM_MACROS]
    for path in [tech_lef, cell_lef] + macro_lefs + [p for group in libs.values() for p in group]:
        if not path.exists():
            sys.exit(f"setup: missing kit file {path}")

    # Sign-off times the cells with the reference flow's copy of this library. Since 0.1.4 the
    # kit's views give each input a capacitance range, whose ends the timer takes for late and
    # early paths. They must enclose the copy's capacitance, or the flow would time a lighter
    # load than sign-off does.
    for corner, (cell_corner, _) in CORNERS.items():
        copy = Path(args.platform) / "lib" / f"sg13g2_stdcell_{cell_corner}.lib"
        if not copy.exists():
            sys.exit(f"setup: missing the sign-off's copy of the cell library {copy}")
        kit_bounds = read_input_capacitance(libs[corner][0])
        for (pin, edge), (low, high) in read_input_capacitance(copy).items():
            kit_low, kit_high = kit_bounds.get((pin, edge), (low, high))
            if (kit_low > low * 1.001 or kit_high < high * 0.999) and pin not in CAPACITANCE_EXCEPTIONS:
                sys.exit(f"setup: {corner}: {pin} takes {kit_low:g} to {kit_high:g} pF on a {edge} in the kit, "
                         f"{low:g} to {high:g} pF in {copy}")
        print(f"setup: {corner}: kit cell library {read_revision(libs[corner][0])}, "
              f"sign-off's copy {read_revision(copy)}")

    layers = read_tech_lef(tech_lef)
    site, macros = read_cell_lef(cell_lef)
    liberty = read_liberty(libs["slow"][0])
    for corner in ("typ", "fast"):
        other = read_liberty(libs[corner][0])
        missing = sorted(set(liberty) - set(other))
        if missing:
            sys.exit(f"setup: {corner} corner lacks {' '.join(missing)}")

    problems = []
    for name in SIGNAL_LAYERS + GRID_LAYERS:
        if name not in layers:
            problems.append(f"layer {name} is not in the technology LEF")
    for name, twin in SCAN_TWINS.items():
        if twin not in liberty:
            problems.append(f"scan twin {twin} of {name} is not in Liberty")
    for name in CLOCK_BUFFERS + HOLD_CELLS + FILL_CELLS + list(SPARE_CELLS) + [CLOCK_GATE, DRIVER_CELL, TIE_HIGH[0],
                                                                               TIE_LOW[0], ANTENNA_CELL[0]]:
        if name not in liberty or name not in macros:
            problems.append(f"cell {name} is missing from Liberty or LEF")
    if problems:
        sys.exit("setup: " + "; ".join(problems))

    # every cell gets exactly one list
    table = []
    for name in sorted(liberty):
        cell = liberty[name]
        lef_class = macros.get(name, {}).get("class", "")
        if name not in macros:
            table.append((name, "dont_use", "no layout view in the cell LEF"))
        elif name in NEVER_USED:
            table.append((name, "dont_use", NEVER_USED[name]))
        elif cell["dont_use"] and name not in NOT_MAPPED:
            table.append((name, "dont_use", "marked dont_use in the kit's Liberty"))
        elif cell["kind"] == "latch":
            table.append((name, "dont_use", "latch without a scan twin; every storage cell must sit on a chain"))
        elif cell["kind"] == "flop" and name not in SCAN_TWINS and name not in NOT_MAPPED \
                and not name.startswith("sg13g2_sdf"):
            table.append((name, "dont_use", "flop without a scan twin"))
        elif name in NOT_MAPPED:
            table.append((name, "not_mapped", NOT_MAPPED[name]))
        elif "SPACER" in lef_class or "ANTENNA" in lef_class:
            table.append((name, "dont_use", f"physical cell ({lef_class})"))
        else:
            reason = "logic"
            if name == "sg13g2_sdfbbp_1":
                reason = "the only flop with an asynchronous set; already a scan flop"
            elif cell["kind"] == "flop":
                reason = "flop with scan twin " + SCAN_TWINS[name]
            table.append((name, "usable", reason))

    for name, cell in liberty.items():
        listed = dict((row[0], row[1]) for row in table)
        if cell["dont_use"] and listed[name] == "usable":
            sys.exit(f"setup: {name} is dont_use in the kit but usable here")

    # A spare stays in the layout until a change uses it, so it must be a cell that the netlist may hold.
    listed = dict((row[0], row[1]) for row in table)
    for name in SPARE_CELLS:
        if listed[name] == "dont_use":
            sys.exit(f"setup: spare cell {name} is excluded from the netlist")

    dont_use = [row[0] for row in table if row[1] == "dont_use"]
    not_mapped = [row[0] for row in table if row[1] == "not_mapped"]
    usable = [row[0] for row in table if row[1] == "usable"]
    allowed = usable + not_mapped

    platform_layers, platform_vias, platform_wires = read_platform_rc(Path(args.platform) / "setRC.tcl")
    rc_rows = layer_rc(layers, platform_layers)
    calibration, calibration_notes = read_calibration(None if args.calibration == "none" else args.calibration)
    for note in calibration_notes:
        print(f"setup: calibration: {note}")

    # readable lists
    with open(out / "cells.txt", "w") as handle:
        handle.write(f"{'cell':24} {'list':11} {'area_um2':>9}  reason\n")
        for name, group, reason in table:
            handle.write(f"{name:24} {group:11} {liberty[name]['area']:9.2f}  {reason}\n")
    (out / "usable.txt").write_text("\n".join(usable) + "\n")
    (out / "dont_use.txt").write_text("".join(f"{row[0]}\t{row[2]}\n" for row in table if row[1] == "dont_use"))
    (out / "not_mapped.txt").write_text("".join(f"{row[0]}\t{row[2]}\n" for row in table
                                                if row[1] == "not_mapped"))
    (out / "allowed.txt").write_text("\n".join(sorted(allowed + [ANTENNA_CELL[0]] + SRAM_MACROS)) + "\n")
    (out / "clock_buffers.txt").write_text("\n".join(CLOCK_BUFFERS) + "\n")
    (out / "hold_cells.txt").write_text("\n".join(HOLD_CELLS) + "\n")
    (out / "spare.txt").write_text("".join(f"{name}\t{reason}\n" for name, reason in SPARE_CELLS.items()))
    (out / "scan_twins.txt").write_text("".join(f"{plain}\t{twin}\n" for plain, twin in SCAN_TWINS.items()))
    with open(out / "rc.txt", "w") as handle:
        handle.write(f"{'layer':10} {'R kohm/um':>11} {'C pF/um':>11}  R from / C from\n")
        for name, res, cap, res_source, cap_source in rc_rows:
            cap_text = f"{cap:11.4e}" if cap is not None else f"{'-':>11}"
            handle.write(f"{name:10} {res:11.4e} {cap_text}  {res_source} / {cap_source}\n")
        if calibration:
            handle.write(f"\nfactors at every corner from {args.calibration} (below 1 clamped to 1)\n")
            for name in SIGNAL_LAYERS + CALIBRATED_VIAS:
                handle.write(f"{name:10} R x {calibration.get((name, 'resistance'), 1.0):.4f}")
                if name in SIGNAL_LAYERS:
                    handle.write(f"  C x {calibration.get((name, 'capacitance'), 1.0):.4f}")
                handle.write("\n")

    # tcl for the layout steps
    def tcl_list(items):
        return "{" + " ".join(str(item) for item in items) + "}"

    with open(out / "tech.tcl", "w") as handle:
        handle.write(f"set tech_lef {tech_lef}\n")
        handle.write(f"set cell_lef {cell_lef}\n")
        handle.write(f"set macro_lefs {tcl_list(macro_lefs)}\n")
        for corner, group in libs.items():
            handle.write(f"set libs_{corner} {tcl_list(group)}\n")
        handle.write(f"set site {site}\n")
        handle.write(f"set signal_layers {tcl_list(SIGNAL_LAYERS)}\n")
        handle.write(f"set min_signal_layer {SIGNAL_LAYERS[0]}\n")
        handle.write(f"set max_signal_layer {SIGNAL_LAYERS[-1]}\n")
        handle.write(f"set dont_use_cells {tcl_list(dont_use)}\n")
        handle.write(f"set not_mapped_cells {tcl_list(not_mapped)}\n")
        handle.write(f"set clock_buffers {tcl_list(CLOCK_BUFFERS)}\n")
        handle.write(f"set clock_root_buffer {CLOCK_ROOT_BUFFER}\n")
        handle.write(f"set hold_cells {tcl_list(HOLD_CELLS)}\n")
        handle.write(f"set spare_cells {tcl_list(SPARE_CELLS)}\n")
        handle.write(f"set tie_high {tcl_list(TIE_HIGH)}\n")
        handle.write(f"set tie_low {tcl_list(TIE_LOW)}\n")
        handle.write(f"set fill_cells {tcl_list(FILL_CELLS)}\n")
        handle.write(f"set antenna_cell {tcl_list(ANTENNA_CELL)}\n")
        handle.write(f"set clock_gate_cell {CLOCK_GATE}\n")
        handle.write(f"set driver_cell {DRIVER_CELL}\n")
        handle.write("array set scan_twin " + tcl_list(f"{a} {b}" for a, b in SCAN_TWINS.items()) + "\n")
        handle.write(f"set sram_macros {tcl_list(SRAM_MACROS)}\n")

    with open(out / "tracks.tcl", "w") as handle:
        for name in SIGNAL_LAYERS:
            handle.write(f"make_tracks {name} -x_offset 0 -x_pitch {TRACK_PITCH_X} "
                         f"-y_offset 0 -y_pitch {TRACK_PITCH_Y}\n")
        for name in ("TopMetal1", "TopMetal2"):
            pitch = layers[name]["pitch"]
            handle.write(f"make_tracks {name} -x_offset {pitch / 2:g} -x_pitch {pitch:g} "
                         f"-y_offset {pitch / 2:g} -y_pitch {pitch:g}\n")

    # The calibrated values go to every corner. With other values at the fast corner than at
    # the slow one, the router's estimate changes its wire model, and the slow corner is then
    # no longer what was calibrated.
    with open(out / "rc.tcl", "w") as handle:
        for name, res, cap, _, _ in rc_rows:
            if name in SIGNAL_LAYERS:
                res *= calibration.get((name, "resistance"), 1.0)
                cap *= calibration.get((name, "capacitance"), 1.0)
                handle.write(f"set_layer_rc -layer {name} -resistance {res:.5e} -capacitance {cap:.5e}\n")
        for name in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"):
            if name in platform_vias:
                res = platform_vias[name] * calibration.get((name, "resistance"), 1.0)
                handle.write(f"set_layer_rc -via {name} -resistance {res:.5e}\n")
        for kind in ("signal", "clock"):
            res, cap = platform_wires[kind]
            handle.write(f"set_wire_rc -{kind} -resistance {res:.5e} -capacitance {cap:.5e}\n")

    with open(out / "tech.mk", "w") as handle:
        handle.write(f"TECH_LEF := {tech_lef}\n")
        handle.write(f"CELL_LEF := {cell_lef}\n")
        handle.write(f"MACRO_LEFS := {' '.join(map(str, macro_lefs))}\n")
        for corner, group in libs.items():
            handle.write(f"LIBS_{corner.upper()} := {' '.join(map(str, group))}\n")
        handle.write(f"DONT_USE_CELLS := {' '.join(dont_use)}\n")
        handle.write(f"NOT_MAPPED_CELLS := {' '.join(not_mapped)}\n")
        handle.write(f"CLOCK_BUFFERS := {' '.join(CLOCK_BUFFERS)}\n")
        handle.write(f"HOLD_CELLS := {' '.join(HOLD_CELLS)}\n")
        handle.write(f"SPARE_CELLS := {' '.join(SPARE_CELLS)}\n")
        handle.write(f"MIN_SIGNAL_LAYER := {SIGNAL_LAYERS[0]}\n")
        handle.write(f"MAX_SIGNAL_LAYER := {SIGNAL_LAYERS[-1]}\n")

    print(f"setup: {len(usable)} usable, {len(not_mapped)} placed by later steps, {len(dont_use)} excluded; "
          f"written to {out}")


if __name__ == "__main__":
    main()
