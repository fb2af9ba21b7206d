#!/usr/bin/env python3
"""Flat utilization of the lane."""
import argparse
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which provides the database module
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])
    except OSError as error:
        print(f"flat_utilization: FAIL, cannot run: openroad did not start ({error})")
        sys.exit(1)

ROOT = Path(__file__).resolve().parent.parent
ENGINE_RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "cdpd_engine" / "base"
TOP_RESULTS = ROOT / "build" / "cdpd_top" / "results" / "asap7" / "cdpd_top" / "base"
TARGET_PCT = 53.0
TOLERANCE_PCT = 2.0
SRAM = "fakeregfile_64x64"
SRAMS_PER_ENGINE = 3
LEFT_OUT = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


class CannotRun(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise CannotRun(f"{path} holds no design")
    return database.getChip().getBlock()


def content(block):
    """Standard-cell area, left-out area and the macros of one level, in um2."""
    scale = block.getDbUnitsPerMicron() ** 2
    cells = left_out = 0.0
    count = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros.append((inst.getName(), master.getName(), area))
        elif master.getType() in LEFT_OUT:
            left_out += area
        else:
            cells += area
            count += 1
    return cells, count, left_out, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-odb", type=Path, default=ENGINE_RESULTS / "2_floorplan.odb")
    parser.add_argument("--top-odb", type=Path, default=TOP_RESULTS / "2_floorplan.odb")
    parser.add_argument("--engines", type=int, help="engine instances (default: NUM_ENGINES of cdpd_pkg)")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="percentage points either side")
    args = parser.parse_args()

    try:
        expected = args.engines
        if not expected:
            match = re.search(r"\bNUM_ENGINES\s*=\s*(\d+)\s*;", (ROOT / "rtl" / "cdpd_pkg.sv").read_text())
            if not match:
                raise CannotRun("NUM_ENGINES not found in rtl/cdpd_pkg.sv")
            expected = int(match[1])

        # Count the engine
        print(f"flat_utilization: reading {args.engine_odb}", flush=True)
        engine = load(args.engine_odb)
        engine_cells, engine_count, engine_left_out, engine_macros = content(engine)
        srams = [entry for entry in engine_macros if entry[1] == SRAM]
        if len(srams) != SRAMS_PER_ENGINE or len(engine_macros) != len(srams):
            raise CannotRun(f"the engine holds {[entry[1] for entry in engine_macros]}, expected {SRAMS_PER_ENGINE} {SRAM}")
        sram_area = sum(entry[2] for entry in srams)
        engine_core = engine.getCoreArea()
        engine_core_area = engine_core.dx() * engine_core.dy() / engine.getDbUnitsPerMicron() ** 2
        print(f"engine: {engine_count} standard cells, {engine_cells:.1f} um2; {len(srams)} SRAMs, {sram_area:.1f} um2;"
              f" taps, fill and decap left out, {engine_left_out:.1f} um2;"
              f" {100 * (engine_cells + sram_area) / engine_core_area:.1f}% of its own core")

        # Count the top
        print(f"flat_utilization: reading {args.top_odb}", flush=True)
        top = load(args.top_odb)
        top_cells, top_count, top_left_out, top_macros = content(top)
        engines = [entry for entry in top_macros if entry[1] == engine.getName()]
        if len(engines) != expected or len(top_macros) != len(engines):
            raise CannotRun(f"the top holds {len(engines)} {engine.getName()} of {len(top_macros)} blocks, expected {expected}")
        core = top.getCoreArea()
        core_area = core.dx() * core.dy() / top.getDbUnitsPerMicron() ** 2
        if core_area <= 0:
            raise CannotRun(f"{args.top_odb} has no core area")
        print(f"top: {top_count} standard cells, {top_cells:.1f} um2; {len(engines)} engines;"
              f" taps, fill and decap left out, {top_left_out:.1f} um2; core {core_area:.1f} um2")
    except CannotRun as error:
        print(f"flat_utilization: FAIL, cannot run: {error}")
        return 1

    # Judge
    flat = expected * (engine_cells + sram_area) + top_cells
    utilization = 100.0 * flat / core_area
    print(f"lane: {expected} x ({engine_cells:.1f} + {sram_area:.1f}) + {top_cells:.1f} = {flat:.1f} um2"
          f" over {core_area:.1f} um2 of core")
    ok = abs(utilization - args.target) <= args.tolerance
    print(f"flat_utilization: {'PASS' if ok else 'FAIL'} {utilization:.1f}% counted flat"
          f" (target {args.target:g}% within {args.tolerance:g} points)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
