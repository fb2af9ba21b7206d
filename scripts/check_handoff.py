#!/usr/bin/env python3
"""Hand-off file check."""

import argparse
import os
import re
import sys

import klayout.db as kdb

ENGINE = "cdpd_engine"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def expected_files(level):
    """File names of a level's hand-off, each with the pattern of a line that it must hold."""
    files = {
        f"{level}.gds": None,
        f"{level}.lef": rf"^MACRO {level}\s*$",
        f"{level}.v": rf"^module {level}\b",
        f"{level}.spef": rf'^\*DESIGN "{level}"',
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = rf'^\s*cell\s*\(\s*"?{level}"?\s*\)'
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = r"^create_clock "
    return files


def names_level(path, pattern):
    matcher = re.compile(pattern)
    with open(path, errors="replace") as handle:
        return any(matcher.search(line) for line in handle)


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def placements(cell, child):
    return sum(instance.size() for instance in cell.each_inst() if instance.cell_index == child.cell_index())


def check_gds(path, level, engine_gds, netlist, errors):
    print(f"Hand-off: reading {os.path.basename(path)}")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        errors.append(f"{path}: no cell {level}")
        return
    print(f"Hand-off: {level} holds {own_shapes(layout, top)} shapes and {top.child_instances()} instances")
    if own_shapes(layout, top) == 0 or top.child_instances() == 0:
        errors.append(f"{path}: cell {level} is empty")
    if engine_gds is None:
        return

    # Compare the engine cell with the engine's own layout
    engine = layout.cell(ENGINE)
    if engine is None:
        errors.append(f"{path}: no cell {ENGINE}")
        return
    if not os.path.isfile(engine_gds):
        errors.append(f"{engine_gds}: missing, so the engine cell is not compared")
        return
    reference = kdb.Layout()
    reference.read(engine_gds)
    source = reference.cell(ENGINE)
    if source is None:
        errors.append(f"{engine_gds}: no cell {ENGINE}")
        return
    found = (own_shapes(layout, engine), engine.child_instances())
    wanted = (own_shapes(reference, source), source.child_instances())
    print(f"Hand-off: {ENGINE} in {level} holds {found[0]} shapes and {found[1]} instances, "
          f"{wanted[0]} and {wanted[1]} in {os.path.basename(engine_gds)}")
    if found != wanted or found[0] == 0:
        errors.append(f"{path}: cell {ENGINE} differs from {engine_gds}")

    # Count the engines against the netlist
    if not os.path.isfile(netlist):
        errors.append(f"{netlist}: missing, so the engines are not counted")
        return
    pattern = re.compile(rf"^\s*{ENGINE}\s+\S+\s*\(")
    with open(netlist, errors="replace") as handle:
        instances = sum(1 for line in handle if pattern.match(line))
    placed = placements(top, engine)
    print(f"Hand-off: {placed} placements of {ENGINE} in {level}, {instances} instances in its netlist")
    if placed != instances or placed == 0:
        errors.append(f"{path}: {placed} placements of {ENGINE}, {instances} in {netlist}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--engine-gds", help="the engine layout that the level's GDS must contain")
    args = parser.parse_args()

    # Check that every file is there, not empty, and of this level and kind
    errors = []
    for name, pattern in expected_files(args.level).items():
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            errors.append(f"{path}: missing")
            print(f"Hand-off: {name} missing")
            continue
        size = os.path.getsize(path)
        print(f"Hand-off: {name} {size} bytes")
        if size == 0:
            errors.append(f"{path}: empty")
        elif pattern and not names_level(path, pattern):
            errors.append(f"{path}: no line matches {pattern}")

    # Check the layout
    gds = os.path.join(args.dir, f"{args.level}.gds")
    if os.path.isfile(gds) and os.path.getsize(gds) > 0:
        check_gds(gds, args.level, args.engine_gds, os.path.join(args.dir, f"{args.level}.v"), errors)

    for error in errors:
        print(f"Hand-off error: {error}")
    print(f"Hand-off {args.level}: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
