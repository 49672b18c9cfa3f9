#!/usr/bin/env python3
"""Floorplan of a released layout: die, rows, tracks, pins, macros and the
fence regions of its final DEF, without cells, nets or wires."""
import argparse
import sys

KEEP_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID")


def sections(lines):
    """Yields (name, lines) for each section of the DEF, or (None, [line])."""
    i = 0
    while i < len(lines):
        words = lines[i].split()
        if words and words[0] in ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                                  "SPECIALNETS", "NETS", "GROUPS", "BLOCKAGES", "PROPERTYDEFINITIONS"):
            name = words[0]
            end = "END " + name
            j = i + 1
            while j < len(lines) and lines[j].strip() != end:
                j += 1
            if j == len(lines):
                sys.exit(f"floorplan_def: section {name} at line {i + 1} has no end")
            yield name, lines[i:j + 1]
            i = j + 1
        else:
            yield None, [lines[i]]
            i += 1


def statements(body):
    """Joins the lines of a section body into statements ending with ';'."""
    text = []
    for line in body:
        text.append(line.rstrip("\n"))
        if line.rstrip().endswith(";"):
            yield "\n".join(text)
            text = []
    if text:
        sys.exit("floorplan_def: unterminated statement: " + text[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", required=True, help="file with one macro master name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = set(open(args.macros).read().split())
    lines = open(args.def_file).readlines()
    out = []
    counts = {"ROW": 0, "TRACKS": 0, "pins": 0, "macros": 0, "regions": 0}
    seen_die = False
    for name, block in sections(lines):
        if name is None:
            words = block[0].split()
            if words and words[0] in KEEP_LINES:
                out.append(block[0])
                if words[0] in counts:
                    counts[words[0]] += 1
                seen_die |= words[0] == "DIEAREA"
            elif words and words[0] == "END" and words[1:] == ["DESIGN"]:
                continue
            continue
        if name == "REGIONS":
            body = list(statements(block[1:-1]))
            counts["regions"] = len(body)
            out.append(f"REGIONS {len(body)} ;\n")
            out.extend(s + "\n" for s in body)
            out.append("END REGIONS\n")
        elif name == "COMPONENTS":
            kept = []
            for statement in statements(block[1:-1]):
                words = statement.split()
                if len(words) > 2 and words[0] == "-" and words[2] in masters:
                    kept.append(statement)
            counts["macros"] = len(kept)
            out.append(f"COMPONENTS {len(kept)} ;\n")
            out.extend(s + "\n" for s in kept)
            out.append("END COMPONENTS\n")
        elif name == "PINS":
            kept = [s for s in statements(block[1:-1]) if "+ USE POWER" not in s and "+ USE GROUND" not in s]
            counts["pins"] = len(kept)
            out.append(f"PINS {len(kept)} ;\n")
            out.extend(s + "\n" for s in kept)
            out.append("END PINS\n")
    out.append("END DESIGN\n")

    if not seen_die or not all(counts[key] for key in ("ROW", "TRACKS", "pins", "macros")):
        sys.exit(f"floorplan_def: incomplete floorplan in {args.def_file}: {counts}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print("floorplan_def: " + ", ".join(f"{key} {value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
