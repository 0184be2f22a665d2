#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a pic netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH = HERE / "scan_shift_tb.sv"
GATE_MODEL = HERE / "scan_shift_gate.v"
CELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
EXTRA_BITS = 64


class Failure(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-20:]
        raise Failure(f"{command[0]} failed, see {log}\n" + "\n".join(tail))


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, clock, length = line.split()[:3]
        chains.append((int(index), clock, int(length)))
    if sorted(index for index, _, _ in chains) != list(range(8)):
        raise Failure(f"{path} does not list chains 0 to 7")
    return sorted(chains)


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


# Fault for the demonstration: the flop in the middle of the chain takes its
# own output on SCD again, as before stitching.
def break_chain(netlist, order_file, chain, copy):
    members = []
    for line in Path(order_file).read_text().splitlines():
        index, position, name = line.split(maxsplit=2)
        if int(index) == chain:
            members.append(name)
    if not members:
        raise Failure(f"chain {chain} is not in {order_file}")
    victim = members[len(members) // 2]
    text = Path(netlist).read_text()
    pattern = re.compile(r"(sg13g2_sdf\w+\s+" + re.escape(verilog_name(victim)) + r"\s*\()(.*?)(\);)", re.S)
    found = pattern.search(text)
    if not found:
        raise Failure(f"{victim} not found in {netlist}")
    pins = found.group(2)
    output = re.search(r"\.Q\(([^()]*)\)", pins)
    if not output:
        raise Failure(f"{victim} has no Q connection")
    pins = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({output.group(1)})", pins)
    Path(copy).write_text(text[:found.start(2)] + pins + text[found.end(2):])
    print(f"chain {chain} broken at position {len(members) // 2 + 1} of {len(members)}: {victim}/SCD now on its own Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist written from a database")
    parser.add_argument("--chains", help="chain list of the scan stage (default: 4_scan_chains.txt beside the netlist)")
    parser.add_argument("--order", help="flop order of the scan stage (default: reports/4_scan_order.txt beside the netlist)")
    parser.add_argument("--work", default="build/pic/scan_shift", help="folder for the model and the run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="simulate a copy of the netlist in which chain N is broken, to see the check fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    chains_file = Path(args.chains) if args.chains else netlist.parent / "4_scan_chains.txt"
    order_file = Path(args.order) if args.order else netlist.parent / "reports" / "4_scan_order.txt"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set")
    for path in (netlist, chains_file):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    chains = read_chains(chains_file)

    if args.break_chain is not None:
        broken = work / "broken.v"
        break_chain(netlist, order_file, args.break_chain, broken)
        netlist = broken

    # every flop of the netlist is on some chain
    text = netlist.read_text()
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    if flops != sum(length for _, _, length in chains):
        raise Failure(f"the chains hold {sum(length for _, _, length in chains)} flops, the netlist {flops}")

    # cell models
    # Every cell but the clock gate comes from the kit's Liberty, and the
    # SRAMs are empty shells, since shift never reads them.
    srams = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    reads = [f"read_liberty -ignore_miss_func {kit}/{CELL_LIB}"]
    reads += [f"read_liberty -lib {kit}/{SRAM_LIB.format(sram)}" for sram in srams]
    cells = work / "cells.v"
    shells = work / "srams.v"
    writes = [f"write_verilog -noattr {cells}", f"write_verilog -noattr -blackboxes {shells}"]
    run(["yosys", "-q", "-p", "; ".join(reads + writes)], work / "cells.log")

    # model
    model = work / "model"
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
         "--Mdir", str(model), "-o", "scan_shift", str(BENCH), str(GATE_MODEL), str(cells), str(shells), str(netlist)],
        work / "verilator.log")
    built = time.time()

    # stimulus
    longest = max(length for _, _, length in chains)
    bits = longest + EXTRA_BITS
    cycles = longest + bits
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(8)]
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(8))) + "\n")
    if response.exists():
        response.unlink()
    run([str(model / "scan_shift"), f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"],
        work / "simulation.log")
    lines = response.read_text().split() if response.exists() else []
    if len(lines) != 2 * cycles or any(len(line) != 8 or set(line) - set("01") for line in lines):
        raise Failure(f"{response} has {len(lines)} lines of 0 and 1, expected {2 * cycles}")

    # Chain i's pattern must come out after exactly its length in cycles,
    # and nowhere else.
    failures = 0
    for index, clock, length in chains:
        phase = lines[cycles:] if clock == "clk_ring" else lines[:cycles]
        sent = "".join(str(bit) for bit in patterns[index][:bits])
        seen = "".join(line[7 - index] for line in phase)
        delays = [delay for delay in range(cycles - bits + 1) if seen.startswith(sent, delay)]
        passed = delays == [length]
        failures += not passed
        if passed:
            detail = f"{bits} bits out after {length} cycles"
        elif delays:
            detail = f"{bits} bits out after {', '.join(map(str, delays))} cycles, expected {length}"
        else:
            detail = f"pattern of {bits} bits never seen at scan_out[{index}], expected after {length} cycles"
        print(f"{'PASS' if passed else 'FAIL'}   chain {index}  {clock:<8} {length:5d} flops, {detail}")

    print(f"model built in {built - start:.0f} s, {2 * cycles} shift cycles simulated in {time.time() - built:.0f} s")
    if failures:
        print(f"scan shift FAIL: {failures} of {len(chains)} chains broken in {netlist}")
        return 1
    print(f"scan shift PASS: {len(chains)} chains, {flops} flops in {netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan shift FAIL: {failure}")
        sys.exit(1)
