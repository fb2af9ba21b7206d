#!/usr/bin/env python3
"""Engine unit testbenches"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Read path of the SRAM model, and the same path with one bit forced. The BIST
# testbench runs once more on each faulty copy and must then see bist_fail.
MODEL_READ = "rdata_out <= mem[raddr_in];"
STUCK_AT = {
    "stuck1": "rdata_out <= mem[raddr_in] | ((raddr_in == 6'd42) ? 64'h0000_0000_0002_0000 : 64'h0);",
    "stuck0": "rdata_out <= mem[raddr_in] & ((raddr_in == 6'd7) ? 64'h7fff_ffff_ffff_ffff : ~64'h0);",
}


def benches(rtl, model, vectors):
    """Return (name, top, sources, parameters) of every testbench."""
    gate = [rtl / "cdpd_clock_gate.sv", CELL_MODEL]
    sram = [rtl / "cdpd_sram_1r1w_64x64.sv", model]
    units = ROOT / "tb/units"
    found = [
        ("ingest", "ingest_tb",
         [units / "ingest_tb.sv", rtl / "cdpd_engine_ctrl.sv", rtl / "cdpd_engine_ingest.sv"] + gate, {}),
        ("egress", "egress_tb",
         [units / "egress_tb.sv", rtl / "cdpd_engine_egress.sv"] + gate, {}),
        ("mbist", "mbist_tb",
         [units / "mbist_tb.sv", rtl / "cdpd_mbist.sv"] + sram + gate, {}),
    ]
    datapath = ["cdpd_datapath_pkg.sv", "cdpd_fft64.sv", "cdpd_reorder.sv", "cdpd_coef_mult.sv"]
    if all((rtl / name).exists() for name in datapath):
        # Packages go first, and Verilator finds the modules below cdpd_engine by file name
        engine = [rtl / "cdpd_datapath_pkg.sv", rtl / "cdpd_pkg.sv", rtl / "cdpd_engine.sv"]
        found.append(("engine", "engine_tb", [units / "engine_tb.sv"] + engine + [model, CELL_MODEL],
                      {"VECTORS": '"' + str(vectors) + '"'}))
    return found


def sources_dir(sources):
    """Folder of the RTL under test, for Verilator's module search."""
    return next(source.parent for source in sources if source.name.startswith("cdpd_"))


def plant(model, kind, build):
    """Write a copy of the SRAM model with one stuck bit on its read path."""
    text = model.read_text()
    if text.count(MODEL_READ) != 1:
        raise SystemExit(f"cannot plant a fault: read statement not found in {model}")
    copy = build / f"fakeregfile_64x64_{kind}.v"
    copy.write_text(text.replace(MODEL_READ, STUCK_AT[kind]))
    return copy


def run(name, top, sources, parameters, build, jobs):
    """Build and run one testbench, returning True when it passes."""
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-j", str(jobs), "--Mdir", str(work / "obj"),
               "--top-module", top, "-o", top, "-y", str(sources_dir(sources))]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(source) for source in sources]
    print(f"[{name}] building", flush=True)
    built = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(built.stdout[-3000:] + built.stderr[-3000:])
        print(f"[{name}] FAIL: build error, see {work / 'build.log'}", flush=True)
        return False
    print(f"[{name}] running", flush=True)
    lines = []
    with subprocess.Popen([str(work / "obj" / top)], cwd=work, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            lines.append(line)
            print(f"[{name}]   {line}", end="", flush=True)
    (work / "run.log").write_text("".join(lines))
    passed = process.returncode == 0 and any(line.startswith(f"{top}: PASS") for line in lines)
    print(f"[{name}] {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to test")
    parser.add_argument("--build", type=Path, default=ROOT / "build/engine_units", help="build folder")
    parser.add_argument("--only", action="append", help="run only this testbench (repeatable)")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="random seed of the testbenches and vectors")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        raise SystemExit("verilator is not on PATH")
    if not CELL_MODEL.exists():
        raise SystemExit(f"cell model not found: {CELL_MODEL}")
    rtl = args.rtl.resolve()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    model = ROOT / "tb/models/fakeregfile_64x64.v"

    vectors = build / "vectors"
    runs = benches(rtl, model, vectors)
    names = [name for name, *_ in runs]
    if "engine" not in names and not args.only:
        print("engine bench skipped: the datapath units are not in the RTL folder yet, so this run FAILS")
    for kind in STUCK_AT:
        runs.append((f"mbist_{kind}", "mbist_tb",
                     [ROOT / "tb/units/mbist_tb.sv", rtl / "cdpd_mbist.sv", rtl / "cdpd_sram_1r1w_64x64.sv",
                      plant(model, kind, build), rtl / "cdpd_clock_gate.sv", CELL_MODEL],
                     {"EXPECT_FAIL": 1}))
    if args.only:
        unknown = set(args.only) - {name for name, *_ in runs}
        if unknown:
            raise SystemExit(f"unknown testbench: {', '.join(sorted(unknown))}")
        runs = [entry for entry in runs if entry[0] in args.only]

    results = {}
    for name, top, sources, parameters in runs:
        if name == "engine":
            print("[engine] writing vectors", flush=True)
            golden = subprocess.run([sys.executable, "-B", str(ROOT / "tb/units/engine_golden.py"), str(vectors),
                                     "--seed", str(args.seed)])
            if golden.returncode != 0:
                results[name] = False
                continue
        if top != "mbist_tb":
            parameters = dict(parameters, SEED=args.seed)
        results[name] = run(name, top, sources, parameters, build, args.jobs)
    if "engine" not in names and not args.only:
        results["engine"] = False
    print("summary: " + ", ".join(f"{name} {'PASS' if ok else 'FAIL'}" for name, ok in results.items()))
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
