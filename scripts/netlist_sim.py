"""Gate-level netlist reading and simulation."""

import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
SRAM_MODEL = ROOT / "tb/models/fakeregfile_64x64.v"
THRESHOLDS = ("R", "L", "SL")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# The flop and latch outputs get 10 ps in the simulation copy of the cell models. Without it, a
# flop on a deeper zero-delay clock branch takes the value that a flop on a shallower one has
# just launched, because the kit's UDP flops update in the active region.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)(buf|not) \((QN?),", re.MULTILINE)
CLOCK_TO_OUTPUT = r"\1\2 #(0.01) (\3,"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", re.DOTALL)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def require(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} does not exist")
    return Path(path)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else 32
    bits = bits.rjust(size, "0")[-size:]
    return ["1'b" + bit for bit in bits]


class Module:
    """Ports, nets and instances of one netlist module, with every connection split into bits."""

    def __init__(self, name, body, library):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.direction = {}
        self.instances = {}
        self.assigns = []
        statements = " ".join(strip_comments(body).split()).split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            tokens = TOKEN.findall(statement)
            if DECLARATION.match(statement):
                self.declare(tokens)
            elif tokens[0] == "assign":
                equals = tokens.index("=")
                self.assigns.append((tokens[1:equals], tokens[equals + 1:]))
            elif tokens[0] in ("module", "endmodule", "timescale", "supply0", "supply1"):
                continue
            elif len(tokens) > 3 and tokens[2] == "(" and tokens[-1] == ")":
                self.instances[bare(tokens[1])] = (bare(tokens[0]), tokens[3:-1])
            else:
                fail(f"{name}: statement not understood: {statement[:120]}")
        self.library = library

    def declare(self, tokens):
        kind = tokens[0]
        position = 1
        while position < len(tokens) and tokens[position] in ("reg", "wire", "logic", "signed"):
            position += 1
        width = None
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            msb, lsb = tokens[position + 1], tokens[position + 3]
            width = (int(msb), int(lsb))
            position = close + 1
        for token in tokens[position:]:
            if token == ",":
                continue
            name = bare(token)
            if width is not None:
                self.ranges[name] = width
            if kind != "wire":
                self.direction[name] = kind
                if name not in self.ports:
                    self.ports.append(name)

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def expression_bits(self, tokens):
        """Return the bits of an expression, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                bits += constant_bits(token)
                position += 1
                continue
            if token.isdigit() and position + 1 < len(tokens) and tokens[position + 1] == "{":
                close = position + 2
                depth = 1
                while depth:
                    depth += {"{": 1, "}": -1}.get(tokens[close], 0)
                    close += 1
                bits += self.expression_bits(tokens[position + 2:close - 1]) * int(token)
                position = close
                continue
            name = bare(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    position += 6
                else:
                    bits.append(f"{name}[{int(tokens[position + 2])}]")
                    position += 4
                continue
            bits += self.port_bits(name)
            position += 1
        return bits

    def connections(self, instance):
        """Return {pin bit: net bit} of one instance, by the pin widths of its master."""
        master, tokens = self.instances[instance]
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = bare(tokens[position + 1])
            depth = 0
            start = position + 3
            close = start
            while depth or tokens[close] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                close += 1
            expression = tokens[start:close]
            position = close + 1
            if not expression:
                continue
            widths = self.library.pin_bits(master, pin)
            nets = self.expression_bits(expression)
            if len(nets) != len(widths):
                fail(f"{self.name}: {instance} pin {pin} has {len(nets)} bits for a {len(widths)}-bit pin")
            pins.update(zip(widths, nets))
        return pins


class Library:
    """Masters of a netlist: the kit's cells, the SRAM model and the netlist's own modules."""

    def __init__(self):
        self.cells = {}
        self.modules = {}
        for file in CELL_FILES:
            text = strip_comments(require(CELL_MODELS / file, "cell model").read_text())
            for match in MODULE.finditer(text):
                self.read_cell(match.group(1), match.group(2))
        text = strip_comments(require(SRAM_MODEL, "SRAM model").read_text())
        for match in MODULE.finditer(text):
            ports = {}
            for direction, width, name in re.findall(
                    r"\b(input|output)\s+(?:wire|reg)?\s*(\[\d+:\d+\])?\s*(\w+)", match.group(2)):
                ports[name] = (direction, width)
            self.cells[match.group(1)] = {"ports": ports, "function": None}

    def read_cell(self, name, body):
        ports = {}
        for direction, names in re.findall(r"\b(input|output)\s+([\w\s,]+);", body):
            for port in names.replace(",", " ").split():
                ports[port] = (direction, "")
        behaviour = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.DOTALL)
        gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", behaviour, re.MULTILINE)
        every_gate = re.findall(r"^\s*\w+\s*\(", behaviour, re.MULTILINE)
        inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
        passing = None
        if len(ports) == 2 and len(inputs) == 1 and len(every_gate) == 1 and len(gates) == 1 \
                and gates[0][0] in ("buf", "not") and gates[0][2] == inputs[0]:
            passing = 1 if gates[0][0] == "not" else 0
        self.cells[name] = {"ports": ports, "function": passing}

    def cell(self, master):
        return self.cells.get(CELL_SUFFIX.sub("_ASAP7_75t_R", master))

    def pin_bits(self, master, pin):
        if master in self.modules:
            return self.modules[master].port_bits(pin)
        cell = self.cell(master)
        if cell is None or pin not in cell["ports"]:
            fail(f"master {master} or its pin {pin} is not in the cell models or the netlists")
        width = cell["ports"][pin][1]
        if not width:
            return [pin]
        msb, lsb = (int(value) for value in width.strip("[]").split(":"))
        return [f"{pin}[{index}]" for index in range(msb, lsb - 1, -1)]

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].direction.get(base) == "output"
        return self.cell(master)["ports"][base][0] == "output"

    def read_netlist(self, path):
        text = require(path, "netlist").read_text()
        found = []
        for match in MODULE.finditer(text):
            name = bare(match.group(1))
            self.modules[name] = Module(name, match.group(2), self)
            found.append(name)
        if not found:
            fail(f"{path} holds no module")
        return found


def simulation_cells(folder):
    """Write the kit's cell models for every threshold voltage, with flop output delays."""
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for file in CELL_FILES:
        text = require(CELL_MODELS / file, "cell model").read_text()
        if "SEQ" in file:
            text, count = SEQUENTIAL_OUTPUT.subn(CLOCK_TO_OUTPUT, text)
            if count == 0:
                fail(f"no flop output found in {file}, so the clock-to-output delay can't be added")
        for threshold in THRESHOLDS:
            copy = folder / file.replace("_RVT_", f"_{threshold}VT_sim_")
            copy.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
                            .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{threshold}("))
            written.append(copy)
    return written


def physical_stubs(library, modules, path):
    """Write empty modules for the physical-only masters that a netlist instantiates."""
    stubs = set()
    for module in modules:
        for master, tokens in library.modules[module].instances.values():
            if master in library.modules or library.cell(master) is not None:
                continue
            if re.match(r"(TAPCELL|FILLER|DECAP)", master) and "." not in tokens:
                stubs.add(master)
            else:
                fail(f"master {master} in {module} has no simulation model")
    path.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(stubs)))
    return sorted(stubs)


def run(command, log, limit, cwd=None):
    """Run a tool into its log, failing on a missing tool, an error or a time-out."""
    started = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Stop the tool's own children too, such as the compiler under Verilator's make
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{Path(command[0]).name} ran out of its {limit} s, see {log}")
    if code != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{Path(command[0]).name} exited with {code}, see {log}")
    return time.time() - started


def icarus(top, sources, folder, limit):
    """Compile a testbench and its netlist with Icarus, returning the compiled file."""
    compiled = folder / f"{top}.vvp"
    compiled.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", top, "-o", str(compiled)] + [str(source) for source in sources]
    seconds = run(command, folder / "build.log", limit)
    print(f"  compiled {top} with Icarus in {seconds:.0f} s", flush=True)
    return compiled


def write_netlist(odb, path, limit):
    """Write the Verilog netlist of an OpenROAD database."""
    require(odb, "database")
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{path}}}\n")
    seconds = run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], path.with_suffix(".log"), limit)
    require(path, "written netlist")
    print(f"  wrote {path} from {odb} in {seconds:.0f} s", flush=True)
    return path


def verilog_bit(module, bit):
    if bit.startswith("1'b"):
        return bit
    name, _, index = bit.partition("[")
    if index and name in module.ranges:
        return f"{name}[{index}" if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} [{index}"
    return bit if re.fullmatch(r"[A-Za-z_]\w*", bit) else f"\\{bit} "


def bus_pin_copy(library, level, netlist, folder):
    """Return the netlist, or a copy whose block instances use bus pins in place of bit pins.

    A database written by OpenROAD can name the pins of a hardened block bit by bit, while the
    block's own netlist declares buses, so the simulator would find no such pin.
    """
    module = library.modules[level]
    text = netlist.read_text()
    rewritten = 0
    for instance, (master, tokens) in module.instances.items():
        if master not in library.modules:
            continue
        pins = [bare(tokens[position + 1]) for position in range(len(tokens) - 1) if tokens[position] == "."]
        if not any("[" in pin for pin in pins):
            continue
        block = library.modules[master]
        connections = module.connections(instance)
        lines = []
        for port in block.ports:
            bits = block.port_bits(port)
            nets = []
            for bit in bits:
                if bit in connections:
                    nets.append(verilog_bit(module, connections[bit]))
                elif block.direction[port] == "input":
                    nets.append("1'b0")
                else:
                    nets.append(f"\\{instance}.open.{bit} ")
                    lines.insert(0, f"  wire {nets[-1]};\n")
            lines.append(f"    .{port}({{{', '.join(nets)}}})")
        name = re.escape(instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else f"\\{instance}")
        statement = re.compile(rf"\b{re.escape(master)}\s+{name}\s*\(.*?\)\s*;", re.DOTALL)
        declarations = [line for line in lines if line.startswith("  wire")]
        ports = [line for line in lines if not line.startswith("  wire")]
        replacement = "".join(declarations) + f"  {master} {verilog_bit(module, instance)} (\n" \
            + ",\n".join(ports) + ");"
        text, count = statement.subn(lambda match: replacement, text, count=1)
        if count != 1:
            fail(f"instance {instance} of {master} not found in {netlist}")
        rewritten += 1
    if not rewritten:
        return netlist
    copy = folder / f"{level}_bus_pins.v"
    copy.write_text(text)
    print(f"  wrote {copy}, with bus pins on {rewritten} block instances", flush=True)
    return copy
