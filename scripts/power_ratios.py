#!/usr/bin/env python3
"""Idle and half-load power of the lane."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
ENGINE_RESULTS = ROOT / "build/flow/results/asap7/cdpd_engine/eco_vt"
TOP_RESULTS = ROOT / "build/cdpd_top/results/asap7/cdpd_top/eco_vt"
SRAM_MODEL = ROOT / "tb/models/fakeregfile_64x64.v"
BENCH = ROOT / "tb/cdpd_tb.sv"
DRIVER = ROOT / "scripts/power_window.cpp"
REPORT_TCL = ROOT / "scripts/power_report.tcl"

RUNS = ("workload", "half_load", "idle")
IDLE_LIMIT = 0.15
HALF_LIMIT = 0.58
MIN_ANNOTATED = 0.95
WINDOW_TOLERANCE_NS = 0.15
LANE_SCOPE = "TOP/cdpd_tb/dut"
MACRO = "fakeregfile_64x64"
SRAMS_PER_ENGINE = 3
VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]

started = time.time()


def say(text):
    print(f"power_ratios: {text}", flush=True)


def stop(text):
    say(f"error: {text}")
    say("FAIL")
    sys.exit(1)


def elapsed():
    return f"{time.time() - started:.0f} s"


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return None


def tail(path, count=15):
    lines = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])


def digest(files, options):
    hasher = hashlib.sha256()
    hasher.update(" ".join(options).encode())
    hasher.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    for path in files:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def build(name, options, sources, obj, jobs, timeout):
    key = digest(sources, options)
    stamp = obj / "inputs.sha256"
    binary = obj / "Vcdpd_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        say(f"{name}: reusing the build in {obj}")
        return binary
    if obj.exists():
        shutil.rmtree(obj)
    say(f"{name}: building with Verilator in {obj}")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", "cdpd_tb", "-Mdir", str(obj)]
    command += options + [str(path) for path in sources]
    log = obj.parent / f"{obj.name}.log"
    code = run(command, log, timeout)
    if code != 0 or not binary.exists():
        print(tail(log))
        stop(f"{name} build failed, see {log}")
    stamp.write_text(key)
    say(f"{name}: built ({elapsed()})")
    return binary


def figures(log):
    text = Path(log).read_text(errors="replace")
    found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^(BENCH FAIL|ERROR|%Error|%Fatal)", text, re.M)
    return found, bool(passed)


# Options
parser = argparse.ArgumentParser(description="Idle and half-load standard-cell power of the lane, against full load.")
parser.add_argument("--engine-netlist", type=Path, default=ENGINE_RESULTS / "6_final.v")
parser.add_argument("--top-netlist", default=str(TOP_RESULTS / "6_final.v"),
                    help="netlist of cdpd_top, or 'rtl' to simulate the top from its RTL and report the engines alone")
parser.add_argument("--engine-spef", default="auto", help="SPEF of the engine, 'auto' (beside its netlist) or 'none'")
parser.add_argument("--top-spef", default="auto", help="SPEF of the top, 'auto' (beside its netlist) or 'none'")
parser.add_argument("--corner", choices=("typical", "slow"), default="typical")
parser.add_argument("--period-ns", type=float, default=0.8889)
parser.add_argument("--work", type=Path, default=ROOT / "build/power_ratios")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--activity", type=Path, help="folder with activity_<run>.saif from an earlier run; no simulation")
parser.add_argument("--timeout-minutes", type=float, default=45)
args = parser.parse_args()
timeout = args.timeout_minutes * 60
rtl_top = args.top_netlist == "rtl"
top_netlist = None if rtl_top else Path(args.top_netlist).resolve()
engine_netlist = args.engine_netlist.resolve()


def spef_of(option, netlist):
    if option == "none" or netlist is None:
        return None
    if option == "auto":
        candidate = netlist.with_suffix(".spef")
        return candidate if candidate.exists() else None
    path = Path(option).resolve()
    if not path.exists():
        stop(f"{path} does not exist")
    return path


engine_spef = spef_of(args.engine_spef, engine_netlist)
top_spef = spef_of(args.top_spef, top_netlist)

# Check the tools and inputs
for tool in ("verilator", "sta"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not on PATH")
for path in [engine_netlist, SRAM_MODEL, BENCH, DRIVER, REPORT_TCL, KIT_LIBERTY / f"{MACRO}.lib"] + ([top_netlist] if top_netlist else []):
    if not path.exists():
        stop(f"{path} does not exist")
package = (ROOT / "rtl/cdpd_pkg.sv").read_text()
engines_match = re.search(r"NUM_ENGINES\s*=\s*(\d+)", package)
if not engines_match:
    stop("NUM_ENGINES not found in rtl/cdpd_pkg.sv")
engines = int(engines_match.group(1))
args.work.mkdir(parents=True, exist_ok=True)
say(f"engine netlist {engine_netlist}")
say(f"top netlist {top_netlist if top_netlist else 'none, the top is simulated from its RTL and left out of the power'}")
say(f"parasitics: engine {engine_spef or 'none'}, top {top_spef or 'none'}")
say(f"Liberty corner {args.corner}, {engines} engines, work folder {args.work}")


# Sequential cell models
# The kit's flop, latch and clock-gate models pass their clock and data through $setuphold delayed
# copies into UDP tables. In Verilator a chain of kit flops then shifts more than one stage on an
# edge, because a flop can take the new value of the flop before it. These models replace them with
# plain edge and level processes of the same function.
SEQUENTIAL = [
    ("DFFHQN", ("QN", "D", "CLK"), "always @(posedge CLK) QN <= ~D;", "QN"),
    ("DFFHQ", ("Q", "D", "CLK"), "always @(posedge CLK) Q <= D;", "Q"),
    ("DFFLQN", ("QN", "D", "CLK"), "always @(negedge CLK) QN <= ~D;", "QN"),
    ("DFFLQ", ("Q", "D", "CLK"), "always @(negedge CLK) Q <= D;", "Q"),
    ("SDFH", ("QN", "D", "SE", "SI", "CLK"), "always @(posedge CLK) QN <= ~(SE ? SI : D);", "QN"),
    ("SDFL", ("QN", "D", "SE", "SI", "CLK"), "always @(negedge CLK) QN <= ~(SE ? SI : D);", "QN"),
    ("DFFASRHQN", ("QN", "D", "RESETN", "SETN", "CLK"),
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;", "QN"),
    ("DHL", ("Q", "D", "CLK"), "always @(*) if (CLK) Q = D;", "Q"),
    ("DLL", ("Q", "D", "CLK"), "always @(*) if (!CLK) Q = D;", "Q"),
    ("ICG", ("GCLK", "ENA", "SE", "CLK"),
     "/*verilator tracing_off*/\n  reg open;\n  always @(*) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;", None),
]
VT_SUFFIXES = ("R", "L", "SL")


def write_cell_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []

    # Copy the kit's combinational models for every threshold, tracing their ports only
    for kit_file in sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]:
        if "_SEQ_" in kit_file.name:
            continue
        text = kit_file.read_text()
        text = re.sub(r"(module \w+\s*\([^)]*\);\s*\n(?:\s*(?:input|output|inout)\b[^;]*;\s*\n)*)",
                      r"\1/*verilator tracing_off*/\n", text)
        text = text.replace("endmodule", "/*verilator tracing_on*/\nendmodule")
        for suffix in VT_SUFFIXES:
            target = folder / f"{kit_file.stem}_{suffix}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)

    # Write the sequential models, named after the kit's
    seq_files = list(KIT_MODELS.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if len(seq_files) != 1:
        stop(f"expected one sequential model file in {KIT_MODELS}")
    lines = ["// Sequential cells for Verilator", ""]
    for name, ports in re.findall(r"^module (\w+)_ASAP7_75t_R\s*\(([^)]*)\);", seq_files[0].read_text(), re.M):
        ports = tuple(port.strip() for port in ports.split(","))
        for prefix, wanted, body, register in SEQUENTIAL:
            if name.startswith(prefix):
                break
        else:
            stop(f"no model for the sequential cell {name}")
        if set(ports) != set(wanted):
            stop(f"{name} has the ports {ports}, the model expects {wanted}")
        for suffix in VT_SUFFIXES:
            lines.append(f"module {name}_ASAP7_75t_{suffix} ({', '.join(ports)});")
            for port in ports:
                direction = "output" if port in ("Q", "QN", "GCLK") else "input"
                kind = " reg" if port == register else ""
                lines.append(f"  {direction}{kind} {port};")
            lines.append(f"  {body}")
            lines.append("/*verilator tracing_on*/")
            lines.append("endmodule")
            lines.append("")
    target = folder / "asap7_sequential.v"
    target.write_text("\n".join(lines))
    written.append(target)
    return written


def rtl_sources(without_engine):
    packages = [ROOT / "rtl/cdpd_datapath_pkg.sv", ROOT / "rtl/cdpd_pkg.sv"]
    others = [path for path in sorted((ROOT / "rtl").glob("*.sv")) if path not in packages]
    if without_engine:
        others = [path for path in others if path.name != "cdpd_engine.sv"]
    return packages + others


def bench_windows(binary, folder, jobs):
    def one(name):
        log = folder / f"{name}.log"
        code = run([str(binary), f"+test={name}", f"+period_ns={args.period_ns}"], log, timeout)
        found, passed = figures(log)
        if code != 0 or not passed:
            return name, None, f"RTL run failed, see {log}"
        if "steady_from_ns" not in found or "steady_to_ns" not in found:
            return name, None, f"no FIGURE steady_from_ns and steady_to_ns in {log}"
        return name, (float(found["steady_from_ns"]), float(found["steady_to_ns"])), None

    windows = {}
    with ThreadPoolExecutor(jobs) as pool:
        for name, window, problem in pool.map(one, RUNS):
            if problem:
                stop(f"{name}: {problem}")
            windows[name] = window
            say(f"{name}: steady window {window[0]:.1f} to {window[1]:.1f} ns ({(window[1] - window[0]) / args.period_ns:.0f} cycles)")
    return windows


def window_activity(head_path, window_path, out_path, window_ns):
    value = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
    keep = LANE_SCOPE.split("/")
    stack = []
    written = 0
    dropped = 0
    duration = None
    with open(head_path) as head, open(window_path) as window, open(out_path, "w") as out:
        for head_line, line in zip(head, window):
            text = line.strip()

            # Copy the header with the window's own duration
            if not stack and not text.startswith("(INSTANCE "):
                if text.startswith("(TIMESCALE "):
                    scale = re.fullmatch(r"\(TIMESCALE (\d+)\s*(fs|ps|ns)\)", text)
                    if not scale:
                        stop(f"unknown {text} in {window_path}")
                    per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[scale.group(2)] / int(scale.group(1))
                    duration = round((window_ns[1] - window_ns[0]) * per_ns)
                    out.write(line)
                elif text.startswith("(DURATION "):
                    out.write(f"(DURATION {duration})\n")
                elif text != ")":
                    out.write(line)
                continue

            # Open scopes, written only when a value inside them is written
            if text.startswith("(INSTANCE ") or text == "(NET":
                name = text[10:] if text.startswith("(INSTANCE ") else None
                inside = [entry["name"] for entry in stack if entry["name"]]
                hidden = bool(stack and stack[-1]["hidden"])
                if name is not None:
                    path = inside + [name]
                    outside = path[:len(keep)] != keep[:len(path)]

                    # OpenSTA's SAIF reader takes no '/' in a name and no '$' at its start
                    if not hidden and not outside and ("/" in name or name.startswith("$")):
                        dropped += 1
                        hidden = True
                    hidden = hidden or outside
                else:
                    hidden = hidden or len(inside) < len(keep)
                stack.append({"line": line, "name": name, "shown": False, "hidden": hidden})
                continue
            if text == ")":
                if stack.pop()["shown"]:
                    out.write(" " * len(stack) + ")\n")
                continue

            # Take the toggles of the window, less the first-value toggle counted at its start
            match = value.match(text)
            head_match = value.match(head_line.strip())
            if not match or not head_match or head_match.group(1) != match.group(1):
                stop(f"{window_path} and {head_path} differ or cannot be read at '{text[:80]}'")
            high = int(match.group(3))
            toggles = int(match.group(4)) - (int(head_match.group(4)) & 1)
            if toggles < 0:
                stop(f"{match.group(1)} has no toggle at the start of {window_path} although the head ends high")
            if stack[-1]["hidden"]:
                continue
            for depth, entry in enumerate(stack):
                if not entry["shown"]:
                    out.write(" " * depth + entry["line"].strip() + "\n")
                    entry["shown"] = True
            out.write(f"{' ' * len(stack)}({match.group(1)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            written += 1
        out.write(")\n")
        if next(head, None) is not None or next(window, None) is not None:
            stop(f"{window_path} and {head_path} have different lengths")
    if duration is None or written == 0:
        stop(f"no activity read from {window_path}")
    return written, dropped


def scan_activity(path):
    """Collect the enables of every SRAM and the clock pins of every clock gate."""
    pattern = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
    srams = []
    gates = []
    scope = []
    values = {}
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            scope.append(text[10:])
            values = {}
        elif text == "(NET":
            scope.append(None)
        elif text == ")" and scope:
            name = scope.pop()
            if name is None:
                continue
            if {"ren_in", "wen_in", "wclk"} <= values.keys():
                srams.append(("/".join(item for item in scope + [name] if item), values))
            if {"GCLK", "ENA", "CLK"} <= values.keys():
                gates.append(values)
            values = {}
        else:
            match = pattern.match(text)
            if match and match.group(1) in ("ren_in", "wen_in", "wclk", "GCLK", "ENA", "CLK"):
                values[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return srams, gates


def liberty_group(text, start):
    """Return the end of the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    stop("unbalanced braces in the SRAM's Liberty")


def sram_energies(path):
    """Read the energy of one transition of every SRAM pin (pJ) and the leakage (mW) from its Liberty."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
    volt = re.search(r"voltage_unit\s*:\s*\"([\d.]+)(mV|V)\"", text)
    leak_unit = re.search(r"leakage_power_unit\s*:\s*\"([\d.]+)(nW|uW|mW)\"", text)
    leakage = re.search(r"(?<!\w)cell_leakage_power\s*:\s*([\d.eE+-]+)", text)
    if not (load and volt and leak_unit and leakage):
        stop(f"the units or the leakage of {path} cannot be read")
    farad_pf = float(load.group(1)) * {"pf": 1.0, "ff": 1e-3}[load.group(2).lower()]
    volt_v = float(volt.group(1)) * {"V": 1.0, "mV": 1e-3}[volt.group(2)]
    leakage_mw = float(leakage.group(1)) * float(leak_unit.group(1)) * {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[leak_unit.group(2)]
    energies = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end() - 1:liberty_group(text, match.end() - 1)]
        values = set()
        for group in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
            power = body[group.end() - 1:liberty_group(body, group.end() - 1)]
            for table in re.findall(r"values\s*\(([^)]*)\)", power):
                values |= {float(item) for item in re.findall(r"[\d.eE+-]+", table)}
        if len(values) > 1:
            stop(f"pin {match.group(2)} of {path} has energies that depend on slew, edge or state {sorted(values)}, "
                 "which this estimate does not model")
        if values:
            energies[match.group(2)] = values.pop() * farad_pf * volt_v * volt_v
    if not energies:
        stop(f"no pin of {path} has internal power")
    return energies, leakage_mw


def sram_estimate(path, energies, leakage_mw):
    """Return the SRAM power (mW) and the count of SRAMs, from the toggles of their pins in a SAIF window."""
    value = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
    per_ns = None
    duration = None
    scope = []
    pins = {}
    toggles = {}
    for line in open(path):
        text = line.strip()
        if text.startswith("(TIMESCALE "):
            scale = re.fullmatch(r"\(TIMESCALE (\d+)\s*(fs|ps|ns)\)", text)
            per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[scale.group(2)] / int(scale.group(1))
        elif text.startswith("(DURATION "):
            duration = int(text[10:].rstrip(")"))
        elif text.startswith("(INSTANCE "):
            scope.append(text[10:])
            pins = {}
        elif text == "(NET":
            scope.append(None)
        elif text == ")" and scope:
            name = scope.pop()
            if name is not None and {"ren_in", "wen_in", "wclk"} <= pins.keys():
                toggles["/".join(item for item in scope + [name] if item)] = pins
            if name is not None:
                pins = {}
        else:
            match = value.match(text)
            if match:
                pin = re.sub(r"\\?\[\d+\\?\]$", "", match.group(1))
                pins[pin] = pins.get(pin, 0) + int(match.group(2))
    if not per_ns or not duration or not toggles:
        stop(f"no SRAM pins or no duration in {path}")
    missing = {pin for instance in toggles.values() for pin in energies if pin not in instance}
    if missing:
        stop(f"the SRAMs in {path} lack activity on {', '.join(sorted(missing))}")
    seconds = duration / per_ns * 1e-9
    energy_pj = sum(count * energies[pin] for instance in toggles.values() for pin, count in instance.items()
                    if pin in energies)
    return energy_pj * 1e-12 / seconds * 1e3 + leakage_mw * len(toggles), len(toggles)


# Activity windows from the RTL testbench
# The testbench prints its steady window only after the run (it counts output beats under load),
# so the window is taken from a run on the RTL, and every netlist run must print the same one.
if args.activity is None:
    cell_models = write_cell_models(args.work / "cells")
    sequential_models = [path for path in cell_models if path.name == "asap7_sequential.v"]
    window_folder = args.work / "windows"
    window_folder.mkdir(exist_ok=True)
    compile_options = ["-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--output-split-cfuncs", "3000"]
    rtl_options = ["--timing", "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + VERILATOR_WARNINGS
    rtl_binary = build("RTL testbench", rtl_options, rtl_sources(False) + [SRAM_MODEL] + sequential_models + [BENCH, DRIVER],
                       window_folder / "obj", args.jobs, timeout)
    windows = bench_windows(rtl_binary, window_folder, args.jobs)
    (args.work / "windows.json").write_text(json.dumps(windows, indent=1))

    # Build the netlist testbench
    # The engine is its own hierarchical block, so Verilator translates it once for all its instances.
    # A tracing_off rule for the testbench's file would also stop the trace of everything below
    # it in a hierarchical build, so the testbench is traced too and left out of the activity later.
    config = args.work / "lane.vlt"
    config.write_text('`verilator_config\nhier_block -module "cdpd_engine"\n')
    design = (rtl_sources(True) if rtl_top else [top_netlist]) + [engine_netlist]
    lane_options = ["--hierarchical", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore"]
    lane_options += compile_options + VERILATOR_WARNINGS
    lane_binary = build("netlist testbench", lane_options, [config] + design + [SRAM_MODEL] + cell_models + [BENCH, DRIVER],
                        args.work / "lane_obj", args.jobs, timeout)

    # Run the three loads on the netlists, tracing each window
    def simulate(name):
        start, end = windows[name]
        head = args.work / f"head_{name}.saif"
        window = args.work / f"window_{name}.saif"
        log = args.work / f"{name}.log"
        command = [str(lane_binary), f"+test={name}", f"+period_ns={args.period_ns}", f"+saif_head={head}",
                   f"+saif_window={window}", f"+window_from_ns={start}", f"+window_to_ns={end}"]
        begun = time.time()
        code = run(command, log, timeout)
        found, passed = figures(log)
        if code != 0 or not passed:
            return name, f"netlist run failed (exit {code}), see {log}"
        if "power_window: activity window" not in log.read_text():
            return name, f"the activity window was not written, see {log}"
        printed = (float(found.get("steady_from_ns", "nan")), float(found.get("steady_to_ns", "nan")))
        if not all(abs(a - b) <= WINDOW_TOLERANCE_NS for a, b in zip(printed, (start, end))):
            return name, f"the netlist run printed the window {printed}, the RTL run {start, end}"
        written, dropped = window_activity(head, window, args.work / f"activity_{name}.saif", windows[name])
        head.unlink()
        window.unlink()
        return name, (time.time() - begun, written, dropped)

    say(f"running {', '.join(RUNS)} on the netlists")
    with ThreadPoolExecutor(args.jobs) as pool:
        for name, result in pool.map(simulate, RUNS):
            if isinstance(result, str):
                stop(f"{name}: {result}")
            seconds, written, dropped = result
            say(f"{name}: bench passed, {written} pin and port activities in the window ({seconds:.0f} s)")
            if dropped:
                say(f"{name}: {dropped} instances have names that SAIF cannot carry, their pins keep propagated activity")
    activity = {name: args.work / f"activity_{name}.saif" for name in RUNS}
else:
    activity = {name: args.activity / f"activity_{name}.saif" for name in RUNS}
    for name, path in activity.items():
        if not path.exists():
            stop(f"{path} does not exist")
    say(f"taking the activity from {args.activity}, no simulation")


# Check the SRAM enables over the idle window
srams, gates = scan_activity(activity["idle"])
expected_srams = SRAMS_PER_ENGINE * engines
enabled = [(path, values) for path, values in srams if values["ren_in"][0] or values["wen_in"][0]]
sram_pass = len(srams) == expected_srams and not enabled
for path, values in enabled:
    say(f"idle: SRAM {path} has ren_in high for {values['ren_in'][0]} and wen_in for {values['wen_in'][0]} time units")
say(f"idle: {len(enabled)} of {len(srams)} SRAMs ({expected_srams} expected) enabled in the window")
open_gates = [values for values in gates if values["GCLK"][1]]
say(f"idle: {len(open_gates)} of {len(gates)} clock gates pass clock edges in the window")


# Estimate the SRAM power from the macro's Liberty and the toggles of its pins
# OpenSTA's macro figure holds the clock pins' internal power and the leakage, but none of the
# internal power that the Liberty gives the address and data buses, so every pin is summed here.
energies, sram_leakage_mw = sram_energies(KIT_LIBERTY / f"{MACRO}.lib")
say(f"SRAM Liberty: {', '.join(f'{pin} {energy:g} pJ' for pin, energy in sorted(energies.items()))} a transition, "
    f"leakage {sram_leakage_mw * 1e3:g} uW")
sram_estimates = {}
for name in RUNS:
    estimate, count = sram_estimate(activity[name], energies, sram_leakage_mw)
    if count != expected_srams:
        stop(f"{name}: {count} SRAMs in the activity, {expected_srams} expected")
    sram_estimates[name] = estimate
    say(f"{name}: {count} SRAMs {estimate:.2f} mW from their Liberty and pin toggles (estimate)")


# Report the power of each run
corner = {"typical": "TT", "slow": "SS"}[args.corner]
liberty = sorted(path for vt in ("L", "R", "SL") for path in KIT_LIBERTY.glob(f"asap7sc7p5t_*_{vt}VT_{corner}_nldm_*.lib*"))
liberty.append(KIT_LIBERTY / f"{MACRO}.lib")
if rtl_top:
    scopes = [f"{LANE_SCOPE}/g_engine[{index}]/u_engine" for index in range(engines)]
    sdc = ROOT / "constraints/cdpd_engine_func.sdc"
else:
    scopes = [LANE_SCOPE]
    sdc = ROOT / "constraints/cdpd_top_func.sdc"
clock_tree = True
for netlist in [engine_netlist] + ([top_netlist] if top_netlist else []):
    if not re.search(rb"\bclkbuf_", netlist.read_bytes()):
        clock_tree = False


def power(name):
    folder = args.work / f"power_{name}"
    folder.mkdir(exist_ok=True)
    for old in folder.glob("*"):
        old.unlink()
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(str(path) for path in liberty),
        "POWER_NETLISTS": " ".join(str(path) for path in ([engine_netlist] if rtl_top else [top_netlist, engine_netlist])),
        "POWER_TOP": "cdpd_engine" if rtl_top else "cdpd_top",
        "POWER_SDC": str(sdc),
        "POWER_SAIF": str(activity[name]),
        "POWER_SCOPES": " ".join(scopes),
        "POWER_TOP_SPEF": str(top_spef or ""),
        "POWER_ENGINE_SPEF": str(engine_spef or ""),
        "POWER_MACRO": MACRO,
        "POWER_CLOCK_TREE": "1" if clock_tree else "0",
        "POWER_OUT": str(folder),
    })
    log = folder / "sta.log"
    with open(log, "w") as output:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(REPORT_TCL)], cwd=ROOT, env=environment,
                                  stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"OpenSTA timed out, see {log}"
    if code != 0 or "power_report: done" not in log.read_text(errors="replace"):
        return name, f"OpenSTA failed (exit {code}), see {log}"

    # Sum the scopes: standard cells are the total less the SRAMs and pads
    result = {"cells_mw": 0.0, "sram_mw": 0.0, "engines_mw": None, "groups": {}, "annotated": [], "srams": 0}
    for index in range(len(scopes)):
        # OpenSTA writes the escapes of instance names into its JSON unchanged
        total = json.loads((folder / f"power_{index}.json").read_text().replace("\\", "\\\\"))
        macros = json.loads((folder / f"macros_{index}.json").read_text().replace("\\", "\\\\"))
        sram = sum(item["total"] for item in macros)
        if abs(total["Macro"]["total"] - sram) > 1e-4 * max(sram, 1e-6):
            return name, f"the Macro group ({total['Macro']['total']} W) is not the SRAMs alone ({sram} W)"
        result["cells_mw"] += (total["Total"]["total"] - sram - total["Pad"]["total"]) * 1e3
        result["sram_mw"] += sram * 1e3
        result["srams"] += len(macros)
        engine_file = folder / f"engines_{index}.json"
        if engine_file.exists():
            engine_power = json.loads(engine_file.read_text().replace("\\", "\\\\"))
            result["engines_mw"] = (sum(item["total"] for item in engine_power) - sram) * 1e3
        for group in ("Sequential", "Combinational", "Clock"):
            result["groups"][group] = result["groups"].get(group, 0.0) + total[group]["total"] * 1e3
        counts = dict((key, int(count)) for key, count in
                      re.findall(r"^(\w+)\s+(\d+)$", (folder / f"annotation_{index}.txt").read_text(), re.M))
        if "saif" not in counts:
            return name, f"no pin took its activity from the SAIF, see {folder}"
        result["annotated"].append(counts["saif"] / sum(counts.values()))
    return name, result


# The typical corner is the sign-off's power corner and the SRAM's only view. The slow corner
# (0.63 V, 100 C) raises leakage, and with it the idle share.
say(f"power with the {args.corner} Liberty ({corner}) in OpenSTA, {'per engine' if rtl_top else 'whole lane'}")
results = {}
with ThreadPoolExecutor(args.jobs) as pool:
    for name, result in pool.map(power, RUNS):
        if isinstance(result, str):
            stop(f"{name}: {result}")
        results[name] = result
        groups = result["groups"]
        say(f"{name}: standard cells {result['cells_mw']:.2f} mW (sequential {groups['Sequential']:.2f}, "
            f"combinational {groups['Combinational']:.2f}, clock {groups['Clock']:.2f}), "
            f"{result['srams']} SRAMs {result['sram_mw']:.2f} mW, "
            f"{min(result['annotated']) * 100:.1f}% of pins annotated")
        if result["engines_mw"] is not None:
            say(f"{name}: standard cells {result['engines_mw']:.2f} mW in the engines, "
                f"{result['cells_mw'] - result['engines_mw']:.2f} mW in the top")

# Judge the ratios
failures = []
for name, result in results.items():
    if min(result["annotated"]) < MIN_ANNOTATED:
        failures.append(f"{name}: only {min(result['annotated']) * 100:.1f}% of the pins have simulated activity")
    if result["srams"] != expected_srams:
        failures.append(f"{name}: OpenSTA found {result['srams']} SRAMs, {expected_srams} expected")
full = results["workload"]["cells_mw"]
if full <= 0:
    stop("full-load power is not positive")
idle_ratio = results["idle"]["cells_mw"] / full
half_ratio = results["half_load"]["cells_mw"] / full
idle_pass = idle_ratio <= IDLE_LIMIT
half_pass = half_ratio <= HALF_LIMIT
print()
print(f"{'run':<10} {'cells mW':>9} {'SRAMs mW':>9} {'estimate':>9} {'annotated':>10}")
for name in RUNS:
    result = results[name]
    print(f"{name:<10} {result['cells_mw']:>9.2f} {result['sram_mw']:>9.2f} {sram_estimates[name]:>9.2f} "
          f"{min(result['annotated']) * 100:>9.1f}%")
print()
what = "engines only, the top from RTL is left out" if rtl_top else "whole lane"
say(f"netlists: engine {engine_netlist.name}{', top ' + top_netlist.name if top_netlist else ''} ({what})")
if not clock_tree:
    say("note: a netlist without its clock tree leaves clock power an estimate until the final netlists are used")
if not (engine_spef and (top_spef or rtl_top)):
    say("note: wire loads are missing without parasitics, so these figures are estimates")
say("note: SRAM power rests on the typical-only Liberty of the macro and is reported apart; 'SRAMs mW' is "
    "OpenSTA's (clock pins and leakage), 'estimate' adds the buses' internal power")
full_total = full + sram_estimates["workload"]
for name, label in (("idle", "idle / full load"), ("half_load", "half / full load")):
    ratio = (results[name]["cells_mw"] + sram_estimates[name]) / full_total
    say(f"{label + ' with SRAMs':<28} {ratio * 100:6.2f}%  estimate, not judged")
say(f"idle / full load      {idle_ratio * 100:6.2f}%  limit {IDLE_LIMIT * 100:.0f}%  {'PASS' if idle_pass else 'FAIL'}")
say(f"half / full load      {half_ratio * 100:6.2f}%  limit {HALF_LIMIT * 100:.0f}%  {'PASS' if half_pass else 'FAIL'}")
say(f"SRAMs enabled idle    {len(enabled)} of {len(srams)}  {'PASS' if sram_pass else 'FAIL'}")
for failure in failures:
    say(f"error: {failure}")
say(f"finished in {elapsed()}")
if idle_pass and half_pass and sram_pass and not failures:
    say("PASS")
    sys.exit(0)
say("FAIL")
sys.exit(1)
