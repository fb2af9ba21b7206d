#!/usr/bin/env python3
"""Four-state reset simulation of cdpd_top"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "four_state_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeregfile_64x64.v"
CELL_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
RVT_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)(buf|not) \((QN?),", re.MULTILINE)
PASS_LINE = "FOUR_STATE PASS"


def fail(message):
    print(f"four_state: {message}")
    print("FOUR_STATE FAIL")
    sys.exit(1)


def run(command, log, seconds, env=None):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=seconds, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {seconds} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    print(f"four_state: {command[0]} done in {time.time() - start:.0f} s")


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def exists(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    return Path(path)


# Elaborate the RTL with Yosys and slang into plain Verilog. Icarus cannot read
# the named assignment pattern of a packed struct in cdpd_complex_mult, nor a
# variable index into a member of a packed struct in cdpd_booth_encoder and
# cdpd_booth_product, so it simulates the elaborated design instead.
def elaborate_rtl(out):
    tool("yosys")
    design = json.loads(exists(ROOT / "design.json").read_text())
    sources = [str(exists(ROOT / name)) for name in design["files"]]

    stubs = out / "cell_stubs.v"
    stubs.write_text(
        "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n"
        "module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,\n"
        "  input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);\nendmodule\n")

    elaborated = out / "cdpd_top_rtl.v"
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {stubs}",
        f"read_slang --keep-hierarchy --top {design['top']} --ignore-assertions {' '.join(sources)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
        ""]))
    print(f"four_state: elaborating {len(sources)} RTL files with Yosys")
    run(["yosys", "-q", "-s", str(script)], out / "elaborate.log", 600, dict(os.environ, TMPDIR="/tmp"))
    return [elaborated], [exists(CELL_FOLDER / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]


# Write the kit's cell models for every threshold voltage. The kit ships RVT
# models only, so the LVT and SLVT cells get copies under their own names,
# since the flavours differ in timing and not in function. Flop and latch
# outputs get 10 ps in these copies: the kit's flops are UDPs that update in
# the active region, so without it a flop on a deeper zero-delay clock branch
# would take the value that a flop on a shallower branch has just launched.
def netlist_cells(out):
    models = sorted(CELL_FOLDER.glob("asap7sc7p5t_*_RVT_*.v")) + [exists(CELL_FOLDER / "empty.v")]
    if len(models) < 6:
        fail(f"the ASAP7 cell models are incomplete in {CELL_FOLDER}")
    copies = []
    for model in models:
        text = model.read_text(errors="replace")
        if "_SEQ_" in model.name:
            text, count = SEQUENTIAL_OUTPUT.subn(r"\1\2 #(0.01) (\3,", text)
            if count == 0:
                fail(f"no flop output found in {model}, so its output delay cannot be added")
        for suffix in SUFFIXES:
            copy = out / f"{model.stem}{suffix}.v"
            copy.write_text(re.sub(r"\b(\w+)" + RVT_SUFFIX + r"\b", r"\1" + suffix, text))
            copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of cdpd_top is unknown after reset.")
    parser.add_argument("--netlist", nargs="+", type=Path, metavar="FILE",
                        help="netlist files of the top and its engine, simulated instead of rtl/")
    parser.add_argument("--cycles", type=int, default=160, help="cycles of input traffic")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "four_state", help="build folder")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of the simulation")
    args = parser.parse_args()

    tool("iverilog")
    tool("vvp")
    exists(BENCH)
    exists(SRAM_MODEL)
    args.out.mkdir(parents=True, exist_ok=True)

    # Collect the design and its models
    if args.netlist:
        design = [exists(path).resolve() for path in args.netlist]
        cells = netlist_cells(args.out)
        print(f"four_state: {len(design)} netlist files, {len(cells)} cell model files")
    else:
        design, cells = elaborate_rtl(args.out)

    # Compile the bench first, so that files without a timescale take its 1 ns / 1 ps
    program = args.out / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(program), str(BENCH)]
    command += [str(path) for path in design] + [str(SRAM_MODEL)] + [str(path) for path in cells]
    print("four_state: compiling with Icarus Verilog")
    run(command, args.out / "compile.log", 600)

    # Simulate, and read the bench's own verdict
    print(f"four_state: simulating {args.cycles} cycles of traffic")
    log = args.out / "simulate.log"
    run(["vvp", "-n", str(program), f"+cycles={args.cycles}"], log, args.seconds)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("four_state:") or line.startswith("ERROR"):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOUR_STATE ")]
    if not verdicts:
        fail(f"the simulation printed no verdict, see {log}")
    if verdicts != [PASS_LINE] or any(line.startswith("ERROR") for line in lines):
        fail(f"the bench reported errors, see {log}")
    print(PASS_LINE)


if __name__ == "__main__":
    main()
