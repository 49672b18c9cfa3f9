"""Constraints that stand alone: every file that a sign-off SDC sources, written in its place."""

import argparse
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*(;\s*#.*)?$")
ANY_SOURCE = re.compile(r"^\s*source\s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="sign-off constraints")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("SOURCED", "INSTEAD"),
                        help="a sourced file and the file written in its place")
    parser.add_argument("--inline", action="append", default=[], help="a sourced file written in place as it is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    contents = dict(args.replace) | {path: path for path in args.inline}
    used = set()
    lines = []
    with open(args.sdc) as sdc:
        for number, line in enumerate(sdc, 1):
            found = SOURCE.match(line)
            if not found:
                if ANY_SOURCE.match(line):
                    sys.exit(f"handoff-sdc: {args.sdc}:{number} cannot read the source line '{line.strip()}'")
                lines.append(line.rstrip("\n"))
                continue
            sourced = found.group(1)
            if sourced not in contents:
                sys.exit(f"handoff-sdc: {args.sdc}:{number} sources {sourced}, which is neither replaced nor inlined")
            if sourced in used:
                sys.exit(f"handoff-sdc: {args.sdc}:{number} sources {sourced} a second time")
            used.add(sourced)
            with open(contents[sourced]) as text:
                lines += text.read().splitlines()

    missing = sorted(set(contents) - used)
    if missing:
        sys.exit(f"handoff-sdc: {args.sdc} does not source {' '.join(missing)}")
    left = [line for line in lines if ANY_SOURCE.match(line)]
    if left:
        sys.exit(f"handoff-sdc: a file written in place sources another: {left[0].strip()}")

    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"handoff-sdc: wrote {args.out}, {' and '.join(contents[path] for path in sorted(used))} "
          "in place of the source lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
