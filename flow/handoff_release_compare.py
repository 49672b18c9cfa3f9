"""Hand-off views of a release against those of the release before it."""

import argparse
import bisect
import collections
import fnmatch
import json
import os
import re
import statistics
import sys

CORNERS = ("ss", "ff")
ARRIVAL_LIMIT_PS = 10.0
UNMOVED_PS = 0.005


class ViewError(Exception):
    pass


# LEF

def read_lef(path):
    """Size and pins of the one macro, each pin with its shapes in DBU."""
    with open(path) as lines:
        text = lines.read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    scale = int(units.group(1)) if units else 1000

    def dbu(word):
        try:
            return round(float(word) * scale)
        except ValueError:
            raise ViewError(f"{path}: '{word}' is not a number") from None

    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")

    pins = {}
    pin = layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if pin is None:
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                layer = None
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            if pin["name"] in pins:
                raise ViewError(f"{path}:{number}: pin {pin['name']} given twice")
            pin["shapes"].sort()
            pins[pin["name"]] = pin
            pin = None
        elif words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            coordinates = [word for word in words[1:] if word not in (";", "MASK")]
            if layer is None or (words[0] == "RECT" and len(coordinates) != 4):
                raise ViewError(f"{path}:{number}: cannot read the shape '{line.strip()}'")
            pin["shapes"].append((layer, words[0], tuple(dbu(word) for word in coordinates)))
    if pin is not None:
        raise ViewError(f"{path}: pin {pin['name']} has no END")
    if not pins:
        raise ViewError(f"{path}: no pins")
    return {"size": (dbu(size.group(1)), dbu(size.group(2))), "scale": scale, "pins": pins}


def edge_order(lef):
    """Signal pins along each edge: west and east from the top down, north and south from west to east."""
    width, height = lef["size"]
    edges = {"west": [], "east": [], "north": [], "south": [], "inside": []}
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        xs = [value for _, _, box in pin["shapes"] for value in box[0::2]]
        ys = [value for _, _, box in pin["shapes"] for value in box[1::2]]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if min(xs) == 0:
            edges["west"].append((-centre[1], pin["name"]))
        elif max(xs) == width:
            edges["east"].append((-centre[1], pin["name"]))
        elif max(ys) == height:
            edges["north"].append((centre[0], pin["name"]))
        elif min(ys) == 0:
            edges["south"].append((centre[0], pin["name"]))
        else:
            edges["inside"].append((centre[0], pin["name"]))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def shape_text(pin, microns):
    """The first three shapes of a pin, in um."""
    text = "; ".join(f"{layer} {' '.join(f'{value / microns:g}' for value in box)}"
                     for layer, _, box in pin["shapes"][:3])
    return text + (" ..." if len(pin["shapes"]) > 3 else "")


def compare_lef(args):
    before, after = (read_lef(path) for path in args.views)
    old, new = args.releases
    microns = before["scale"]
    differences = []

    if before["size"] != after["size"]:
        differences.append(f"SIZE {before['size'][0] / microns:g} by {before['size'][1] / microns:g} in {old}, "
                           f"{after['size'][0] / microns:g} by {after['size'][1] / microns:g} in {new}")
    for name in sorted(set(before["pins"]) - set(after["pins"])):
        differences.append(f"pin {name} only in {old}")
    for name in sorted(set(after["pins"]) - set(before["pins"])):
        differences.append(f"pin {name} only in {new}")
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        pin_before, pin_after = before["pins"][name], after["pins"][name]
        for field in ("direction", "use"):
            if pin_before[field] != pin_after[field]:
                differences.append(f"pin {name} {field} {pin_before[field]} in {old}, {pin_after[field]} in {new}")
        if pin_before["shapes"] != pin_after["shapes"]:
            differences.append(f"pin {name} shapes {shape_text(pin_before, microns)} in {old}, "
                               f"{shape_text(pin_after, microns)} in {new}")

    order_before, order_after = edge_order(before), edge_order(after)
    for edge in order_before:
        if order_before[edge] == order_after[edge]:
            continue
        first = next((index for index, (a, b) in enumerate(zip(order_before[edge], order_after[edge])) if a != b),
                     min(len(order_before[edge]), len(order_after[edge])))
        near = slice(max(first - 1, 0), first + 2)
        differences.append(f"{edge} edge: {len(order_before[edge])} pins in {old}, {len(order_after[edge])} in {new}, "
                           f"order differs from position {first}: {' '.join(order_before[edge][near])} in {old}, "
                           f"{' '.join(order_after[edge][near])} in {new}")

    width, height = (value / microns for value in after["size"])
    counts = {edge: len(names) for edge, names in order_after.items() if names}
    lines = [f"LEF pins of {new} ({args.views[1]}) against {old} ({args.views[0]})",
             f"  {len(after['pins'])} pins, macro {width:g} by {height:g} um",
             f"  signal pins by edge in {new}: " + ", ".join(f"{edge} {count}" for edge, count in counts.items())]
    lines += [f"  differs: {text}" for text in differences]
    verdict = "FAIL" if differences else "PASS"
    lines.append(f"handoff-release: {verdict}, LEF pins of {new} against {old}, {len(after['pins'])} pins, "
                 f"{len(differences)} differences")
    result = {"kind": "lef", "releases": args.releases, "verdict": verdict, "pins": len(after["pins"]),
              "size": [width, height], "edges": counts, "differences": differences}
    return lines, result


# Liberty

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    with open(path) as data:
        text = data.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    for number, line in enumerate(text.split("\n"), 1):
        for token in TOKENS.findall(line):
            yield number, token


def read_liberty(path):
    """Groups of a Liberty file as nested dictionaries: type, args, attributes and groups."""
    root = {"type": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    tokens = list(liberty_tokens(path))
    index = 0

    def fail(message):
        number = tokens[min(index, len(tokens) - 1)][0] if tokens else 0
        raise ViewError(f"{path}:{number}: {message}")

    def take():
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        index += 1
        return tokens[index - 1][1]

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    while index < len(tokens):
        word = take()
        if word == "}":
            if len(stack) == 1:
                fail("'}' without a group")
            stack.pop()
            continue
        if word in "(){}:;,":
            fail(f"unexpected '{word}'")
        separator = take()
        if separator == ":":
            line, value = peek()[0], take()
            while peek()[1] not in (";", "}", None) and peek()[0] == line:
                value += " " + take()
            if peek()[1] == ";":
                take()
            stack[-1]["attributes"][word] = value.strip('"')
        elif separator == "(":
            args = []
            while True:
                token = take()
                if token == ")":
                    break
                if token != ",":
                    args.append(token.strip('"'))
            after = peek()[1]
            if after == "{":
                take()
                group = {"type": word, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                if after == ";":
                    take()
                stack[-1]["attributes"][word] = args
        else:
            fail(f"'{word}' is followed by '{separator}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{path}: '{text}' is not a list of numbers") from None


def model_arcs(path):
    """Library name and the pins of its one cell, with each timing group's tables, keyed by pin and arc."""
    library = read_liberty(path)
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")

    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["args"][0]] = child
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            if "sdf_cond" in timing["attributes"]:
                kind += " early"
            related = timing["attributes"].get("related_pin", "-")
            key = (name, related, kind)
            count = 2
            while key in arcs:
                key = (name, related, f"{kind} #{count}")
                count += 1
            tables = {}
            for table in timing["groups"]:
                if "values" not in table["attributes"]:
                    continue
                template = templates.get(table["args"][0] if table["args"] else "scalar", {"attributes": {}})
                indices = []
                for axis in ("index_1", "index_2"):
                    source = table["attributes"].get(axis) or template["attributes"].get(axis)
                    if source:
                        indices.append(numbers(source[0], path))
                rows = [numbers(row, path) for row in table["attributes"]["values"]]
                shape = [len(rows), len(rows[0])] if len(indices) == 2 else [len(sum(rows, []))]
                if indices and ([len(axis) for axis in indices] != shape or len({len(row) for row in rows}) != 1):
                    raise ViewError(f"{path}: table {table['type']} of {name} from {related} does not fit its indices")
                tables[table["type"]] = (indices, rows)
            arcs[key] = tables
    return library["args"][0] if library["args"] else "", set(pins), arcs


def interpolate(indices, values, point):
    """Value of a table of one or two axes at a point, linear between and beyond its entries."""
    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (x - axis[lower]) / (axis[upper] - axis[lower])

    if not indices:
        return values[0][0]
    if len(indices) == 1:
        row = sum(values, [])
        lower, upper, fraction = bracket(indices[0], point[0])
        return row[lower] + (row[upper] - row[lower]) * fraction
    lower, upper, fraction = bracket(indices[0], point[0])
    left, right, across = bracket(indices[1], point[1])

    def along(row):
        return values[row][left] + (values[row][right] - values[row][left]) * across
    return along(lower) + (along(upper) - along(lower)) * fraction


def middle(indices, values):
    """Index point and value in the middle of a table."""
    point = [axis[(len(axis) - 1) // 2] for axis in indices]
    return point, interpolate(indices, values, point)


def arc_kind(arc, table):
    """Timing type and the sort of table, with early and late arcs together."""
    kind = arc.split(" #")[0].removesuffix(" early")
    if table.endswith("transition"):
        return f"{kind} transition"
    return f"{kind} {'delay' if table.startswith('cell') else 'constraint'}"


def compare_arcs(args):
    old, new = args.releases
    (name_before, pins_before, arcs_before), (name_after, pins_after, arcs_after) = \
        (model_arcs(path) for path in args.views)
    if name_before != name_after:
        raise ViewError(f"the library {name_after} of {args.views[1]} is not {name_before} of {args.views[0]}")
    mode, _, corner = name_after.removeprefix("grus_swa_").rpartition("_")

    missing = [f"pin {name} only in {old}" for name in sorted(pins_before - pins_after)]
    missing += [f"pin {name} only in {new}" for name in sorted(pins_after - pins_before)]
    missing += [f"arc {' '.join(key)} only in {old}" for key in sorted(set(arcs_before) - set(arcs_after))]
    missing += [f"arc {' '.join(key)} only in {new}" for key in sorted(set(arcs_after) - set(arcs_before))]

    # Each table is read at the middle point of the earlier release's indices.
    moves = []
    for key in sorted(set(arcs_before) & set(arcs_after)):
        tables_before, tables_after = arcs_before[key], arcs_after[key]
        for table in sorted(set(tables_before) ^ set(tables_after)):
            where = old if table in tables_before else new
            missing.append(f"table {table} of arc {' '.join(key)} only in {where}")
        for table in sorted(set(tables_before) & set(tables_after)):
            point, value_before = middle(*tables_before[table])
            value_after = interpolate(*tables_after[table], point)
            moves.append({"pin": key[0], "related": key[1], "arc": key[2], "table": table,
                          "before": value_before, "after": value_after, "move": value_after - value_before})
    moves.sort(key=lambda move: (-abs(move["move"]), move["pin"], move["arc"], move["table"]))

    kinds = {}
    for move in moves:
        kinds.setdefault(arc_kind(move["arc"], move["table"]), []).append(move["move"])
    by_kind = {kind: {"tables": len(values), "median": statistics.median(values),
                      "largest": max(values, key=abs)} for kind, values in sorted(kinds.items())}
    moved = sum(1 for move in moves if abs(move["move"]) >= UNMOVED_PS)
    largest = moves[0] if moves else None
    by_pin = []
    for move in moves:
        if move["pin"] not in {entry["pin"] for entry in by_pin}:
            by_pin.append(move)
        if len(by_pin) == args.keep:
            break

    lines = [f"Arcs of the {mode} model at {corner} in {new} ({args.views[1]}) against {old} ({args.views[0]})",
             "  values in ps at the middle of each table, at the index point of the earlier release"]
    lines += [f"  missing: {text}" for text in missing]
    lines.append(f"  {'arc kind':<32} {'tables':>6} {'median move':>12} {'largest move':>13}")
    for kind, figures in by_kind.items():
        lines.append(f"  {kind:<32} {figures['tables']:>6} {figures['median']:>+12.2f} {figures['largest']:>+13.2f}")
    lines.append(f"  {'pin':<20} {'related':<9} {'arc':<24} {'table':<16} {old:>9} {new:>9} {'move':>8}")
    for move in moves:
        if abs(move["move"]) < UNMOVED_PS:
            break
        lines.append(f"  {move['pin']:<20} {move['related']:<9} {move['arc']:<24} {move['table']:<16} "
                     f"{move['before']:>9.2f} {move['after']:>9.2f} {move['move']:>+8.2f}")

    verdict = "FAIL" if missing else "PASS"
    summary = (f"handoff-release: {verdict}, {mode} model at {corner}, {len(arcs_after)} arcs of "
               f"{len(pins_after)} pins against {old}, {len(missing)} only in one model, "
               f"{moved} of {len(moves)} tables moved")
    if largest:
        summary += (f", largest {largest['move']:+.2f} ps ({largest['pin']} {largest['arc']} "
                    f"from {largest['related']}, {largest['table']})")
    lines.append(summary)
    result = {"kind": "arcs", "releases": args.releases, "verdict": verdict, "mode": mode, "corner": corner,
              "pins": len(pins_after), "arcs": len(arcs_after), "tables": len(moves), "moved": moved,
              "missing": missing, "by_kind": by_kind, "largest": by_pin}
    return lines, result


# Scan chains

def read_chains(path):
    """Clock and flops of each chain in a chain table, by position."""
    chains = {}
    with open(path) as lines:
        header = next(lines, "").split()
        if header != ["chain", "clock", "position", "flop"]:
            raise ViewError(f"{path}: the header is not 'chain clock position flop'")
        for number, line in enumerate(lines, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                raise ViewError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain = chains.setdefault(int(words[0]), {"clock": words[1], "flops": []})
            if words[1] != chain["clock"] or int(words[2]) != len(chain["flops"]):
                raise ViewError(f"{path}:{number}: chain {words[0]} breaks its clock or its position order")
            chain["flops"].append(words[3])
    if not chains:
        raise ViewError(f"{path}: no chains")
    return chains


def read_changed(path):
    """Flops that a release adds or drops: a name as the chain table writes it, or a
    pattern with '*', a tab and the reason, one a line."""
    entries = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 2 or not words[0] or not words[1].strip():
                raise ViewError(f"{path}:{number}: not 'flop or pattern<TAB>reason'")
            entries.append((words[0], words[1].strip()))
    if not entries:
        raise ViewError(f"{path}: no entries")
    return entries


def compare_chains(args):
    """Chains whose clock or flop set differ fail, and changes of length or polarity are listed."""
    old, new = args.releases
    before, after = (read_chains(path) for path in args.views)
    failures = []
    changes = []
    rows = []

    flops_before = {flop for chain in before.values() for flop in chain["flops"]}
    flops_after = {flop for chain in after.values() for flop in chain["flops"]}
    declared = read_changed(args.changed) if args.changed else []
    used = set()
    for flops, where in ((flops_before - flops_after, old), (flops_after - flops_before, new)):
        loose = []
        for flop in sorted(flops):
            entry = next((entry for entry in declared
                          if flop == entry[0] or ("*" in entry[0] and fnmatch.fnmatchcase(flop, entry[0]))), None)
            if entry is None:
                loose.append(flop)
            else:
                used.add(entry[0])
                changes.append(f"flop {flop} only in {where}: {entry[1]}")
        if loose:
            failures.append(f"{len(loose)} flops only in {where}, such as {loose[0]}")
    for pattern, reason in declared:
        if pattern not in used:
            failures.append(f"declared change {pattern} matches no flop that is only in one release")

    for chain in sorted(set(before) | set(after)):
        if chain not in before or chain not in after:
            failures.append(f"chain {chain} only in {old if chain in before else new}")
            continue
        first, second = before[chain], after[chain]
        row = {"chain": chain, "clock": second["clock"], "before": len(first["flops"]), "after": len(second["flops"]),
               "moved_in": len(set(second["flops"]) - set(first["flops"])),
               "reordered": sum(1 for a, b in zip(first["flops"], second["flops"]) if a != b)}
        rows.append(row)
        if first["clock"] != second["clock"]:
            failures.append(f"chain {chain} on {first['clock']} in {old}, on {second['clock']} in {new}")
        if row["before"] != row["after"]:
            flip = ", so its pattern out changes polarity" if (row["before"] - row["after"]) % 2 else ""
            changes.append(f"chain {chain} has {row['before']} flops in {old} and {row['after']} in {new}{flip}")

    def polarity(length):
        return "inverted" if length % 2 else "true"

    lines = [f"Scan chains of {new} ({args.views[1]}) against {old} ({args.views[0]})",
             "  each scan flop inverts, so a chain of odd length returns its pattern inverted",
             f"  {'chain':>5} {'clock':<9} {old + ' flops':>10} {new + ' flops':>10} {'pattern out':>20} "
             f"{'reordered':>9} {'from another chain':>18}"]
    for row in rows:
        pattern = f"{polarity(row['before'])} / {polarity(row['after'])}"
        lines.append(f"  {row['chain']:>5} {row['clock']:<9} {row['before']:>10} {row['after']:>10} {pattern:>20} "
                     f"{row['reordered']:>9} {row['moved_in']:>18}")
    lines += [f"  changed: {text}" for text in changes]
    lines += [f"  failed: {text}" for text in failures]

    lengths = [row["chain"] for row in rows if row["before"] != row["after"]]
    flipped = [row["chain"] for row in rows if (row["before"] - row["after"]) % 2]
    moved = sum(row["moved_in"] for row in rows)
    verdict = "FAIL" if failures else "PASS"
    summary = f"handoff-release: {verdict}, {len(after)} chains of {new} against {old}, {len(flops_after)} flops"
    if failures:
        summary += f", {len(failures)} {'failure' if len(failures) == 1 else 'failures'}"
    elif lengths:
        summary += (f", length changed in chains {', '.join(map(str, lengths))}, polarity in "
                    + (", ".join(map(str, flipped)) if flipped else "none"))
    else:
        summary += ", every length and polarity unchanged"
    lines.append(summary + f", {moved} flops in another chain")
    result = {"kind": "chains", "releases": args.releases, "verdict": verdict, "rows": rows, "changes": changes,
              "failures": failures, "lengths_changed": lengths, "polarity_changed": flipped,
              "flops": len(flops_after), "moved": moved}
    return lines, result


def compare_added_chains(args):
    """Chains of a release that only adds flops named by a pattern: without them every chain is the earlier one."""
    old, new = args.releases
    before, after = (read_chains(path) for path in args.views)
    failures = []
    rows = []
    added = []

    def is_added(flop):
        return fnmatch.fnmatchcase(flop, args.added)

    for chains, where in ((before, old), (after, new)):
        counts = collections.Counter(flop for chain in chains.values() for flop in chain["flops"])
        twice = sorted(flop for flop, count in counts.items() if count > 1)
        if twice:
            failures.append(f"{len(twice)} flops twice in the chains of {where}, such as {twice[0]}")
    early = sorted(flop for chain in before.values() for flop in chain["flops"] if is_added(flop))
    if early:
        failures.append(f"{len(early)} flops of {old} already named {args.added}, such as {early[0]}")

    flops_before = {flop for chain in before.values() for flop in chain["flops"]}
    flops_after = {flop for chain in after.values() for flop in chain["flops"]}
    removed = sorted(flops_before - flops_after)
    if removed:
        failures.append(f"{len(removed)} flops of {old} missing in {new}, such as {removed[0]}")
    foreign = sorted(flop for flop in flops_after - flops_before if not is_added(flop))
    if foreign:
        failures.append(f"{len(foreign)} flops only in {new} not named {args.added}, such as {foreign[0]}")

    for chain in sorted(set(before) | set(after)):
        if chain not in before or chain not in after:
            failures.append(f"chain {chain} only in {old if chain in before else new}")
            continue
        first, second = before[chain], after[chain]
        kept = [flop for flop in second["flops"] if not is_added(flop)]
        spares = [{"chain": chain, "position": position, "flop": flop}
                  for position, flop in enumerate(second["flops"]) if is_added(flop)]
        added += spares
        rows.append({"chain": chain, "clock": second["clock"], "before": len(first["flops"]),
                     "after": len(second["flops"]), "added": len(spares)})
        if first["clock"] != second["clock"]:
            failures.append(f"chain {chain} on {first['clock']} in {old}, on {second['clock']} in {new}")
        if kept != first["flops"]:
            position = next((index for index, (a, b) in enumerate(zip(first["flops"], kept)) if a != b),
                            min(len(first["flops"]), len(kept)))
            at_old = first["flops"][position] if position < len(first["flops"]) else "its end"
            at_new = kept[position] if position < len(kept) else "its end"
            failures.append(f"chain {chain} without its added flops leaves {old}'s order at flop {position}: "
                            f"{at_old} in {old}, {at_new} in {new}")
    if not added:
        failures.append(f"no flop named {args.added} in the chains of {new}")

    def polarity(length):
        return "inverted" if length % 2 else "true"

    lines = [f"Scan chains of {new} ({args.views[1]}) against {old} ({args.views[0]}), "
             f"with the flops named {args.added} added",
             "  each scan flop inverts and a hold cell on a hop does not, so a chain of odd length returns its "
             "pattern inverted",
             f"  {'chain':>5} {'clock':<9} {old + ' flops':>10} {new + ' flops':>10} {'added':>5} {'pattern out':>20}"]
    for row in rows:
        pattern = f"{polarity(row['before'])} / {polarity(row['after'])}"
        lines.append(f"  {row['chain']:>5} {row['clock']:<9} {row['before']:>10} {row['after']:>10} "
                     f"{row['added']:>5} {pattern:>20}")
    lines += [f"  added: chain {spare['chain']} position {spare['position']} {spare['flop']}" for spare in added]
    lines += [f"  failed: {text}" for text in failures]

    lengths = [row["chain"] for row in rows if row["added"]]
    flipped = [row["chain"] for row in rows if row["added"] % 2]
    verdict = "FAIL" if failures else "PASS"
    summary = f"handoff-release: {verdict}, {len(after)} chains of {new} against {old}, {len(added)} flops added"
    if failures:
        summary += f", {len(failures)} {'failure' if len(failures) == 1 else 'failures'}"
    else:
        summary += (f" to {len(lengths)} chains, the {len(flops_before)} flops of {old} in their order, "
                    "polarity changed in " + (f"chains {', '.join(map(str, flipped))}" if flipped else "no chain"))
    lines.append(summary)
    result = {"kind": "chains", "releases": args.releases, "verdict": verdict, "pattern": args.added,
              "rows": rows, "added": added, "failures": failures, "lengths_changed": lengths,
              "polarity_changed": flipped, "flops": len(flops_after), "kept": len(flops_before)}
    return lines, result


# Clock arrival

def flat_figure(folder, corner, kind):
    """A clk_core figure of the functional timing session at one corner."""
    path = os.path.join(folder, f"flat_func_{corner}.txt")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == [kind, "clk_core"] and len(words) == 3:
                try:
                    return float(words[2])
                except ValueError:
                    raise ViewError(f"{path}: cannot read '{line.strip()}'") from None
    raise ViewError(f"{path}: no '{kind} clk_core' line")


def clock_period(folder):
    """The clk_core period of a release's hand-off constraints, the same at every corner."""
    periods = {corner: flat_figure(folder, corner, "clock") for corner in CORNERS}
    if len(set(periods.values())) != 1:
        raise ViewError(f"{folder}: clk_core periods differ between corners: {periods}")
    return periods[CORNERS[0]]


def compare_arrival(args):
    old, new = args.releases
    periods = {"before": clock_period(args.views[0]), "after": clock_period(args.views[1])}
    rows = []
    for corner in CORNERS:
        before, after = (flat_figure(folder, corner, "mean") for folder in args.views)
        rows.append({"corner": corner.upper(), "before": before, "after": after, "difference": after - before,
                     "within": abs(after - before) <= ARRIVAL_LIMIT_PS})
    lines = [f"Mean clk_core arrival at the flip-flops, functional mode, {new} ({args.views[1]}) "
             f"against {old} ({args.views[0]})",
             f"  clk_core period {periods['before']:.1f} ps in {old}, {periods['after']:.1f} ps in {new}",
             f"  {'corner':<6} {old:>8} {new:>8} {'difference':>10}  within {ARRIVAL_LIMIT_PS:g} ps"]
    for row in rows:
        lines.append(f"  {row['corner']:<6} {row['before']:>8.1f} {row['after']:>8.1f} {row['difference']:>+10.1f}  "
                     f"{'yes' if row['within'] else 'no'}")
    outside = [row["corner"] for row in rows if not row["within"]]
    lines.append(f"handoff-release: REPORT, mean clk_core arrival of {new} against {old}, "
                 + (f"outside {ARRIVAL_LIMIT_PS:g} ps at {' and '.join(outside)}" if outside
                    else f"within {ARRIVAL_LIMIT_PS:g} ps at {' and '.join(row['corner'] for row in rows)}"))
    result = {"kind": "arrival", "releases": args.releases, "verdict": "REPORT", "limit": ARRIVAL_LIMIT_PS,
              "periods": periods, "rows": rows}
    return lines, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--releases", nargs=2, required=True, metavar=("EARLIER", "LATER"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--keep", type=int, default=10, help="pins of the largest arc moves kept in the JSON")
    parser.add_argument("--added", metavar="PATTERN",
                        help="chains: name pattern of the only flops that the later release may add")
    parser.add_argument("--changed", metavar="FILE",
                        help="chains: flops that the later release adds or drops, with the reason of each")
    parser.add_argument("check", choices=("lef", "arcs", "chains", "arrival"))
    parser.add_argument("views", nargs=2, metavar="VIEW",
                        help="the earlier release's view, then the later one's (work folders for arrival)")
    args = parser.parse_args()

    if args.added is not None and args.check != "chains":
        parser.error("--added is for the chains only")
    compare = {"lef": compare_lef, "arcs": compare_arcs, "arrival": compare_arrival,
               "chains": compare_added_chains if args.added is not None else compare_chains}
    try:
        lines, result = compare[args.check](args)
    except (OSError, ViewError) as error:
        print(f"handoff-release: FAIL, {args.check} cannot be compared: {error}")
        return 1

    for path, text in ((args.report, "\n".join(lines) + "\n"), (args.json, json.dumps(result, indent=1) + "\n")):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as out:
            out.write(text)
    print("\n".join(lines))
    return 1 if result["verdict"] == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
