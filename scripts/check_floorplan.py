#!/usr/bin/env python3
"""Floorplan and scan rules of a placed partition."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# The engine's share of the top's 53% outline: six tall engines, their channels and the south band
TARGET_UTILIZATION = 62.0
# SRAM row height as a share of the core's free height
SRAM_ROW = 0.5
UTILIZATION_TOLERANCE = 2.0
MACRO = "fakeregfile_64x64"
MACRO_ORIENTATIONS = ("R0", "MY")
MACRO_HALO_X_UM = 4.0
MACRO_HALO_Y_UM = 2.0
MIDDLE_BAND = 0.1
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
WEST_OF_CLOCK = ("blk_",)
EAST_OF_CLOCK = ("out_",)
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")
BUFFERS = re.compile(r"^(BUF|HB)")

failures = []


def check(condition, message):
    if condition:
        print(f"  ok    {message}")
    else:
        print(f"  FAIL  {message}")
        failures.append(message)


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def load(path):
    if not os.path.exists(path):
        print(f"FAIL {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(first, second):
    return (first.xMin() < second.xMax() and first.xMax() > second.xMin()
            and first.yMin() < second.yMax() and first.yMax() > second.yMin())


def check_settings(settings):
    print("Flow settings")
    check(settings.get("CORE_UTILIZATION") == f"{TARGET_UTILIZATION:g}",
          f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')} (target {TARGET_UTILIZATION:g})")
    check(settings.get("ENGINE_SRAM_ROW") == f"{SRAM_ROW:g}",
          f"ENGINE_SRAM_ROW is {settings.get('ENGINE_SRAM_ROW')} (target {SRAM_ROW:g})")
    low = layer_number(settings.get("MIN_ROUTING_LAYER"))
    high = layer_number(settings.get("MAX_ROUTING_LAYER"))
    check(low is not None and low >= 1 and settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"signals route on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"
          f" (at most M1 to {TOP_LAYER})")
    check(high is not None and low is not None and low <= high, "routing layers are in order")
    halo = (settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y"))
    check(halo == (f"{MACRO_HALO_X_UM:g}", f"{MACRO_HALO_Y_UM:g}"),
          f"SRAM row halo {halo[0]} um beside and {halo[1]} um above and below"
          f" ({MACRO_HALO_X_UM:g} and {MACRO_HALO_Y_UM:g} required)")
    chains = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    check(len(chains) == 2, f"{len(chains)} scan chains configured (2 per engine)")
    return len(chains)


def check_utilization(block):
    print("Floorplan")
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            continue
        area += micron(block, master.getWidth()) * micron(block, master.getHeight())
    utilization = 100.0 * area / core_area
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.1f}% (target {TARGET_UTILIZATION:g}%"
          f" within {UTILIZATION_TOLERANCE:g} points)")


def check_macros(block):
    print("Macros")
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    check(len(macros) == 3, f"{len(macros)} {MACRO} macros (3 expected)")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        boxes.append((name, box))
        check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(), f"{name} lies inside the core")
        check(inst.getOrient() in MACRO_ORIENTATIONS,
              f"{name} is {inst.getOrient()} (one of {', '.join(MACRO_ORIENTATIONS)} required)")
        check(inst.getPlacementStatus() in PLACED[1:],
              f"{name} is fixed in place ({inst.getPlacementStatus()})")
        row = core.yMin() + SRAM_ROW * (core.dy() - box.getDY())
        check(micron(block, abs(box.yMin() - row)) < 1.0,
              f"{name} stands at {SRAM_ROW:g} of the core's free height ({micron(block, box.yMin()):.2f} um)")

        # Pin edge: the vertical edge that faces the middle of the core
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        middle = (core.xMin() + core.xMax()) / 2
        offset = ((box.xMin() + box.xMax()) / 2 - middle) / core.dx()
        west = bool(pins) and all(pin.xMin() == box.xMin() for pin in pins)
        east = bool(pins) and all(pin.xMax() == box.xMax() for pin in pins)
        facing = (west or east) if abs(offset) <= MIDDLE_BAND else (east if offset < 0 else west)
        check(facing, f"{name} has every signal pin on the edge that faces the middle of the core")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            check(not overlap(box, other_box), f"{name} and {other} don't overlap")

    # Keep-outs: no cell within the halo, which is wider beside the pin edges
    halo_x = round(MACRO_HALO_X_UM * block.getDbUnitsPerMicron())
    halo_y = round(MACRO_HALO_Y_UM * block.getDbUnitsPerMicron())
    for name, box in boxes:
        zone = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if overlap(inst.getBBox(), zone):
                intruders.append(inst.getName())
        check(not intruders, f"{name} keep-out is free of cells"
              + (f" ({len(intruders)} inside, e.g. {intruders[0]})" if intruders else ""))


def check_pins(block):
    print("Pins")
    die = block.getDieArea()
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bpins for box in bpin.getBoxes()}
            check(bool(layers) and layers == {SUPPLY_PIN_LAYER},
                  f"supply {name} has its pins on {sorted(layers)} ({SUPPLY_PIN_LAYER} required)")
            continue
        boxes = [box for bpin in bpins for box in bpin.getBoxes()]
        if len(boxes) != 1 or bpins[0].getPlacementStatus() not in PLACED:
            check(False, f"{name} has one placed pin")
            continue
        box = boxes[0]
        layer = layer_number(box.getTechLayer().getName())
        if box.yMin() != die.yMin() or layer is None or layer > layer_number(TOP_LAYER):
            check(False, f"{name} is on the south edge at or below {TOP_LAYER}")
            continue
        positions[name] = (box.xMin() + box.xMax()) / 2
    check(bool(positions), f"{len(positions)} signal pins on the south edge, at or below {TOP_LAYER}")

    # Pin order: buses ascend eastward, the block beat lies west of clk, the burst east of it
    buses = {}
    for name, x in positions.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), x))
    descending = [bus for bus, bits in buses.items()
                  if [x for _, x in sorted(bits)] != sorted(x for _, x in bits)]
    check(not descending, "every bus ascends from west to east"
          + (f" (not {', '.join(sorted(descending))})" if descending else ""))
    clock = positions.get("clk")
    check(clock is not None, "clk is on the south edge")
    if clock is not None:
        west = [name for name, x in positions.items() if name.startswith(WEST_OF_CLOCK) and x > clock]
        east = [name for name, x in positions.items() if name.startswith(EAST_OF_CLOCK) and x < clock]
        check(not west and not east, "input beat pins west of clk, output burst pins east of it"
              + (f" ({len(west) + len(east)} out of place)" if west or east else ""))


def sinks(net, seen=None):
    """Input pins and ports reached from a net, through buffers."""
    seen = set() if seen is None else seen
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFERS.match(inst.getMaster().getName()):
            found.extend(sinks(inst.getFirstOutput().getNet(), seen))
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def check_scan(block, chain_count):
    print("Scan")
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName())]
    check(bool(scan_flops), f"{len(scan_flops)} scan flops")
    check(not plain, "no flop is left off the chains"
          + (f" ({len(plain)}, e.g. {plain[0]})" if plain else ""))

    enable = block.findBTerm("scan_en")
    enabled = {iterm.getInst().getName() for iterm in sinks(enable.getNet())
               if hasattr(iterm, "getInst") and iterm.getMTerm().getName() == "SE"} if enable else set()
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    missing = [inst.getName() for inst in scan_flops + gates if inst.getName() not in enabled]
    check(not missing, f"scan_en reaches SE of every scan flop and of all {len(gates)} clock gates"
          + (f" ({len(missing)} not, e.g. {missing[0]})" if missing else ""))

    on_chain = set()
    lengths = []
    for chain in range(chain_count):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            check(False, f"chain {chain} has ports scan_in[{chain}] and scan_out[{chain}]")
            continue
        net = start.getNet()
        length = 0
        reached_end = False
        while True:
            links = [sink for sink in sinks(net)
                     if (hasattr(sink, "getMTerm") and sink.getMTerm().getName() == "SI")
                     or sink == end]
            if len(links) != 1:
                break
            if links[0] == end:
                reached_end = True
                break
            flop = links[0].getInst()
            if flop.getName() in on_chain:
                break
            on_chain.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        check(reached_end, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]"
              f" through {length} flops")
        lengths.append(length)
    check(len(on_chain) == len(scan_flops),
          f"{len(on_chain)} of {len(scan_flops)} scan flops are on a chain")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by at most one")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    parser.add_argument("--results", required=True, help="the flow's results folder")
    arguments = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--config", arguments.config, "--results", arguments.results]
        sys.exit(subprocess.run(command).returncode)

    print(f"Checking {arguments.results} against {arguments.config}")
    chain_count = check_settings(read_config(arguments.config))
    check_utilization(load(os.path.join(arguments.results, "2_floorplan.odb")))
    placed = load(os.path.join(arguments.results, "3_place.odb"))
    check_macros(placed)
    check_pins(placed)
    check_scan(placed, chain_count)
    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} rules broken")
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
