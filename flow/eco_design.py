"""Design description of a change request: design.json with the RTL and the
bench taken from the patched copy."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def patched(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=1)
print()
