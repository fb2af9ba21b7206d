#!/usr/bin/env python3
"""Flat timing of the lane, one session a mode and corner."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import lane_netlist
import spef_stitch
from lane_netlist import ROOT, NetlistError
from spef_stitch import StitchError

HELD_GATE = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";')
FIGURES = re.compile(r"^FLAT_FIGURES (\S+) (\S+) setup (\S+) (\S+) (\d+) hold (\S+) (\S+) (\d+)$", re.M)


def mend(libraries, folder):
    """The Liberty list, with copies of the files whose clock gates would stop an edge."""
    mended = []
    for path in libraries:
        if path.endswith(".gz"):
            mended.append(path)
            continue
        text, count = HELD_GATE.subn(r"\1", Path(path).read_text(errors="replace"))
        if not count:
            mended.append(path)
            continue
        copy = folder / Path(path).name
        copy.write_text(text)
        mended.append(str(copy))
    return mended


def corner_spef(args, corner):
    return str(args.top_spef).replace("{corner}", corner), str(args.engine_spef).replace("{corner}", corner)


def stitch(args):
    """The stitched SPEF and its list of engine pins, for each corner."""
    stitched = {}
    made = {}
    for corner in args.corners:
        pair = corner_spef(args, corner)
        if pair not in made:
            output = args.log_dir / f"stitched_{corner}.spef"
            pins = output.with_suffix(".pins")
            spef_stitch.stitch(*pair, lane_netlist.ENGINE_MODULE, args.engines, output, pins)
            made[pair] = (output, pins)
        stitched[corner] = made[pair]
    return stitched


def session(args, mode, corner, libraries, stitched):
    log = args.log_dir / f"{mode}_{corner}.log"
    top_spef, engine_spef = corner_spef(args, corner)
    environment = dict(os.environ,
                       FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_ENGINE_NETLIST=str(args.engine_netlist),
                       FLAT_TOP_SPEF=top_spef, FLAT_ENGINE_SPEF=engine_spef,
                       FLAT_STITCHED_SPEF=str(stitched[0]), FLAT_STITCHED_PINS=str(stitched[1]),
                       FLAT_SDC=str(args.sdc).replace("{mode}", mode), FLAT_LIBERTY=" ".join(libraries),
                       FLAT_ENGINES=str(args.engines), FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROOT=str(ROOT))
    command = ["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    print(f"flat_timing: {mode} {corner} started, log {log}", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        return mode, corner, None, f"sta did not start: {error}"
    text = log.read_text(errors="replace")
    figures = FIGURES.search(text)
    verdict = re.search(rf"^flat_timing: (PASS|FAIL) {mode} {corner}(.*)$", text, re.M)
    minutes = (time.monotonic() - start) / 60
    print(f"flat_timing: {mode} {corner} ended after {minutes:.1f} min", flush=True)
    if code == 0 and verdict and verdict[1] == "PASS" and figures:
        return mode, corner, figures, ""
    reason = verdict[2].lstrip(": ") if verdict and verdict[1] == "FAIL" else f"exit {code}, no verdict in the log"
    return mode, corner, figures, reason


def main():
    results = lane_netlist.ENGINE_RESULTS
    top = lane_netlist.TOP_RESULTS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", type=Path, default=results / "6_final.v")
    parser.add_argument("--top-netlist", type=Path, default=top / "6_final.v")
    parser.add_argument("--engine-spef", default=str(results / "6_final.spef"), help="{corner} is replaced")
    parser.add_argument("--top-spef", default=str(top / "6_final.spef"), help="{corner} is replaced")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "cdpd_top_{mode}.sdc"), help="{mode} is replaced")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--engines", type=int, help="engine instances (default: NUM_ENGINES of cdpd_pkg)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds a session")
    parser.add_argument("--log-dir", type=Path, default=ROOT / "build" / "flat_timing",
                        help="folder of the logs, the mended Liberty and the stitched SPEF")
    args = parser.parse_args()

    try:
        args.engines = args.engines or lane_netlist.engine_count()
        args.log_dir.mkdir(parents=True, exist_ok=True)

        # Mend the clock gates' falling arcs
        # In OpenSTA a clock gate held open by ENA or SE passes no rising edge, since the condition
        # of its falling-only arc disables the default arc, and its registers go untimed (every
        # gated register in shift mode). The sessions read copies without that condition.
        (args.log_dir / "liberty").mkdir(exist_ok=True)
        libraries = {corner: mend(lane_netlist.corner_libraries(corner), args.log_dir / "liberty")
                     for corner in args.corners}

        # Join the two halves of each net through an engine pin
        stitched = stitch(args)
    except (NetlistError, StitchError, OSError, subprocess.SubprocessError) as error:
        print(f"flat_timing: FAIL, cannot run: {error}")
        return 1
    print(f"flat_timing: {args.top_netlist} with {args.engines} x {args.engine_netlist}")

    # Time each mode at each corner
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda run: session(args, *run, libraries[run[1]], stitched[run[1]]), runs))

    # Tabulate
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'setup n':>8} "
          f"{'hold WNS':>10} {'hold TNS':>12} {'hold n':>8}  verdict")
    failed = 0
    for mode, corner, figures, reason in outcomes:
        if figures:
            values = figures.groups()[2:]
            row = f"{values[0]:>10} {values[1]:>12} {values[2]:>8} {values[3]:>10} {values[4]:>12} {values[5]:>8}"
        else:
            row = f"{'-':>10} {'-':>12} {'-':>8} {'-':>10} {'-':>12} {'-':>8}"
        failed += bool(reason)
        print(f"{mode:6} {corner:6} {row}  {'FAIL ' + reason if reason else 'PASS'}")
    print("times in ps; n is the number of violating endpoints")

    if failed:
        print(f"flat_timing: FAIL, {failed} of {len(outcomes)} sessions")
        return 1
    print(f"flat_timing: PASS, {len(outcomes)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
