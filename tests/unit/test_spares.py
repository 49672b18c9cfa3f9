"""Unit tests of scripts/spares.py on a small generated layout with one spare cluster."""

import copy
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "spares.py")
sys.path.insert(0, os.path.dirname(SCRIPT))
import spares  # noqa: E402

# Cell outlines in um and pins by direction, as in the ASAP7 LEFs
CELLS = {
    "INVx2_ASAP7_75t_L": (0.216, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_L": (0.27, ["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_L": (0.324, ["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_L": (0.324, ["A", "B"], ["Y"]),
    "AOI22x1_ASAP7_75t_L": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI22x1_ASAP7_75t_L": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2x2_ASAP7_75t_L": (0.594, ["A", "B"], ["Y"]),
    "SDFHx1_ASAP7_75t_R": (1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "TIEHIx1_ASAP7_75t_L": (0.162, [], ["H"]),
    "TIELOx1_ASAP7_75t_L": (0.162, [], ["L"]),
    "BUFx4_ASAP7_75t_R": (0.378, ["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "ICGx1_ASAP7_75t_R": (0.972, ["CLK", "ENA", "SE"], ["GCLK"]),
    "HB1xp67_ASAP7_75t_R": (0.216, ["A"], ["Y"]),
    "FILLER_ASAP7_75t_R": (0.054, [], []),
    "TAPCELL_ASAP7_75t_R": (0.108, [], []),
}
CLASSES = {"FILLER_ASAP7_75t_R": "CORE SPACER", "TAPCELL_ASAP7_75t_R": "CORE WELLTAP",
           "TIEHIx1_ASAP7_75t_L": "CORE TIEHIGH", "TIELOx1_ASAP7_75t_L": "CORE TIELOW"}

CLUSTER = "spare_x01_y01"
TIE_INPUTS = {
    "inv0": {"A": "hi"}, "inv1": {"A": "lo"}, "buf0": {"A": "hi"}, "buf1": {"A": "lo"},
    "nand0": {"A": "hi", "B": "hi"}, "nand1": {"A": "lo", "B": "lo"},
    "nor0": {"A": "hi", "B": "hi"}, "nor1": {"A": "lo", "B": "lo"},
    "aoi22": {"A1": "hi", "A2": "hi", "B1": "lo", "B2": "lo"},
    "oai22": {"A1": "lo", "A2": "lo", "B1": "hi", "B2": "hi"},
    "xor": {"A": "lo", "B": "lo"},
}


def write_lef(path):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\n")
        for name, (width, inputs, outputs) in CELLS.items():
            handle.write(f"MACRO {name}\n  CLASS {CLASSES.get(name, 'CORE')} ;\n  SIZE {width} BY 0.27 ;\n")
            for pin in inputs + outputs + ["VDD", "VSS"]:
                direction = "INPUT" if pin in inputs else "OUTPUT" if pin in outputs else "INOUT"
                use = "POWER" if pin == "VDD" else "GROUND" if pin == "VSS" else "SIGNAL"
                handle.write(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {pin}\n")
            handle.write(f"END {name}\n")
        handle.write("END LIBRARY\n")


def base_layout():
    """Components, ports and nets of a layout with one complete cluster spliced into chain 0."""
    components = {
        "clkbuf_leaf_0": ("BUFx4_ASAP7_75t_R", 10.0, 10.0),
        "clkbuf_leaf_1": ("BUFx4_ASAP7_75t_R", 10.0, 20.0),
        "clkbuf_cfg": ("BUFx4_ASAP7_75t_R", 33.0, 20.0),
        "u_gate.u_icg": ("ICGx1_ASAP7_75t_R", 25.0, 8.0),
        "r0": ("SDFHx1_ASAP7_75t_R", 12.0, 10.0),
        "r1": ("SDFHx1_ASAP7_75t_R", 14.0, 10.0),
        "r2": ("SDFHx1_ASAP7_75t_R", 16.0, 10.0),
        "r3": ("SDFHx1_ASAP7_75t_R", 12.0, 20.0),
        "u_cfg_port.ack": ("SDFHx1_ASAP7_75t_R", 34.0, 20.0),
        "u_logic0": ("NAND2x1_ASAP7_75t_R", 20.0, 20.0),
        "u_logic1": ("NAND2x1_ASAP7_75t_R", 5.0, 5.0),
        "FILLER_0": ("FILLER_ASAP7_75t_R", 90.0, 90.0),
        "TAP_0": ("TAPCELL_ASAP7_75t_R", 95.0, 95.0),
    }
    x = 15.0
    for role, (master, function) in spares.ROLES.items():
        components[f"{CLUSTER}_{role}"] = (master, x, 12.0)
        x += CELLS[master][0]
    nets = {
        "clk_core": [("PIN", "clk_core"), ("clkbuf_leaf_0", "A"), ("clkbuf_leaf_1", "A"),
                     ("u_gate.u_icg", "CLK")],
        "clknet_leaf_0": [("clkbuf_leaf_0", "Y"), ("r0", "CLK"), ("r1", "CLK"), ("r2", "CLK"),
                          (f"{CLUSTER}_flop", "CLK")],
        "clknet_leaf_1": [("clkbuf_leaf_1", "Y"), ("r3", "CLK")],
        "gated_clock": [("u_gate.u_icg", "GCLK")],
        "clk_cfg": [("PIN", "clk_cfg"), ("clkbuf_cfg", "A")],
        "clknet_cfg": [("clkbuf_cfg", "Y"), ("u_cfg_port.ack", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("r0", "SE"), ("r1", "SE"), ("r2", "SE"), ("r3", "SE"),
                    ("u_cfg_port.ack", "SE"), (f"{CLUSTER}_flop", "SE")],
        "scan_in0": [("PIN", "scan_in[0]"), ("r0", "SI")],
        "n_r0": [("r0", "QN"), (f"{CLUSTER}_flop", "SI"), ("u_logic0", "A")],
        f"{CLUSTER}_scan": [(f"{CLUSTER}_flop", "QN"), ("r1", "SI")],
        "n_r1": [("r1", "QN"), ("r2", "SI")],
        "n_r2": [("r2", "QN"), ("PIN", "scan_out[0]")],
        "scan_in1": [("PIN", "scan_in[1]"), ("r3", "SI")],
        "n_r3": [("r3", "QN"), ("PIN", "scan_out[1]")],
        "scan_in2": [("PIN", "scan_in[2]"), ("u_cfg_port.ack", "SI")],
        "n_ack": [("u_cfg_port.ack", "QN"), ("PIN", "scan_out[2]")],
        f"{CLUSTER}_hi": [(f"{CLUSTER}_tiehi", "H")],
        f"{CLUSTER}_lo": [(f"{CLUSTER}_tielo", "L"), (f"{CLUSTER}_flop", "D")],
    }
    for role, pins in TIE_INPUTS.items():
        for pin, suffix in pins.items():
            nets[f"{CLUSTER}_{suffix}"].append((f"{CLUSTER}_{role}", pin))
    ports = {"clk_core": "INPUT", "clk_cfg": "INPUT", "scan_en": "INPUT"}
    for index in range(3):
        ports[f"scan_in[{index}]"] = "INPUT"
        ports[f"scan_out[{index}]"] = "OUTPUT"
    chains = [(0, "clk_core", ["r0", f"{CLUSTER}_flop", "r1", "r2"]), (1, "clk_core", ["r3"]),
              (2, "clk_cfg", ["u_cfg_port.ack"])]
    return {"components": components, "nets": nets, "ports": ports, "chains": chains}


def write_def(path, layout):
    lines = ["VERSION 5.8 ;", "DESIGN grus_swa ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", f"COMPONENTS {len(layout['components'])} ;"]
    for name, (master, x, y) in layout["components"].items():
        status = "FIXED" if master.startswith("TAP") else "PLACED"
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(layout['ports'])} ;"]
    for name, direction in layout["ports"].items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 0 ) N ;")
    lines += ["END PINS", f"NETS {len(layout['nets'])} ;"]
    for name, connections in layout["nets"].items():
        # Three connections a line, and a wire, as the router writes them
        groups = [" ".join(f"( {instance} {pin} )" for instance, pin in connections[at:at + 3])
                  for at in range(0, len(connections), 3)] or [""]
        lines.append(f"    - {name} {groups[0]}")
        lines += [f"      {group}" for group in groups[1:]]
        lines.append("      + USE SIGNAL + ROUTED M2 ( 100 200 ) ( 300 * )")
        lines.append("      NEW M3 ( 300 200 ) ( * 400 ) ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chains(path, layout):
    with open(path, "w") as handle:
        handle.write("chain\tclock\tposition\tflop\n")
        for chain, clock, flops in layout["chains"]:
            for position, flop in enumerate(flops):
                handle.write(f"{chain}\t{clock}\t{position}\t{flop}\n")


def clock_rows(corner):
    """Rows of spare_clocks.tcl for the flop of the base layout: on clk_core,
    alone on a leaf of three release registers."""
    scale = 1.0 if corner == "SS" else 0.5
    return {f"{CLUSTER}_flop": {"clock": "clk_core", "leaf": "clknet_leaf_0", "release_sinks": 3,
                                "spare_flops": 1, "arrival": 250.0 * scale, "release_mean": 251.0 * scale,
                                "port_min": 240.0 * scale, "port_mean": 255.0 * scale,
                                "port_max": 280.0 * scale}}


def write_clocks(path, corner, rows):
    with open(path, "w") as handle:
        handle.write(f"# corner {corner}\n# clock arrival of the rising edge in ps\n")
        handle.write("\t".join(spares.REPORT_COLUMNS) + "\n")
        for flop, row in rows.items():
            values = [flop] + [row[key] for key in spares.REPORT_COLUMNS[1:]]
            values = ["none" if value is None else f"{value:.2f}" if isinstance(value, float) else str(value)
                      for value in values]
            handle.write("\t".join(values) + "\n")


class SpareCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lef = os.path.join(self.folder.name, "cells.lef")
        write_lef(self.lef)
        self.layout = base_layout()
        self.slow = clock_rows("SS")
        self.fast = clock_rows("FF")

    def tearDown(self):
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def run_check(self, chains=False, clocks=False, command="check", extra=()):
        write_def(self.path("layout.def"), self.layout)
        arguments = [sys.executable, SCRIPT, command, "--def", self.path("layout.def"), "--lef", self.lef]
        if chains:
            write_chains(self.path("chains.txt"), self.layout)
            arguments += ["--chains", self.path("chains.txt")]
        if clocks:
            write_clocks(self.path("SS.txt"), "SS", self.slow)
            write_clocks(self.path("FF.txt"), "FF", self.fast)
            arguments += ["--clocks-ss", self.path("SS.txt"), "--clocks-ff", self.path("FF.txt")]
        process = subprocess.run(arguments + list(extra), capture_output=True, text=True)
        return process.returncode, process.stdout.splitlines(), process.stderr

    def assert_fails_with(self, text, **options):
        status, lines, errors = self.run_check(**options)
        self.assertEqual(status, 1, "\n".join(lines) + errors)
        self.assertTrue(lines[-1].startswith("spares: FAIL"), lines[-1])
        self.assertTrue(any(line.startswith("failed: ") and text in line for line in lines),
                        f"no failure with '{text}' in:\n" + "\n".join(lines))

    def test_complete_cluster_passes(self):
        status, lines, errors = self.run_check(chains=True, clocks=True)
        self.assertEqual(status, 0, "\n".join(lines) + errors)
        self.assertEqual(sum(line.startswith("spares: ") for line in lines), 1)
        self.assertTrue(lines[-1].startswith("spares: PASS, 1 clusters, all complete"), lines[-1])
        self.assertIn("clusters 1, complete 1", lines)

    def test_largest_distance_is_measured_from_logic_cells(self):
        status, lines, errors = self.run_check()
        cluster_x = sum(x + CELLS[master][0] / 2 for name, (master, x, y) in self.layout["components"].items()
                        if name.startswith(CLUSTER)) / len(spares.ROLES)
        # The register at (34, 20) is the farthest. The filler and the tap lie
        # farther still, and the spares are no logic cells.
        expected = abs(34.675 - cluster_x) + abs(20.135 - 12.135)
        self.assertIn(f"largest distance from a logic cell to a complete cluster {expected:.2f} um, "
                      f"u_cfg_port.ack to {CLUSTER}, over 11 logic cells", lines)

    def test_no_cluster(self):
        for name in [name for name in self.layout["components"] if name.startswith("spare_")]:
            del self.layout["components"][name]
        self.layout["nets"] = {name: [item for item in connections if not item[0].startswith("spare_")]
                               for name, connections in self.layout["nets"].items()}
        self.assert_fails_with("no cluster")

    def test_missing_role(self):
        del self.layout["components"][f"{CLUSTER}_xor"]
        for connections in self.layout["nets"].values():
            connections[:] = [item for item in connections if item[0] != f"{CLUSTER}_xor"]
        self.assert_fails_with(f"{CLUSTER} lacks its xor")

    def test_extra_role_and_wrong_master(self):
        self.layout["components"][f"{CLUSTER}_inv2"] = ("INVx2_ASAP7_75t_L", 30.0, 12.0)
        self.layout["components"][f"{CLUSTER}_buf0"] = ("BUFx4_ASAP7_75t_R", 16.0, 12.0)
        self.assert_fails_with("has a role that a cluster does not have (inv2)")
        self.assert_fails_with(f"{CLUSTER}_buf0 is a BUFx4_ASAP7_75t_R, not a BUFx2_ASAP7_75t_L")

    def test_gate_input_off_its_tie_net(self):
        self.layout["nets"][f"{CLUSTER}_hi"].remove((f"{CLUSTER}_nand0", "B"))
        self.layout["nets"]["n_r0"].append((f"{CLUSTER}_nand0", "B"))
        self.assert_fails_with(f"{CLUSTER}_nand0/B is on net n_r0, not on {CLUSTER}_hi or {CLUSTER}_lo")

    def test_tie_net_with_another_driver(self):
        self.layout["nets"][f"{CLUSTER}_lo"].remove((f"{CLUSTER}_tielo", "L"))
        self.layout["nets"][f"{CLUSTER}_lo"].append((f"{CLUSTER}_tiehi", "H"))
        self.layout["nets"][f"{CLUSTER}_hi"].remove((f"{CLUSTER}_tiehi", "H"))
        self.assert_fails_with(f"tie net {CLUSTER}_lo is driven by {CLUSTER}_tiehi/H")
        self.assert_fails_with(f"tie net {CLUSTER}_hi is driven by nothing")

    def test_tie_net_reaching_logic(self):
        self.layout["nets"][f"{CLUSTER}_hi"].append(("u_logic0", "B"))
        self.assert_fails_with(f"tie net {CLUSTER}_hi also reaches u_logic0/B outside its cluster")

    def test_connected_gate_output(self):
        self.layout["nets"]["n_r1"].append((f"{CLUSTER}_inv0", "Y"))
        self.assert_fails_with(f"output {CLUSTER}_inv0/Y is connected to net n_r1")

    def test_far_logic_cell(self):
        self.layout["components"]["u_far"] = ("NAND2x1_ASAP7_75t_R", 60.0, 12.0)
        self.assert_fails_with("1 logic cells lie farther than 30.0 um from a complete cluster, farthest u_far")

    def test_gated_flop(self):
        self.slow[f"{CLUSTER}_flop"]["clock"] = self.fast[f"{CLUSTER}_flop"]["clock"] = "gated"
        self.assert_fails_with("is behind a clock gate", clocks=True)

    def test_flop_on_clk_cfg_away_from_the_register_port(self):
        for rows in (self.slow, self.fast):
            rows[f"{CLUSTER}_flop"]["clock"] = "clk_cfg"
        self.assert_fails_with(f"is on clk_cfg, but {CLUSTER} lies more than 12.5 um", clocks=True)

    def test_flop_on_clk_cfg_beside_the_register_port(self):
        self.layout["components"]["u_cfg_port.ack"] = ("SDFHx1_ASAP7_75t_R", 28.0, 12.0)
        for rows in (self.slow, self.fast):
            rows[f"{CLUSTER}_flop"]["clock"] = "clk_cfg"
        status, lines, errors = self.run_check(clocks=True)
        self.assertEqual(status, 0, "\n".join(lines) + errors)

    def test_shared_leaf(self):
        self.layout["components"]["spare_x03_y01_flop"] = ("SDFHx1_ASAP7_75t_R", 20.0, 14.0)
        for rows in (self.slow, self.fast):
            rows["spare_x03_y01_flop"] = dict(rows[f"{CLUSTER}_flop"])
            for row in rows.values():
                row["spare_flops"] = 2
        self.assert_fails_with(f"{CLUSTER}_flop shares leaf clknet_leaf_0 with spare_x03_y01_flop", clocks=True)

    def test_leaf_outside_the_port_spread(self):
        self.slow[f"{CLUSTER}_flop"].update(arrival=232.0, release_mean=236.0)
        self.assert_fails_with("mean SS arrival of leaf clknet_leaf_0 235.0 ps lies outside", clocks=True)

    def test_leaf_without_release_registers(self):
        for rows in (self.slow, self.fast):
            rows[f"{CLUSTER}_flop"].update(release_sinks=0, release_mean=None)
        self.assert_fails_with("to itself, with no sink of the filled design", clocks=True)

    def test_flop_missing_from_the_report(self):
        del self.slow[f"{CLUSTER}_flop"]
        self.assert_fails_with(f"{CLUSTER}_flop is missing from the SS clock report", clocks=True)

    def test_flop_missing_from_the_chains(self):
        self.layout["chains"][0][2].remove(f"{CLUSTER}_flop")
        self.assert_fails_with(f"{CLUSTER}_flop is in no scan chain", chains=True)

    def test_flop_in_a_chain_of_another_clock(self):
        self.layout["chains"][0][2].remove(f"{CLUSTER}_flop")
        self.layout["chains"][2][2].append(f"{CLUSTER}_flop")
        self.assert_fails_with(f"{CLUSTER}_flop is on clk_core but in chain 2 of clk_cfg", chains=True)

    def test_chain_of_a_flop_that_is_not_there(self):
        self.layout["chains"][1][2].append("spare_x05_y05_flop")
        self.assert_fails_with("the chain table lists spare_x05_y05_flop, which is no spare flop", chains=True)

    def test_flop_off_its_place_in_the_chain(self):
        chain = self.layout["chains"][0][2]
        chain[1], chain[2] = chain[2], chain[1]
        self.assert_fails_with(f"{CLUSTER}_flop/SI is not reached from r1/QN", chains=True)

    def test_hold_cells_in_the_scan_hop(self):
        self.layout["components"][f"{CLUSTER}_hold0"] = ("HB1xp67_ASAP7_75t_R", 14.0, 11.0)
        self.layout["nets"][f"{CLUSTER}_scan"] = [(f"{CLUSTER}_flop", "QN"), (f"{CLUSTER}_hold0", "A")]
        self.layout["nets"]["hold_net"] = [(f"{CLUSTER}_hold0", "Y"), ("r1", "SI")]
        status, lines, errors = self.run_check(chains=True)
        self.assertEqual(status, 0, "\n".join(lines) + errors)
        self.assertTrue(any("hold cell 1," in line for line in lines))

    def test_missing_input_fails(self):
        status, lines, errors = self.run_check(extra=["--chains", self.path("absent.txt")])
        self.assertEqual(status, 2)
        self.assertTrue(lines[-1].startswith("spares: FAIL, cannot read chain table"), lines[-1])

    def test_unreadable_report_fails(self):
        write_clocks(self.path("SS.txt"), "SS", self.slow)
        with open(self.path("SS.txt"), "a") as handle:
            handle.write("spare_x09_y09_flop\tclk_core\tleaf\n")
        write_clocks(self.path("FF.txt"), "FF", self.fast)
        status, lines, errors = self.run_check(
            extra=["--clocks-ss", self.path("SS.txt"), "--clocks-ff", self.path("FF.txt")])
        self.assertEqual(status, 2)
        self.assertIn("3 fields, not 10", lines[-1])

    def test_reports_of_swapped_corners_fail(self):
        write_clocks(self.path("SS.txt"), "SS", self.slow)
        write_clocks(self.path("FF.txt"), "FF", self.fast)
        status, lines, errors = self.run_check(
            extra=["--clocks-ss", self.path("FF.txt"), "--clocks-ff", self.path("SS.txt")])
        self.assertEqual(status, 2)
        self.assertIn("is a report of corner FF, not SS", lines[-1])

    def test_table(self):
        tsv, rst = self.path("spares.tsv"), self.path("spares.rst")
        status, lines, errors = self.run_check(chains=True, clocks=True, command="table",
                                               extra=["--tsv", tsv, "--rst", rst])
        self.assertEqual(status, 0, errors)
        with open(tsv) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
        header = rows[0]
        self.assertEqual(len(rows), 1 + len(spares.ROLES))
        table = {row[0]: dict(zip(header, row)) for row in rows[1:]}
        flop = table[f"{CLUSTER}_flop"]
        self.assertEqual((flop["clock"], flop["leaf"], flop["chain"], flop["position"]),
                         ("clk_core", "clknet_leaf_0", "0", "1"))
        self.assertEqual((flop["offset_ss_ps"], flop["offset_ff_ps"]), ("-5.0", "-2.5"))
        self.assertEqual(table[f"{CLUSTER}_aoi22"]["tie_net"],
                         f"A1:{CLUSTER}_hi A2:{CLUSTER}_hi B1:{CLUSTER}_lo B2:{CLUSTER}_lo")
        self.assertEqual(table[f"{CLUSTER}_nand1"]["function"], "nand2")
        with open(rst) as handle:
            text = handle.read().splitlines()
        self.assertEqual(text[0], text[2])
        self.assertEqual(text[0], text[-1])
        self.assertEqual(len(text), 4 + len(spares.ROLES))

    def test_table_fails_on_a_flop_outside_the_chains(self):
        self.layout["chains"][0][2].remove(f"{CLUSTER}_flop")
        status, lines, errors = self.run_check(chains=True, clocks=True, command="table",
                                               extra=["--tsv", self.path("t.tsv"), "--rst", self.path("t.rst")])
        self.assertEqual(status, 2)
        self.assertIn(f"{CLUSTER}_flop is in no scan chain", errors)


class Geometry(unittest.TestCase):
    def test_nearest_of_one_far_target(self):
        self.assertEqual(spares.nearest([(0.0, 0.0), (300.0, 10.0)], [(240.0, 40.0)]), [(280.0, 0), (90.0, 0)])

    def test_nearest_matches_a_full_search(self):
        targets = [(12.5 * column, 25.0 * row) for column in range(5) for row in range(4)]
        points = [(x * 3.7 % 70, x * 5.3 % 90) for x in range(200)] + [(400.0, -300.0), (-80.0, 20.0)]
        for point, (distance, index) in zip(points, spares.nearest(points, targets)):
            best = min(abs(point[0] - x) + abs(point[1] - y) for x, y in targets)
            self.assertAlmostEqual(distance, best)


if __name__ == "__main__":
    unittest.main()
