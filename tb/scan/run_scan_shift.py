#!/usr/bin/env python3
"""Scan shift simulation of a netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
SENSOR = os.path.join(ROOT, "tb", "thermal_sensor_model.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Chains of each level and the clock that shifts them
CHAIN_CLOCKS = {
    "group": ["pat_clk"] * 4,
    "top": ["pat_clk"] * 19 + ["fab_clk"],
}
MAX_LENGTH = 1000
GROUP_COPIES = 4

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+(" + NAME + r")", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def read_modules(paths):
    """Module bodies by name, from every netlist given."""
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            end = text.find("endmodule", match.end())
            if end < 0:
                raise CheckError(f"module {match.group(1)} in {path} has no endmodule")
            name = match.group(1).lstrip("\\")
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = text[match.end():end]
    return modules


def count_cells(modules, top):
    """Scan, other and spare flip-flops of the flattened level."""
    memo = {}

    def visit(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise CheckError(f"module {name} instantiates itself")
        scan = plain = spare = 0
        for match in INSTANCE.finditer(modules[name]):
            cell = match.group(1).lstrip("\\")
            if cell in KEYWORDS:
                continue
            # Spare flip-flops (spare_*) are kept off the chains
            if cell.startswith("sg13g2_sdf") and match.group(2).lstrip("\\").startswith("spare_"):
                spare += 1
            elif cell.startswith("sg13g2_sdf"):
                scan += 1
            elif cell.startswith("sg13g2_df"):
                plain += 1
            elif cell in modules:
                sub_scan, sub_plain, sub_spare = visit(cell, trail | {name})
                scan += sub_scan
                plain += sub_plain
                spare += sub_spare
            elif not (cell.startswith("sg13g2_") or cell.startswith("RM_IHPSG13_") or cell == "thermal_sensor"):
                raise CheckError(f"cell {cell} in module {name} is not defined in the netlists given")
        memo[name] = (scan, plain, spare)
        return memo[name]

    if top not in modules:
        raise CheckError(f"module {top} is not in the netlist")
    return visit(top, frozenset())


def port_width(body, port):
    match = re.search(r"\b(?:input|output)\s+(?:wire\s+)?\[(\d+):(\d+)\]\s+" + port + r"\s*;", body)
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1
    if re.search(r"\b(?:input|output)\s+(?:wire\s+)?" + port + r"\s*;", body):
        return 1
    raise CheckError(f"no port {port} in the level's module")


def simulate(args, sources):
    os.makedirs(args.out, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    image = os.path.join(args.out, "scan_shift.vvp")
    dump = os.path.join(args.out, "scan_shift.dump")
    if os.path.exists(dump):
        os.remove(dump)

    # Compile with the functional SRAM model
    start = time.time()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image]
    if args.level == "top":
        command.append("-DSCAN_TOP")
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        status = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    if status != 0:
        lines = [line for line in open(os.path.join(args.out, "compile.log")) if "sorry: ifnone" not in line]
        sys.stdout.write("".join(lines[-20:]))
        raise CheckError("compile failed")
    say(f"compiled in {time.time() - start:.1f} s")

    # Shift, passing the bench's progress lines on
    start = time.time()
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", image, f"+dump={dump}"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift:"):
                    print(f"{line.rstrip()} ({time.time() - start:.0f} s)", flush=True)
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"simulation did not end within {args.timeout} s")
    if status != 0:
        raise CheckError(f"simulation ended with status {status}")
    say(f"simulated in {time.time() - start:.1f} s")
    return dump


def read_dump(path, chains):
    """Input and output strings of every chain, by clock."""
    if not os.path.exists(path):
        raise CheckError(f"no dump {path}")
    lines = open(path).read().split("\n")
    header = lines[0].split()
    if len(header) < 4 or header[0] != "chains" or int(header[1]) != chains:
        raise CheckError(f"unexpected dump header: {lines[0]}")
    cycles = int(header[3])
    tail = cycles - int(header[5]) - 2 * int(header[7])
    streams = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if line == "end":
            ended = True
            break
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != chains or len(fields[2]) != chains:
            raise CheckError(f"unreadable dump line {number}: {line}")
        clock, stimulus, response = fields
        entry = streams.setdefault(clock, ([[] for _ in range(chains)], [[] for _ in range(chains)]))
        for chain in range(chains):
            entry[0][chain].append(stimulus[chains - 1 - chain])
            entry[1][chain].append(response[chains - 1 - chain].lower())
    if not ended:
        raise CheckError("the dump has no end line")
    result = {}
    for clock, (stimuli, responses) in streams.items():
        if len(stimuli[0]) != cycles:
            raise CheckError(f"{clock} has {len(stimuli[0])} cycles in the dump, not {cycles}")
        result[clock] = ([''.join(s) for s in stimuli], [''.join(r) for r in responses])
    return result, tail


def chain_length(stimulus, response, longest):
    """Smallest delay at which the output repeats the input to the end."""
    cycles = len(stimulus)
    for delay in range(0, longest + 1):
        if response[delay:] == stimulus[:cycles - delay]:
            return delay
    return None


def first_known(response):
    match = re.search(r"[01]", response)
    return match.start() if match else "never"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    parser.add_argument("level", choices=sorted(CHAIN_CLOCKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--group-netlist")
    parser.add_argument("--cells", required=True, help="kit cell models with delayed flip-flop outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        failures = run(args)
    except (CheckError, OSError, subprocess.SubprocessError, ValueError) as error:
        say(str(error))
        failures = 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    sys.exit(0 if failures == 0 else 1)


def run(args):
    failures = 0
    top_name = "pgc_group" if args.level == "group" else "pgc_top"
    expected_clocks = CHAIN_CLOCKS[args.level]
    chains = len(expected_clocks)

    # Netlists and models
    netlists = [args.netlist]
    if args.level == "top":
        if not args.group_netlist:
            raise CheckError("the top needs the group's netlist")
        netlists.append(args.group_netlist)
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    models = [args.cells, os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    if args.level == "top":
        models.append(SENSOR)
    for path in netlists + models + [BENCH]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    for path in netlists:
        say(f"netlist {path}")

    # Count the flip-flops of the flattened level
    modules = read_modules(netlists)
    scan_flops, plain_flops, spare_flops = count_cells(modules, top_name)
    if args.level == "top":
        group_scan, _, _ = count_cells(modules, "pgc_group")
        say(f"scan flip-flops: {scan_flops - GROUP_COPIES * group_scan} of the top's own and "
            f"{GROUP_COPIES} x {group_scan} in the groups, {scan_flops} in all")
    else:
        say(f"scan flip-flops: {scan_flops}")
    say(f"spare flip-flops: {spare_flops}, kept off the chains and out of the count")
    if plain_flops:
        say(f"{plain_flops} flip-flops without scan are left in the netlist")
        failures += 1
    for port in ("scan_in", "scan_out"):
        width = port_width(modules[top_name], port)
        if width != chains:
            raise CheckError(f"{port} has {width} bits, the level has {chains} chains")

    # Simulate and measure every chain on each clock
    dump = simulate(args, models + netlists + [BENCH])
    streams, longest = read_dump(dump, chains)
    lengths = []
    for chain in range(chains):
        found = []
        for clock, (stimuli, responses) in streams.items():
            length = chain_length(stimuli[chain], responses[chain], longest)
            if length is not None:
                found.append((clock, length))
        port = f"scan_in[{chain}] -> scan_out[{chain}]"
        if len(found) != 1:
            state = "no clock" if not found else "both clocks"
            known = [f"{clock} from cycle {first_known(responses[chain])}" for clock, (_, responses) in streams.items()]
            say(f"chain {port:28s} {'-':8s} the output repeats the input on {state} within {longest} cycles "
                f"(output known on {', '.join(known)})")
            failures += 1
            continue
        clock, length = found[0]
        notes = []
        if clock != expected_clocks[chain]:
            notes.append(f"expected on {expected_clocks[chain]}")
        if length > MAX_LENGTH:
            notes.append(f"longer than {MAX_LENGTH}")
        failures += len(notes)
        lengths.append(length)
        say(f"chain {port:28s} {clock:8s} length {length:5d}" + (f"  FAIL: {', '.join(notes)}" if notes else ""))

    # Totals
    measured = len(lengths)
    total = sum(lengths)
    say(f"{measured} of {chains} chains shift, {total} flip-flops in the chains, {scan_flops} scan flip-flops "
        f"in the netlist" + (f", longest {max(lengths)}" if lengths else ""))
    if measured != chains:
        failures += 1
    if total != scan_flops:
        say(f"the chains hold {total} flip-flops, the netlist {scan_flops}")
        failures += 1
    return failures


if __name__ == "__main__":
    main()
