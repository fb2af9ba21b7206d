"""Gate netlists and Liberty views of the lane."""
import gzip
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ENGINE_CONFIG = ROOT / "flow" / "cdpd_engine" / "config.mk"
ENGINE_RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "cdpd_engine" / "eco_vt"
TOP_RESULTS = ROOT / "build" / "cdpd_top" / "results" / "asap7" / "cdpd_top" / "eco_vt"
ENGINE_MODULE = "cdpd_engine"

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class NetlistError(Exception):
    pass


def engine_count():
    text = (ROOT / "rtl" / "cdpd_pkg.sv").read_text()
    match = re.search(r"\bNUM_ENGINES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise NetlistError("NUM_ENGINES not found in rtl/cdpd_pkg.sv")
    return int(match[1])


def corner_libraries(corner):
    """The engine flow's Liberty list of one corner ("slow" or "fast"), SRAM view included."""
    variable = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}[corner]
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={ENGINE_CONFIG}",
               f"WORK_HOME={os.environ.get('TMPDIR', '/tmp')}", f"print-{variable}"]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
    match = re.search(rf"^{variable}:\s*(.*)$", result.stdout, re.M)
    if result.returncode or not match or not match[1].split():
        raise NetlistError(f"make print-{variable} failed in {FLOW_HOME}: {result.stderr.strip()[-300:]}")
    paths = match[1].split()
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        raise NetlistError(f"Liberty files missing: {missing}")
    return paths


def read_liberty(paths):
    """Cells by name: area, flop, latch and gate flags, and pins with direction, function and clock flag."""
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = pin = None
            for line in stream:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                opened = header.match(line)
                if opened:
                    group, name = opened[1], opened[2]
                    if group == "cell" and len(stack) == 1:
                        cell = cells.setdefault(name, {"area": None, "flop": False, "latch": False,
                                                       "gate": False, "pins": {}})
                    elif group in ("pin", "bus") and cell is not None and len(stack) == 2:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                    elif group == "ff" and cell is not None:
                        cell["flop"] = True
                    elif group == "latch" and cell is not None:
                        cell["latch"] = True
                    stack.append(group)
                else:
                    found = attribute.match(line)
                    if found and pin is not None and len(stack) == 3:
                        key, value = found[1], found[2].strip()
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "function":
                            pin["function"] = value
                        elif key == "clock":
                            pin["clock"] = value == "true"
                    elif found and cell is not None and len(stack) == 2:
                        if found[1] == "area":
                            cell["area"] = float(found[2])
                        elif found[1] == "clock_gating_integrated_cell":
                            cell["gate"] = True
                opens = line.count("{") - (1 if opened else 0)
                stack.extend(["other"] * opens)
                for _ in range(line.count("}")):
                    if not stack:
                        raise NetlistError(f"{path}: unbalanced braces")
                    group = stack.pop()
                    if len(stack) == 2 and group in ("pin", "bus"):
                        pin = None
                    if len(stack) == 1 and group == "cell":
                        cell = None
            if stack:
                raise NetlistError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise NetlistError("no Liberty cell was read")
    return cells


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{path}: cannot read {text[position:position + 40]!r}")
            position = match.end()
            if match.lastgroup != "space":
                value = match[0][1:] if match.lastgroup == "escaped" else match[0]
                self.tokens.append((match.lastgroup, value))
        if position != len(text):
            raise NetlistError(f"{path}: cannot read {text[position:position + 40]!r}")
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None or (expected is not None and value != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more'} at token {self.index}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name at token {self.index}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.identifier())
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        word = self.peek()[1]
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            if word in ("input", "output", "inout") and self.peek()[1] == "wire":
                self.take()
            span = None
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take())
                self.take(":")
                last = int(self.take())
                self.take("]")
                span = (first, last)
            while True:
                name = self.identifier()
                if span:
                    module.ranges[name] = span
                if word in ("input", "output", "inout"):
                    module.direction[name] = word
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if word == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
            return
        cell = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """The bits, most significant first; a constant bit is None."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 32
            return [None] * width
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} does not exist")
    return Parser(path).modules()


class Connectivity:
    """Drivers of every bit of one module, after its assigns."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            if right is None:
                continue
            self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        self.inputs = {}
        self.pins = {name: pins for _, name, pins in module.instances}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in module.bits(name):
                    self.inputs[self.find(bit)] = bit
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.direction(cell, pin, cells, blocks) != "output":
                    continue
                for bit in bits:
                    if bit is not None:
                        self.driver[self.find(bit)] = (cell, name, pin)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    @staticmethod
    def direction(cell, pin, cells, blocks):
        if cell in cells:
            return (cells[cell]["pins"].get(pin) or {}).get("direction")
        if cell in blocks:
            return blocks[cell].direction.get(pin)
        return None
