#!/usr/bin/env python3
# ============================================================================
# endpoints_summary.py   Ranks worst endpoints from timing reports
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


class ReportError(Exception):
    pass


def is_output(pin):
    name = pin.rsplit("/", 1)[-1]
    return name in OUTPUT_PINS or name.startswith("A_DOUT")


def parse_path(lines, check):
    path = {"check": check}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip().replace(" ", "_")
    if not {"start", "end", "group"} <= path.keys():
        raise ReportError("path without start, end or group")

    # Launch section up to the data arrival, capture section after it
    arrival_at = next((k for k, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    slack_line = next((line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
    if arrival_at is None or slack_line is None:
        raise ReportError(f"path to {path['end']}: no data arrival or slack line")
    path["slack"] = float(slack_line.split()[0])
    launch_lines, capture_lines = lines[:arrival_at], lines[arrival_at + 1:]

    edge = None
    launch_latency = None
    data = []
    port_start = any("(input port" in line for line in lines if line.startswith("Startpoint:"))
    previous = None
    for line in launch_lines:
        stripped = line.strip()
        if re.match(r"^-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)", stripped):
            edge = float(stripped.split()[1])
        match = LINE.match(line)
        if not match:
            continue
        delay, time, _, pin, _ = match.groups()
        delay, time = float(delay), float(time)
        if launch_latency is None and not port_start:
            if pin.startswith(path["start"] + "/"):
                if edge is None:
                    raise ReportError(f"path to {path['end']}: no launch edge")
                launch_latency = time - edge
            continue
        # An input port's clock reaches only its reference pin, so its data
        # starts where the arrival time jumps by the external delay.
        if port_start and previous is not None and abs(time - delay - previous) > 0.01:
            data = []
        if pin == path["start"]:
            data = []
        else:
            data.append((pin, delay, time))
        previous = time
    if port_start:
        launch_latency = None
    elif launch_latency is None:
        raise ReportError(f"path to {path['end']}: startpoint {path['start']} not found")

    cell = sum(delay for pin, delay, _ in data if is_output(pin))
    wire = sum(delay for pin, delay, _ in data if not is_output(pin))
    path["slow"] = sum(delay for pin, delay, _ in data if is_output(pin) and delay > 0.5)
    path["stages"] = sum(1 for pin, _, _ in data if is_output(pin))
    path["cell"] = cell
    path["wire"] = wire
    path["launch"] = launch_latency
    path["macro_start"] = any(pin.rsplit("/", 1)[-1].startswith("A_DOUT") for pin, _, _ in data[:1])

    edge = None
    capture_latency = None
    library = 0.0
    for line in capture_lines:
        stripped = line.strip()
        if re.match(r"^-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)", stripped):
            edge = float(stripped.split()[1])
        match = LINE.match(line)
        if match and edge is not None and match.group(4).startswith(path["end"] + "/"):
            capture_latency = float(match.group(2)) - edge
        found = re.match(r"^(-?\d+\.\d+)\s+-?\d+\.\d+\s+(library (setup|hold) time|output external delay)", stripped)
        if found:
            library = float(found.group(1))
    path["capture"] = capture_latency
    path["library"] = library
    return path


def parse(text):
    paths = []
    sections = re.findall(r"^ENDPOINTS (setup|hold) (.*?)$(.*?)^END ENDPOINTS \1$", text, re.M | re.S)
    if not sections:
        raise ReportError("no ENDPOINTS section")
    for check, header, body in sections:
        blocks = re.split(r"^(?=Startpoint: )", body, flags=re.M)
        blocks = [block for block in blocks if block.startswith("Startpoint: ")]
        if not blocks:
            raise ReportError(f"{check} {header}: no path")
        for block in blocks:
            path = parse_path(block.splitlines(), check)
            path["header"] = header
            paths.append(path)
    return paths


def dominant(path):
    data = path["cell"] + path["wire"]
    skew = None
    if path["capture"] is not None and path["launch"] is not None:
        skew = path["capture"] - path["launch"]
    if path["check"] == "setup":
        if path["macro_start"]:
            return "macro clock-to-output"
        if skew is not None and skew < -0.2:
            return "clock skew"
        if data > 0 and (path["wire"] + path["slow"]) / data > 0.3:
            return "long nets on weak cells"
        return "cell stages"
    if path["library"] > 0.5 * max(data, 1e-9):
        return "hold requirement"
    if skew is not None and skew > 0.2:
        return "clock skew"
    return "short data path"


def main():
    parser = argparse.ArgumentParser(description="Ranks the worst endpoints of timing reports")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    status = 0
    for name in args.reports:
        try:
            with open(name) as report:
                paths = parse(report.read())
        except (OSError, ReportError) as error:
            print(f"ERROR {name}: {error}")
            status = 2
            continue
        for check in ("setup", "hold"):
            chosen = sorted((path for path in paths if path["check"] == check), key=lambda path: path["slack"])
            seen = set()
            ranked = []
            for path in chosen:
                if path["end"] not in seen:
                    seen.add(path["end"])
                    ranked.append(path)
            if not ranked:
                continue
            print(f"{check}, {ranked[0]['header']}")
            print(f"  {'slack':>7} {'group':<12} {'launch':>6} {'capture':>7} {'data':>6} {'cell':>6} "
                  f"{'wire':>6} {'stages':>6} {'slow':>6} {'library':>7}  {'dominant':<23} start -> end")
            for path in ranked[:args.count]:
                capture = "." if path["capture"] is None else f"{path['capture']:.3f}"
                launch = "." if path["launch"] is None else f"{path['launch']:.3f}"
                print(f"  {path['slack']:7.3f} {path['group']:<12} {launch:>6} {capture:>7} "
                      f"{path['cell'] + path['wire']:6.3f} {path['cell']:6.3f} {path['wire']:6.3f} "
                      f"{path['stages']:6d} {path['slow']:6.3f} {path['library']:7.3f}  {dominant(path):<23} "
                      f"{path['start']} -> {path['end']}")
            print()
    return status


if __name__ == "__main__":
    sys.exit(main())
