#!/usr/bin/env python3
"""Engine memory BIST in netlist simulation."""

import argparse
import re
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import ROOT, fail, require

LEVEL = "cdpd_engine"
MACRO = "fakeregfile_64x64"
WRAPPERS = {"fft": "u_fft_sram", "coef": "u_coef_sram", "ifft": "u_ifft_sram"}
BENCH = ROOT / "tb/mbist_netlist_tb.sv"
MODEL_WRITE = "mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);"


def faulty_model(folder, address, bit, value):
    """Write a copy of the SRAM model, renamed, whose cell at one address and bit is stuck."""
    text = require(netlist_sim.SRAM_MODEL, "SRAM model").read_text()
    if text.count(MODEL_WRITE) != 1 or text.count(f"module {MACRO} ") != 1:
        fail(f"the write statement or the module line of {netlist_sim.SRAM_MODEL} has changed, "
             "so no fault can be planted")
    cell = f"((waddr_in == 6'd{address}) ? (64'd1 << {bit}) : 64'd0)"
    stuck = f"| {cell}" if value else f"& ~{cell}"
    text = text.replace(MODEL_WRITE, MODEL_WRITE[:-1] + f" {stuck};")
    copy = folder / f"{MACRO}_faulty.v"
    copy.write_text(text.replace(f"module {MACRO} ", f"module {MACRO}_faulty "))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="Verilog netlist of cdpd_engine")
    source.add_argument("--odb", type=Path, help="OpenROAD database of cdpd_engine, written out as a netlist")
    parser.add_argument("--build", type=Path, help="work folder (default build/mbist_sim)")
    parser.add_argument("--fault", choices=sorted(WRAPPERS), help="plant a stuck cell in this SRAM")
    parser.add_argument("--stuck-at", type=int, choices=(0, 1), default=1)
    parser.add_argument("--address", type=int, default=42)
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()
    build = (args.build or ROOT / "build/mbist_sim").resolve()
    build.mkdir(parents=True, exist_ok=True)
    print(f"mbist_sim: work folder {build}", flush=True)

    # Read the netlist and find its three SRAMs
    netlist = args.netlist.resolve() if args.netlist else \
        netlist_sim.write_netlist(args.odb.resolve(), build / f"{LEVEL}.v", args.time_limit)
    library = netlist_sim.Library()
    if LEVEL not in library.read_netlist(netlist):
        fail(f"{netlist} has no module {LEVEL}")
    module = library.modules[LEVEL]
    macros = sorted(name for name, (master, _) in module.instances.items() if master == MACRO)
    print(f"  read {len(module.instances)} instances, SRAMs {', '.join(macros)}", flush=True)
    roles = {}
    for role, wrapper in WRAPPERS.items():
        found = [name for name in macros if re.search(rf"(^|[./]){wrapper}[./]", name)]
        if len(found) != 1:
            fail(f"{len(found)} SRAM instances inside {wrapper}, one expected")
        roles[role] = found[0]
    if len(macros) != len(WRAPPERS):
        fail(f"{len(macros)} instances of {MACRO}, {len(WRAPPERS)} expected")

    # Plant the fault in a copy of the netlist
    sources = [BENCH, netlist, netlist_sim.SRAM_MODEL]
    if args.fault:
        instance = roles[args.fault]
        model = faulty_model(build, args.address, args.bit, args.stuck_at)
        name = re.escape(instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else f"\\{instance}")
        text, count = re.subn(rf"\b{MACRO}(\s+{name}\s*\()", rf"{MACRO}_faulty\1", netlist.read_text())
        if count != 1:
            fail(f"instance {instance} not found in {netlist}")
        faulty = build / f"{LEVEL}_faulty_{args.fault}.v"
        faulty.write_text(text)
        sources = [BENCH, faulty, netlist_sim.SRAM_MODEL, model]
        print(f"  planted stuck-at-{args.stuck_at} at address {args.address} bit {args.bit} of {instance}",
              flush=True)

    # Compile and run with Icarus
    stubs = build / "physical_cells.v"
    netlist_sim.physical_stubs(library, [LEVEL], stubs)
    sources += [stubs] + netlist_sim.simulation_cells(build / "cells")
    compiled = netlist_sim.icarus("mbist_netlist_tb", sources, build, args.time_limit)
    log = build / "run.log"
    seconds = netlist_sim.run(["vvp", "-n", str(compiled)], log, args.time_limit)
    print(f"  ran in {seconds:.0f} s", flush=True)

    # Read the bench's verdict
    lines = log.read_text().splitlines()
    for line in lines:
        if re.match(r"(ok|ERROR|BIST done) ", line):
            print(f"  {line}")
    result = [line for line in lines if re.match(r"BIST done ", line)]
    verdict = [line for line in lines if re.match(r"(PASS|FAIL) engine BIST", line)]
    print(f"mbist_sim: {time.time() - started:.0f} s", flush=True)
    if len(verdict) != 1 or len(result) != 1:
        fail(f"the bench printed no result, see {log}")
    if not verdict[0].startswith("PASS") or any(line.startswith("ERROR") for line in lines):
        print(f"FAIL engine BIST in netlist simulation{', with the planted fault' if args.fault else ''}")
        sys.exit(1)
    print("PASS engine BIST in netlist simulation")


if __name__ == "__main__":
    main()
