#!/usr/bin/env python3
"""Held wires of a metal-only change, trimmed back to the pins that stay.

'trim' reads the DEF written after the change's connections, in which every
net still has release 1.4's wiring. A net that lost pins keeps only the wires
and vias between its remaining pins: wires and vias that lead nowhere else
are taken off one at a time from the ends, and a patch goes with the last
wire or via that it touches. A net left with one old pin loses all its wiring
and is routed whole. The trim stops on a kept shape that still touches a
pin that left the net, on remaining pins that the kept wiring no longer
joins, and on a new line end that faces another net's shape closer than the
deck's end-to-end spacing on its track. It writes the trimmed DEF and the lists of nets to
route and to branch for the routing session.

'vias' compares the spliced DEF with the trimmed one and stops on a new via
of a routed, branched or trimmed net that stands within the cut spacing of
another via, or a new V1 within two M2 tracks of a held V1 of its own net,
which the deck's V1 corner spacing refuses and the router does not see, as
it takes the held wiring for another net's.

'anchors' names the branch anchors that the next routing try must avoid, and
'cells' stops on any start cell that moved, changed or went, and on any
cell added."""

import argparse
import re
import sys
from collections import defaultdict

ROUTING = re.compile(r"^M(\d)$")
END_TO_END = 0.031
CORNER_SPACING = 0.020
SAME_NET_VIA = 0.072
CUT_SPACING = 0.018


class TrimError(Exception):
    pass


# LEF: routing widths, vias and pin shapes

def read_lef(paths):
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        layer = None
        via = None
        macro = None
        pin = None
        in_port = False
        port_layer = None
        via_layer = None
        for line in open(path):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and via is None and macro is None and len(words) == 2:
                layer = words[1]
            elif key == "WIDTH" and layer and macro is None and via is None and ROUTING.match(layer):
                widths.setdefault(layer, float(words[1]))
            elif key == "END" and len(words) == 2 and layer == words[1]:
                layer = None
            elif key == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = {}
            elif via is not None and key == "LAYER":
                via_layer = words[1]
            elif via is not None and key == "RECT":
                vias[via].setdefault(via_layer, []).append(tuple(float(v) for v in words[1:5]))
            elif via is not None and key == "END" and words[1:2] == [via]:
                via = None
            elif key == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                layer = None
            elif macro is not None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif macro is not None and key == "PORT":
                in_port = True
            elif macro is not None and in_port and key == "LAYER":
                port_layer = words[1]
            elif macro is not None and in_port and key == "RECT":
                macro["pins"][pin].append((port_layer, tuple(float(v) for v in words[1:5])))
            elif macro is not None and in_port and key == "END" and len(words) == 1:
                in_port = False
    if not widths or not macros:
        raise TrimError("the LEF files give no routing layer or no macro")
    return widths, vias, macros


# DEF

def split_entries(lines, section):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{section}\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(rf"^END\s+{section}\b", line):
            end = index
            break
    if start is None or end is None:
        raise TrimError(f"no {section} section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if match:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            continue
        entries[current].append(index)
    return start, end, entries, order


def def_vias(lines, units, lef_vias):
    """Metal and cut rectangles of each via, in database units"""
    shapes = {name: {layer: [tuple(round(v * units) for v in rect) for rect in rects]
                     for layer, rects in layers.items()} for name, layers in lef_vias.items()}
    try:
        start, end, entries, _ = split_entries(lines, "VIAS")
    except TrimError:
        return shapes
    for name, indices in entries.items():
        text = " ".join(lines[i].strip() for i in indices)
        layers = {}
        for layer, x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            layers.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
        match = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if match and not layers:
            # generated vias: only their layers matter here, as a small box
            for layer in match.groups():
                layers[layer] = [(-20, -20, 20, 20)]
        shapes[name] = layers
    return shapes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def parse_wiring(text, widths, via_shapes, units):
    """Elements of a net's wiring: (kind, layer, rects by layer, text).
    Each element is one '+ ROUTED' or 'NEW' statement, as the layout tool
    writes them: a wire of two points, a via at a point, or a patch."""
    elements = []
    parts = re.split(r"(?:\+\s*ROUTED|\bNEW)\s+", text)
    for part in parts[1:]:
        part = part.strip().rstrip(";").strip()
        words = part.split()
        layer = words[0]
        rest = part[len(layer):].strip()
        rest = re.sub(r"^TAPER\s+", "", rest)
        width = round(widths.get(layer, 0.018) * units)
        points = []
        at = 0
        via = None
        patch = None
        while at < len(rest):
            match = POINT.match(rest, at)
            if match:
                x, y = match.group(1), match.group(2)
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                at = match.end()
                continue
            if rest[at].isspace():
                at += 1
                continue
            word = rest[at:].split()[0]
            if word == "RECT":
                match = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest[at:])
                if not match:
                    raise TrimError(f"cannot read '{part}'")
                patch = tuple(int(v) for v in match.groups())
                at += match.end()
                continue
            via = word
            at += len(word)
        if patch is not None:
            x, y = points[0]
            rect = (x + patch[0], y + patch[1], x + patch[2], y + patch[3])
            elements.append({"kind": "patch", "layers": {layer: [rect]}, "text": part, "point": (x, y)})
        elif via is not None:
            if len(points) != 1 or via not in via_shapes:
                raise TrimError(f"cannot read via statement '{part}'")
            x, y = points[0]
            layers = {name: [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in rects]
                      for name, rects in via_shapes[via].items()}
            elements.append({"kind": "via", "layers": layers, "text": part, "point": (x, y), "via": via})
        elif len(points) == 2:
            (x1, y1), (x2, y2) = points
            half = width // 2
            rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            elements.append({"kind": "wire", "layers": {layer: [rect]}, "text": part, "points": points,
                             "layer": layer, "width": width})
        else:
            raise TrimError(f"cannot read wiring statement '{part}'")
    return elements


def cut_gap(a, b):
    """Edge distance between two rectangles, 0 where they touch"""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def shapes_touch(first, second):
    for layer, rects in first.items():
        for other in second.get(layer, []):
            for rect in rects:
                if touch(rect, other):
                    return True
    return False


def pin_shapes(component, pin, macros, units):
    master, x, y, orient = component
    macro = macros.get(master)
    if macro is None or pin not in macro["pins"]:
        raise TrimError(f"no LEF pin {pin} on {master}")
    width, height = macro["size"]
    shapes = defaultdict(list)
    for layer, (x1, y1, x2, y2) in macro["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        else:
            raise TrimError(f"orientation {orient} of a pin's cell is not handled")
        shapes[layer].append((x + round(box[0] * units), y + round(box[1] * units),
                              x + round(box[2] * units), y + round(box[3] * units)))
    return dict(shapes)


def read_layout(path, lef_paths):
    widths, lef_vias, macros = read_lef(lef_paths)
    lines = open(path).readlines()
    units = None
    for line in lines[:200]:
        match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
    if units is None:
        raise TrimError(f"{path} gives no units")
    via_shapes = def_vias(lines, units, lef_vias)
    components = {}
    _, _, entries, _ = split_entries(lines, "COMPONENTS")
    for name, indices in entries.items():
        text = " ".join(lines[i] for i in indices)
        match = re.search(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            components[name] = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
    nets_span = split_entries(lines, "NETS")
    return {"lines": lines, "units": units, "widths": widths, "via_shapes": via_shapes, "macros": macros,
            "components": components, "nets": nets_span}


def net_text(layout, name):
    _, _, entries, _ = layout["nets"]
    return "".join(layout["lines"][i] for i in entries[name])


def net_pins(text):
    head = text.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def wiring_of(layout, name):
    text = net_text(layout, name)
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    return parse_wiring(text[start:], layout["widths"], layout["via_shapes"], layout["units"])


def read_table(path, columns):
    rows = []
    for line in open(path):
        if line.strip():
            values = line.rstrip("\n").split("\t")
            if len(values) != columns:
                raise TrimError(f"{path}: cannot read '{line.strip()}'")
            rows.append(values)
    return rows


def prune(elements, keep_pins, allowed=None):
    """Indices of the elements on the shortest ways from one kept pin to each
    of the others, with the patches that touch them, or None where a kept pin
    cannot be reached. Touching shapes form cycles (a via touches both wires
    that meet on it), so the ways are searched rather than the ends peeled."""
    solid = [i for i, e in enumerate(elements) if e["kind"] != "patch" and (allowed is None or i in allowed)]
    graph = {("e", i): set() for i in solid}
    for pin in keep_pins:
        graph[("p", pin)] = set()
    for a in solid:
        for b in solid:
            if a < b and shapes_touch(elements[a]["layers"], elements[b]["layers"]):
                graph[("e", a)].add(("e", b))
                graph[("e", b)].add(("e", a))
        for pin, shapes in keep_pins.items():
            if shapes_touch(elements[a]["layers"], shapes):
                graph[("e", a)].add(("p", pin))
                graph[("p", pin)].add(("e", a))
    if len(keep_pins) < 2:
        return set()
    pins = sorted(keep_pins)
    root = ("p", pins[0])
    parent = {root: None}
    queue = [root]
    for node in queue:
        for other in sorted(graph[node]):
            if other not in parent:
                parent[other] = node
                queue.append(other)
    alive = set()
    for pin in pins[1:]:
        node = ("p", pin)
        if node not in parent:
            return None
        while node is not None:
            if node[0] == "e":
                alive.add(node[1])
            node = parent[node]
    patches = {i for i, e in enumerate(elements) if e["kind"] == "patch"
               and any(shapes_touch(e["layers"], elements[j]["layers"]) for j in alive)}
    return alive | patches


def pin_groups(elements, keep_pins, allowed):
    """Kept pins, grouped by the kept shapes that join them"""
    groups = []
    for pin in sorted(keep_pins):
        for group in groups:
            if prune(elements, {p: keep_pins[p] for p in (group[0], pin)}, allowed) is not None:
                group.append(pin)
                break
        else:
            groups.append([pin])
    return groups


def over_pins(element, gone):
    """Whether a shape covers, on M2, a pin that left the net: the pin's new
    net could not reach it"""
    for rect in element["layers"].get("M2", []):
        for shapes in gone.values():
            if any(touch(rect, pin) for pin in shapes.get("M1", [])):
                return True
    return False


def line_ends(element, removed, kept, units):
    """Ends of a kept wire that a removed shape covered: each with the
    window on the wire's own track as deep as the deck's end-to-end spacing,
    and the two corners of the end. Shapes beside the end were as near to
    the removed metal before."""
    if element["kind"] != "wire":
        return []
    (x1, y1), (x2, y2) = element["points"]
    half = element["width"] // 2
    reach = round(END_TO_END * units)
    layer = element["layer"]
    horizontal = y1 == y2
    if horizontal:
        ends = [((min(x1, x2), y1), -1), ((max(x1, x2), y1), 1)]
    else:
        ends = [((x1, min(y1, y2)), -1), ((x1, max(y1, y2)), 1)]
    found = []
    for (x, y), sign in ends:
        end_box = (x - half, y - half, x + half, y + half)
        covering = [index for index, other in removed if shapes_touch({layer: [end_box]}, other["layers"])]
        if not covering:
            continue
        # The metal of the end: the wire and the via enclosures on it
        metal = [rect for other in kept for rect in other["layers"].get(layer, []) if touch(rect, end_box)]
        if horizontal:
            edge = max(r[2] for r in metal) if sign > 0 else min(r[0] for r in metal)
            low, high = min(r[1] for r in metal), max(r[3] for r in metal)
            window = (min(edge, edge + sign * reach), y - half, max(edge, edge + sign * reach), y + half)
            corners = [(edge, low), (edge, high)]
        else:
            edge = max(r[3] for r in metal) if sign > 0 else min(r[1] for r in metal)
            low, high = min(r[0] for r in metal), max(r[2] for r in metal)
            window = (x - half, min(edge, edge + sign * reach), x + half, max(edge, edge + sign * reach))
            corners = [(low, edge), (high, edge)]
        found.append({"layer": layer, "window": window, "corners": corners, "horizontal": horizontal,
                      "sign": sign, "covering": covering})
    return found


def end_hits(end, shapes, corner_spacing):
    """Other nets' shapes in front of an end, or diagonal to its corners and
    nearer than the deck's corner spacing"""
    hits = []
    for name, layer, rect, _ in shapes:
        if layer != end["layer"]:
            continue
        if touch(rect, end["window"]):
            hits.append((name, rect, "end to end"))
            continue
        for cx, cy in end["corners"]:
            if end["horizontal"]:
                ahead = rect[0] - cx if end["sign"] > 0 else cx - rect[2]
                aside = max(rect[1] - cy, cy - rect[3])
            else:
                ahead = rect[1] - cy if end["sign"] > 0 else cy - rect[3]
                aside = max(rect[0] - cx, cx - rect[2])
            if ahead >= 0 and aside >= 0 and (ahead * ahead + aside * aside) < corner_spacing ** 2:
                hits.append((name, rect, "corner"))
                break
    return hits


def trim(args):
    layout = read_layout(args.def_path, args.lef)
    lines = layout["lines"]
    _, _, entries, _ = layout["nets"]
    lost = defaultdict(list)
    for net, instance, pin in read_table(args.lost, 3):
        lost[net].append((instance, pin))
    gained = defaultdict(list)
    for net, instance, pin in read_table(args.gained, 3):
        gained[net].append((instance, pin))
    new_nets = [line.strip() for line in open(args.new) if line.strip()]
    for net in list(lost) + list(gained) + new_nets:
        if net not in entries:
            raise TrimError(f"net {net} is not in {args.def_path}")

    whole = set()
    avoid = set()
    if args.avoid:
        avoid = {line.strip() for line in open(args.avoid) if line.strip()}
    join_lines = []
    report = []
    replace = {}
    route = list(new_nets)
    branches = []
    trimmed = []
    states = {}
    for net in sorted(lost):
        elements = wiring_of(layout, net)
        pins = [p for p in net_pins(net_text(layout, net)) if p not in gained.get(net, [])]
        if any(p[0] == "PIN" for p in pins):
            raise TrimError(f"net {net} reaches a port, whose wiring the trim does not follow")
        keep = {p: pin_shapes(layout["components"][p[0]], p[1], layout["macros"], layout["units"]) for p in pins}
        gone = {p: pin_shapes(layout["components"][p[0]], p[1], layout["macros"], layout["units"]) for p in lost[net]}
        if not elements:
            raise TrimError(f"net {net} lost pins but has no wiring")
        whole_reason = None
        if len(keep) < 2:
            alive = set()
            whole_reason = "one old pin left"
        else:
            alive = prune(elements, keep)
            if alive is None:
                alive = set()
                whole_reason = "the old wiring does not join the remaining pins"
        # Wires over a pin that left the net come off too, and the parts
        # that stay are joined again by branches
        joins = []
        over = {i for i in alive if elements[i]["kind"] != "patch" and over_pins(elements[i], gone)}
        if over:
            # The largest part keeps its wiring. The pins of the others
            # lose theirs and are joined by new wiring alone, since a new
            # via beside a held one on the same pin breaks the deck's via
            # spacing.
            allowed = alive - over
            groups = sorted(pin_groups(elements, keep, allowed), key=lambda group: (-len(group), group))
            alive = prune(elements, {p: keep[p] for p in groups[0]}, allowed)
            for group in groups[1:]:
                joins.append((groups[0], group))
        states[net] = {"elements": elements, "keep": keep, "gone": gone, "alive": alive, "over": over,
                       "joins": joins, "whole_reason": whole_reason, "restored": 0}

    # New line ends against every other net's shapes. Where one is too near,
    # the removed shapes at that end stay, as they were in release 1.4.
    region = None
    for state in states.values():
        for element in state["elements"]:
            for rects in element["layers"].values():
                for rect in rects:
                    box = (rect[0] - 2000, rect[1] - 2000, rect[2] + 2000, rect[3] + 2000)
                    region = box if region is None else (min(region[0], box[0]), min(region[1], box[1]),
                                                         max(region[2], box[2]), max(region[3], box[3]))
    nearby = nearby_shapes(layout, region, set()) if region else []
    corner = round(CORNER_SPACING * layout["units"])
    unresolved = []
    ends_checked = 0
    for _ in range(20):
        shapes = [shape for shape in nearby if shape[0] not in states
                  or shape[3]["text"] in {states[shape[0]]["elements"][i]["text"] for i in states[shape[0]]["alive"]}]
        changed = False
        unresolved = []
        ends_checked = 0
        for net, state in states.items():
            elements = state["elements"]
            removed = [(j, elements[j]) for j in range(len(elements)) if j not in state["alive"]]
            others = [shape for shape in shapes if shape[0] != net]
            for i in sorted(state["alive"]):
                kept = [elements[j] for j in state["alive"]]
                for end in line_ends(elements[i], removed, kept, layout["units"]):
                    ends_checked += 1
                    hits = end_hits(end, others, corner)
                    if not hits:
                        continue
                    back = [j for j in end["covering"] if j not in state["over"]
                            and not any(shapes_touch(elements[j]["layers"], pin) for pin in state["gone"].values())]
                    if not back:
                        unresolved.append(f"{net} '{elements[i]['text']}' {hits[0][2]} to {hits[0][0]} at {hits[0][1]}")
                        continue
                    for j in back:
                        state["alive"].add(j)
                        state["restored"] += 1
                    changed = True
        if not changed:
            break
    for net, state in states.items():
        elements = state["elements"]
        state["alive"] |= {i for i, e in enumerate(elements) if e["kind"] == "patch"
                           and any(shapes_touch(e["layers"], elements[j]["layers"]) for j in state["alive"])}

    for net, state in states.items():
        elements, keep, gone, alive = state["elements"], state["keep"], state["gone"], state["alive"]
        joins, over, whole_reason = state["joins"], state["over"], state["whole_reason"]
        for i in alive:
            for pin, shapes in gone.items():
                if shapes_touch(elements[i]["layers"], shapes):
                    raise TrimError(f"net {net}: kept shape '{elements[i]['text']}' touches {'/'.join(pin)}, "
                                    "which left the net")
        trimmed.append(net)
        total_pins = len(keep) + len(gained.get(net, []))
        if not alive and total_pins >= 2:
            route.append(net)
        elif alive:
            for instance, pin in gained.get(net, []):
                branches.append((net, instance, pin, keep))
            for main, group in joins:
                pairs = [(a, b) for a in main for b in group if "/".join(a) not in avoid]
                if not pairs:
                    raise TrimError(f"net {net}: every pin that could join its parts is to be avoided")
                pair = min(pairs, key=lambda ab: (abs(centre(keep[ab[0]])[0] - centre(keep[ab[1]])[0])
                                                  + abs(centre(keep[ab[0]])[1] - centre(keep[ab[1]])[1]), ab))
                join_lines.append(f"{net}\t{pair[0][0]}\t{pair[0][1]}\t{pair[1][0]}\t{pair[1][1]}")
                previous = pair[1]
                for pin in group:
                    if pin != pair[1]:
                        join_lines.append(f"{net}\t{previous[0]}\t{previous[1]}\t{pin[0]}\t{pin[1]}")
                        previous = pin
        report.append(f"{net}: {len(lost[net])} pins left, {len(keep)} stay, {len(gained.get(net, []))} join; "
                      f"{len(elements) - len(alive)} of {len(elements)} shapes taken off"
                      + (f", routed whole: {whole_reason}" if whole_reason and total_pins >= 2 else "")
                      + (", no wiring: one pin" if whole_reason and total_pins < 2 else "")
                      + (f", {len(over)} shapes over its old pins taken off and {len(joins)} branches to join"
                         " the parts" if over else "")
                      + (f", {state['restored']} shapes kept at line ends" if state["restored"] else ""))
        text = net_text(layout, net)
        head = text[:text.find("+ ROUTED")].rstrip()
        kept = [elements[i]["text"] for i in range(len(elements)) if i in alive]
        body = ""
        for index, statement in enumerate(kept):
            body += ("\n      + ROUTED " if index == 0 else "\n      NEW ") + statement
        replace[net] = head + body + " ;\n"

    for net in sorted(gained):
        if net in lost:
            continue
        pins = [p for p in net_pins(net_text(layout, net)) if p not in gained[net] and p[0] != "PIN"]
        keep = {p: pin_shapes(layout["components"][p[0]], p[1], layout["macros"], layout["units"]) for p in pins}
        if not wiring_of(layout, net):
            raise TrimError(f"net {net} gains a pin but has no wiring")
        for instance, pin in gained[net]:
            branches.append((net, instance, pin, keep))
        report.append(f"{net}: {len(gained[net])} pins join, wiring held")

    # Anchors: the old pin nearest each new one
    branch_lines = []
    for net, instance, pin, keep in branches:
        target = pin_shapes(layout["components"][instance], pin, layout["macros"], layout["units"])
        tx, ty = centre(target)
        options = [p for p in keep if "/".join(p) not in avoid]
        if not options:
            # Every pin of the net failed as an anchor: its wiring is routed
            # again whole, as the spare stage does with such nets
            options = list(keep)
            whole.add(net)
        anchor = min(options, key=lambda p: (abs(centre(keep[p])[0] - tx) + abs(centre(keep[p])[1] - ty), p))
        branch_lines.append(f"{net}\t{anchor[0]}\t{anchor[1]}\t{instance}\t{pin}")
    branch_lines += join_lines
    for net in sorted(whole):
        report.append(f"{net}: no pin left to anchor a branch, routed whole")

    for hit in unresolved:
        report.append(f"line end too close: {hit}")
    report.append(f"trim: {len(trimmed)} nets trimmed, {len(route)} to route whole, {len(branch_lines)} branches, "
                  f"{ends_checked} new line ends checked, {len(unresolved)} too close")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if unresolved:
        raise TrimError(f"{len(unresolved)} new line ends are too close to another net's shape")

    out = []
    net_start = {entries[name][0]: name for name in replace}
    skip = set()
    for name in replace:
        skip.update(entries[name])
    for index, line in enumerate(lines):
        if index in net_start:
            out.append(replace[net_start[index]])
        if index in skip:
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.route, "w") as handle:
        handle.writelines(name + "\n" for name in route)
    with open(args.branches, "w") as handle:
        handle.writelines(line + "\n" for line in branch_lines)
    with open(args.trimmed, "w") as handle:
        handle.writelines(name + "\n" for name in trimmed)
    with open(args.whole, "w") as handle:
        handle.writelines(name + "\n" for name in sorted(whole))


def centre(shapes):
    boxes = [box for rects in shapes.values() for box in rects]
    return (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))


def nearby_shapes(layout, region, skip):
    """Wiring shapes of every other net that reach into a region"""
    lines = layout["lines"]
    _, _, entries, _ = layout["nets"]
    found = []
    for name, indices in entries.items():
        if name in skip:
            continue
        text = "".join(lines[i] for i in indices)
        start = text.find("+ ROUTED")
        if start < 0:
            continue
        numbers = [int(v) for v in re.findall(r"\(\s*(-?\d+)\s+", text[start:])]
        if numbers and (max(numbers) < region[0] or min(numbers) > region[2]):
            continue
        for element in parse_wiring(text[start:], layout["widths"], layout["via_shapes"], layout["units"]):
            for layer, rects in element["layers"].items():
                for rect in rects:
                    if touch(rect, region):
                        found.append((name, layer, rect, element))
    return found


def vias(args):
    layout = read_layout(args.spliced, args.lef)
    before = read_layout(args.trimmed_def, args.lef)
    names = [line.strip() for line in open(args.route) if line.strip()]
    names += sorted({line.split("\t")[0] for line in open(args.branches) if line.strip()})
    names += [line.strip() for line in open(args.trimmed) if line.strip()]
    names = sorted(set(names))
    new = []
    held = set()
    for name in names:
        old = {e["text"] for e in wiring_of(before, name)}
        for element in wiring_of(layout, name):
            if element["kind"] == "via" and element["text"] not in old:
                new.append((name, element))
            elif element["kind"] == "via":
                held.add((name, element["point"]))
    if not new:
        print("vias: no new via")
        return
    margin = 2000
    xs = [e["point"][0] for _, e in new]
    ys = [e["point"][1] for _, e in new]
    region = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    shapes = nearby_shapes(layout, region, set())
    crowd = round(SAME_NET_VIA * layout["units"])
    spacing = round(CUT_SPACING * layout["units"])
    hits = []
    for name, element in new:
        cuts = {layer: rects for layer, rects in element["layers"].items() if not ROUTING.match(layer)}
        x, y = element["point"]
        for other_name, layer, rect, other in shapes:
            if other["kind"] != "via" or layer not in cuts or other is element:
                continue
            ox, oy = other["point"]
            if (ox, oy) == (x, y) and other_name == name:
                continue
            if layer == "V1" and other_name == name and (name, (ox, oy)) in held \
                    and abs(ox - x) < crowd and abs(oy - y) < crowd:
                hits.append(f"{name} V1 at {(x, y)} beside its own V1 at {(ox, oy)}")
            elif any(cut_gap(cut, rect) < spacing for cut in cuts[layer]):
                hits.append(f"{name} via at {(x, y)} within the cut spacing of {other_name}'s via at {(ox, oy)}")
    for hit in hits:
        print(f"vias: {hit}")
    print(f"vias: {len(new)} new vias on {len(names)} routed, branched or trimmed nets, {len(hits)} crowded")
    if hits:
        raise TrimError(f"{len(hits)} new vias crowd another via")


def anchors(args):
    """Anchors of the branches whose new wiring the router left in a
    violation with another net, for the next try to avoid"""
    branch_anchor = defaultdict(set)
    for line in open(args.branches):
        if line.strip():
            net, instance, pin, _, _ = line.rstrip("\n").split("\t")
            branch_anchor[net].add(f"{instance}/{pin}")
    found = set()
    if args.crowded:
        crowded = {line.strip() for line in open(args.crowded) if line.strip()}
        for net in crowded:
            found |= branch_anchor.get(net, set())
        with open(args.avoid, "a") as handle:
            handle.writelines(pin + "\n" for pin in sorted(found))
        print(f"anchors: {len(found)} anchors whose new via crowds a held one: {' '.join(sorted(found))}")
        return
    sources = ""
    markers = 0
    for line in open(args.report):
        match = re.match(r"^\s*srcs:(.*)$", line)
        if match:
            sources = match.group(1)
            markers += 1
            nets = [word[4:] for word in sources.split() if word.startswith("net:")]
            bare = {name[:-6] if name.endswith("__held") else name for name in nets}
            if len(bare) < 2:
                continue
            for name in nets:
                if name in branch_anchor:
                    found |= branch_anchor[name]
    if not markers:
        raise TrimError(f"{args.report} holds no violation")
    if not found:
        raise TrimError("no branch of a net in the violations: another anchor cannot help")
    with open(args.avoid, "a") as handle:
        handle.writelines(pin + "\n" for pin in sorted(found))
    print(f"anchors: {len(found)} anchors to avoid: {' '.join(sorted(found))}")


def components(path):
    lines = open(path).readlines()
    _, _, entries, _ = split_entries(lines, "COMPONENTS")
    return {name: " ".join(" ".join(lines[i].split()) for i in indices) for name, indices in entries.items()}


def cells(args):
    """Every start cell, fill included, with the same master, place and
    orientation, and no cell added"""
    before = components(args.release)
    after = components(args.changed)
    gone = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    for name in changed[:10]:
        print(f"cells: {name} was '{before[name]}', is '{after[name]}'")
    print(f"cells: {len(before)} start cells, {len(changed)} moved or changed, {len(gone)} gone, {len(added)} added")
    if gone or added or changed:
        raise TrimError(f"start cells moved, changed or gone, or cells added, such as {(changed + gone + added)[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("trim")
    one.add_argument("--def", dest="def_path", required=True)
    one.add_argument("--lef", action="append", required=True)
    one.add_argument("--lost", required=True)
    one.add_argument("--gained", required=True)
    one.add_argument("--new", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--route", required=True)
    one.add_argument("--branches", required=True)
    one.add_argument("--trimmed", required=True)
    one.add_argument("--report", required=True)
    one.add_argument("--avoid", help="pins, as instance/pin, that a branch must not start from")
    one.add_argument("--whole", required=True, help="file that gets the branch nets to route whole")
    two = commands.add_parser("vias")
    two.add_argument("--spliced", required=True)
    two.add_argument("--trimmed-def", required=True)
    two.add_argument("--lef", action="append", required=True)
    two.add_argument("--route", required=True)
    two.add_argument("--branches", required=True)
    two.add_argument("--trimmed", required=True)
    three = commands.add_parser("anchors")
    three.add_argument("--report", help="the router's violations")
    three.add_argument("--crowded", help="branch nets whose new via crowds a held one")
    three.add_argument("--branches", required=True)
    three.add_argument("--avoid", required=True, help="file that gains the anchors")
    four = commands.add_parser("cells")
    four.add_argument("--release", required=True)
    four.add_argument("--changed", required=True)
    args = parser.parse_args()
    {"trim": trim, "vias": vias, "anchors": anchors, "cells": cells}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except TrimError as error:
        print(f"trim: {error}", file=sys.stderr)
        sys.exit(1)
