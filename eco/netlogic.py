# Logic of the layout's nets, by bit-parallel simulation
import glob
import os
import random
import re
import sys

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
FUNCTION_RE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*(\w+)")
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch)\s*\(")


def read_functions(lib_dir):
    """Return {cell: {"outputs": {pin: python expression}, "sequential": bool}} from the TT Liberty."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_nldm_*.lib"))):
        cell = pin = direction = None
        with open(path) as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "sequential": False})
                    continue
                if cell is None:
                    continue
                if SEQUENTIAL_RE.match(line):
                    cell["sequential"] = True
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = DIRECTION_RE.match(line)
                if match:
                    direction = match.group(1)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = to_python(match.group(1))
    return cells


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return text


class NetLogic:
    """Evaluate nets of a block as functions of its sources.

    Sources are the outputs of flops, latches, macros and ports. Each gets a
    vector of WIDTH bits, random unless given, and every combinational net is
    evaluated from them on demand.
    """

    def __init__(self, block, functions, width=4096, seed=1):
        self.block = block
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.fixed = {}
        self.values = {}

    def source_key(self, net):
        for term in net.getITerms():
            if term.isOutputSignal():
                return (term.getInst().getName(), term.getMTerm().getName())
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return ("port", port.getName())
        return None

    def driver(self, net):
        for term in net.getITerms():
            if term.isOutputSignal():
                return term
        return None

    def set_source(self, inst_name, pin, vector):
        self.fixed[(inst_name, pin)] = vector & self.mask
        self.values.clear()

    def random_vector(self):
        return self.random.getrandbits(self.width)

    def value(self, net):
        name = net.getName()
        if name in self.values:
            return self.values[name]
        term = self.driver(net)
        if term is None:
            key = self.source_key(net)
            if key is None:
                raise RuntimeError(f"net {name} has no driver")
            result = self.fixed.get(key)
            if result is None:
                result = self.fixed.setdefault(key, self.random_vector())
        else:
            inst = term.getInst()
            master = inst.getMaster()
            cell = self.functions.get(master.getName())
            key = (inst.getName(), term.getMTerm().getName())
            if master.getName().startswith("TIELO"):
                result = 0
            elif master.getName().startswith("TIEHI"):
                result = self.mask
            elif key in self.fixed or cell is None or cell["sequential"] or master.isBlock():
                result = self.fixed.get(key)
                if result is None:
                    result = self.fixed.setdefault(key, self.random_vector())
            else:
                expression = cell["outputs"][term.getMTerm().getName()]
                scope = {}
                for pin_term in inst.getITerms():
                    mterm = pin_term.getMTerm()
                    if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND"):
                        continue
                    pin_net = pin_term.getNet()
                    if pin_net is None:
                        raise RuntimeError(f"{inst.getName()}/{mterm.getName()} is unconnected")
                    scope[mterm.getName()] = self.value(pin_net)
                result = eval(expression, {}, scope) & self.mask
        self.values[name] = result
        return result

    def cone(self, net, limit=100000):
        """Nets in the combinational fan-in of a net, itself included."""
        seen = {}
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current.getName() in seen:
                continue
            seen[current.getName()] = current
            term = self.driver(current)
            if term is None:
                continue
            inst = term.getInst()
            cell = self.functions.get(inst.getMaster().getName())
            if cell is None or cell["sequential"] or inst.getMaster().isBlock():
                continue
            for pin_term in inst.getITerms():
                mterm = pin_term.getMTerm()
                if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"):
                    if pin_term.getNet() is not None:
                        stack.append(pin_term.getNet())
        return seen

    def sources(self, net):
        """Source keys that a net depends on."""
        keys = set()
        for current in self.cone(net).values():
            term = self.driver(current)
            if term is None:
                keys.add(self.source_key(current))
                continue
            inst = term.getInst()
            cell = self.functions.get(inst.getMaster().getName())
            if cell is None or cell["sequential"] or inst.getMaster().isBlock():
                keys.add((inst.getName(), term.getMTerm().getName()))
        return keys


sys.setrecursionlimit(20000)
