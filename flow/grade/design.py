"""Design description of the speed grade: the change request's design file
with clk_core at the grade's period, read from the grade's budgets, and the
grade's functional constraints as the flow's SDC."""

import json
import re
import sys

design_file, budgets, sdc = sys.argv[1:4]
design = json.load(open(design_file))
found = re.search(r"^set grade_period ([0-9.]+)\s*$", open(budgets).read(), re.M)
if not found:
    sys.exit(f"grade design: no 'set grade_period' line in {budgets}")
period_ns = round(float(found.group(1)) / 1000.0, 6)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"grade design: {design_file} has {len(clocks)} clk_core entries")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc]
json.dump(design, sys.stdout, indent=1)
print()
