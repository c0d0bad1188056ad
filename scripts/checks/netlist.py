"""Reads flat structural Verilog netlists and the kit's Liberty cell classes."""
import glob
import gzip
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|'[^\s,;(){}]*|\d+|[(){},;.\[\]:=]")


def fail(message):
    print(f"FAIL {message}")
    raise SystemExit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = []


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules of a netlist, each with its instances as (cell, name, {pin: net})."""
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", handle.read(), flags=re.S)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        head = re.search(r"\bmodule\s+(\S+)\s*\(", body)
        if not head:
            continue
        module = Module(strip_escape(head.group(1)))
        statements = body[head.end():].split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                names = [strip_escape(t) for t in tokens[1:] if t not in ("[", "]", ":", ",") and not t.isdigit()]
                if tokens[0] != "wire":
                    bounds = (int(tokens[2]), int(tokens[4])) if len(tokens) > 5 and tokens[1] == "[" else None
                    for name in names:
                        module.widths[name] = bounds
                if tokens[0] == "input":
                    module.inputs.update(names)
                elif tokens[0] == "output":
                    module.outputs.update(names)
                continue
            if tokens[0] == "assign":
                if len(tokens) == 4 and tokens[2] == "=":
                    module.instances.append(("assign", f"assign {tokens[1]}",
                                             {"Y": strip_escape(tokens[1]), "A": strip_escape(tokens[3])}))
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            cell, name = strip_escape(tokens[0]), strip_escape(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == "." and position + 3 < len(tokens):
                    pin = tokens[position + 1]
                    depth = 0
                    nets = []
                    position += 2
                    while position < len(tokens):
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in ("{", "}", ","):
                            nets.append(strip_escape(token))
                        position += 1
                    pins[pin] = nets[0] if len(nets) == 1 else nets
                position += 1
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        fail(f"no module found in {path}")
    return modules


def top_module(modules, name, path):
    if name not in modules:
        fail(f"{path} holds no module {name} (found {', '.join(sorted(modules))})")
    if not modules[name].instances:
        fail(f"module {name} in {path} has no instances")
    return modules[name]


class CellClass:
    def __init__(self):
        self.kind = "logic"
        self.clock_pin = None
        self.inputs = []
        self.outputs = []


def read_liberty(platform):
    """Class of every standard cell of the kit: flop, latch, gate (ICG), buffer, inverter or logic."""
    files = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*_TT_*.lib*")))
    files = [f for f in files if "SRAM" not in f]
    if not files:
        fail(f"no typical Liberty under {platform}/lib/NLDM")
    classes = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = CellClass()
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
                clocked = re.search(r'clocked_on\s*:\s*"?\(?!?\s*(\w+)', body)
                cell.clock_pin = clocked.group(1) if clocked else None
            elif re.search(r"\blatch\s*\(", body):
                cell.kind = "latch"
            functions = {}
            pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs.append(pin.group(1))
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        functions[pin.group(1)] = function.group(1).replace(" ", "")
            if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                function = functions.get(cell.outputs[0], "")
                source = cell.inputs[0]
                if function in (source, f"({source})"):
                    cell.kind = "buffer"
                elif function in (f"!{source}", f"(!{source})", f"!({source})", f"{source}'"):
                    cell.kind = "inverter"
            classes[match.group(1)] = cell
    return classes


def physical_only(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))
