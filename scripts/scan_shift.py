#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Trace and shift the scan chains of a netlist
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
               "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CHAINS = 16

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(\\\S+|\w+)\s*;", re.M)


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

def trace_chains(text):
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    port_of = {net: port for port, net in ASSIGN.findall(text)}

    # Next scan element behind a net, through buffers, delay cells and
    # inverters, with the parity of the inversions on the way
    def next_elements(start):
        found, todo, seen = [], [(start, 0)], set()
        while todo:
            net, parity = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if port_of.get(net, "").startswith("scan_out["):
                found.append(("port", port_of[net], parity))
            for name, pin in loads[net]:
                cell, pins = cells[name]
                if pin == "SCD" and cell.startswith("sg13g2_sdfrbp"):
                    found.append(("flop", name, parity))
                elif pin == "D" and cell.startswith("sg13g2_dllrq"):
                    found.append(("latch", name, parity))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", cell):
                    todo.append((pins["X"], parity))
                elif pin == "A" and cell.startswith("sg13g2_inv"):
                    todo.append((pins["Y"], 1 - parity))
        return found

    chains = []
    for index in range(CHAINS):
        net, flops, latches, invert = f"scan_in[{index}]", 0, 0, 0
        while True:
            found = next_elements(net)
            if len(found) != 1:
                fail(f"chain {index}: {len(found)} scan elements behind net {net} after {flops} flops")
            kind, name, parity = found[0]
            invert ^= parity
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {name}")
                break
            flops += kind == "flop"
            latches += kind == "latch"
            net = cells[name][1]["Q"]
        chains.append((flops, latches, invert))

    scan_flops = sum(1 for cell, _ in cells.values() if cell.startswith("sg13g2_sdfrbp"))
    return chains, scan_flops


# ----------------------------------------------------------------------------
# Netlist copy for the simulator
# ----------------------------------------------------------------------------

# Verilator refuses an instance that has the name of a net, which older
# layouts wrote for clock tree cells. The copy renames such instances.
def rename_clashes(text):
    wires = set(WIRE.findall(text))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in wires:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    text = re.sub(r"^(\s*sg13g2_\w+\s+)(\w+)(\s*\()", rename, text, flags=re.M)
    return text, renamed


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.v")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    work = Path(args.work).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    text = netlist.read_text()
    chains, scan_flops = trace_chains(text)
    text, renamed = rename_clashes(text)
    (work / "netlist.v").write_text(text)
    if renamed:
        print(f"scan_shift: {renamed} instances that share a net's name renamed in the copy")

    cells = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
                    f"write_verilog -noattr {cells}"], check=True)

    sources = [ROOT / "tb" / "scan_shift_tb.sv", cells, work / "netlist.v"]
    sources += [KIT / "sg13g2_sram" / "verilog" / f"{model}.v" for model in SRAM_MODELS]
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
             "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
             "-Mdir", str(work / "obj")] + [str(source) for source in sources]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"build failed, see {work / 'build.log'}")
    built = time.monotonic()

    plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    for index, (flops, _, invert) in enumerate(chains):
        plusargs += [f"+length{index}={flops}", f"+invert{index}={invert}"]
    run = subprocess.run([str(work / "obj" / "Vscan_shift_tb")] + plusargs,
                         capture_output=True, text=True, timeout=1800)
    (work / "run.log").write_text(run.stdout + run.stderr)
    finished = time.monotonic()

    # Report
    results = {int(index): (int(length), int(errors), verdict) for index, length, errors, verdict
               in re.findall(r"^CHAIN (\d+) length (\d+) checked \d+ errors (\d+) (PASS|FAIL)$",
                             run.stdout, re.M)}
    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'inverted':>8}  {'errors':>6}  verdict")
    for index, (flops, latches, invert) in enumerate(chains):
        length, errors, verdict = results.get(index, (0, "-", "NO RESULT"))
        print(f"{index:>5}  {flops:>5}  {latches:>7}  {'yes' if invert else 'no':>8}  {errors:>6}  {verdict}")
    on_chains = sum(flops for flops, _, _ in chains)
    print(f"scan flops {scan_flops}, on chains {on_chains}")
    print(f"build {built - started:.0f} s, shift {finished - built:.0f} s")
    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print(line)

    passed = (run.returncode == 0 and "SCAN PASS" in run.stdout
              and all(results.get(index) == (chains[index][0], 0, "PASS") for index in range(CHAINS))
              and on_chains == scan_flops)
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
