#!/usr/bin/env python3
"""Netlist change of a metal-only request on release 1.4's spare cells.

Reads the change (gates of spare kinds and the pins they take over), claims a
spare of the right kind for each gate by distance to the nets that it reads
and drives, checks the changed netlist against the patched synthesis on
random values of every register, memory and port, and writes the edits for
the layout stage."""

import argparse
import math
import pickle
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from eco_netlist import Netlist, python_function  # noqa: E402
import spares  # noqa: E402

KINDS = {
    "inv": ("inv0", "inv1"),
    "buf": ("buf0", "buf1"),
    "nand2": ("nand0", "nand1"),
    "nor2": ("nor0", "nor1"),
    "aoi22": ("aoi22",),
    "oai22": ("oai22",),
    "xor2": ("xor",),
}
TIE_LEVEL = {"inv": "hi", "buf": "lo", "nand2": "hi", "nor2": "lo", "aoi22": "hi", "oai22": "lo", "xor2": "hi"}
OUTPUT_PIN = "Y"
WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
NET_PREFIX = "start_clear_"

# A wire on a release 1.4 net loads that net's endpoints, where a wire on a
# new net loads only the change's own, so a tap counts this many times more
TAP_WEIGHT = 3


class ChangeError(Exception):
    pass


# The change file

def read_change(path):
    gates = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "move":
            if len(words) != 3 or "/" not in words[1]:
                raise ChangeError(f"{path}:{number}: a move is 'move instance/pin signal'")
            instance, pin = words[1].rsplit("/", 1)
            moves.append((instance, pin, words[2]))
            continue
        if len(words) < 4 or words[1] not in KINDS:
            raise ChangeError(f"{path}:{number}: cannot read gate '{line.strip()}'")
        inputs = {}
        for word in words[3:]:
            pin, _, signal = word.partition("=")
            if not signal:
                raise ChangeError(f"{path}:{number}: input '{word}' is not pin=signal")
            inputs[pin] = signal
        gates.append({"name": words[0], "kind": words[1], "output": words[2], "inputs": inputs, "line": number})
    names = [gate["name"] for gate in gates]
    if len(set(names)) != len(names) or "flop_d" not in names:
        raise ChangeError(f"{path}: gate names must be unique, and one gate must be flop_d")
    outputs = {gate["output"] for gate in gates}
    for gate in gates:
        for signal in gate["inputs"].values():
            if not (signal.startswith("net:") or signal in ("hi", "lo", "flop.QN") or signal in outputs):
                raise ChangeError(f"{path}:{gate['line']}: unknown signal {signal}")
    for instance, pin, signal in moves:
        if signal not in outputs:
            raise ChangeError(f"{path}: move of {instance}/{pin} to {signal}, which no gate drives")
    return gates, moves


# Release 1.4's layout

def positions(layout, masters):
    return {name: spares.centre(masters, master, place) for name, (master, place) in layout.components.items()
            if place is not None}


def flop_candidates(layout, masters, clocks_report):
    """Spare flops on an ungated clk_core leaf, not behind a spare clock buffer"""
    found = []
    for name, (master, _) in sorted(layout.components.items()):
        match = spares.SPARE_NAME.match(name)
        if not match or match.group(2) != "flop":
            continue
        net = layout.pin_net.get((name, "CLK"))
        sources = spares.drivers(layout, masters, net)
        if len(sources) != 1:
            raise ChangeError(f"clock pin of {name} has {len(sources)} drivers")
        driver = sources[0][0]
        root, gated = spares.clock_root(layout, masters, net)
        reason = None
        if driver.startswith("spare_"):
            reason = "behind a spare clock buffer"
        elif root != "clk_core":
            reason = f"on {root}"
        elif gated:
            reason = "behind a clock gate"
        report = clocks_report.get(name)
        if report is None:
            raise ChangeError(f"the spare clock report has no row for {name}")
        if report["clock"] != root:
            raise ChangeError(f"{name}: the clock report gives {report['clock']}, the netlist {root}")
        found.append((name, reason))
    return found


def read_clocks(path):
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if lines:
        header = lines[0].split("\t")
        for line in lines[1:]:
            values = dict(zip(header, line.split("\t")))
            rows[values["flop"]] = values
    if not rows:
        raise ChangeError(f"{path} lists no spare flop")
    return rows


def unclaimed(layout, claimed_before):
    found = {}
    for name, (master, _) in layout.components.items():
        match = spares.SPARE_NAME.match(name)
        if not match or name in claimed_before:
            continue
        role = match.group(2)
        output = layout.pin_net.get((name, OUTPUT_PIN))
        if output is not None:
            continue
        for kind, roles in KINDS.items():
            if role in roles:
                found.setdefault(kind, []).append(name)
    return found


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_points(layout, place, net):
    return [place[instance] for instance, _ in layout.nets.get(net, []) if instance in place]


def resolve(signal, layout, place, instance):
    """Of several release 1.4 nets that carry the same value, the nearest"""
    names = signal[4:].split("|")
    return min(names, key=lambda net: min((manhattan(place[instance], p) for p in net_points(layout, place, net)),
                                          default=math.inf))


def claim(gates, moves, layout, place, free, flops):
    """Greedy claim by distance, repeated until the choice settles"""
    drives = {gate["output"]: gate["name"] for gate in gates}
    readers = {}
    for gate in gates:
        for signal in gate["inputs"].values():
            readers.setdefault(signal, []).append(gate["name"])
    moved_to = {}
    for instance, pin, signal in moves:
        moved_to.setdefault(signal, []).append(place[instance])

    def targets(gate_name, where):
        """Points that a gate's nets reach: the nearest pin of each release
        1.4 net, and the gates and pins on each new net"""
        gate = next(g for g in gates if g["name"] == gate_name)
        points = []
        signals = list(gate["inputs"].values()) + [gate["output"]]
        for signal in signals:
            if signal in ("hi", "lo"):
                continue
            if signal.startswith("net:"):
                candidates = [p for net in signal[4:].split("|") for p in net_points(layout, place, net)]
                if not candidates:
                    raise ChangeError(f"net {signal[4:]} has no placed pin")
                start = where.get(gate_name) or candidates[0]
                points += [min(candidates, key=lambda p: manhattan(p, start))] * TAP_WEIGHT
                continue
            if signal == "flop.QN":
                if "flop" in where:
                    points.append(where["flop"])
                continue
            if signal in drives and drives[signal] != gate_name and drives[signal] in where:
                points.append(where[drives[signal]])
            for reader in readers.get(signal, []):
                if reader != gate_name and reader in where:
                    points.append(where[reader])
            points.extend(moved_to.get(signal, []))
        if gate_name == "flop_d" and "flop" in where:
            points.append(where["flop"])
        return points

    where = {}
    # First estimate: the mean of the release 1.4 pins alone
    for gate in gates:
        points = targets(gate["name"], where)
        if points:
            where[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    chosen = {}
    for _ in range(6):
        taken = set()
        new_choice = {}
        flop_points = [where[g["name"]] for g in gates if "flop.QN" in g["inputs"].values() and g["name"] in where]
        if "flop_d" in where:
            flop_points.append(where["flop_d"])
        allowed = [name for name, reason in flops if reason is None]
        if not allowed:
            raise ChangeError("no spare flop on an ungated clk_core leaf")
        best = min(allowed, key=lambda name: (sum(manhattan(place[name], p) for p in flop_points), name))
        new_choice["flop"] = best
        where["flop"] = place[best]
        taken.add(best)
        for gate in gates:
            points = targets(gate["name"], where)
            options = [name for name in free[gate["kind"]] if name not in taken]
            if not options:
                raise ChangeError(f"no unclaimed {gate['kind']} spare left for {gate['name']}")
            pick = min(options, key=lambda name: (sum(manhattan(place[name], p) for p in points), name))
            new_choice[gate["name"]] = pick
            taken.add(pick)
            where[gate["name"]] = place[pick]
        if new_choice == chosen:
            break
        chosen = new_choice
    return chosen


class Coverage:
    """Distance of every logic cell to the nearest cluster left complete,
    as the spare check measures it"""

    def __init__(self, layout, masters):
        self.clusters = {}
        for name, (master, place) in layout.components.items():
            match = spares.SPARE_NAME.match(name)
            if match and match.group(2) in spares.ROLES and place is not None:
                self.clusters.setdefault(match.group(1), []).append(spares.centre(masters, master, place))
        self.centres = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                        for cluster, points in self.clusters.items()}
        self.logic = []
        for name, (master, place) in layout.components.items():
            kind = masters[master]["class"]
            if (place is None or name.startswith("spare_") or spares.NOT_LOGIC.match(master)
                    or not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP")):
                continue
            self.logic.append(spares.centre(masters, master, place))

    def largest(self, incomplete):
        targets = [centre for cluster, centre in sorted(self.centres.items()) if cluster not in incomplete]
        return max(distance for distance, _ in spares.nearest(self.logic, targets))


def cluster_of(name):
    return spares.SPARE_NAME.match(name).group(1)


def claim_covered(gates, moves, layout, place, free, flops, coverage, report):
    """The claim, with clusters left out until every logic cell stays within
    reach of a complete cluster"""
    left_out = set()
    for _ in range(len(coverage.centres)):
        usable = {kind: [name for name in names if cluster_of(name) not in left_out] for kind, names in free.items()}
        usable_flops = [(name, reason if cluster_of(name) not in left_out else "in a cluster left out for reach")
                        for name, reason in flops]
        chosen = claim(gates, moves, layout, place, usable, usable_flops)
        used = {cluster_of(name) for name in chosen.values()}
        largest = coverage.largest(used)
        report.append(f"claim over {len(used)} clusters ({', '.join(sorted(used))}): "
                      f"largest distance to a complete cluster {largest:.2f} um")
        if largest <= spares.MAX_DISTANCE:
            return chosen
        # The cluster whose return helps most is left out of the next claim
        culprit = min(sorted(used), key=lambda cluster: coverage.largest(used - {cluster}))
        left_out.add(culprit)
        report.append(f"  {culprit} left out: without it claimed, the largest distance is "
                      f"{coverage.largest(used - {culprit}):.2f} um")
    raise ChangeError("no claim keeps every logic cell within reach of a complete cluster")


# Function: the changed netlist against the patched synthesis

class Design:
    def __init__(self, cells, library):
        self.cells = cells
        self.library = library
        self.driver = {}
        for name, (master, pins) in cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is None:
                    if pin.startswith("rd_out"):
                        self.driver[net] = (name, pin)
                elif pin in cell["outputs"]:
                    self.driver[net] = (name, pin)

    def simulate(self, nets, leaf_names):
        compiled = {}
        values = {"1'b0": 0, "1'b1": MASK}

        def leaf(key):
            key = leaf_names.get(key, key)
            return random.Random(key).getrandbits(WIDTH)

        for target in nets:
            stack = [target]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                cell = self.library.get(self.cells[source[0]][0]) if source else None
                if source is None:
                    values[current] = leaf(f"port {current}")
                    stack.pop()
                    continue
                if cell is None or cell["kind"] != "logic":
                    values[current] = leaf(f"{source[0]} {source[1]}")
                    stack.pop()
                    continue
                master, pins = self.cells[source[0]]
                waiting = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (master, source[1])
                if not cell["inputs"]:
                    # tie cells: a constant is every bit of the word
                    values[current] = MASK if cell["outputs"][source[1]].strip() == "1" else 0
                    stack.pop()
                    continue
                if key not in compiled:
                    compiled[key] = eval("lambda p: " + python_function(cell["outputs"][source[1]]))
                values[current] = compiled[key]({p: values[pins[p]] for p in cell["inputs"] if p in pins}) & MASK
                stack.pop()
        return values


def buffer_root(netlist, driver, net):
    """The net behind a chain of buffers and inverters, and the number of
    inversions on the way"""
    inversions = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return net, inversions
        master, pins = netlist.cells[source[0]]
        if not spares.is_buffer(master) or "A" not in pins:
            return net, inversions
        inversions += master.startswith(("INV", "CKINV"))
        net = pins["A"]
    raise ChangeError(f"buffer chain behind {net} too long")


def check_alternatives(gates, netlist, driver):
    """Nets given as alternatives must be copies of one net through buffers
    and inverters of the same parity, so that any of them carries its value.
    Random values alone took a reset ORed with a rare address decode for a
    copy of the reset."""
    for gate in gates:
        for signal in gate["inputs"].values():
            if not signal.startswith("net:") or "|" not in signal:
                continue
            roots = {(root, inversions % 2) for root, inversions in
                     (buffer_root(netlist, driver, net) for net in signal[4:].split("|"))}
            if len(roots) != 1:
                raise ChangeError(f"{gate['name']}: the nets {signal[4:]} are not copies of one net "
                                  f"through buffers and inverters: {sorted(roots)}")


def edited_cells(netlist, gates, moves, chosen, tie_of, layout, place):
    cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    flop = chosen["flop"]
    flop_output = cells[flop][1]["QN"]
    for gate in gates:
        instance = chosen[gate["name"]]
        master, pins = cells[instance]
        for pin, signal in gate["inputs"].items():
            if pin not in pins:
                raise ChangeError(f"{instance} ({master}) has no input {pin}")
            if signal in ("hi", "lo"):
                if signal != tie_of[gate["kind"]]:
                    raise ChangeError(f"{gate['name']}: {gate['kind']} spares are tied {tie_of[gate['kind']]}, not {signal}")
                continue
            pins[pin] = resolve(signal, layout, place, instance) if signal.startswith("net:") else flop_output if signal == "flop.QN" \
                else NET_PREFIX + signal
        for pin in pins:
            if pin != OUTPUT_PIN and pin not in gate["inputs"]:
                raise ChangeError(f"{gate['name']}: input {pin} of {master} is not given")
        pins[OUTPUT_PIN] = NET_PREFIX + gate["output"]
    cells[flop][1]["D"] = NET_PREFIX + next(g["output"] for g in gates if g["name"] == "flop_d")
    for instance, pin, signal in moves:
        if pin not in cells[instance][1]:
            raise ChangeError(f"{instance} has no pin {pin}")
        cells[instance][1][pin] = NET_PREFIX + signal
    return cells


def compare(release, patched, chosen, register, library, outputs):
    """Next state of every register, memory input and output port"""
    flop = chosen["flop"]
    leaf_names = {f"{flop} QN": f"{register} QN"}

    def endpoints(design):
        found = {}
        for name, (master, pins) in design.cells.items():
            cell = library.get(master)
            if cell is None:
                for pin, net in pins.items():
                    if not pin.startswith("rd_out") and pin != "clk":
                        found[(name, pin)] = net
            elif cell["kind"] != "logic" and "D" in pins:
                found[(name, "D")] = pins["D"]
        for port in outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    before = endpoints(release)
    after = endpoints(patched)
    if (flop, "D") not in before or (register, "D") not in after:
        raise ChangeError(f"no D pin on {flop} or on {register}")
    before[(register, "D")] = before.pop((flop, "D"))
    common = sorted(key for key in after if key in before)
    missing = sorted(str(key) for key in after if key not in before)
    if missing:
        raise ChangeError(f"{len(missing)} endpoints of the patched synthesis are not in the layout, such as {missing[:5]}")
    left = release.simulate([before[key] for key in common], leaf_names)
    right = patched.simulate([after[key] for key in common], {})
    differ = [key for key in common if left[before[key]] != right[after[key]]]
    return common, differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--netlist", required=True, help="release 1.4's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.4's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clocks", required=True, help="spare clock report of release 1.4 at SS")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--library", required=True, help="pickled cell functions")
    parser.add_argument("--register", required=True, help="the patched synthesis' register that the flop takes")
    parser.add_argument("--claimed-before", action="append", default=[])
    parser.add_argument("--claimed", required=True, help="committed claim, which must equal this one")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gates, moves = read_change(args.change)
    masters = spares.read_lefs(args.lef)
    layout = spares.read_def(args.def_path, masters)
    place = positions(layout, masters)
    claimed_before = set()
    for path in args.claimed_before:
        claimed_before |= {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
    free = unclaimed(layout, claimed_before)
    flops = flop_candidates(layout, masters, read_clocks(args.clocks))
    claim_report = []
    chosen = claim_covered(gates, moves, layout, place, free, flops, Coverage(layout, masters), claim_report)

    # Only flops on an ungated clk_core leaf may be taken
    flop = chosen["flop"]
    refused = dict(flops)
    if refused.get(flop) is not None:
        raise ChangeError(f"the claim took {flop}, which is {refused[flop]}")

    library = pickle.load(open(args.library, "rb"))
    netlist = Netlist(args.netlist)
    check_alternatives(gates, netlist, Design(netlist.cells, library).driver)
    tie_of = TIE_LEVEL
    release = Design(edited_cells(netlist, gates, moves, chosen, tie_of, layout, place), library)
    patched = Design(Netlist(args.patched).cells, library)
    outputs = sorted(port for port, direction in netlist.ports.items() if direction == "output")
    common, differ = compare(release, patched, chosen, args.register, library, outputs)

    lines = list(claim_report)
    lines.append(f"flop: {flop} for {args.register}")
    for name, reason in flops:
        lines.append(f"  flop {name}: {reason or 'allowed'}")
    for gate in gates:
        instance = chosen[gate["name"]]
        points = []
        for signal in gate["inputs"].values():
            if signal.startswith("net:"):
                candidates = net_points(layout, place, resolve(signal, layout, place, instance))
                points.append(min(manhattan(place[instance], p) for p in candidates))
        far = f", {max(points):.1f} um to its farthest release 1.4 net" if points else ""
        lines.append(f"gate {gate['name']} ({gate['kind']}): {instance}{far}")
    lines.append(f"endpoints compared: {len(common)}, differing: {len(differ)}")
    for key in differ[:20]:
        lines.append(f"  differs: {key[0]}/{key[1]}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if differ:
        raise ChangeError(f"{len(differ)} endpoints differ from the patched synthesis")

    # The claim must be the committed one, which the spare check reads
    claim_lines = [f"{chosen['flop']}\tflop\t{args.register}"]
    claim_lines += [f"{chosen[gate['name']]}\t{gate['kind']}\t{gate['name']}" for gate in gates]
    committed = [line.rstrip("\n") for line in open(args.claimed) if line.strip() and not line.startswith("#")]
    if committed != claim_lines:
        print("claim of this run:\n" + "\n".join(claim_lines))
        raise ChangeError(f"the claim differs from {args.claimed}")

    # Edits for the layout stage, as Tcl lists
    with open(args.edits, "w") as out:
        out.write("# Written by flow/start_clear/change.py from flow/start_clear/change.txt\n")
        out.write(f"set flop {{{flop}}}\n")
        out.write("set connections {\n")
        for gate in gates:
            instance = chosen[gate["name"]]
            for pin, signal in sorted(gate["inputs"].items()):
                if signal in ("hi", "lo"):
                    continue
                net = resolve(signal, layout, place, instance) if signal.startswith("net:") else \
                    layout.pin_net[(flop, "QN")] if signal == "flop.QN" else NET_PREFIX + signal
                out.write(f"  {{{instance} {pin} {net}}}\n")
            out.write(f"  {{{instance} {OUTPUT_PIN} {NET_PREFIX}{gate['output']}}}\n")
        flop_d = next(g["output"] for g in gates if g["name"] == "flop_d")
        out.write(f"  {{{flop} D {NET_PREFIX}{flop_d}}}\n")
        for instance, pin, signal in moves:
            out.write(f"  {{{instance} {pin} {NET_PREFIX}{signal}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    try:
        main()
    except (ChangeError, spares.InputError) as error:
        print(f"change: {error}", file=sys.stderr)
        sys.exit(1)
