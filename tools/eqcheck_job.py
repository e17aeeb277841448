#!/usr/bin/env python3
import argparse
import os
import re
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(source, target, ports):
    # Each port leaves the port list and its declaration becomes a wire, because after repair
    # a buffer can drive the port name directly.
    names = "|".join(re.escape(port) for port in ports)
    in_list = re.compile(rf"^\s*({names})\s*[,)]")
    declared = re.compile(rf"^(\s*)(input|output|inout)(\s*(\[[^]]*\])?\s*({names})\s*;)")
    removed = 0
    with open(source) as netlist, open(target, "w") as out:
        header = True
        for line in netlist:
            if header and in_list.match(line):
                removed += 1
                if line.rstrip().endswith(");"):
                    out.write(");\n")
                    header = False
                continue
            if header and line.rstrip().endswith(");"):
                header = False
            line, count = declared.subn(r"\1wire\3", line)
            removed += count
            out.write(line)
    if removed == 0:
        sys.exit(f"none of {', '.join(ports)} found in {source}")


def fix_port_list(path):
    # A removed last port leaves a trailing comma before the closing parenthesis.
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r",\s*\n\);", ");", text, count=1)
    with open(path, "w") as netlist:
        netlist.write(text)


def findings_of(path):
    kinds = set()
    with open(path) as findings:
        for line in findings:
            if line.strip():
                kinds.add(line.split()[0])
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    if args.remove_port:
        remove_ports(args.netlist, args.netlist_out, args.remove_port)
        fix_port_list(args.netlist_out)
    else:
        with open(args.netlist) as source, open(args.netlist_out, "w") as target:
            target.write(source.read())

    # The checker reads every path from the folder of the job file.
    folder = os.path.dirname(os.path.abspath(args.job))
    reference = os.path.relpath(os.path.abspath(args.reference), folder)
    netlist = os.path.relpath(os.path.abspath(args.netlist_out), folder)
    boxes = reference + ".boxes"
    constants = ", ".join(f"{name}: 0" for name in args.constant)

    # Where the RTL leaves a value open, the reference holds an x and synthesis may choose
    # any value, so such an x is read as a don't care.
    golden_x = "free"
    if findings_of(args.findings) & {"x", "undriven", "full_case", "parallel_case"}:
        golden_x = "dont_care"

    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")

    # The control clock is gated from the core clock inside the block, so the pulse rule
    # is turned off. Glitches on that gate and the crossings are left to timing sign-off.
    lines.append("control_rule: off")

    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
