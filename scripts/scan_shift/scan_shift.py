#!/usr/bin/env python3
"""Scan shift through every chain of the routed netlist."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

CHAIN_CLOCKS = ["clk_core"] * 16 + ["clk_cfg"]
UNSCANNED = re.compile(r"^u_reset\.")
TABLE_HEADER = ["chain", "clock", "position", "flop"]
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["fakeram7_256x32.sv", "fakeram_256x64.sv", "fakeram7_64x256.sv"]


class CheckError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing chain table {path}")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise CheckError(f"{path}: first line is not the header {' '.join(TABLE_HEADER)}")

    # one line a flop, in shift order from scan_in
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
        chain = int(fields[0])
        position = int(fields[2])
        if chain == len(chains):
            chains.append({"chain": chain, "clock": fields[1], "length": 0, "first": unescape(fields[3])})
        if chain != len(chains) - 1 or position != chains[-1]["length"] or fields[1] != chains[-1]["clock"]:
            raise CheckError(f"{path}:{number}: out of order: {line!r}")
        chains[-1]["length"] += 1
        chains[-1]["last"] = unescape(fields[3])

    if [entry["chain"] for entry in chains] != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(CHAIN_CLOCKS) - 1}")
    for entry in chains:
        if entry["clock"] != CHAIN_CLOCKS[entry["chain"]]:
            raise CheckError(f"{path}: chain {entry['chain']} is on {entry['clock']}, "
                             f"not {CHAIN_CLOCKS[entry['chain']]}")
    return chains


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|endmodule)\b")


def read_netlist(path):
    """Drivers of every net, and the flip-flops, of a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    drivers = {}
    flops = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            drivers[unescape(match.group(1))] = ("buffer", "assign", "assign", {"A": unescape(match.group(2))})
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:120]!r}")
        cell, name = match.group(1), unescape(match.group(2))
        pins = {pin: unescape(net) for pin, net in PIN.findall(match.group(3))}
        if cell.startswith(("SDFH", "SDFL", "DFF")):
            flops[name] = (cell, pins)
        for output in ("Y", "QN", "Q"):
            if pins.get(output):
                if cell.startswith(("BUF", "HB")):
                    kind = "buffer"
                elif cell.startswith(("INV", "CKINV")):
                    kind = "inverter"
                elif cell.startswith("SDFH"):
                    kind = "scan"
                else:
                    kind = "other"
                drivers[pins[output]] = (kind, cell, name, pins)
    return drivers, flops


def trace(chain, drivers):
    """Scan flops of a chain from scan_in to scan_out, and the inverters on it."""
    source = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    order = []
    inverters = 0
    for _ in range(100000):
        if net == source:
            order.reverse()
            return order, inverters
        if net not in drivers:
            behind = f"SI of {order[-1]}" if order else f"scan_out[{chain}]"
            raise CheckError(f"chain {chain}: cut at the {behind}, whose net {net} has no driver "
                             f"that a chain may pass")
        kind, cell, name, pins = drivers[net]
        if kind in ("buffer", "inverter"):
            inverters += kind == "inverter"
            net = pins.get("A", "")
        elif kind == "scan":
            order.append(name)
            net = pins.get("SI", "")
        else:
            raise CheckError(f"chain {chain}: net {net} is driven by {cell} {name}, "
                             f"which no chain may pass")
    raise CheckError(f"chain {chain}: no end found behind scan_out, the chain loops")


def write_models(platform, out):
    """Cell models of all three threshold flavours, renamed from the RVT set."""
    source_dir = os.path.join(platform, "verilog", "stdcell")
    texts = []
    for name in MODEL_FILES:
        path = os.path.join(source_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing cell models {path}")
        with open(path) as model:
            texts.append(model.read())
    path = os.path.join(out, "cells.v")
    with open(path, "w") as cells:
        for flavour in ("R", "L", "SL"):
            for text in texts:
                cells.write("`resetall\n`timescale 1ns/10ps\n")
                cells.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                cells.write("\n")
    return path


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)

        # The simulator runs in a session of its own, so a stop of this
        # script must take it down too.
        def stop(signum, frame):
            os.killpg(process.pid, signal.SIGKILL)
            sys.exit(128 + signum)

        signal.signal(signal.SIGTERM, stop)
        signal.signal(signal.SIGINT, stop)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


RESULT = re.compile(r"^scan_shift: chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) "
                    r"first_bad (-?\d+) got ([01xz])$")
END = re.compile(r"^scan_shift: end of run, (\d+) chains$")


def read_log(path):
    results = {}
    ended = False
    unread = []
    with open(path) as log:
        for line in log.read().splitlines():
            if not line.strip():
                continue
            match = RESULT.match(line)
            if match:
                values = [int(value) for value in match.groups()[:6]]
                results[values[0]] = dict(zip(["chain", "length", "compared", "wrong", "unknown", "first_bad"],
                                              values), got=match.group(7))
                continue
            match = END.match(line)
            if match and int(match.group(1)) == len(CHAIN_CLOCKS):
                ended = True
                continue
            unread.append(line)
    return results, ended, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", required=True, help="folder of the memories' simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="after --: the simulator's command line, which reads OUT/run.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    os.makedirs(args.out, exist_ok=True)
    failures = []
    start = time.time()

    try:
        chains = read_table(args.chains)
        drivers, flops = read_netlist(args.netlist)
    except CheckError as error:
        print(f"scan-shift: FAIL {error}")
        return 1

    # Structure
    chained = set()
    traced = {}
    for entry in chains:
        number = entry["chain"]
        try:
            order, inverters = trace(number, drivers)
        except CheckError as error:
            failures.append(str(error))
            continue
        traced[number] = (len(order), inverters)
        chained.update(order)
        if len(order) != entry["length"]:
            failures.append(f"chain {number}: {len(order)} flops in the netlist, {entry['length']} in the table")
        elif order[0] != entry["first"] or order[-1] != entry["last"]:
            failures.append(f"chain {number}: runs from {order[0]} to {order[-1]}, "
                            f"the table says {entry['first']} to {entry['last']}")
        if inverters % 2:
            failures.append(f"chain {number}: an odd number of inverters ({inverters}) between the flops")
    left_out = sorted(name for name in flops if name not in chained)
    missed = [name for name in left_out if not UNSCANNED.match(name)]
    if missed:
        failures.append(f"{len(missed)} flops outside the reset synchronizers are in no chain, "
                        f"such as {missed[0]}")
    print(f"scan-shift: netlist holds {len(flops)} flops, {len(chained)} of them in chains, "
          f"{len(left_out)} left out ({', '.join(left_out[:8])})")

    # Simulation
    try:
        cells = write_models(args.platform, args.out)
    except CheckError as error:
        print(f"scan-shift: FAIL {error}")
        return 1
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    macros = [os.path.join(args.macros, name) for name in MACRO_MODELS]
    for path in macros + [bench]:
        if not os.path.isfile(path):
            print(f"scan-shift: FAIL missing {path}")
            return 1
    with open(os.path.join(args.out, "run.f"), "w") as files:
        for path in [cells] + macros + [args.netlist, bench]:
            files.write(f"{path}\n")
        for entry in chains:
            files.write(f"+length{entry['chain']}={entry['length']}\n")
        files.write(f"+bits={args.bits}\n")
        longest = max(entry["length"] for entry in chains)
        files.write(f"+timeout_ns={(longest + args.bits + 100) * 10}\n")

    log_path = os.path.join(args.out, "sim.log")
    code = run(command, log_path, args.timeout)
    if code is None:
        failures.append(f"the simulation ran out of its {args.timeout} s, see {log_path}")
    elif code != 0:
        failures.append(f"the simulation ended with exit code {code}, see {log_path}")

    results, ended, unread = read_log(log_path)
    for line in unread[:10]:
        failures.append(f"unparsed line in {log_path}: {line!r}")
    if len(unread) > 10:
        failures.append(f"{len(unread) - 10} more unparsed lines in {log_path}")
    if code == 0 and not ended:
        failures.append("the simulation did not reach its end")

    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'traced':>6} {'inverters':>9} "
          f"{'compared':>8} {'wrong':>5} {'unknown':>7}  first bad bit")
    for entry in chains:
        number = entry["chain"]
        found, inverters = traced.get(number, ("cut", "-"))
        head = f"{number:>5} {entry['clock']:<8} {entry['length']:>6} {found:>6} {inverters:>9}"
        result = results.get(number)
        if result is None:
            failures.append(f"chain {number}: no result from the simulation")
            print(f"{head} {'-':>8} {'-':>5} {'-':>7}")
            continue
        bad = "-" if result["first_bad"] < 0 else f"{result['first_bad']} (got {result['got']})"
        print(f"{head} {result['compared']:>8} {result['wrong']:>5} {result['unknown']:>7}  {bad}")
        if result["length"] != entry["length"]:
            failures.append(f"chain {number}: simulated as {result['length']} long")
        if result["compared"] != args.bits:
            failures.append(f"chain {number}: {result['compared']} of {args.bits} bits compared")
        if result["wrong"] or result["unknown"]:
            failures.append(f"chain {number}: {result['wrong']} wrong and {result['unknown']} unknown "
                            f"of {result['compared']} bits at scan_out[{number}]")

    seconds = time.time() - start
    for failure in failures:
        print(f"scan-shift: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan-shift: {verdict}, {len(chains)} chains, {args.bits} bits each, {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
