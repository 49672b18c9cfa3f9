"""Figures of the hand-off views for the integration notes, as reStructuredText."""

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ("ss", "ff")
DROP_LIMIT_PCT = 2.5


def read_figures(path):
    """Lines 'kind name value' of a timing session."""
    figures = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 3:
                figures[(words[0], words[1])] = float(words[2])
    return figures


def read_slack(path):
    """Rows 'kind name setup hold' of a slack table."""
    rows = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, setup, hold = line.rstrip("\n").split("\t")
            rows[(kind, name)] = (setup, hold)
    return rows


def read_chains(path):
    chains = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            chain, clock, _, _ = line.rstrip("\n").split("\t")
            length, _ = chains.get(int(chain), (0, clock))
            chains[int(chain)] = (length + 1, clock)
    return chains


def polarity(length):
    """Pattern at scan_out against scan_in. Each SDFH flop has only QN, so it inverts."""
    return "inverted" if length % 2 else "true"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_reports(paths, layout_digest):
    """Sign-off reports that exist, each with the DEF it judged and whether that is the hand-off's."""
    reports = []
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as data:
            report = json.load(data)
        defs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith("final.def")}
        def_name = next(iter(defs), "no DEF")
        reports.append({"path": path, "report": report, "def": def_name,
                        "same": layout_digest in defs.values()})
    return reports


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    return None


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def read_comparison(paths):
    """Results of the comparison with the previous release, by kind, the models in a list."""
    results = {"arcs": []}
    for path in paths:
        with open(path) as data:
            result = json.load(data)
        if result["kind"] == "arcs":
            results["arcs"].append(result)
        else:
            results[result["kind"]] = result
    order = {(mode, corner): index for index, (mode, corner) in
             enumerate((mode, corner) for mode in ("func", "shift") for corner in CORNERS)}
    results["arcs"].sort(key=lambda result: order.get((result["mode"], result["corner"]), len(order)))
    return results


ARC_NAMES = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold",
             "min_clock_tree_path": "clock tree, earliest", "max_clock_tree_path": "clock tree, latest",
             "minimum_period": "minimum period", "min_pulse_width": "pulse width"}


def arc_name(arc):
    words = arc.split(" ")
    return " ".join([ARC_NAMES.get(words[0], words[0])] + words[1:])


def comparison(results):
    """Section on the previous release: pins, arcs of the models, chains and clock arrival."""
    old, new = (results["arcs"] + [result for kind, result in results.items() if kind != "arcs"])[0]["releases"]
    heading = f"Release {new} against release {old}"
    lines = [heading, "~" * len(heading), ""]

    arrival = results.get("arrival")
    if arrival and arrival["periods"]["before"] != arrival["periods"]["after"]:
        lines += [f"Release {new} runs ``clk_core`` at {arrival['periods']['after']:.1f} ps, and release {old} at "
                  f"{arrival['periods']['before']:.1f} ps.", ""]

    lef = results.get("lef")
    if lef:
        if lef["verdict"] == "PASS":
            lines += [f"The {lef['pins']} pins of the abstract are release {old}'s in name, direction, use,",
                      "layer and shape, in the same order along every edge, and the block is",
                      f"{lef['size'][0]:g} by {lef['size'][1]:g} um in both releases.", ""]
        else:
            lines += [f"The pins of the abstract differ from release {old}'s:", ""]
            lines += [f"* {text}" for text in lef["differences"]] + [""]

    models = results["arcs"]
    if models:
        lines += [f"Each table of the models is read in its middle, at release {old}'s index",
                  f"point, and release {new}'s value is taken at the same point. Moves are",
                  f"release {new} less release {old}, in ps, and the medians are over every",
                  "table of the kind, early and late arcs together. The full lists, sorted",
                  "by the size of the move, stay in the work folder (``release_arcs_*.txt``).", ""]

        def median(result, kind):
            entry = result["by_kind"].get(kind)
            return f"{entry['median']:+.1f}" if entry else "none"

        rows = []
        for result in models:
            top = result["largest"][0] if result["largest"] else None
            rows.append([f"{result['mode']} {result['corner'].upper()}", str(result["arcs"]),
                         f"{result['moved']} of {result['tables']}",
                         median(result, "rising_edge delay"), median(result, "setup_rising constraint"),
                         median(result, "hold_rising constraint"),
                         f"{top['move']:+.1f}, ``{top['pin']}``" if top else "none"])
        lines += table(["model", "arcs", "tables moved", "clock to output", "setup", "hold", "largest move"],
                       rows)
        lines += ["", "The pins that moved most, each by its largest table:", ""]
        rows = []
        for result in models:
            for move in result["largest"][:3]:
                rows.append([f"{result['mode']} {result['corner'].upper()}", f"``{move['pin']}``",
                             f"{arc_name(move['arc'])} from ``{move['related']}``", move["table"],
                             f"{move['before']:.1f}", f"{move['after']:.1f}", f"{move['move']:+.1f}"])
        lines += table(["model", "pin", "arc", "table", old, new, "move"], rows)
        lines.append("")

    chains = results.get("chains")
    if chains and "pattern" in chains:
        rows = [row for row in chains["rows"] if row["added"]]
        flipped = chains["polarity_changed"]
        lines += [f"The chains hold release {old}'s {chains['kept']} flip-flops in release {old}'s order, with",
                  f"{len(chains['added'])} spare flops (``{chains['pattern']}``) added. Without the spare flops",
                  f"every chain is exactly release {old}'s. {len(rows)} chains gained spare flops, and",
                  f"{len(flipped)} of them changed their pattern-out polarity:", ""]
        lines += table(["chain", "spare flops", f"flip-flops in {old}", f"flip-flops in {new}",
                        f"pattern out in {old}", f"pattern out in {new}"],
                       [[str(row["chain"]), str(row["added"]), str(row["before"]), str(row["after"]),
                         polarity(row["before"]), polarity(row["after"])] for row in rows])
        lines.append("")
    elif chains:
        rows = [row for row in chains["rows"] if row["before"] != row["after"]]
        lines += [f"The chains hold the same {chains['flops']} flip-flops as in release {old},",
                  f"{chains['moved']} of them in another chain than before."]
        if not rows:
            lines += [f"Every chain keeps its length and pattern-out polarity of release {old}.", ""]
        else:
            flipped = chains["polarity_changed"]
            lines += [f"{len(rows)} chains changed their length, and {len(flipped)} of them their pattern-out",
                      "polarity:", ""]
            lines += table(["chain", f"flip-flops in {old}", f"flip-flops in {new}", f"pattern out in {old}",
                            f"pattern out in {new}"],
                           [[str(row["chain"]), str(row["before"]), str(row["after"]), polarity(row["before"]),
                             polarity(row["after"])] for row in rows])
            lines.append("")

    if arrival:
        lines += ["The mean ``clk_core`` arrival at the flip-flops, from which the port budgets",
                  "count, in functional mode:", ""]
        lines += table(["corner", f"{old}, ps", f"{new}, ps", "move, ps", f"within {arrival['limit']:g} ps"],
                       [[row["corner"], f"{row['before']:.1f}", f"{row['after']:.1f}", f"{row['difference']:+.1f}",
                         "yes" if row["within"] else "no"] for row in arrival["rows"]])
        lines.append("")
    return lines


SPARE_COLUMNS = ("instance", "cell", "function", "cluster", "clock", "chain", "offset_ss_ps", "offset_ff_ps")


def spare_section(tsv, rst):
    """Counts of the spare table by function and clock, then the table itself."""
    with open(tsv) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        missing = [column for column in SPARE_COLUMNS if column not in header]
        if missing:
            sys.exit(f"handoff-figures: {tsv} lacks the columns {', '.join(missing)}")
        spares = []
        for number, line in enumerate(lines, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                sys.exit(f"handoff-figures: {tsv}:{number}: {len(words)} fields, {len(header)} expected")
            spares.append(dict(zip(header, words)))
    if not spares:
        sys.exit(f"handoff-figures: {tsv} holds no spare")
    with open(rst) as data:
        spare_table = data.read().rstrip("\n")
    if not spare_table.startswith("="):
        sys.exit(f"handoff-figures: {rst} does not begin with a table")

    functions = {}
    for spare in spares:
        entry = functions.setdefault(spare["function"], {"cells": set(), "count": 0})
        entry["cells"].add(spare["cell"])
        entry["count"] += 1
    flops = [spare for spare in spares if spare["clock"] != "-"]
    if not flops:
        sys.exit(f"handoff-figures: {tsv} holds no clocked spare flop")
    offsets = {}
    for flop in flops:
        for corner in CORNERS:
            try:
                offsets.setdefault(corner, []).append(float(flop[f"offset_{corner}_ps"]))
            except ValueError:
                sys.exit(f"handoff-figures: {tsv}: the {corner.upper()} offset of {flop['instance']} "
                         f"is '{flop[f'offset_{corner}_ps']}'")
    clocks = {}
    for flop in flops:
        clocks[flop["clock"]] = clocks.get(flop["clock"], 0) + 1
    clusters = len({spare["cluster"] for spare in spares})

    lines = ["Spare cells", "~~~~~~~~~~~", "",
             f"The block holds {len(spares)} spare cells in {clusters} clusters, tie cells included:", ""]
    lines += table(["function", "cell", "spares"],
                   [[function, ", ".join(f"``{cell}``" for cell in sorted(entry["cells"])), str(entry["count"])]
                    for function, entry in functions.items()])
    lines += ["", f"Each of the {len(flops)} spare flops is clocked and sits in a scan chain ("
              + ", ".join(f"{count} on ``{clock}``" for clock, count in sorted(clocks.items())) + ").",
              "Their clock arrival lies from "
              + " and ".join(f"{min(offsets[corner]):+.1f} to {max(offsets[corner]):+.1f} ps at {corner.upper()}"
                             for corner in CORNERS),
              "off the mean arrival at the port registers of their clock.", "",
              "Every spare, with the tie net of each gate and the leaf, chain position",
              "and arrival offset of each flop (positions in um, offsets in ps):", ""]
    lines += spare_table.split("\n")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the timing figures and slack tables")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the hand-off layout")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--reports", nargs="*", default=[], help="sign-off report.json files, first wins")
    parser.add_argument("--comparison", nargs="*", default=[],
                        help="JSON results of flow/handoff_release_compare.py against the previous release")
    parser.add_argument("--spares", nargs=2, metavar=("TSV", "RST"), help="spare table of scripts/spares.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = {(mode, corner): read_figures(os.path.join(args.work, f"flat_{mode}_{corner}.txt"))
            for mode in ("func", "shift") for corner in CORNERS}
    slack = {corner: read_slack(os.path.join(args.work, f"slack_signoff_func_{corner}.txt")) for corner in CORNERS}
    chains = read_chains(args.chains)
    reports = read_reports(args.reports, digest(args.layout))

    periods = {flat[("func", corner)].get(("clock", "clk_core")) for corner in CORNERS}
    if len(periods) != 1 or None in periods:
        sys.exit(f"handoff-figures: the functional timing figures in {args.work} lack the clk_core period "
                 f"or disagree on it: {sorted(periods, key=str)}")
    period_ps = periods.pop()

    def figure(mode, kind, name, digits=1):
        return [f"{flat[(mode, corner)][(kind, name)]:.{digits}f}" for corner in CORNERS]

    def spread(mode, clock):
        return [f"{flat[(mode, corner)][('insertion_min', clock)]:.0f} to "
                f"{flat[(mode, corner)][('insertion_max', clock)]:.0f}" for corner in CORNERS]

    rows = [
        ["``clk_core`` insertion delay"] + spread("func", "clk_core"),
        ["``clk_cfg`` insertion delay"] + spread("func", "clk_cfg"),
        ["``clk_core`` mean arrival at its flip-flops"] + figure("func", "mean", "clk_core"),
        ["``clk_cfg`` mean arrival at its flip-flops"] + figure("func", "mean", "clk_cfg"),
        ["clock to ``gth_req_valid``, 5 fF"] + figure("func", "clock_to_output", "gth_req_valid"),
        ["setup of ``vox_valid``"] + figure("func", "setup", "vox_valid"),
        ["hold of ``vox_valid``"] + figure("func", "hold", "vox_valid"),
        ["shift: clock to ``scan_out[0]``, 5 fF"] + figure("shift", "clock_to_output", "scan_out[0]"),
        ["shift: setup of ``scan_in[0]``"] + figure("shift", "setup", "scan_in[0]"),
        ["shift: hold of ``scan_in[0]``"] + figure("shift", "hold", "scan_in[0]"),
        ["shift: clock to ``scan_out[16]``, 5 fF"] + figure("shift", "clock_to_output", "scan_out[16]"),
        ["shift: setup of ``scan_in[16]``"] + figure("shift", "setup", "scan_in[16]"),
        ["shift: hold of ``scan_in[16]``"] + figure("shift", "hold", "scan_in[16]"),
        ["``scan_en`` settled at every pin"] + figure("shift", "settle", "scan_en", 0),
        ["``test_mode`` settled at every pin"] + figure("shift", "settle", "test_mode", 0),
        ["``clk_core`` minimum period, internal paths"]
        + [f"{float(slack[corner][('period', 'clk_core')][0]):.1f}" for corner in CORNERS],
        ["worst setup slack"] + [f"{float(slack[corner][('group', 'all')][0]):.1f}" for corner in CORNERS],
        ["worst hold slack"] + [f"{float(slack[corner][('group', 'all')][1]):.1f}" for corner in CORNERS],
    ]

    # Sign-off's own figures count only where its report judged this very layout.
    signoff_source = None
    for side in ("setup", "hold"):
        row = [f"worst {side} slack at sign-off"]
        for corner in CORNERS:
            cell = "not run on this layout"
            for entry in reports:
                text = item(entry["report"], "slack", f"{side}/func/{corner.upper()}") if entry["same"] else None
                if text:
                    cell = f"{float(text.split()[0]) * 1000:.1f}"
                    signoff_source = signoff_source or entry["path"]
                    break
            row.append(cell)
        rows.append(row)

    compared = read_comparison(args.comparison) if args.comparison else None
    lines = [
        f".. Written by flow/handoff_figures.py in make handoff, from {args.database},",
        f"   {args.spef} and {args.chains}.",
    ]
    if args.spares:
        lines.append(f"   The spare cells are scripts/spares.py's table, {args.spares[0]}.")
    if compared:
        lines.append("   The last section is flow/handoff_release_compare.py's, from both releases' views.")
    lines += [
        "   The next run of make handoff writes it again.",
        "",
        "Timing",
        "~~~~~~",
        "",
        "Figures in ps, from the routed design with the flow's parasitics, in one",
        "layout session a corner. The rows down to ``test_mode`` are those of the",
        "hand-off constraints without ``set_driving_cell``, and the read-back check",
        "holds the models to them within 2 ps. The period and slack rows are those",
        "of the sign-off constraints in functional mode.",
        "",
    ]
    lines += table(["figure, in ps", "SS", "FF"], rows)
    lines += ["", f"The sign-off rows come from ``{signoff_source}``." if signoff_source else
              "No sign-off report of this layout was found, so the sign-off rows are empty.", ""]

    # Power and drop
    power_source = next((entry for entry in reports if "power_mw" in entry["report"]["figures"]), None)
    lines += ["Power and supply drop", "~~~~~~~~~~~~~~~~~~~~~", ""]
    if power_source is None:
        lines += ["No sign-off report holds power and drop figures yet. Each value below is",
                  "**from the sign-off run** and must be filled in from the final one.", ""]
        rows = [[label, "from the sign-off run"] for label in
                (f"workload power at {period_ps:.1f} ps, TT", "drop on VDD at the block's M9 pins",
                 "rise on VSS at the block's M9 pins", "left for the top on VDD", "left for the top on VSS")]
        lines += table(["figure", "value"], rows)
    else:
        report = power_source["report"]
        if "period_clk_core_ns" not in report["figures"]:
            sys.exit(f"handoff-figures: {power_source['path']} gives power but not the clk_core period it ran at")
        power_period_ps = report["figures"]["period_clk_core_ns"] * 1000
        rows = [[f"workload power at {power_period_ps:.1f} ps, TT", f"{report['figures']['power_mw']:.1f} mW"]]
        for rail, label in (("VDD", "drop on VDD"), ("VSS", "rise on VSS")):
            text = item(report, "ir", f"drop/{rail}") or ""
            match = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV", text)
            if not match:
                rows += [[f"{label} at the block's M9 pins", "from the sign-off run"],
                         [f"left for the top on {rail}", "from the sign-off run"]]
                continue
            percent, millivolts = float(match.group(1)), float(match.group(2))
            supply = millivolts / percent * 100
            left = DROP_LIMIT_PCT - percent
            rows += [[f"{label} at the block's M9 pins", f"{percent:.2f} % ({millivolts:.1f} mV)"],
                     [f"left for the top on {rail}", f"{left:.2f} % ({left * supply / 100:.1f} mV)"]]
        lines += table(["figure", "value"], rows)
        where = "of this layout" if power_source["same"] else \
            f"of another layout, then in ``{power_source['def']}``"
        lines += ["", f"From ``{power_source['path']}``,",
                  f"a sign-off run {where} (verdict {report['verdict']})."]
    lines.append("")

    # Scan chains
    lines += ["Scan chains", "~~~~~~~~~~~", ""]
    rows = [[str(chain), f"``{clock}``", f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", str(length),
             polarity(length)]
            for chain, (length, clock) in sorted(chains.items())]
    lines += table(["chain", "clock", "input", "output", "flip-flops", "pattern out"], rows)
    lines.append("")

    if args.spares:
        lines += spare_section(*args.spares)

    if compared:
        lines += comparison(compared)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"handoff-figures: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
