#!/usr/bin/env python3
"""Top-level unit testbenches

Builds the distributor, rail map, drive loop and AXI register testbenches with
Verilator and runs them, lints cdpd_top with the engine, and runs a smoke
testbench of cdpd_top against vectors of the reference model. Exits with a
non-zero status when any step fails or cannot run. With --broken, every
testbench runs on a copy of the RTL with a planted fault and must fail.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def benches(rtl):
    """Return (name, top, sources, options) of every testbench."""
    units = ROOT / "tb/units"
    gate = [rtl / "cdpd_clock_gate.sv", CELL_MODEL]
    axi = [units / "axi_tb.sv", rtl / "cdpd_reset_sync.sv", rtl / "cdpd_axi_slave.sv", rtl / "cdpd_regs.sv",
           rtl / "cdpd_drive_loop.sv", rtl / "cdpd_distributor.sv"] + gate
    return [
        ("dist", "dist_tb", [units / "dist_tb.sv", rtl / "cdpd_distributor.sv"] + gate, []),
        ("rail", "rail_tb", [units / "rail_tb.sv", rtl / "cdpd_rail_map.sv"] + gate, []),
        ("loop", "loop_tb", [units / "loop_tb.sv", rtl / "cdpd_drive_loop.sv"] + gate, []),
        ("axi", "axi_tb", axi, []),
        # the same bench with the AXI clock one core cycle later, so axi_phase takes the other phase
        ("axi_late", "axi_tb", axi, ["-GAXI_LATE=1"]),
    ]


# One planted fault per testbench: (bench, file, original text, faulty text)
FAULTS = [
    ("dist", "cdpd_distributor.sv", "localparam int BANK_HOLD   = 40;", "localparam int BANK_HOLD   = 38;"),
    ("dist", "cdpd_distributor.sv", "assign idle_long  = idle == 7'(PARK_IDLE) && !beat;",
     "assign idle_long  = idle == 7'(PARK_IDLE);"),
    ("rail", "cdpd_rail_map.sv", "signed'({segment_base, 4'b1000})", "signed'({segment_base, 4'b0111})"),
    ("loop", "cdpd_drive_loop.sv", "reading_event && !freeze && run >= mon_delay",
     "reading_event && !freeze"),
    ("loop", "cdpd_drive_loop.sv", "mean <= {reading[2], 4'd0};", "mean <= mean_next[15:0];"),
    ("loop", "cdpd_drive_loop.sv", "mean_valid <= !freeze;", "mean_valid <= 1'b1;"),
    ("axi", "cdpd_distributor.sv", "      pair_data <= coef_data_in;", "      pair_data <= coef_data_in ^ 32'(p);"),
    ("axi", "cdpd_axi_slave.sv", "prefer_read <= 1'b1;", "prefer_read <= 1'b0;"),
    ("axi", "cdpd_axi_slave.sv", "assign blocked       = core_request || request_q || rst_request;",
     "assign blocked       = request_q || rst_request;"),
    ("axi", "cdpd_axi_slave.sv", "assign blocked       = core_request || request_q || rst_request;",
     "assign blocked       = core_request || request_q;"),
    ("axi", "cdpd_axi_slave.sv", "      if (rst_request) begin\n        access_req    <= 1'b0;",
     "      if (1'b0) begin\n        access_req    <= 1'b0;"),
    ("axi", "cdpd_axi_slave.sv", ".enable    (axi_phase && (mon_valid || rst)),", ".enable    (mon_valid || rst),"),
    ("axi", "cdpd_axi_slave.sv", "assign finish      = state == WAIT && done_q;",
     "assign finish      = state == WAIT && done_q && !request_q;"),
    ("axi", "cdpd_reset_sync.sv", "assign request_held = ~(&stage_n[STAGES-1:1] & tail_n);",
     "assign request_held = ~(&stage_n[STAGES-1:1]);"),
    ("axi", "cdpd_regs.sv", "assign start = req_q && !request_stale && !access_done && !access && !reset_request;",
     "assign start = req_q && !access_done && !access && !reset_request;"),
    ("axi", "cdpd_regs.sv", "assign start = req_q && !request_stale && !access_done && !access && !reset_request;",
     "assign start = req_q && !request_stale && !access && !reset_request;"),
    ("axi", "cdpd_drive_loop.sv", "assign reading_event = (toggle_q ^ toggle_seen) && !(axi_rst_q || axi_rst_qq);",
     "assign reading_event = (mon_toggle ^ toggle_seen) && !(axi_rst_q || axi_rst_qq);"),
    ("axi", "cdpd_regs.sv", "entry <= table_data;",
     "entry <= (c == TABLE_COPIES - 1) ? table_data ^ 18'd1 : table_data;"),
    ("top", "cdpd_top.sv", ".value         (collected[16 * s +: 8]),", ".value         (collected[16 * s + 8 +: 8]),"),
]


def plant(rtl, build, index, file_name, original, faulty):
    """Copy the RTL folder and plant one fault in it."""
    copy = build / f"broken{index}" / "rtl"
    shutil.rmtree(copy.parent, ignore_errors=True)
    shutil.copytree(rtl, copy)
    text = (copy / file_name).read_text()
    if text.count(original) != 1:
        raise SystemExit(f"cannot plant fault {index}: text not found once in {file_name}")
    (copy / file_name).write_text(text.replace(original, faulty))
    return copy


def run_bench(name, top, sources, build, jobs, options=()):
    """Build and run one testbench, returning True when it passes."""
    work = build / name
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-j", str(jobs), "--Mdir", str(work / "obj"),
               "--top-module", top, "-o", top] + list(options) + [str(source) for source in sources]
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


def run_smoke(rtl, build, jobs):
    """Write the model's vectors and run the top-level smoke testbench on them."""
    packages = [rtl / "cdpd_datapath_pkg.sv", rtl / "cdpd_pkg.sv"]
    if not all(path.exists() for path in packages + [rtl / "cdpd_engine.sv"]):
        print("[top] FAIL: the engine or its packages are not in the RTL folder yet", flush=True)
        return False
    match = re.search(r"NUM_ENGINES\s*=\s*(\d+)", (rtl / "cdpd_pkg.sv").read_text())
    if match is None:
        print("[top] FAIL: NUM_ENGINES not found in cdpd_pkg.sv", flush=True)
        return False
    vectors = build / "top" / "vectors"
    print(f"[top] writing vectors from the reference model for {match.group(1)} engines", flush=True)
    environment = dict(os.environ, OMP_NUM_THREADS="2", OPENBLAS_NUM_THREADS="2")
    golden = subprocess.run([sys.executable, str(ROOT / "tb/units/top_vectors.py"), str(vectors), match.group(1)],
                            env=environment)
    if golden.returncode != 0:
        print("[top] FAIL: the vector generator failed", flush=True)
        return False
    sources = packages + [ROOT / "tb/units/top_tb.sv", CELL_MODEL, ROOT / "tb/models/fakeregfile_64x64.v"]
    return run_bench("top", "top_tb", sources, build, jobs,
                     ["-y", str(rtl), f'-GVECTORS="{vectors}"', "-Wno-lint", "-Wno-style"])


def lint_top(rtl, build):
    """Lint cdpd_top with the engine; every file of the RTL folder takes part."""
    work = build / "lint"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    packages = sorted(rtl.glob("*_pkg.sv"), key=lambda path: path.name != "cdpd_datapath_pkg.sv")
    if not (rtl / "cdpd_engine.sv").exists() or len(packages) < 2:
        print("[lint] FAIL: the engine or its packages are not in the RTL folder yet", flush=True)
        return False
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--top-module", "cdpd_top",
               "-y", str(rtl)] + [str(path) for path in packages] + [str(rtl / "cdpd_top.sv"), str(CELL_MODEL),
                                                                    str(ROOT / "tb/models/fakeregfile_64x64.v")]
    print("[lint] verilator --lint-only -Wall cdpd_top", flush=True)
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "lint.log").write_text(result.stdout + result.stderr)
    errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
    warnings = [line for line in result.stderr.splitlines()
                if line.startswith("%Warning") and "/rtl/" in line and "cdpd_engine" not in line]
    for line in errors + warnings:
        print(f"[lint]   {line}", flush=True)
    passed = result.returncode == 0 and not errors
    print(f"[lint] {'PASS' if passed else 'FAIL'} ({len(warnings)} warnings in the top's files, see {work / 'lint.log'})",
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to test")
    parser.add_argument("--build", type=Path, default=ROOT / "build/top_units", help="build folder")
    parser.add_argument("--only", action="append", help="run only this step: dist, rail, loop, axi, axi_late, lint or top")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--broken", action="store_true",
                        help="run every testbench on copies with a planted fault; each must fail")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        raise SystemExit("verilator is not on PATH")
    if not CELL_MODEL.exists():
        raise SystemExit(f"cell model not found: {CELL_MODEL}")
    rtl = args.rtl.resolve()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    runs = benches(rtl)
    steps = [name for name, *_ in runs] + ["lint", "top"]
    if args.only:
        unknown = set(args.only) - set(steps)
        if unknown:
            raise SystemExit(f"unknown step: {', '.join(sorted(unknown))}")
        steps = [step for step in steps if step in args.only]

    if args.broken:
        results = {}
        for index, (bench, file_name, original, faulty) in enumerate(FAULTS):
            if args.only and bench not in args.only:
                continue
            copy = plant(rtl, build, index, file_name, original, faulty)
            print(f"[fault {index}] {file_name}: {faulty}", flush=True)
            if bench == "top":
                failed = not run_smoke(copy, build / f"broken{index}", args.jobs)
            else:
                failed = False
                for name, top, sources, options in benches(copy):
                    if name == bench or name.startswith(f"{bench}_"):
                        failed = failed or not run_bench(f"{name}_fault{index}", top, sources, build, args.jobs,
                                                         options)
            results[f"{bench} fault {index}"] = failed
            print(f"[fault {index}] {'caught' if failed else 'MISSED'}", flush=True)
        print("summary: " + ", ".join(f"{name} {'caught' if ok else 'MISSED'}" for name, ok in results.items()))
        return 0 if results and all(results.values()) else 1

    results = {}
    for name, top, sources, options in runs:
        if name in steps:
            results[name] = run_bench(name, top, sources, build, args.jobs, options)
    if "lint" in steps:
        results["lint"] = lint_top(rtl, build)
    if "top" in steps:
        results["top"] = run_smoke(rtl, build, args.jobs)
    print("summary: " + ", ".join(f"{name} {'PASS' if ok else 'FAIL'}" for name, ok in results.items()))
    return 0 if results and all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
