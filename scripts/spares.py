#!/usr/bin/env python3
"""Spare cell clusters of a routed layout: their check and their table."""

import argparse
import itertools
import math
import re
import sys

ROLES = {
    "inv0": ("INVx2_ASAP7_75t_L", "inverter"),
    "inv1": ("INVx2_ASAP7_75t_L", "inverter"),
    "buf0": ("BUFx2_ASAP7_75t_L", "buffer"),
    "buf1": ("BUFx2_ASAP7_75t_L", "buffer"),
    "nand0": ("NAND2x1_ASAP7_75t_L", "nand2"),
    "nand1": ("NAND2x1_ASAP7_75t_L", "nand2"),
    "nor0": ("NOR2x1_ASAP7_75t_L", "nor2"),
    "nor1": ("NOR2x1_ASAP7_75t_L", "nor2"),
    "aoi22": ("AOI22x1_ASAP7_75t_L", "aoi22"),
    "oai22": ("OAI22x1_ASAP7_75t_L", "oai22"),
    "xor": ("XOR2x2_ASAP7_75t_L", "xor2"),
    "flop": ("SDFHx1_ASAP7_75t_R", "scan flop"),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", "tie high"),
    "tielo": ("TIELOx1_ASAP7_75t_L", "tie low"),
}
GATES = ("inv0", "inv1", "buf0", "buf1", "nand0", "nand1", "nor0", "nor1", "aoi22", "oai22", "xor")
TIE_PINS = {"tiehi": ("H", "hi"), "tielo": ("L", "lo")}

SPARE_NAME = re.compile(r"^(spare_x\d\d_y\d\d)_(\w+)$")
HOLD_ROLE = re.compile(r"^hold\d+$")
CLAIMED = {}
HOLD_MASTER = re.compile(r"^HB\d+xp67_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")

MAX_DISTANCE = 30.0
CFG_MARGIN = 12.5
CLOCKS = ("clk_core", "clk_cfg")
REPORT_COLUMNS = ["flop", "clock", "leaf", "release_sinks", "spare_flops", "arrival", "release_mean",
                  "port_min", "port_mean", "port_max"]
CHAIN_HEADER = ["chain", "clock", "position", "flop"]
TABLE_COLUMNS = [
    ("instance", "instance"), ("cell", "cell"), ("function", "function"), ("cluster", "cluster"),
    ("x_um", "x (um)"), ("y_um", "y (um)"), ("tie_net", "tie net"), ("clock", "clock"), ("leaf", "leaf"),
    ("chain", "chain"), ("position", "position"), ("offset_ss_ps", "SS offset (ps)"),
    ("offset_ff_ps", "FF offset (ps)"),
]


class InputError(Exception):
    pass


# LEF: size, class and pin directions of each master

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            macro = None
            pin = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read the size of {name}")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if macro["size"] is None:
                            raise InputError(f"{path}: macro {name} has no SIZE")
                        macro = None
    if not masters:
        raise InputError("no macro in the LEF files " + " ".join(paths))
    return masters


def signal_pins(master, direction):
    return sorted(pin for pin, info in master["pins"].items()
                  if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))


# DEF: placed components, port directions and net connections

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def statements(handle, first_line):
    """Yields the token lists of the statements of a section, up to its END."""
    tokens = []
    number = first_line
    for number, line in enumerate(handle, first_line + 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            yield number, tokens
            tokens = []
    raise InputError(f"section that begins on line {first_line} has no END")


def read_def(path, masters):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    sections = set()
    with handle:
        number = 0
        while True:
            line = handle.readline()
            if not line:
                break
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                sections.add(words[0])
                reader = {"COMPONENTS": read_components, "PINS": read_ports, "NETS": read_nets}[words[0]]
                number = reader(layout, handle, number, path, masters)
    if layout.units is None:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise InputError(f"{path} has no {section} section")
    for (instance, pin), net in layout.pin_net.items():
        if instance == "PIN":
            if pin not in layout.ports:
                raise InputError(f"{path}: net {net} names port {pin}, which is not among the PINS")
        elif instance not in layout.components:
            raise InputError(f"{path}: net {net} names {instance}, which is not among the COMPONENTS")
    return layout


def read_components(layout, handle, first_line, path, masters):
    number = first_line
    for number, tokens in statements(handle, first_line):
        if tokens[0] != "-" or len(tokens) < 4:
            raise InputError(f"{path}:{number}: cannot read component '{' '.join(tokens[:6])}'")
        name, master = tokens[1], tokens[2]
        if master not in masters:
            raise InputError(f"{path}:{number}: master {master} of {name} is in none of the LEF files")
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                try:
                    place = (int(tokens[at + 2]) / layout.units, int(tokens[at + 3]) / layout.units,
                             tokens[at + 5])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read the place of {name}")
        layout.components[name] = (master, place)
    return number


def read_ports(layout, handle, first_line, path, masters):
    number = first_line
    for number, tokens in statements(handle, first_line):
        if tokens[0] != "-":
            raise InputError(f"{path}:{number}: cannot read pin '{' '.join(tokens[:6])}'")
        direction = None
        if "DIRECTION" in tokens:
            direction = tokens[tokens.index("DIRECTION") + 1]
        layout.ports[tokens[1]] = direction
    return number


def read_nets(layout, handle, first_line, path, masters):
    """Only the connections are kept: the pairs in parentheses before the first '+'."""
    name = None
    open_list = False
    number = first_line
    for number, line in enumerate(handle, first_line + 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != ["NETS"]:
                raise InputError(f"{path}:{number}: NETS ends with '{line.strip()}'")
            return number
        if words[0] == "-":
            if open_list:
                raise InputError(f"{path}:{number}: net {name} has no end")
            name = words[1]
            layout.nets[name] = []
            words = words[2:]
            open_list = True
        if not open_list:
            continue
        at = 0
        while at < len(words):
            word = words[at]
            if word == "(":
                if at + 3 >= len(words) or words[at + 3] != ")":
                    raise InputError(f"{path}:{number}: cannot read a connection of net {name}")
                connection = (words[at + 1], words[at + 2])
                layout.nets[name].append(connection)
                layout.pin_net[connection] = name
                at += 4
            elif word in ("+", ";"):
                open_list = False
                break
            else:
                raise InputError(f"{path}:{number}: cannot read '{word}' in the connections of net {name}")
    raise InputError(f"{path}: NETS section has no END")


# Connectivity

def drivers(layout, masters, net):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.ports.get(pin) == "INPUT":
                found.append((instance, pin))
        else:
            master = masters[layout.components[instance][0]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((instance, pin))
    return found


def loads(layout, masters, net):
    driving = set(drivers(layout, masters, net))
    return [connection for connection in layout.nets.get(net, []) if connection not in driving]


def is_buffer(master_name):
    return master_name.startswith(("BUF", "HB", "INV", "CKINV"))


def scan_source(layout, masters, instance, pin):
    """Cell output or port that drives a pin through buffers, inverters and
    delay cells, and the number of inverters on the way."""
    inversions = 0
    for _ in range(64):
        net = layout.pin_net.get((instance, pin))
        if net is None:
            return None, inversions
        sources = drivers(layout, masters, net)
        if len(sources) != 1:
            return None, inversions
        instance, pin = sources[0]
        if instance == "PIN" or not is_buffer(layout.components[instance][0]):
            return sources[0], inversions
        inversions += "INV" in layout.components[instance][0]
        pin = "A"
    return None, inversions


def clock_root(layout, masters, net):
    """Clock port behind a net, and whether a clock gate is in the way."""
    gated = False
    for _ in range(32):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                return pin, gated
        sources = drivers(layout, masters, net)
        if len(sources) != 1:
            return None, gated
        instance = sources[0][0]
        pins = masters[layout.components[instance][0]]["pins"]
        pin = "A"
        if "CLK" in pins:
            gated = True
            pin = "CLK"
        net = layout.pin_net.get((instance, pin))
        if net is None:
            return None, gated
    return None, gated


def reaches_port(layout, masters, net, prefix):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads(layout, masters, net):
            if instance == "PIN" and pin.startswith(prefix):
                return True
            if instance != "PIN" and pin == "A" and is_buffer(layout.components[instance][0]):
                output = layout.pin_net.get((instance, "Y"))
                if output is not None:
                    pending.append(output)
    return False


# Geometry

def centre(masters, master_name, place):
    x, y, orientation = place
    width, height = masters[master_name]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest(points, targets, bucket=25.0):
    """For each point, the Manhattan distance to the nearest target and its index."""
    grid = {}
    for index, (x, y) in enumerate(targets):
        grid.setdefault((math.floor(x / bucket), math.floor(y / bucket)), []).append(index)
    results = []
    for x, y in points:
        column, row = math.floor(x / bucket), math.floor(y / bucket)
        best = (math.inf, None)
        for ring in itertools.count():
            for key in ring_keys(column, row, ring):
                for index in grid.get(key, ()):
                    distance = abs(targets[index][0] - x) + abs(targets[index][1] - y)
                    if distance < best[0]:
                        best = (distance, index)
            # Every target beyond this ring lies at least ring buckets away.
            if best[0] <= ring * bucket:
                break
        results.append(best)
    return results


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = []
    for offset in range(-ring, ring + 1):
        keys.extend([(column + offset, row - ring), (column + offset, row + ring)])
    for offset in range(-ring + 1, ring):
        keys.extend([(column - ring, row + offset), (column + ring, row + offset)])
    return keys


# Clock reports of scripts/spare_clocks.tcl and the chain table

def read_clock_report(path, corner):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read clock report {path}: {error.strerror}")
    found_corner = None
    rows = {}
    header = None
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                if words[:1] == ["corner"] and len(words) == 2:
                    found_corner = words[1]
                continue
            fields = line.split("\t")
            if header is None:
                if fields != REPORT_COLUMNS:
                    raise InputError(f"{path}:{number}: columns are not {' '.join(REPORT_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                for key in ("release_sinks", "spare_flops"):
                    row[key] = int(row[key])
                for key in ("arrival", "port_min", "port_mean", "port_max"):
                    row[key] = float(row[key])
                row["release_mean"] = None if row["release_mean"] == "none" else float(row["release_mean"])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read the numbers of {row['flop']}")
            rows[row["flop"]] = row
    if found_corner != corner:
        raise InputError(f"{path} is a report of corner {found_corner}, not {corner}")
    if header is None:
        raise InputError(f"{path} has no table")
    return rows


def read_chains(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read chain table {path}: {error.strerror}")
    flops = {}
    chains = {}
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != CHAIN_HEADER:
                    raise InputError(f"{path}: first line is not '{' '.join(CHAIN_HEADER)}'")
                continue
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 4")
            try:
                chain, position = int(fields[0]), int(fields[2])
            except ValueError:
                raise InputError(f"{path}:{number}: chain and position must be numbers")
            flops[fields[3]] = (chain, fields[1], position)
            chains.setdefault(chain, {})[position] = fields[3]
    if not flops:
        raise InputError(f"{path} lists no flop")
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise InputError(f"{path}: positions of chain {chain} are not 0 to {len(positions) - 1}")
    return flops, chains


# Analysis

class Result:
    def __init__(self):
        self.failures = []
        self.lines = []
        self.buffers = {}

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.lines.append(text)


def find_clusters(layout, masters, result):
    clusters = {}
    holds = {}
    buffers = result.buffers
    for name, (master, place) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            result.fail(f"{name} is not named spare_xKK_yLL_<role>")
            continue
        cluster, role = match.groups()
        if HOLD_ROLE.match(role):
            holds.setdefault(cluster, []).append(name)
            if not HOLD_MASTER.match(master):
                result.fail(f"{name} is a {master}, not an HB*xp67 hold cell")
            continue
        if role == "clkbuf":
            buffers[cluster] = name
            if not master.startswith("BUF"):
                result.fail(f"{name} is a {master}, not a clock buffer")
            continue
        clusters.setdefault(cluster, {})[role] = name
    return clusters, holds


def check_cluster(layout, masters, cluster, members, result):
    complete = True
    for role, (expected, function) in ROLES.items():
        name = members.get(role)
        if name is None:
            result.fail(f"{cluster} lacks its {role} ({expected})")
            complete = False
            continue
        master, place = layout.components[name]
        if master != expected:
            result.fail(f"{name} is a {master}, not a {expected}")
            complete = False
        if place is None:
            result.fail(f"{name} is not placed")
            complete = False
    for role in sorted(set(members) - set(ROLES)):
        result.fail(f"{members[role]} has a role that a cluster does not have ({role})")
        complete = False

    # A spare that a change has claimed carries function: its pins are the
    # change's, and its cluster no longer counts as complete. A claimed gate
    # still on its tie nets with its output open, or a claimed flop still
    # tied low, was never taken.
    tie_nets = {f"{cluster}_hi", f"{cluster}_lo"}
    for role, name in members.items():
        if name not in CLAIMED:
            continue
        result.note(f"{name} is claimed as {CLAIMED[name]}")
        complete = False
        if role in GATES:
            master = masters[layout.components[name][0]]
            tied = all(layout.pin_net.get((name, pin)) in tie_nets for pin in signal_pins(master, "INPUT"))
            open_output = all(layout.pin_net.get((name, pin)) is None for pin in signal_pins(master, "OUTPUT"))
            if tied or open_output:
                result.fail(f"{name} is claimed but still has {'its inputs on the tie nets' if tied else 'its output open'}")
        elif role == "flop" and layout.pin_net.get((name, "D")) == f"{cluster}_lo":
            result.fail(f"{name} is claimed but its D is still on {cluster}_lo")
        elif role not in GATES and role != "flop":
            result.fail(f"{name} is claimed, but a {role} cannot be")

    for role in GATES:
        name = members.get(role)
        if name is None or name in CLAIMED:
            continue
        master = masters[layout.components[name][0]]
        for pin in signal_pins(master, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if net not in tie_nets:
                where = f"on net {net}" if net else "unconnected"
                result.fail(f"{name}/{pin} is {where}, not on {cluster}_hi or {cluster}_lo")
        for pin in signal_pins(master, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is not None:
                result.fail(f"output {name}/{pin} is connected to net {net}")

    for role, (pin, suffix) in TIE_PINS.items():
        net = f"{cluster}_{suffix}"
        if net not in layout.nets:
            result.fail(f"tie net {net} does not exist")
            continue
        source = drivers(layout, masters, net)
        if source != [(members.get(role), pin)]:
            named = ", ".join("/".join(item) for item in source) or "nothing"
            result.fail(f"tie net {net} is driven by {named}, not by {cluster}_{role}/{pin}")
        for instance, load_pin in loads(layout, masters, net):
            if not instance.startswith(cluster + "_"):
                result.fail(f"tie net {net} also reaches {instance}/{load_pin} outside its cluster")

    flop = members.get("flop")
    if flop is not None and flop not in CLAIMED:
        if layout.pin_net.get((flop, "D")) != f"{cluster}_lo":
            result.fail(f"{flop}/D is on net {layout.pin_net.get((flop, 'D'))}, not on {cluster}_lo")
        if layout.pin_net.get((flop, "QN")) != f"{cluster}_scan":
            result.fail(f"{flop}/QN is on net {layout.pin_net.get((flop, 'QN'))}, not on {cluster}_scan")
        for pin in ("CLK", "SI"):
            if layout.pin_net.get((flop, pin)) is None:
                result.fail(f"{flop}/{pin} is unconnected")
        source, inversions = scan_source(layout, masters, flop, "SE")
        if source != ("PIN", "scan_en") or inversions % 2:
            result.fail(f"{flop}/SE is not reached from port scan_en through buffers and inverter pairs")
    return complete


def cfg_box(layout, masters):
    """Outline of the u_cfg_port registers on clk_cfg, in um."""
    boxes = []
    for name, (master_name, place) in layout.components.items():
        master = masters[master_name]
        if not name.startswith("u_cfg_port.") or "CLK" not in master["pins"] or master_name.startswith("ICG"):
            continue
        net = layout.pin_net.get((name, "CLK"))
        if place is None or net is None or clock_root(layout, masters, net)[0] != "clk_cfg":
            continue
        width, height = master["size"]
        boxes.append((place[0], place[1], place[0] + width, place[1] + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def analyse(layout, masters, reports, chains):
    result = Result()
    clusters, holds = find_clusters(layout, masters, result)
    result.clusters = clusters
    result.centres = {}
    result.flop_clock = {}
    result.flop_chain = {}
    if not clusters:
        result.fail("no cluster (no instance named spare_xKK_yLL_<role>)")
        return result

    complete = []
    for cluster in sorted(clusters):
        if check_cluster(layout, masters, cluster, clusters[cluster], result):
            complete.append(cluster)
    for cluster in sorted(clusters):
        points = [centre(masters, *layout.components[name]) for role, name in clusters[cluster].items()
                  if role in ROLES and layout.components[name][1] is not None]
        if points:
            result.centres[cluster] = (sum(p[0] for p in points) / len(points),
                                       sum(p[1] for p in points) / len(points))
    result.note(f"clusters {len(clusters)}, complete {len(complete)}")
    kinds = {function: 0 for master, function in ROLES.values()}
    for members in clusters.values():
        for role in members:
            if role in ROLES:
                kinds[ROLES[role][1]] += 1
    kinds["hold cell"] = sum(len(names) for names in holds.values())
    kinds["clock buffer"] = len(result.buffers)
    result.note("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))

    # Distance of every logic cell to the nearest complete cluster
    logic = []
    for name, (master, place) in layout.components.items():
        kind = masters[master]["class"]
        if (place is None or name.startswith("spare_") or NOT_LOGIC.match(master) or not kind.startswith("CORE")
                or kind in ("CORE SPACER", "CORE WELLTAP")):
            continue
        logic.append((name, centre(masters, master, place)))
    if not logic:
        raise InputError("no placed logic cell")
    result.largest = None
    if not complete:
        result.fail("no complete cluster, so the distance to the logic cannot be measured")
    else:
        targets = [result.centres[cluster] for cluster in complete]
        distances = nearest([point for name, point in logic], targets)
        worst = max(range(len(logic)), key=lambda index: distances[index][0])
        distance, index = distances[worst]
        result.largest = (distance, logic[worst][0], complete[index])
        result.note(f"largest distance from a logic cell to a complete cluster {distance:.2f} um, "
                    f"{logic[worst][0]} to {complete[index]}, over {len(logic)} logic cells")
        if distance > MAX_DISTANCE:
            far = sum(1 for item in distances if item[0] > MAX_DISTANCE)
            result.fail(f"{far} logic cells lie farther than {MAX_DISTANCE:.1f} um from a complete cluster, "
                        f"farthest {logic[worst][0]} at {distance:.2f} um from {complete[index]}")

    flops = {members["flop"]: cluster for cluster, members in clusters.items() if "flop" in members}
    if reports:
        check_clocks(layout, masters, flops, reports, result)
    if chains:
        check_chains(layout, masters, flops, chains, result)
    return result


def check_clocks(layout, masters, flops, reports, result):
    for corner, rows in reports.items():
        for flop in sorted(set(flops) - set(rows)):
            result.fail(f"{flop} is missing from the {corner} clock report")
        for flop in sorted(set(rows) - set(flops)):
            result.fail(f"the {corner} clock report lists {flop}, which is no spare flop of the layout")
    slow, fast = reports["SS"], reports["FF"]
    for flop in sorted(set(slow) & set(fast)):
        if (slow[flop]["clock"], slow[flop]["leaf"]) != (fast[flop]["clock"], fast[flop]["leaf"]):
            raise InputError(f"the SS and FF clock reports disagree on the clock or leaf of {flop}")

    box = None
    if any(row["clock"] == "clk_cfg" for row in slow.values()):
        box = cfg_box(layout, masters)
        if box is None:
            result.fail("spare flops are on clk_cfg, but no u_cfg_port register is")
        else:
            result.note("u_cfg_port registers on clk_cfg within x {0:.2f} to {2:.2f} um, y {1:.2f} to {3:.2f} um"
                        .format(*box))

    by_leaf = {}
    for flop, row in slow.items():
        by_leaf.setdefault(row["leaf"], []).append(row)
    margins = []
    for flop in sorted(set(slow) & set(flops)):
        row = slow[flop]
        cluster = flops[flop]
        clock = row["clock"]
        if clock == "gated":
            result.fail(f"{flop} is behind a clock gate (leaf {row['leaf']})")
        elif clock == "clk_cfg" and box is not None and cluster in result.centres:
            x, y = result.centres[cluster]
            if not (box[0] - CFG_MARGIN <= x <= box[2] + CFG_MARGIN
                    and box[1] - CFG_MARGIN <= y <= box[3] + CFG_MARGIN):
                result.fail(f"{flop} is on clk_cfg, but {cluster} lies more than {CFG_MARGIN} um from the "
                            f"u_cfg_port registers on clk_cfg")
        elif clock != "clk_core":
            result.fail(f"{flop} is on clock {clock}, not on clk_core")
        if clock in CLOCKS:
            result.flop_clock[flop] = clock

        sharing = by_leaf[row["leaf"]]
        if row["spare_flops"] != len(sharing):
            raise InputError(f"the SS clock report counts {row['spare_flops']} spare flops on {row['leaf']} "
                             f"but lists {len(sharing)}")
        if row["spare_flops"] > 1:
            others = ", ".join(other["flop"] for other in sharing if other is not row)
            result.fail(f"{flop} shares leaf {row['leaf']} with {others}")
        if row["release_sinks"] == 0:
            result.fail(f"{flop} has leaf {row['leaf']} to itself, with no sink of the filled design")
            continue
        total = row["release_sinks"] * row["release_mean"] + sum(other["arrival"] for other in sharing)
        mean = total / (row["release_sinks"] + len(sharing))
        margin = min(mean - row["port_min"], row["port_max"] - mean)
        margins.append((margin, flop, mean, row))
        if margin < 0:
            result.fail(f"{flop}: mean SS arrival of leaf {row['leaf']} {mean:.1f} ps lies outside the "
                        f"{clock} port registers' {row['port_min']:.1f} to {row['port_max']:.1f} ps")
    if margins:
        margin, flop, mean, row = min(margins)
        result.note(f"leaf mean arrival at SS closest to the edge of the port spread: {flop}, {mean:.1f} ps in "
                    f"{row['port_min']:.1f} to {row['port_max']:.1f} ps, margin {margin:.1f} ps")


def check_chains(layout, masters, flops, chains, result):
    table, order = chains
    for flop in sorted(name for name in table if name.startswith("spare_") and name not in flops):
        result.fail(f"the chain table lists {flop}, which is no spare flop of the layout")
    for flop in sorted(flops):
        if flop not in table:
            result.fail(f"{flop} is in no scan chain")
            continue
        chain, clock, position = table[flop]
        result.flop_chain[flop] = (chain, position)
        own = result.flop_clock.get(flop)
        if own is None:
            net = layout.pin_net.get((flop, "CLK"))
            own = clock_root(layout, masters, net)[0] if net else None
        if own != clock:
            result.fail(f"{flop} is on {own} but in chain {chain} of {clock}")

        # Neighbours in the chain, as wired
        if position > 0:
            before = order[chain][position - 1]
            if scan_source(layout, masters, flop, "SI")[0] != (before, "QN"):
                result.fail(f"{flop}/SI is not reached from {before}/QN, the element before it in chain {chain}")
        elif (scan_source(layout, masters, flop, "SI")[0] or ("", ""))[0] != "PIN":
            result.fail(f"{flop}/SI is not reached from a scan input port")
        after = order[chain].get(position + 1)
        if after is not None:
            if scan_source(layout, masters, after, "SI")[0] != (flop, "QN"):
                result.fail(f"{after}/SI is not reached from {flop}/QN, the element before it in chain {chain}")
        elif not reaches_port(layout, masters, f"{flops[flop]}_scan", "scan_out"):
            result.fail(f"{flop} ends chain {chain} but its QN reaches no scan output port")


def load(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, masters)
    reports = {}
    if args.clocks_ss or args.clocks_ff:
        if not (args.clocks_ss and args.clocks_ff):
            raise InputError("give both clock reports, --clocks-ss and --clocks-ff")
        reports = {"SS": read_clock_report(args.clocks_ss, "SS"), "FF": read_clock_report(args.clocks_ff, "FF")}
    chains = read_chains(args.chains) if args.chains else None
    return masters, layout, reports, chains


def check(args):
    masters, layout, reports, chains = load(args)
    result = analyse(layout, masters, reports, chains)
    for line in result.lines:
        print(line)
    for failure in result.failures:
        print("failed: " + failure)
    if result.failures:
        print(f"spares: FAIL, {len(result.failures)} failures, first: {result.failures[0]}")
        return 1
    claimed = sorted(name for name in CLAIMED if name.startswith("spare_"))
    touched = {SPARE_NAME.match(name).group(1) for name in claimed if SPARE_NAME.match(name)}
    complete = f"{len(result.clusters) - len(touched)} complete" if touched else "all complete"
    parts = [f"{len(result.clusters)} clusters, {complete}" + (f", {len(claimed)} spares claimed" if claimed else ""),
             "largest distance {:.2f} um ({} to {})".format(*result.largest)]
    if reports:
        parts.append(f"{len(result.flop_clock)} spare flops on clock leaves")
    if chains:
        parts.append(f"{len(result.flop_chain)} in the chains")
    print("spares: PASS, " + ", ".join(parts))
    return 0


# Table

def table(args):
    masters, layout, reports, chains = load(args)
    result = analyse(layout, masters, reports, chains)
    clusters = result.clusters
    if not clusters:
        raise InputError("no cluster, so no table")
    rows = []
    for cluster in sorted(clusters):
        for role in ROLES:
            name = clusters[cluster].get(role)
            if name is None:
                raise InputError(f"{cluster} lacks its {role}")
            rows.append(table_row(layout, masters, reports, result, cluster, role, name))
    header = [key for key, title in TABLE_COLUMNS]
    with open(args.tsv, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row[key] for key in header) + "\n")
    write_rst(args.rst, rows)
    print(f"wrote {args.tsv} and {args.rst}, {len(rows)} spares in {len(clusters)} clusters")
    for failure in result.failures:
        print("check failed: " + failure)
    return 1 if result.failures else 0


def table_row(layout, masters, reports, result, cluster, role, name):
    master_name, place = layout.components[name]
    if place is None:
        raise InputError(f"{name} is not placed")
    master = masters[master_name]
    if role in TIE_PINS:
        pin = TIE_PINS[role][0]
        tie = layout.pin_net.get((name, pin))
    elif role == "flop":
        tie = layout.pin_net.get((name, "D"))
    else:
        nets = {pin: layout.pin_net.get((name, pin)) for pin in signal_pins(master, "INPUT")}
        if len(set(nets.values())) == 1:
            tie = next(iter(nets.values()))
        else:
            tie = " ".join(f"{pin}:{net}" for pin, net in sorted(nets.items()) if net)
            if None in nets.values():
                tie = None
    if not tie:
        raise InputError(f"{name} has no tie net")
    function = ROLES[role][1]
    if name in CLAIMED:
        function += f", claimed: {CLAIMED[name]}"
    row = {"instance": name, "cell": master_name, "function": function, "cluster": cluster,
           "x_um": f"{place[0]:.3f}", "y_um": f"{place[1]:.3f}", "tie_net": tie}
    for key in ("clock", "leaf", "chain", "position", "offset_ss_ps", "offset_ff_ps"):
        row[key] = "-"
    if role == "flop":
        if name not in result.flop_clock:
            raise InputError(f"{name} has no clock of its own in the clock reports")
        if name not in result.flop_chain:
            raise InputError(f"{name} is in no scan chain")
        slow, fast = reports["SS"][name], reports["FF"][name]
        row["clock"] = result.flop_clock[name]
        row["leaf"] = slow["leaf"]
        row["chain"], row["position"] = (str(value) for value in result.flop_chain[name])
        row["offset_ss_ps"] = f"{slow['arrival'] - slow['port_mean']:+.1f}"
        row["offset_ff_ps"] = f"{fast['arrival'] - fast['port_mean']:+.1f}"
    return row


def write_rst(path, rows):
    titles = [title for key, title in TABLE_COLUMNS]
    cells = [[row[key] for key, title in TABLE_COLUMNS] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(titles, *cells)]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write(rule + "\n")
        handle.write("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in cells:
            handle.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "table"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True, help="routed layout")
        command.add_argument("--lef", action="append", required=True, help="cell LEF, once for each file")
        required = name == "table"
        command.add_argument("--clocks-ss", required=required, help="spare_clocks.tcl report at SS")
        command.add_argument("--clocks-ff", required=required, help="spare_clocks.tcl report at FF")
        command.add_argument("--chains", required=required, help="scan chain table")
        command.add_argument("--claimed", help="spares that a change has claimed, one a line (instance, kind, "
                             "role), # for comments")
        if required:
            command.add_argument("--tsv", required=True)
            command.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        if args.claimed:
            with open(args.claimed) as handle:
                for line in handle:
                    words = line.split("#")[0].split()
                    if words:
                        CLAIMED[words[0]] = " ".join(words[2:]) or "claimed"
        return check(args) if args.command == "check" else table(args)
    except InputError as error:
        if args.command == "check":
            print(f"spares: FAIL, {error}")
        else:
            print(f"spare table: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
