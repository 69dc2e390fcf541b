#!/usr/bin/env python3
# Equivalence job writer

import argparse
import json
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def closing_paren(text, start):
    """Return the index of the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            # Skip an escaped name, which ends at white space
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    fail("unbalanced parentheses")


def strip_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if header is None:
        fail(f"module {top} not found in the netlist")
    close = closing_paren(text, header.end() - 1)
    end = text.find("endmodule", close)
    body = text[close:end]

    listed = [name.strip() for name in text[header.end():close].split(",")]
    for port in ports:
        if port not in listed:
            fail(f"{top} has no port {port}")
        listed.remove(port)

        # Keep the port's nets, so that its drivers stay in the netlist
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            fail(f"no output declaration of {port}")
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2)}{port};", body, count=1)
        print(f"eqcheck_job: output {port} of {top} left out")

    return text[:header.end()] + ",\n    ".join(listed) + body + text[end:]


def cut_pins(text, cell, pin):
    """Leave the pin unconnected on every instance of the cell."""
    pieces = []
    position = 0
    count = 0
    for match in re.finditer(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.start() < position:
            continue
        open_paren = match.end() - 1
        close = closing_paren(text, open_paren)
        block = text[open_paren:close]
        connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", block)
        if connection is None:
            fail(f"instance {match.group(1)} of {cell} has no pin {pin}")
        connection_close = closing_paren(block, connection.end() - 1)
        block = block[:connection.end()] + block[connection_close:]
        pieces.append(text[position:open_paren] + block)
        position = close
        count += 1
    if count == 0:
        fail(f"no instance of {cell}")
    pieces.append(text[position:])
    print(f"eqcheck_job: pin {pin} left unconnected on {count} instances of {cell}")
    return "".join(pieces)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prepare(args):
    # Check the folder, which the checker refuses behind a link
    work = os.path.abspath(args.work)
    if os.path.realpath(work) != work:
        fail(f"{work} runs through a symbolic link; give {os.path.realpath(work)}")
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # Copy the reference and the netlist with the same cuts
    cuts = [item.split("/") for item in args.cut_pin]
    copies = {}
    for role, source, target in (("reference", args.reference, "reference.v"), ("netlist", args.netlist, "netlist.v")):
        with open(source) as handle:
            text = handle.read()
        if role == "netlist" or args.netlist_reference:
            text = strip_ports(text, args.top, args.remove_port)
        for cell, pin in cuts:
            text = cut_pins(text, cell, pin)
        with open(os.path.join(inputs, target), "w") as handle:
            handle.write(text)
        copies[role] = os.path.join("in", target)
        print(f"eqcheck_job: {source} copied to {os.path.join(inputs, target)}")
    boxes = os.path.join("in", "reference.v.boxes")
    shutil.copyfile(args.boxes or args.reference + ".boxes", os.path.join(work, boxes))

    # Write the job
    lines = [
        "input_paths:",
        f"  - {quoted([copies['reference'], boxes])}",
        f"  - {quoted([copies['netlist'], boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
    ]

    # Pair the registers of two netlists by instance name, which the layout keeps. Against the
    # RTL they are left free under one-way replacement, because the reference's words carry no
    # instance names that pair and synthesis may join or drop registers. Each power-up of the
    # netlist must then act as some power-up of the RTL.
    if args.registers == "paired":
        lines.append("registers: paired")
    else:
        lines.append("mode: replace")
    lines.append("golden_x: free")

    # Read the reference of the RTL as word cells, which is what gatesyn ref writes
    if not args.netlist_reference:
        lines.append("coarse_cells: true")
    lines.append(f"clock: {quoted(args.clock)}")

    # Turn off the pulse guards for several clocks. Glitches and crossings then go unchecked
    # here and are left to the clock-domain checks of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    # Hold scan enable in function mode, which leaves the scan paths to the shift simulation
    if args.constant:
        pairs = [item.split("=") for item in args.constant]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {job}")


def summarize(args):
    report = os.path.join(args.work, "report.json")
    if not os.path.isfile(report):
        fail(f"no report {report}")
    with open(report) as handle:
        result = json.load(handle)
    counted = result.get("counted", {})
    resources = result.get("resources", {})
    rows = [
        ("netlist", args.netlist),
        ("verdict", f"{result.get('verdict')} (exit {result.get('exit_code')})"),
        ("outputs compared", counted.get("outputs_compared")),
        ("box pins compared", counted.get("box_pins_compared")),
        ("register bits (reference, netlist)", counted.get("stores")),
        ("instances dropped (reference, netlist)", counted.get("instances_dropped")),
        ("wall time (s)", resources.get("wall_s")),
        ("peak memory (MB)", resources.get("peak_rss_mb")),
        ("claim", result.get("claim") or result.get("why")),
    ]
    text = "".join(f"{name}: {value}\n" for name, value in rows)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if result.get("verdict") != "EQUIVALENT" or result.get("exit_code") != 0:
        fail("the netlist is not proved equivalent")


def main():
    parser = argparse.ArgumentParser(description="Prepare or summarize an equivalence check of a netlist against the RTL.")
    parser.add_argument("--work", required=True, help="working folder of the check, with no symbolic link")
    parser.add_argument("--netlist", required=True, help="netlist under check")
    parser.add_argument("--summarize", action="store_true", help="read the report of a finished check")
    parser.add_argument("--top")
    parser.add_argument("--reference", help="reference written from the RTL, beside its .boxes file")
    parser.add_argument("--netlist-reference", action="store_true", help="the reference is a gate netlist, cut as the netlist is")
    parser.add_argument("--boxes", help="black boxes of the reference, if not beside it")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[], help="output of the top to leave out")
    parser.add_argument("--cut-pin", action="append", default=[], help="CELL/PIN left unconnected in both designs")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--registers", choices=["free", "paired"], default="free", help="free against the RTL, paired between netlists")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="wall budget in seconds")
    parser.add_argument("--memory", type=int, default=16, help="memory budget in GB")
    args = parser.parse_args()
    if args.summarize:
        summarize(args)
        return
    if not (args.top and args.reference and args.liberty and args.clock):
        fail("--top, --reference, --liberty and --clock are needed")
    prepare(args)


if __name__ == "__main__":
    main()
