"""Netlist handling shared by the project's own simulation checks."""

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
MACRO_MODELS = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
FLOW_REPORTS = ROOT / "build" / "flow" / "reports" / "asap7" / "sebastopol_mshr" / "base"

# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same function, so the simulation copy of a netlist names the RVT cell.
FLAVOUR = re.compile(r"^(\s*\\?\w+?_ASAP7_75t_)(L|SL|R)(\s)", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R$")
OUTPUT_DELAY_NS = 0.01


class CheckError(Exception):
    pass


def run(command, log=None, cwd=None):
    result = subprocess.run([str(part) for part in command], cwd=cwd, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if log:
        Path(log).write_text(result.stdout)
    return result


def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("not installed: " + ", ".join(missing))


def cell_model_files():
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [CELL_MODELS / "empty.v"]
    for path in files:
        if not path.exists():
            raise CheckError(f"cell model missing: {path}")
    if len(files) < 6:
        raise CheckError(f"expected five cell model files in {CELL_MODELS}")
    return files


def netlist_from_database(database, work):
    """Write the Verilog of an OpenROAD database into the work folder."""
    require_tools("openroad")
    netlist = Path(work) / (Path(database).stem + ".v")
    script = Path(work) / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-exit", script], log=Path(work) / "write_netlist.log")
    if result.returncode or not netlist.exists():
        raise CheckError(f"openroad could not write a netlist of {database}")
    return netlist


PIN = re.compile(r"\.(\w+)\s*\(")


def split_statement_pins(body):
    """Yield (pin, start, end) of each .PIN(expr) in an instance body, expr spanning start:end."""
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        yield match.group(1), match.end(), index - 1
        position = index


INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)


MODULE = re.compile(r"^\s*module\b.*?^\s*endmodule\b", re.M | re.S)


def delay_outputs(module, first):
    """One module with its flop and latch outputs behind delayed assignments."""
    out = []
    declarations = []
    assignments = []
    position = 0
    for match in INSTANCE.finditer(module):
        if not SEQUENTIAL.match(match.group(1)):
            continue
        body = match.group(3)
        for pin, start, end in split_statement_pins(body):
            expression = body[start:end].strip()
            if pin not in ("Q", "QN") or not expression:
                continue
            delayed = f"sim_delay_{first + len(declarations)}"
            declarations.append(f"  wire {delayed};\n")
            assignments.append(f"  assign #{OUTPUT_DELAY_NS} {expression} = {delayed};\n")
            out.append(module[position:match.start(3) + start])
            out.append(delayed)
            position = match.start(3) + end
    out.append(module[position:])
    module = "".join(out)
    if declarations:
        header = module.index(");") + 2
        end = module.rindex("endmodule")
        module = (module[:header] + "\n" + "".join(declarations) + module[header:end]
                  + "".join(assignments) + module[end:])
    return module, len(declarations)


def simulation_netlist(source, target):
    """Copy a netlist for zero-delay simulation with the kit's RVT models.

    Every flop and latch output gets a 10 ps delay. Without it, a flop behind
    a clock buffer or gate samples in a later delta cycle than its driver and
    takes the new value."""
    text = Path(source).read_text()
    text = FLAVOUR.sub(lambda match: match.group(1) + "R" + match.group(3), text)
    out = []
    position = 0
    count = 0
    for match in MODULE.finditer(text):
        module, delayed = delay_outputs(match.group(0), count)
        out.append(text[position:match.start()])
        out.append(module)
        position = match.end()
        count += delayed
    out.append(text[position:])
    text = "".join(out)
    Path(target).write_text("`timescale 1ns/1ps\n" + text)
    return count


PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?"
                  r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*[,;)]")


def top_ports(path, top):
    """Port name -> (direction, width) of module top, from its declarations."""
    text = Path(path).read_text()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no module {top}")
    body = match.group(1)
    header = body[:body.index(");") + 2]
    names = re.findall(r"(\w+)\s*(?=[,)])", header)
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if name in names and name not in ports:
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports[name] = (direction, width)
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return ports


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def net_name(expression):
    """A connection's net as one name: escaped names lose their backslash, selects their spaces."""
    expression = expression.strip()
    if expression.startswith("\\"):
        name, _, rest = expression[1:].partition(" ")
        return name + rest.replace(" ", "")
    return expression.replace(" ", "")


class Netlist:
    """Cells, pins and nets of a flat Verilog netlist, enough to follow chains."""

    def __init__(self, path):
        text = Path(path).read_text()
        if len(MODULE.findall(text)) != 1:
            raise CheckError(f"{path}: not a flat netlist (write one from the database)")
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.alias = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2), match.group(3)
            if master in ("module", "macromodule"):
                continue
            name = net_name(name)
            self.masters[name] = master
            pins = {}
            for pin, start, end in split_statement_pins(body):
                pins[pin] = net_name(body[start:end])
            self.pins[name] = pins
        for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.alias[net_name(lhs)] = net_name(rhs)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver.setdefault(self.root(net), []).append((name, pin))

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def drivers(self, net):
        return self.driver.get(self.root(net), [])
