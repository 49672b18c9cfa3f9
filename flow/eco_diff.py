#!/usr/bin/env python3
"""Functional patch of a change request: the registers, memory pins and
outputs whose next-state function differs between release 1.0's synthesis
and the patched one, and the cells of the patched synthesis that drive them.

Registers are matched by instance name. Each netlist is cut at its
registers, memories and ports, and every cone is simulated on the same
random values of those leaves. An endpoint whose values differ, or that only
the patched netlist has, is changed. Random values can miss a difference
that needs many leaves at one value, so the equivalence check of the final
netlist against the patched synthesis is what proves the patch; this script
only chooses it."""

import argparse
import pickle
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_netlist import Library, Netlist, python_function  # noqa: E402

WIDTH = 1 << 17
MASK = (1 << WIDTH) - 1


class Design:
    def __init__(self, path, library):
        self.netlist = Netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.netlist.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is None:
                    if pin.startswith("rd_out"):
                        self.driver[net] = (name, pin)
                elif pin in cell["outputs"]:
                    self.driver[net] = (name, pin)

    def kind(self, name):
        cell = self.library.get(self.netlist.cells[name][0])
        if cell is None:
            return "macro"
        return cell["kind"]

    def endpoints(self):
        """(instance, pin) or ("port", name), with the net that reaches it"""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            kind = self.kind(name)
            if kind == "macro":
                for pin, net in pins.items():
                    if not pin.startswith("rd_out") and pin != "clk":
                        found[(name, pin)] = net
            elif kind != "logic":
                for pin in self.library[master]["inputs"]:
                    if pin in pins and pin != "CLK":
                        found[(name, pin)] = pins[pin]
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def leaf(self, net):
        """Name of the random value that a leaf net carries"""
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            return f"port {net}"
        name, pin = self.driver[net]
        return f"{name} {pin}"


def leaf_value(key, seed):
    if key == "1'b0":
        return 0
    if key == "1'b1":
        return MASK
    return random.Random(f"{seed} {key}").getrandbits(WIDTH)


def simulate(design, seed):
    compiled = {}
    values = {}
    sys.setrecursionlimit(200000)

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None or design.kind(source[0]) != "logic":
                values[current] = leaf_value(design.leaf(current), seed)
                stack.pop()
                continue
            name, pin = source
            master, pins = design.netlist.cells[name]
            cell = design.library[master]
            waiting = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = eval("lambda p: " + python_function(cell["outputs"][pin]))
            inputs = {p: values[pins[p]] for p in cell["inputs"] if p in pins}
            values[current] = compiled[key](inputs) & MASK
            stack.pop()
        return values[net]

    return {endpoint: value(net) for endpoint, net in design.endpoints().items()}


def cone(design, nets):
    """Logic cells of the patched netlist behind the given nets"""
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = design.driver.get(net)
        if source is None or design.kind(source[0]) != "logic" or source[0] in seen:
            continue
        seen.add(source[0])
        cells.append(source[0])
        master, pins = design.netlist.cells[source[0]]
        stack.extend(pins[p] for p in design.library[master]["inputs"] if p in pins)
    return sorted(cells)


def tcl(value):
    """A value as a Tcl list or dict literal"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\"):
        raise ValueError(f"name {text} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cache", help="pickled cell functions, written once")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.cache and Path(args.cache).exists():
        library = pickle.load(open(args.cache, "rb"))
    else:
        library = Library(args.liberty).cells
        if args.cache:
            pickle.dump(library, open(args.cache, "wb"))

    released = Design(args.released, library)
    patched = Design(args.patched, library)
    for design in (released, patched):
        missing = {m for m, _ in design.netlist.cells.values() if m not in library and not m.startswith("fake")}
        if missing:
            sys.exit(f"eco_diff: no Liberty function for {sorted(missing)}")
    if released.netlist.ports != patched.netlist.ports:
        sys.exit("eco_diff: the ports differ, which a change on the layout can't follow")

    before = simulate(released, args.seed)
    after = simulate(patched, args.seed)
    gone = sorted(str(e) for e in before if e not in after)
    if gone:
        sys.exit(f"eco_diff: endpoints that the patched netlist removes: {gone[:10]}")
    changed = sorted((e for e in after if e not in before or before[e] != after[e]), key=str)

    endpoints = patched.endpoints()
    registers_added = sorted({name for name, _ in changed if name != "port" and name not in released.netlist.cells})
    cells = cone(patched, [endpoints[e] for e in changed])
    inside = set(cells) | set(registers_added)

    # Nets that the copied cells read from outside the copy
    leaves = {}
    for name in sorted(inside):
        master, pins = patched.netlist.cells[name]
        for pin in library[master]["inputs"]:
            net = pins.get(pin)
            if net is None or pin == "CLK":
                continue
            source = patched.driver.get(net)
            if source is not None and source[0] in inside:
                continue
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"eco_diff: {name}/{pin} is tied to {net}; a tie cell must be copied")
            if source is None:
                leaves[net] = {"kind": "port", "name": net}
            elif patched.kind(source[0]) == "macro":
                leaves[net] = {"kind": "macro", "name": source[0], "pin": source[1]}
            else:
                leaves[net] = {"kind": "register", "name": source[0], "pin": source[1]}
                if source[0] not in released.netlist.cells:
                    raise SystemExit(f"eco_diff: leaf {source[0]} is neither copied nor in release 1.0")

    patch = {
        "registers_added": [
            {"name": name, "master": patched.netlist.cells[name][0], "pins": patched.netlist.cells[name][1]}
            for name in registers_added
        ],
        "cells": [
            {"name": name, "master": patched.netlist.cells[name][0], "pins": patched.netlist.cells[name][1]}
            for name in cells
        ],
        "endpoints": [
            {"instance": name, "pin": pin, "net": endpoints[(name, pin)]}
            for name, pin in changed
            if name not in registers_added
        ],
        "leaves": leaves,
    }
    with open(args.out, "w") as out:
        out.write("# Written by flow/eco_diff.py from the two synthesized netlists\n")
        out.write(f"set patch {tcl(patch)}\n")

    masters = Counter(cell["master"] for cell in patch["cells"])
    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {len(after)} ({WIDTH} random values each)\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  {name} {pin}{' (new register)' if name in registers_added else ''}\n")
        report.write(f"registers added: {len(registers_added)}\n")
        report.write(f"cells copied: {len(cells)}\n")
        for master, count in masters.most_common():
            report.write(f"  {master} {count}\n")
        report.write(f"nets read from release 1.0: {len(leaves)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
