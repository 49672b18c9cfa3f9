"""Tables of the hold cell and repair buffer causes, from causes.tcl's raw files."""

import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["input port", "memory input", "output port", "scan input", "register D", "other"]
REPAIRS = ["setup", "slew", "capacitance", "long wire", "fanout", "ports", "memory clock", "ECO taps", "unknown prefix"]


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"causes: {path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"causes: {path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        raise SystemExit(f"causes: {path}: no number in {key} of {row}")


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    return [min(values), percentile(values, 0.1), percentile(values, 0.5), percentile(values, 0.9), max(values)]


def is_number(text):
    if text in ("", "-"):
        return True
    try:
        float(text)
    except ValueError:
        return False
    return True


def table(title, header, rows, note=None):
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    numeric = [index > 0 and all(is_number(row[index]) for row in rows) for index in range(len(header))]

    def line(cells):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(cells, widths, numeric)).rstrip()

    text = [title, "=" * len(title), "", line(header), line(["-" * width for width in widths])]
    text += [line(row) for row in rows]
    if note:
        text += ["", note]
    return "\n".join(text) + "\n\n"


def main():
    out = Path(sys.argv[1])
    hb_path = out / "hb_cells.tsv"
    endpoint_path = out / "endpoints.tsv"
    repair_path = out / "repair_buffers.tsv"
    hb_cells = read_table(hb_path)
    endpoints = {row["endpoint"]: row for row in read_table(endpoint_path)}
    repairs = read_table(repair_path)
    prefixes = read_table(out / "prefixes.tsv")
    kinds = read_table(out / "kinds.tsv")
    source = dict(line.split("\t", 1) for line in (out / "source.txt").read_text().splitlines())

    by_class = defaultdict(list)
    for row in hb_cells:
        if row["class"] not in CLASSES:
            raise SystemExit(f"causes: {hb_path}: unknown class {row['class']}")
        by_class[row["class"]].append(row)

    report = [f"Database {source['database']}\nParasitics {source['parasitics']}\n\n"]

    # HB cells by class
    rows = []
    served = {}
    for name in CLASSES:
        cells = by_class[name]
        pins = sorted({pin for row in cells for pin in row["endpoints"].split(",") if pin})
        served[name] = pins
        timed = [endpoints[pin] for pin in pins if endpoints[pin]["scene"] != "untimed"]
        scenes = ",".join(sorted({row["scene"] for row in timed})) or "-"
        area = sum(number(row, "area_um2", hb_path) for row in cells)
        chained = sum(1 for row in cells if int(row["chain"]) > 1)
        if timed:
            requirement = percentile([number(row, "check_ps", endpoint_path) + number(row, "uncertainty_ps", endpoint_path)
                                      for row in timed], 0.5)
            crpr = percentile([number(row, "crpr_ps", endpoint_path) for row in timed], 0.5)
            medians = [f"{requirement:.1f}", f"{crpr:.1f}"]
        else:
            medians = ["-", "-"]
        rows.append([name, str(len(cells)), f"{area:.1f}", str(chained), str(len(pins)), str(len(timed)), scenes] + medians)
    rows.append(["total", str(len(hb_cells)), f"{sum(number(row, 'area_um2', hb_path) for row in hb_cells):.1f}",
                 str(sum(1 for row in hb_cells if int(row["chain"]) > 1)), str(len(endpoints)), "", "", "", ""])
    report.append(table(
        "HB cells by what they serve",
        ["class", "HB cells", "area (um2)", "in a chain", "endpoints", "timed", "scene", "hold req (ps)", "CRPR (ps)"],
        rows,
        "A cell takes the first class that fits, in the order of the rows. Endpoints are counted once per class.\n"
        "The hold requirement is the library hold time (or the output delay) plus the uncertainty, as a median,\n"
        "and CRPR is the median credit as the report gives it."))

    # Chain lengths
    lengths = ["1", "2", "3", "4", "5", "6+"]
    rows = []
    for name in CLASSES:
        counts = Counter(min(int(row["chain"]), 6) for row in by_class[name])
        rows.append([name] + [str(counts[index + 1]) for index in range(len(lengths))])
    report.append(table(
        "HB cells by the length of the HB chain they sit in",
        ["class"] + [f"{length} cells" for length in lengths],
        rows,
        "A chain is a run of HB cells in series, counted through each cell's driver and its longest HB branch."))

    # Timing per class
    rows = []
    quantities = [("capture - launch (ps)", lambda row: number(row, "skew_ps", endpoint_path)),
                  ("with unc. and CRPR (ps)", lambda row: number(row, "skew_ps", endpoint_path)
                   + number(row, "uncertainty_ps", endpoint_path) + number(row, "crpr_ps", endpoint_path)),
                  ("own data delay (ps)", lambda row: number(row, "own_ps", endpoint_path)),
                  ("HB delay (ps)", lambda row: number(row, "hb_ps", endpoint_path)),
                  ("HB cells on path", lambda row: number(row, "hb_count", endpoint_path)),
                  ("hold slack (ps)", lambda row: number(row, "slack_ps", endpoint_path))]
    for name in CLASSES:
        timed = [endpoints[pin] for pin in served[name] if endpoints[pin]["scene"] != "untimed"]
        if not timed:
            rows.append([name, "no timed endpoint", "0", "", "", "", "", ""])
            continue
        for index, (quantity, read) in enumerate(quantities):
            values = [read(row) for row in timed]
            rows.append([name if index == 0 else "", quantity, str(len(values))] + [f"{value:.1f}" for value in spread(values)])
    report.append(table(
        "Worst hold path of each served endpoint",
        ["class", "quantity", "endpoints", "min", "p10", "median", "p90", "max"],
        rows,
        "Paths at FF in the func mode (scene ff), and in the shift mode (shift_ff) for scan inputs. Arrivals are\n"
        "at the launching and capturing clock pins, with the derates. An input port launches at the reference\n"
        "register's clock arrival plus its input delay, and an output port captures at the reference register's\n"
        "clock arrival. The second row adds the hold uncertainty and the CRPR credit to the arrival difference,\n"
        "which with the library hold time is what the data path must cover. The own data delay is the data path\n"
        "delay less the HB cells' arc delays."))

    # Ports behind the input port class, and the unexplained cells
    families = Counter()
    for row in by_class["input port"]:
        for port in {port.split("[")[0] for port in row["input_ports"].split(",") if port}:
            families[port] += 1
    if families:
        rows = [[family, str(count)] for family, count in families.most_common()]
        report.append(table("Input port class by port family", ["port family", "HB cells"], rows,
                            "A cell reached from several families counts in each."))
    if by_class["other"]:
        rows = [[row["name"], row["master"], row["endpoint_count"], (row["endpoints"] or "no endpoint")[:70]]
                for row in by_class["other"]]
        report.append(table("HB cells of no class", ["cell", "master", "endpoints", "endpoint pins"], rows))

    # Repair buffers by repair
    by_repair = defaultdict(list)
    for row in repairs:
        if row["class"] not in REPAIRS:
            raise SystemExit(f"causes: {repair_path}: unknown class {row['class']}")
        by_repair[row["class"]].append(row)
    rows = []
    for name in REPAIRS:
        cells = by_repair[name]
        sizes = sorted(Counter(row["master"].split("_ASAP7_75t_")[0] for row in cells).items(),
                       key=lambda item: (-item[1], item[0]))
        mix = ", ".join(f"{size} {count}" for size, count in sizes[:5])
        if len(sizes) > 5:
            mix += f", {len(sizes) - 5} more {sum(count for _, count in sizes[5:])}"
        area = sum(number(row, "area_um2", repair_path) for row in cells)
        rows.append([name, str(len(cells)), f"{area:.1f}", mix or "-"])
    report.append(table("Repair buffers by repair", ["repair", "buffers", "area (um2)", "masters"], rows))

    # Where they sit
    units = sorted({row["unit"] for row in repairs})
    present = [name for name in REPAIRS if by_repair[name]]
    rows = []
    for unit in units:
        rows.append([unit] + [str(sum(1 for row in by_repair[name] if row["unit"] == unit)) for name in present])
    report.append(table("Repair buffers by the unit of their loads", ["unit"] + present, rows,
                        "The unit is the most common one among the loads, or among the endpoints behind them when the\n"
                        "loads are synthesized cells. An output port buffer takes the unit of the registers it is fed by."))
    sizes = Counter(row["family"] for row in repairs)
    small = {family for family, count in sizes.items() if family.startswith("port ") and count < 5}
    groups = {family: ("ports, other families" if family in small else family) for family in sizes}
    rows = []
    for group in sorted({group for family, group in groups.items() if family != "-"}) + ["-"]:
        label = "no port or memory" if group == "-" else group
        rows.append([label] + [str(sum(1 for row in by_repair[name] if groups[row["family"]] == group)) for name in present])
    report.append(table("Repair buffers by the port or memory they serve", ["port or memory"] + present, rows,
                        "A buffer on a port's net is listed by port family, and one that drives a memory pin by the\n"
                        f"memory's role (the west column holds key, query and value). {len(small)} port families with\n"
                        "fewer than 5 buffers each are summed in one row."))

    # Name prefixes
    rows = [[row["prefix"], row["class"], row["count"]]
            for row in sorted(prefixes, key=lambda row: (row["class"], row["prefix"]))]
    unknown = sum(int(row["count"]) for row in prefixes if row["class"] == "unknown prefix")
    report.append(table("Buffers and inverters by name prefix", ["prefix", "class", "cells"], rows,
                        f"Synthesized names (_012345_, and eco__012345_ for the change request's copies) are left out.\n"
                        f"{unknown} cells have a prefix of no known repair."))

    # Cell kinds and the tie-out
    reference = {}
    reference_path = out / "reference_kinds.txt"
    if reference_path.is_file():
        for line in reference_path.read_text().splitlines():
            if line.strip():
                kind, count = line.rsplit(None, 1)
                reference[kind.strip()] = int(count)
    rows = []
    for row in kinds:
        kind = row["kind"]
        if kind.startswith("part: "):
            continue
        cells = [kind, row["count"]]
        if reference:
            if kind not in reference:
                raise SystemExit(f"causes: the reference cell kinds have no {kind}")
            cells += [str(reference[kind]), str(int(row["count"]) - reference[kind])]
        rows.append(cells)
    header = ["kind", "cells"] + (["reference", "difference"] if reference else [])
    report.append(table("Cell kinds", header, rows,
                        "The reference is a stage's cells report. Fill and decaps differ when one of the two databases\n"
                        "is taken before fill." if reference else None))
    rows = [[row["kind"][len("part: "):], row["count"]] for row in kinds if row["kind"].startswith("part: ")]
    report.append(table("Hold cells and HB masters by name", ["part", "cells"], rows,
                        "The hold cells kind is the HB masters with a hold or other name plus the hold names on other\n"
                        "masters. HB masters that keep a port buffer's name count as port buffers, not hold cells."))

    (out / "causes.txt").write_text("".join(report))
    print("".join(report))


if __name__ == "__main__":
    main()
