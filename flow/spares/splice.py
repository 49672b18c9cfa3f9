"""Splice the wiring of the routed nets into the patched layout's DEF.

The routing session writes the nets it routed as regular nets, with every
other net special. Those nets replace their unrouted entries in the patched
DEF, and vias that the router defined join its VIAS section. Nothing else of
the patched DEF changes.
"""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(lines, name):
    """Start and end line index of a DEF section, or None."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(rf"^END\s+{name}\b", line):
            end = index
            break
    if start is None:
        return None
    if end is None:
        raise SpliceError(f"section {name} has no end")
    return start, end


def entries(lines, span):
    """Entries of a section, by name, each as its lines."""
    found = {}
    order = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            if current in found:
                raise SpliceError(f"entry {current} appears twice")
            found[current] = []
            order.append(current)
        if current is None:
            if line.strip():
                raise SpliceError(f"line outside an entry: {line.strip()}")
            continue
        found[current].append(line)
    return found, order


def strip_wiring(lines):
    """A net entry without its wiring: its pins and attributes, ended."""
    text = "".join(lines)
    start = text.find("+ ROUTED")
    if start < 0:
        raise SpliceError("a net to take whole has no wiring in the patched DEF")
    return [text[:start].rstrip() + " ;\n"]


def via_points(lines, via):
    """Points of a via in the wiring of a net entry."""
    points = []
    for line in lines:
        match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+" + via + r"\b", line)
        if match:
            points.append((int(match.group(1)), int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--branches", required=True, help="nets that keep their wiring and gain a branch")
    parser.add_argument("--whole", help="branch nets that were routed whole instead, one a line")
    parser.add_argument("--crowded", help="file that gets the branch nets whose vias crowd a held via")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.branches) as handle:
        branches = sorted({line.split("\t")[0] for line in handle if line.strip()})
    whole = set()
    if args.whole:
        with open(args.whole) as handle:
            whole = {line.strip() for line in handle if line.strip()}
    unknown = sorted(whole - set(branches))
    if unknown:
        raise SpliceError(f"{len(unknown)} nets to take whole are no branch nets, such as {unknown[:5]}")
    branches = [name for name in branches if name not in whole]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    routed_nets, _ = entries(routed, sections(routed, "NETS"))
    branch_set = set(branches)
    names = names + [name for name in branches if name not in names] + sorted(whole - set(names))
    missing = [name for name in names if name not in routed_nets]
    if missing:
        raise SpliceError(f"{len(missing)} nets missing from the routed DEF, such as {missing[:5]}")
    # Held nets appear there too, as connections without wiring
    wanted = set(names)
    rewired = [name for name, lines in routed_nets.items()
               if name not in wanted and any("ROUTED" in line for line in lines)]
    if rewired:
        raise SpliceError(f"the routed DEF has wiring on {len(rewired)} nets that were held, such as {rewired[:5]}")
    routed_nets = {name: routed_nets[name] for name in names}
    for name in names:
        if not any("ROUTED" in line for line in routed_nets[name]):
            raise SpliceError(f"net {name} has no wiring in the routed DEF")

    # Vias that the router added
    patched_vias_span = sections(patched, "VIAS")
    routed_vias_span = sections(routed, "VIAS")
    patched_vias, via_order = entries(patched, patched_vias_span) if patched_vias_span else ({}, [])
    routed_vias, routed_order = entries(routed, routed_vias_span) if routed_vias_span else ({}, [])
    added_vias = []
    for name in routed_order:
        if name in patched_vias:
            if patched_vias[name] != routed_vias[name]:
                raise SpliceError(f"via {name} differs between the two DEFs")
            continue
        added_vias.append(name)

    nets_span = sections(patched, "NETS")
    patched_nets, net_order = entries(patched, nets_span)
    for name in names:
        if name not in patched_nets:
            raise SpliceError(f"net {name} is not in the patched DEF")
        wired = any("ROUTED" in line for line in patched_nets[name])
        if name in whole:
            patched_nets[name] = strip_wiring(patched_nets[name])
            continue
        if name in branch_set and not wired:
            raise SpliceError(f"branch net {name} has no wiring of its own in the patched DEF")
        if name not in branch_set and wired:
            raise SpliceError(f"net {name} still has wiring in the patched DEF")

    # A branch may land on a pin that its held wiring already reaches, and
    # a second V1 there breaks the deck's corner spacing unless it stands on
    # the first one or two M2 tracks (72 nm) or more away
    crowded = []
    crowded_nets = set()
    for name in branches:
        held = set(via_points(patched_nets[name], "VIA12"))
        for point in via_points(routed_nets[name], "VIA12"):
            if point in held:
                continue
            for other in held:
                if abs(point[0] - other[0]) < 72 and abs(point[1] - other[1]) < 72:
                    crowded.append(f"{name} at {point} beside {other}")
                    crowded_nets.add(name)
    if crowded:
        if args.crowded:
            with open(args.crowded, "w") as handle:
                handle.writelines(name + "\n" for name in sorted(crowded_nets))
        raise SpliceError(f"{len(crowded)} branch vias crowd a held via: " + "; ".join(crowded[:5]))

    # Each net keeps its own entry, which the routing session may have given
    # another use, and gains the routed wiring, as new paths on a branch net
    for name in names:
        old = patched_nets[name]
        if not old[-1].rstrip().endswith(";"):
            raise SpliceError(f"entry of net {name} does not end with ';'")
        added = "".join(routed_nets[name])
        start = added.find("+ ROUTED")
        if start < 0:
            raise SpliceError(f"net {name} has no wiring in the routed DEF")
        keyword = "NEW" if name in branch_set else "+ ROUTED"
        tail = "      " + keyword + added[start + len("+ ROUTED"):]
        routed_nets[name] = old[:-1] + [old[-1].rstrip()[:-1].rstrip() + "\n", tail]

    out = []
    index = 0
    while index < len(patched):
        if patched_vias_span and index == patched_vias_span[0]:
            out.append(f"VIAS {len(via_order) + len(added_vias)} ;\n")
            for name in via_order:
                out.extend(patched_vias[name])
            for name in added_vias:
                out.extend(routed_vias[name])
            index = patched_vias_span[1]
            continue
        if index == nets_span[0]:
            out.append(patched[index])
            for name in net_order:
                out.extend(routed_nets[name] if name in routed_nets else patched_nets[name])
            index = nets_span[1]
            continue
        out.append(patched[index])
        index += 1
    if added_vias and not patched_vias_span:
        raise SpliceError("the router added vias and the patched DEF has no VIAS section")

    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(names) - len(branches)} nets, {len(branches)} branches and {len(added_vias)} vias into {args.out}")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)
