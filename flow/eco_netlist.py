"""Reading of flat gate-level netlists and Liberty cell functions, shared by
the change request's scripts."""

import gzip
import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bh][0-9a-fA-F]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Netlist:
    """One flat module: ports (bit names), and instances with pin to net maps."""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        items = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            item = items[position]
            position += 1
            return item

        def peek():
            return items[position]

        def net_reference():
            kind, value = take()
            if kind == "const":
                return "1'b1" if value.endswith("1") else "1'b0"
            if peek() == ("sym", "["):
                take()
                index = take()[1]
                take()
                return f"{value}[{index}]"
            return value

        while position < len(items):
            kind, value = take()
            if kind != "name":
                continue
            if value in ("module",):
                while take() != ("sym", ";"):
                    pass
            elif value in ("input", "output", "wire", "inout"):
                width = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(take()[1])
                    if take() == ("sym", ";"):
                        break
                if value in ("input", "output"):
                    for name in names:
                        if width is None:
                            self.ports[name] = value
                        else:
                            high, low = width
                            for index in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{index}]"] = value
            elif value in ("endmodule", "assign"):
                if value == "assign":
                    raise ValueError(f"{path}: assign statements are not read")
            else:
                master = value
                instance = take()[1]
                if take() != ("sym", "("):
                    raise ValueError(f"{path}: unexpected text at instance {instance}")
                pins = {}
                while True:
                    item = take()
                    if item == ("sym", ")"):
                        break
                    if item == ("sym", ","):
                        continue
                    if item != ("sym", "."):
                        raise ValueError(f"{path}: unexpected {item} in instance {instance}")
                    pin = take()[1]
                    take()
                    if peek() == ("sym", ")"):
                        take()
                        continue
                    if peek() == ("sym", "{"):
                        take()
                        parts = []
                        while True:
                            parts.append(net_reference())
                            if take() == ("sym", "}"):
                                break
                        for index, net in enumerate(reversed(parts)):
                            pins[f"{pin}[{index}]"] = net
                    else:
                        pins[pin] = net_reference()
                    take()
                take()
                self.cells[instance] = (master, pins)


def _liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    """Pin directions and output functions of Liberty cells."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(_liberty_text(path))

    def _read(self, text):
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match and depth == 1:
                cell = {"inputs": [], "outputs": {}, "kind": "logic"}
                self.cells[match.group(1)] = cell
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["kind"] = "sequential"
            if cell is not None and "clock_gating_integrated_cell" in stripped:
                cell["kind"] = "clock_gate"
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None if depth < 1 or not stripped.startswith("cell") else cell
                if depth == 1 and stripped == "}":
                    cell = None


def python_function(expression):
    """A Liberty function as a Python expression over pin names."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"~\1", text)
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"p['\1']", text)
