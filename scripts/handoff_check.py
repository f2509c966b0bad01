#!/usr/bin/env python3
# ============================================================================
# handoff_check.py   Hand-off views against the block's own timing
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("full", "low", "shift")
VIEW_MODES = ("full", "low")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CORE_CLOCK = {"full": ("clk_hi", 7.8125), "low": ("clk_lo", 31.25)}

# Hand-off timing against sign-off, as a share of the core period of mode
# full, the shortest in the block
SLACK_TOLERANCE_PCT = 2.0

# A view's port arc against the flat timing of the same port: the hold
# uncertainty of every clock, which a chip's own margin must also cover
ARC_TOLERANCE_NS = 0.050

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# name, ports (patterns), kind, clock of the arcs (None: the mode's core clock
# at its pin), and whether outputs count from clk_core
INTERFACES = [
    ("gaze data", ["gz_data[*]", "gz_last"], "output", None, True),
    ("gaze valid", ["gz_valid"], "output", None, True),
    ("gaze ready", ["gz_ready"], "input", None, False),
    ("APB outputs", ["apb_prdata[*]", "apb_pready", "apb_pslverr", "apb_irq"], "output", "pclk", False),
    ("APB inputs", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[*]", "apb_pwdata[*]"],
     "input", "pclk", False),
    ("sample inputs", ["smp_data[*]", "smp_valid", "smp_ir_phase", "smp_frame_start"], "input", "clk_smp", False),
    ("sample gate", ["smp_ir_gate"], "output", "clk_smp", False),
]

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "list", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group", "set_hierarchy_separator",
}


def ports_of(patterns, names):
    found = []
    for pattern in patterns:
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", r"\d+") + "$")
        found += [name for name in names if expression.match(name)]
    return found


def port_list():
    return " ".join(["clk_core"] + [" ".join(interface[1]) for interface in INTERFACES])


# ----------------------------------------------------------------------------
# Context of the Liberty views
# ----------------------------------------------------------------------------

def netlist_ports(path):
    ports = []
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if line.startswith("module cabourg_et "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = None if high is None else (int(high), int(low))
                    ports.append((direction, name, width))
                elif re.match(r"\s*(wire|sg13g2_|RM_)", line):
                    break
    if not ports:
        raise SystemExit(f"{path}: no ports of module cabourg_et")
    return ports


def write_context(args):
    ports = netlist_ports(args.netlist)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "wrapper.v"), "w") as wrapper:
        wrapper.write("module cabourg_et_context (\n  ")
        wrapper.write(",\n  ".join(f"{d} {'' if w is None else f'[{w[0]}:{w[1]}] '}{n}" for d, n, w in ports))
        wrapper.write("\n);\n  cabourg_et block (\n    ")
        wrapper.write(",\n    ".join(f".{n}({n})" for d, n, w in ports))
        wrapper.write("\n  );\nendmodule\n")

    for mode in VIEW_MODES:
        clock, period = CORE_CLOCK[mode]
        lines = [
            f"create_clock -name {clock} -period {period} [get_ports {clock}]",
            "create_clock -name clk_smp -period 25.0 [get_ports clk_smp]",
            "create_clock -name pclk -period 20.0 [get_ports pclk]",
            "set_propagated_clock [all_clocks]",
            "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]",
            "set_load 0.020 [all_outputs]",
        ]
        for name, patterns, kind, interface_clock, _ in INTERFACES:
            if kind == "input":
                lines.append(f"set_input_delay 0.0 -clock {interface_clock or clock} "
                             f"[get_ports {{{' '.join(patterns)}}}]")
        with open(os.path.join(args.out, f"context_{mode}.sdc"), "w") as sdc:
            sdc.write("\n".join(lines) + "\n")
    return 0


# ----------------------------------------------------------------------------
# SDC checks
# ----------------------------------------------------------------------------

def sdc_statements(text):
    """Statements of an SDC file with continuations joined, and their lines."""
    statement, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if start is None and (not stripped or stripped.startswith("#")):
            continue
        if start is None:
            start = number
        if stripped.endswith("\\"):
            statement += stripped[:-1] + " "
            continue
        statement += stripped
        yield start, statement
        statement, start = "", None
    if statement:
        yield start, statement


def check_sdc(args):
    failures = 0
    for path in args.sdc:
        problems = []
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        count = 0
        for number, statement in sdc_statements(text):
            count += 1
            words = [statement.split()[0]] + re.findall(r"\[\s*([A-Za-z_:][\w:]*)", statement)
            for word in words:
                if word not in SDC_COMMANDS:
                    problems.append(f"line {number}: '{word}' is no SDC command")
            if re.search(r"(^|\s)/\w|\$::|\$env|clock_tree_built|mean_arrival|mean_clock_arrival", statement):
                problems.append(f"line {number}: names a file, variable or helper: {statement[:80]}")
        if count == 0:
            problems.append("no statement")
        for problem in problems[:10]:
            print(f"FAIL  {os.path.basename(path)}: {problem}")
        if problems:
            failures += 1
        else:
            print(f"PASS  {os.path.basename(path)}: {count} statements, all SDC commands, no file or helper named")

    # The SDC's and the parasitics' own lines in each fresh session, between
    # the markers
    for path in args.log:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        for marker, view in (("sdc", "SDC"), ("spef", "SPEF")):
            match = re.search(rf"^handoff-{marker}-begin\n(.*?)^handoff-{marker}-end$", text, re.S | re.M)
            if not match:
                print(f"FAIL  {path}: the {view} was not read to its end")
                failures += 1
                continue
            messages = [line for line in match.group(1).splitlines() if line.strip()]
            if messages:
                print(f"FAIL  {path}: {len(messages)} messages while reading the {view}, first: {messages[0]}")
                failures += 1
            else:
                print(f"PASS  {os.path.relpath(path)}: {view} read without a message")
    print("HANDOFF SDC " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Reduction of the port reports
# ----------------------------------------------------------------------------

ARRIVAL = re.compile(r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)")


def read_arrivals(path):
    """{port: (early, late)} launched by a rising clock edge."""
    arrivals = {}
    port = None
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            if not line.lstrip().startswith("("):
                port, line = (line.split(None, 1) + [""])[:2]
            for match in ARRIVAL.finditer(line):
                if match.group(2) != "^":
                    continue
                rise_early, rise_late, fall_early, fall_late = match.groups()[2:]
                earlies = [float(v) for v in (rise_early, fall_early) if v != "---"]
                lates = [float(v) for v in (rise_late, fall_late) if v != "---"]
                if not earlies or not lates:
                    continue
                old = arrivals.get(port, (min(earlies), max(lates)))
                arrivals[port] = (min(old[0], *earlies), max(old[1], *lates))
    return arrivals


def json_documents(text):
    decoder = json.JSONDecoder()
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return
        document, position = decoder.raw_decode(text, position)
        yield document


def read_checks(path):
    """{port: {'setup': ns, 'hold': ns}}, worst over the port's endpoints."""
    arcs = {}
    with open(path) as report:
        text = report.read()
    for document in json_documents(text):
        for check in document.get("checks", []):
            if check.get("type") != "check" or "margin" not in check:
                continue
            source, target = check.get("source_path"), check.get("target_clock_path")
            if not source or not target:
                continue
            # The data path counts from the input delay at the port, ahead of
            # the driving cell, as the chip sees it.
            port = check["startpoint"]
            delay = (check["data_arrival_time"] - source[0]["arrival"]) * 1e9
            clock = target[-1]["arrival"] * 1e9
            margin = check["margin"] * 1e9
            if check["path_type"] == "max":
                kind, value = "setup", delay + margin - clock
            else:
                kind, value = "hold", clock + margin - delay
            entry = arcs.setdefault(port, {})
            entry[kind] = max(entry.get(kind, value), value)
    return arcs


def port_arcs(folder):
    """{port: {arc: ns}} of one session: clock-to-output and setup and hold."""
    arrivals = read_arrivals(os.path.join(folder, "arrivals.txt"))
    arcs = read_checks(os.path.join(folder, "inputs.json"))
    core = arrivals.get("clk_core")
    for name, patterns, kind, clock, from_core in INTERFACES:
        if kind != "output":
            continue
        for port in ports_of(patterns, arrivals):
            early, late = arrivals[port]
            if from_core:
                if core is None:
                    raise SystemExit(f"{folder}: no arrival at clk_core")
                early, late = early - core[0], late - core[1]
            arcs[port] = {"output max": late, "output min": early}
    return arcs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(args):
    failures = 0
    lines = []

    # Sign-off figures of the same layout
    try:
        report = json.load(open(args.signoff))
    except (OSError, ValueError) as error:
        print(f"FAIL  sign-off report: {error}")
        return 1
    # An ECO's report also holds its start layout, so the variant folder
    # names the one meant
    variant_def = "/".join(os.path.normpath(args.def_file).split(os.sep)[-2:])
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(variant_def)]
    if recorded != [sha256(args.def_file)]:
        print(f"FAIL  {args.signoff} is not of the layout {args.def_file}")
        return 1
    figures = report.get("figures", {})
    period = figures.get("period_ns")
    if not period:
        print(f"FAIL  {args.signoff}: no period_ns")
        return 1
    tolerance = SLACK_TOLERANCE_PCT / 100 * period

    table = []
    for mode in MODES:
        for corner, long_name in CORNERS.items():
            path = os.path.join(args.timing, f"{mode}_{corner}", "slack.txt")
            try:
                handoff = dict(line.split() for line in open(path) if line.strip())
            except (OSError, ValueError) as error:
                print(f"FAIL  {mode} {corner}: {error}")
                failures += 1
                continue
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{long_name}_ns"
                if key not in figures or side not in handoff:
                    print(f"FAIL  {mode} {corner} {side}: no figure ({key})")
                    failures += 1
                    continue
                ours, theirs = float(handoff[side]), figures[key]
                ok = abs(ours - theirs) <= tolerance
                failures += not ok
                table.append((mode, corner, side, theirs, ours, ours - theirs, ok))

    lines += [
        "Hand-off timing against sign-off",
        "",
        f"Tolerance {SLACK_TOLERANCE_PCT:g}% of {period:g} ns = {tolerance:.3f} ns; sign-off figures "
        f"from {args.signoff}.",
        "",
    ]
    lines += rst_table(
        ["Mode", "Corner", "Check", "Sign-off (ns)", "Hand-off (ns)", "Difference (ns)", "Result"],
        [[m, c, s, f"{a:+.3f}", f"{b:+.3f}", f"{d:+.3f}", "pass" if ok else "FAIL"]
         for m, c, s, a, b, d, ok in table])

    # Port arcs of each Liberty view against flat timing
    lines += ["", "Port arcs of the Liberty views against flat timing", "",
              f"Tolerance {ARC_TOLERANCE_NS:.3f} ns. Worst value over the ports of each interface, and the "
              "largest difference of any one port.", ""]
    rows = []
    for mode in VIEW_MODES:
        for corner in CORNERS:
            try:
                flat = port_arcs(os.path.join(args.timing, f"{mode}_{corner}"))
                view = port_arcs(os.path.join(args.timing, f"view_{mode}_{corner}"))
            except (OSError, ValueError, KeyError) as error:
                print(f"FAIL  port arcs {mode} {corner}: {error}")
                failures += 1
                continue
            for name, patterns, kind, clock, from_core in INTERFACES:
                arc_names = ("output max", "output min") if kind == "output" else ("setup", "hold")
                reference = "clk_core" if from_core else (clock or CORE_CLOCK[mode][0])
                ports = sorted(set(ports_of(patterns, flat)) | set(ports_of(patterns, view)))
                for arc in arc_names:
                    pairs = [(p, flat.get(p, {}).get(arc), view.get(p, {}).get(arc)) for p in ports]
                    pairs = [pair for pair in pairs if pair[1] is not None or pair[2] is not None]
                    if not pairs:
                        rows.append([mode, corner, name, arc, reference, "-", "-", "-", "FAIL no arc"])
                        failures += 1
                        continue
                    missing = [p for p, a, b in pairs if a is None or b is None]
                    worst = min if arc == "output min" else max
                    flat_worst = worst(a for p, a, b in pairs if a is not None)
                    view_worst = worst(b for p, a, b in pairs if b is not None)
                    differences = [(b - a, p) for p, a, b in pairs if a is not None and b is not None]
                    difference, port = max(differences, key=lambda d: abs(d[0]))
                    ok = not missing and abs(difference) <= ARC_TOLERANCE_NS
                    failures += not ok
                    result = "pass" if ok else ("FAIL " + (f"{len(missing)} unmatched" if missing else "differs"))
                    rows.append([mode, corner, name, arc, reference, f"{flat_worst:.3f}", f"{view_worst:.3f}",
                                 f"{difference:+.3f} {port}", result])
    lines += rst_table(["Mode", "Corner", "Interface", "Arc", "Clock pin", "Flat (ns)", "View (ns)",
                        "Largest difference (ns)", "Result"], rows)
    lines += ["", "HANDOFF TIMING " + ("PASS" if failures == 0 else "FAIL")]

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


def grid(args):
    """Supply straps and rings of the final DEF, by net and layer."""
    unit, wires, net, inside = 1000.0, {}, None, False
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and int(match.group(2)) > 0:
                    layer, width, shape = match.group(1), int(match.group(2)) / unit, match.group(3)
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    wires.setdefault((layer, shape), []).append((net, width, x1 / unit, y1 / unit, x2 / unit, y2 / unit))
    if not wires:
        print(f"FAIL  {args.def_file}: no supply wires")
        return 1
    rows = []
    for (layer, shape), found in sorted(wires.items()):
        if shape not in ("STRIPE", "RING") or layer not in ("Metal5", "TopMetal1", "TopMetal2"):
            continue
        vertical = sum(1 for w in found if w[2] == w[4]) > len(found) / 2
        for net in sorted({w[0] for w in found}):
            mine = [w for w in found if w[0] == net]
            widths = sorted({w[1] for w in mine})
            positions = sorted({w[2] if vertical else w[3] for w in mine})
            steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
            common = max(sorted(set(steps)), key=steps.count) if steps else None
            spans = (min(min(w[3], w[5]) if vertical else min(w[2], w[4]) for w in mine),
                     max(max(w[3], w[5]) if vertical else max(w[2], w[4]) for w in mine))
            rows.append([layer, shape.lower(), net, "north-south" if vertical else "east-west", len(mine),
                         "/".join(f"{w:g}" for w in widths),
                         f"{positions[0]:.2f} to {positions[-1]:.2f}",
                         "-" if common is None else
                         f"{common:g} ({steps.count(common)} of {len(steps)}; {min(steps):g} to {max(steps):g})",
                         f"{spans[0]:.2f} to {spans[1]:.2f}"])
    lines = rst_table(["Layer", "Shape", "Net", "Direction", "Count", "Width (um)", "Centres (um)",
                       "Pitch (um)", "Extent (um)"], rows)
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    form = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, form(header), rule] + [form(row) for row in rows] + [rule]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the block's own timing")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("ports", help="print the ports of the compared interfaces")
    command.set_defaults(run=lambda args: print(port_list()) or 0)

    command = commands.add_parser("context", help="wrapper and context SDC for the Liberty views")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=write_context)

    command = commands.add_parser("sdc", help="stand-alone SDC files, and fresh reads of them and the SPEF")
    command.add_argument("--sdc", nargs="+", required=True)
    command.add_argument("--log", nargs="*", default=[])
    command.set_defaults(run=check_sdc)

    command = commands.add_parser("compare", help="slack against sign-off and port arcs against flat")
    command.add_argument("--timing", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=compare)

    command = commands.add_parser("grid", help="supply straps and rings of the final DEF")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=grid)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
