#!/usr/bin/env python3
"""Floorplan rules of the placed cdpd_top."""
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which provides the database module
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

ASPECT = (1.8, 2.2)
CHANNEL_MAX_UM = 12.0
HALO_UM = 2.0
# Above the engines the flow's TOP_NORTH_ROWS_HALO_UM, when set, takes the halo's place
CENTRE_UM = 5.0
# The sample pins are packed about the centre at the flow's TOP_SOUTH_PIN_PITCH_UM, within 4 um
# of it at their inner end
SAMPLE_INNER_UM = 4.0
# The outline starts at 53% counted flat; the engines are hard, so the figure lands within a
# channel's width of it
FLAT_UTIL_PCT = (52.0, 55.0)
BAND_UTIL_MAX_PCT = 70.0
TOP_LAYER = "M7"
ENGINE_TOP_LAYER = "M6"
SOUTH_WEST = ["shaper_valid", "shaper_data"]
SOUTH_CENTRE = ["clk", "axi_phase", "rst_n"]
SOUTH_EAST = ["dac_valid", "dac_code"]
NORTH = ["axi_aresetn",
         "s_axi_awaddr", "s_axi_awvalid", "s_axi_awready",
         "s_axi_wdata", "s_axi_wstrb", "s_axi_wvalid", "s_axi_wready",
         "s_axi_bresp", "s_axi_bvalid", "s_axi_bready",
         "s_axi_araddr", "s_axi_arvalid", "s_axi_arready",
         "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid", "s_axi_rready",
         "mon_valid", "mon_data", "scan_en", "scan_in", "scan_out"]
# These ports fan out over the whole block, so their cells are not held to a band.
SPREAD_PORTS = {"clk", "scan_en", "scan_in", "scan_out"}
# Cells of each band, by instance name, first match wins; half is the part of the die's width.
# The engines stand in one line with their pins on the south band, which holds all but the AXI
# slave.
BAND_CELLS = [
    ("north", None, ["u_axi_slave.*", "u_axi_reset.*", "u_axi_edge_gate.*"]),
    ("south", None, ["u_*"]),
]
BAND_SHARE_PCT = 90.0
# The channels hold only the flow's repeater rows (TOP_CHANNEL_REPEATER_ROWS)
CHANNEL_ROW_PREFIX = "CHANNEL_ROW_"


class Rules:
    def __init__(self):
        self.failures = 0

    def judge(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def port_bits(block, names):
    """The ports of each base name, bits ascending."""
    found = []
    for name in names:
        bits = []
        for bterm in block.getBTerms():
            port = bterm.getName()
            match = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", port)
            if port == name:
                bits.append((-1, bterm))
            elif match:
                bits.append((int(match[1]), bterm))
        found.append((name, [bterm for _, bterm in sorted(bits, key=lambda bit: bit[0])]))
    return found


def pin_place(block, bterm):
    pins = bterm.getBPins()
    if len(pins) != 1:
        return None
    boxes = pins[0].getBoxes()
    if not boxes:
        return None
    box = boxes[0]
    return (microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2),
            box.getTechLayer().getName())


def engine_content(args):
    """Standard-cell and SRAM area of one engine, in um2."""
    if args.engine_cell_area is not None:
        return args.engine_cell_area, "given"
    if args.engine_odb:
        database = odb.dbDatabase.create()
        odb.read_db(database, str(args.engine_odb))
        block = database.getChip().getBlock()
        area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                   for inst in block.getInsts() if not inst.getMaster().getName().startswith("TAPCELL"))
        return area, f"from {args.engine_odb.name}"
    return None, "not given"


def check(args):
    rules = Rules()
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
    block = database.getChip().getBlock()
    tech = database.getTech()
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"Checking {args.odb} ({block.getName()}, die {width:.2f} x {height:.2f} um)", flush=True)

    # Outline
    aspect = width / height
    rules.judge("outline/long_side_south", width > height, f"{width:.2f} um wide, {height:.2f} um tall")
    rules.judge("outline/aspect", ASPECT[0] <= aspect <= ASPECT[1],
                f"width over height {aspect:.2f}, expected {ASPECT[0]} to {ASPECT[1]}")

    # Engines and their rows
    engines = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    masters = {inst.getMaster().getName() for inst in engines}
    rules.judge("engines/count", 6 <= len(engines) <= 8 and len(masters) == 1,
                f"{len(engines)} instances of {', '.join(sorted(masters)) or 'no block'}")
    if not engines:
        return rules
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in engines}
    index = {inst.getName(): int(re.search(r"(\d+)", inst.getName())[1]) for inst in engines}
    by_index = sorted(engines, key=lambda inst: index[inst.getName()])
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in by_index if inst.getOrient() != "R0"]
    rules.judge("engines/orientation", not wrong, ", ".join(wrong) or "all R0, pins south")
    lows = {round(boxes[inst.getName()][1], 3) for inst in by_index}
    rules.judge("engines/aligned", len(lows) == 1, f"bottom edges at {sorted(lows)} um")
    xs = [boxes[inst.getName()][0] for inst in by_index]
    rules.judge("engines/order", xs == sorted(xs), "indices ascend west to east" if xs == sorted(xs) else f"x by index {xs}")
    row_bottom = min(boxes[inst.getName()][1] for inst in by_index)
    row_top = max(boxes[inst.getName()][3] for inst in by_index)
    rules.judge("engines/one_line", row_bottom > core[1] and row_top < core[3],
                f"engines from {row_bottom:.2f} to {row_top:.2f} um, core {core[1]:.2f} to {core[3]:.2f} um")

    # Channels between neighbours, blocked and empty
    channels = []
    ordered = sorted(by_index, key=lambda inst: boxes[inst.getName()][0])
    for west, east in zip(ordered, ordered[1:]):
        left, right = boxes[west.getName()][2], boxes[east.getName()][0]
        low = min(boxes[west.getName()][1], boxes[east.getName()][1])
        high = max(boxes[west.getName()][3], boxes[east.getName()][3])
        channels.append((west.getName(), east.getName(), (left, low, right, high)))
    gaps = [channel[2][2] - channel[2][0] for channel in channels]
    rules.judge("channels/width", all(0 < gap <= CHANNEL_MAX_UM for gap in gaps),
                f"{min(gaps):.2f} to {max(gaps):.2f} um, limit {CHANNEL_MAX_UM} um")
    # A channel is blocked over its whole height but for its repeater rows
    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    repeater_rows = [box_um(block, row.getBBox()) for row in block.getRows() if row.getName().startswith(CHANNEL_ROW_PREFIX)]
    unblocked = []
    for west, east, area in channels:
        spans = sorted([(b[1], b[3]) for b in hard if b[0] <= area[0] + 1e-3 and b[2] >= area[2] - 1e-3]
                       + [(r[1], r[3]) for r in repeater_rows if area[0] <= r[0] and r[2] <= area[2]])
        reach = area[1]
        for low, high in spans:
            if low <= reach + 1e-3:
                reach = max(reach, high)
        if reach < area[3] - 1e-3:
            unblocked.append(f"{west}|{east} from {reach:.2f} um")
    rules.judge("channels/blocked", not unblocked,
                ", ".join(unblocked) or f"{len(channels)} channels under placement blockages but for {len(repeater_rows)} repeater rows")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in cells}

    def in_repeater_rows(box):
        return any(r[0] - 1e-3 <= box[0] and box[2] <= r[2] + 1e-3 and r[1] - 1e-3 <= box[1] and box[3] <= r[3] + 1e-3
                   for r in repeater_rows)

    in_channels = [name for name, box in cell_boxes.items() if any(overlaps(box, area) for _, _, area in channels)]
    stray = [name for name in in_channels if not in_repeater_rows(cell_boxes[name])]
    repeaters = [name for name in in_channels if name.startswith("channel_repeater_")]
    misplaced = [name for name, box in cell_boxes.items() if name.startswith("channel_repeater_") and not in_repeater_rows(box)]
    rules.judge("channels/repeaters", not misplaced,
                f"{len(misplaced)} channel repeaters outside the repeater rows {misplaced[:5]}")
    rules.judge("channels/empty", not stray,
                f"{len(stray)} cells in channels outside the repeater rows {stray[:5]}; "
                f"{len(in_channels)} cells in the rows, {len(repeaters)} of them channel repeaters")

    # Bands
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    rules.judge("cells/placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    settings = Path(args.config).read_text() if args.config else ""
    north_rows = re.search(r"^export TOP_NORTH_ROWS_HALO_UM \??= *(\S+)", settings, re.M)
    halo_north = float(north_rows[1]) if north_rows else HALO_UM
    near = [name for name, box in cell_boxes.items() if not in_repeater_rows(box)
            and any(overlaps(box, (e[0] - HALO_UM, e[1] - HALO_UM, e[2] + HALO_UM, e[3] + halo_north)) for e in boxes.values())]
    rules.judge("cells/halo", not near,
                f"{len(near)} cells outside the repeater rows within {HALO_UM} um of an engine ({halo_north} um north) {near[:5]}")
    pitch_setting = re.search(r"^export TOP_SOUTH_PIN_PITCH_UM \??= *(\S+)", settings, re.M)
    sample_pitch = float(pitch_setting[1]) if pitch_setting else None
    north_setting = re.search(r"^export TOP_NORTH_BAND \??= *(\S+)", settings, re.M)
    north_band = north_setting is None or north_setting.group(1) != "0"
    # Without a north band, the rows above the engines hold the north ports' buffers only
    strip = not north_band and halo_north < HALO_UM
    bands = {"south": (core[1], row_bottom)}
    if north_band or strip:
        bands["north"] = (row_top, core[3])
    band_cells = BAND_CELLS if north_band else [("south", None, ["u_*"])]
    print(f"     north band: {'yes' if north_band else 'none, the AXI slave in the south band'}"
          f"{', north port buffers in the rows above the engines' if strip else ''}", flush=True)

    def band_of(box):
        centre = (box[1] + box[3]) / 2
        return next((name for name, (low, high) in bands.items() if low <= centre <= high), None)

    counts = {name: 0 for name in bands}
    for box in cell_boxes.values():
        if band_of(box):
            counts[band_of(box)] += 1
    print(f"     cells by band: {counts}", flush=True)

    # Named cells in their own band
    centre = (die[0] + die[2]) / 2
    groups = {}
    for name, box in cell_boxes.items():
        plain = name.replace("\\", "")
        for band, half, patterns in band_cells:
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
                groups.setdefault((band, half), []).append(box)
                break
    for band, half, patterns in band_cells:
        members = groups.get((band, half), [])
        inside = [box for box in members if band_of(box) == band
                  and (half is None or ((box[0] + box[2]) / 2 < centre) == (half == "west"))]
        share = 100 * len(inside) / len(members) if members else 0.0
        where = f"{band} band" + (f", {half} half" if half else "")
        rules.judge(f"bands/{band}{'_' + half if half else ''}", share >= BAND_SHARE_PCT,
                    f"{len(inside)} of {len(members)} cells matching {patterns[0]}... in the {where} ({share:.1f}%, at least {BAND_SHARE_PCT}%)")

    # Port cells at their own edge
    strays = []
    for edge, names in (("south", SOUTH_WEST + SOUTH_CENTRE + SOUTH_EAST), ("north" if north_band or strip else "south", NORTH)):
        for name, bterms in port_bits(block, names):
            if name in SPREAD_PORTS:
                continue
            for bterm in bterms:
                net = bterm.getNet()
                for iterm in net.getITerms() if net else []:
                    inst = iterm.getInst()
                    if not inst.getMaster().isBlock() and band_of(cell_boxes[inst.getName()]) != edge:
                        strays.append(f"{inst.getName()} ({bterm.getName()})")
    rules.judge("bands/port_cells", not strays, f"{len(strays)} cells on port nets outside their edge's band {strays[:5]}")

    # Pins: sides, halves and order
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    for group, names, edge, side in (("south_west", SOUTH_WEST, die[1], "west"), ("south_centre", SOUTH_CENTRE, die[1], "centre"),
                                     ("south_east", SOUTH_EAST, die[1], "east"), ("north", NORTH, die[3], None)):
        bterms = [bterm for _, found in port_bits(block, names) for bterm in found]
        missing = [name for name, found in port_bits(block, names) if not found]
        places = [pin_place(block, bterm) for bterm in bterms]
        unplaced = [bterm.getName() for bterm, place in zip(bterms, places) if place is None]
        placed = [(bterm.getName(), place) for bterm, place in zip(bterms, places) if place is not None]
        wrong_edge = [name for name, place in placed if abs(place[1] - edge) > 1.0]
        if side == "west":
            wrong_half = [name for name, place in placed if place[0] >= centre]
        elif side == "east":
            wrong_half = [name for name, place in placed if place[0] <= centre]
        elif side == "centre":
            wrong_half = [name for name, place in placed if abs(place[0] - centre) > CENTRE_UM]
        else:
            wrong_half = []
        xs = [place[0] for _, place in placed]
        out_of_order = [placed[i + 1][0] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
        high = [name for name, place in placed if level[place[2]] > level[TOP_LAYER]]
        problems = ([f"missing {missing}"] if missing else []) + ([f"unplaced {unplaced[:3]}"] if unplaced else []) \
            + ([f"off the edge {wrong_edge[:3]}"] if wrong_edge else []) + ([f"wrong half {wrong_half[:3]}"] if wrong_half else []) \
            + ([f"out of order {out_of_order[:3]}"] if out_of_order else []) + ([f"above {TOP_LAYER} {high[:3]}"] if high else [])
        rules.judge(f"pins/{group}", not problems, "; ".join(problems) or f"{len(placed)} pins in order")

        # Check that the sample pins are packed about the centre
        if side in ("west", "east") and xs:
            inner = max(xs) if side == "west" else min(xs)
            span = max(xs) - min(xs)
            if sample_pitch is None:
                rules.judge(f"pins/{group}_packed", False, "no TOP_SOUTH_PIN_PITCH_UM in the flow's settings")
                continue
            packed = span <= (len(xs) - 1) * sample_pitch * 1.01 and abs(inner - centre) <= SAMPLE_INNER_UM
            rules.judge(f"pins/{group}_packed", packed,
                        f"{len(xs)} pins over {span:.2f} um, inner pin {abs(inner - centre):.2f} um from the centre "
                        f"(at most {(len(xs) - 1) * sample_pitch:.2f} um and {SAMPLE_INNER_UM} um)")
    # Check that the north pins stand over channels when there is no north band
    if not north_band:
        north_x = [pin_place(block, bterm)[0] for _, found in port_bits(block, NORTH) for bterm in found
                   if pin_place(block, bterm) is not None]
        off = [x for x in north_x if not any(area[0] < x < area[2] for _, _, area in channels)]
        rules.judge("pins/north_over_channels", north_x and not off,
                    f"{len(north_x) - len(off)} of {len(north_x)} north pins over a channel" + (f", off at {off[:3]}" if off else ""))
    listed = {bterm.getName() for _, found in port_bits(block, SOUTH_WEST + SOUTH_CENTRE + SOUTH_EAST + NORTH) for bterm in found}
    extra = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in listed]
    rules.judge("pins/listed", not extra, f"{len(extra)} ports outside the edge lists {extra[:5]}")

    # Routing layers
    master = engines[0].getMaster()
    engine_layers = {box.getTechLayer().getName() for box in master.getObstructions()}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            engine_layers |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
    engine_high = sorted(name for name in engine_layers if name in level and level[name] > level[ENGINE_TOP_LAYER])
    rules.judge("layers/engine", not engine_high, f"engine shapes on {sorted(engine_layers)}")
    settings = Path(args.config).read_text() if args.config else ""
    top = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", settings, re.M)
    rules.judge("layers/flow", bool(top) and top[1] == TOP_LAYER,
                f"MAX_ROUTING_LAYER {top[1] if top else 'not set'} in {args.config}, expected {TOP_LAYER}")
    routed_high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer and layer.getType() == "ROUTING" and level[layer.getName()] > level[TOP_LAYER]:
                routed_high.add(net.getName())
                break
    rules.judge("layers/signal_wires", not routed_high, f"{len(routed_high)} signal nets above {TOP_LAYER} {sorted(routed_high)[:5]}")

    # Utilization
    def area(inst):
        return microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())

    top_cells = sum(area(inst) for inst in cells)
    row_area = 0.0
    for row in block.getRows():
        row_area += microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy())
    band_util = 100 * top_cells / row_area if row_area else float("inf")
    rules.judge("utilization/top_rows", band_util <= BAND_UTIL_MAX_PCT,
                f"{band_util:.1f}% of the top's rows ({top_cells:.0f} of {row_area:.0f} um2), at most {BAND_UTIL_MAX_PCT}%")
    # Count the starting utilization on the floorplan, before placement adds its buffers
    content, source = engine_content(args)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    floorplan_path = args.floorplan_odb or args.odb.with_name("2_floorplan.odb")
    start_cells = None
    if floorplan_path.exists():
        database = odb.dbDatabase.create()
        odb.read_db(database, str(floorplan_path))
        start = database.getChip().getBlock()
        start_cells = sum(area(inst) for inst in start.getInsts()
                          if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL"))
    if content is None:
        rules.judge("utilization/flat", False, "no engine content: give --engine-odb or --engine-cell-area")
    elif start_cells is None:
        rules.judge("utilization/flat", False, f"no floorplan database at {floorplan_path}")
    else:
        flat = 100 * (start_cells + len(engines) * content) / core_area
        rules.judge("utilization/flat", FLAT_UTIL_PCT[0] <= flat <= FLAT_UTIL_PCT[1],
                    f"{flat:.1f}% counted flat (engine content {content:.0f} um2 {source}), expected {FLAT_UTIL_PCT[0]} to {FLAT_UTIL_PCT[1]}%")
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="placed top database")
    parser.add_argument("--config", type=Path, help="the top's flow settings (config.mk)")
    parser.add_argument("--engine-odb", type=Path, help="the engine's placed or final database, for its cell area")
    parser.add_argument("--engine-cell-area", type=float, help="one engine's standard-cell and SRAM area in um2")
    parser.add_argument("--floorplan-odb", type=Path,
                        help="the top's floorplan database, for the starting utilization (default 2_floorplan.odb beside --odb)")
    args = parser.parse_args()
    if not args.odb.is_file():
        print(f"FAIL input: {args.odb} does not exist", flush=True)
        return 1
    rules = check(args)
    print(f"{'FLOORPLAN PASS' if not rules.failures else f'FLOORPLAN FAIL ({rules.failures} rules)'}", flush=True)
    return 1 if rules.failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
