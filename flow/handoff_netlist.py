"""Hand-off netlist with supply connections, read back against the plain one."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|endmodule)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
SUPPLY = {"VDD": "VDD", "VSS": "VSS"}


def statements(path):
    """Statements of the one module in the file, whitespace folded."""
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def read(path):
    header = ""
    inouts = set()
    instances = {}
    for statement in statements(path):
        kind = DECLARATION.match(statement)
        if kind:
            if kind.group(1) == "module":
                header = statement
            elif kind.group(1) == "inout":
                inouts.update(statement.split()[1:])
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:120]!r}")
        master, name, pins = match.groups()
        if name in instances:
            raise ValueError(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)
    return header, inouts, instances


def without_supply(pins):
    """The pin list with the supply connections taken out."""
    for pin, net in SUPPLY.items():
        pins = re.sub(rf"\s*,?\s*\.{pin}\(\s*{net}\s*\)", "", pins)
    return pins.strip().lstrip(",").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--supplied", required=True, help="netlist written with supply connections")
    parser.add_argument("--plain", required=True, help="netlist of the same design without them")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"netlist {args.supplied} against {args.plain}"]
    failures = []
    try:
        header, inouts, supplied = read(args.supplied)
        _, _, plain = read(args.plain)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        supplied, plain, header, inouts = {}, {}, "", set()

    # Supply ports of the module
    ports = set(re.findall(r"[\w$]+", header))
    for net in SUPPLY.values():
        if net not in ports or net not in inouts:
            failures.append(f"the module has no inout port {net}")

    # Every instance tied to both rails, and otherwise wired as in the plain netlist
    unsupplied = [name for name, (master, pins) in supplied.items()
                  if any(not re.search(rf"\.{pin}\(\s*{net}\s*\)", pins) for pin, net in SUPPLY.items())]
    masters = {}
    for master, _ in supplied.values():
        masters[master] = masters.get(master, 0) + 1
    memories = sum(count for master, count in masters.items() if master.startswith("fakeram"))
    physical = sum(count for master, count in masters.items()
                   if master.startswith(("TAPCELL", "FILLER", "DECAP")))
    lines.append(f"  {len(supplied)} instances: {memories} memories, {physical} tap, decap and filler cells, "
                 f"{len(supplied) - memories - physical} other cells")
    lines.append(f"  {len(supplied) - len(unsupplied)} tied to VDD and VSS, {len(unsupplied)} not")
    if unsupplied:
        failures.append(f"{len(unsupplied)} instances lack a VDD or VSS connection, such as {unsupplied[0]}")

    missing = sorted(set(plain) - set(supplied))
    extra = sorted(set(supplied) - set(plain))
    rewired = [name for name in set(plain) & set(supplied)
               if plain[name][0] != supplied[name][0] or without_supply(supplied[name][1]) != plain[name][1]]
    lines.append(f"  against the plain netlist: {len(missing)} instances missing, {len(extra)} added, "
                 f"{len(rewired)} wired otherwise")
    if missing:
        failures.append(f"{len(missing)} instances of the plain netlist are missing, such as {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} instances are not in the plain netlist, such as {extra[0]}")
    if rewired:
        failures.append(f"{len(rewired)} instances are wired otherwise than in the plain netlist, "
                        f"such as {sorted(rewired)[0]}")
    if not supplied:
        failures.append("no instance was read")

    verdict = "FAIL" if failures else "PASS"
    lines += [f"  failed: {failure}" for failure in failures]
    lines.append(f"handoff-netlist: {verdict}, {len(supplied)} instances, {len(unsupplied)} of them without VDD or VSS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
