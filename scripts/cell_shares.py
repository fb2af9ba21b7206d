#!/usr/bin/env python3
"""SLVT and clock-gated flop shares of the lane."""
import argparse
import sys
from collections import Counter
from pathlib import Path

import lane_netlist
from lane_netlist import ENGINE_MODULE, PHYSICAL_ONLY, STANDARD_CELL, NetlistError

SLVT_MAX_PCT = 25.0
GATED_MIN_PCT = 90.0
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def trace(connectivity, cells, bit, memory):
    """Where a clock bit comes from: ('gate', cell), ('port', bit), ('block', cell), ('logic', cell) or ('undriven', bit)."""
    seen = []
    result = None
    while result is None:
        bit = connectivity.find(bit)
        if bit in memory:
            result = memory[bit]
            break
        seen.append(bit)
        if len(seen) > 200:
            raise NetlistError(f"clock trace from {seen[0]} does not end")
        if bit in connectivity.inputs:
            result = ("port", connectivity.inputs[bit])
        elif bit not in connectivity.driver:
            result = ("undriven", bit)
        else:
            cell, name, pin = connectivity.driver[bit]
            view = cells.get(cell)
            if view is None:
                result = ("block", cell)
            elif view["gate"]:
                result = ("gate", cell)
            else:
                inputs = [other for other, info in view["pins"].items() if info["direction"] == "input"]
                function = (view["pins"][pin]["function"] or "").replace(" ", "").strip("()")
                if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}"):
                    source = connectivity.pins[name].get(inputs[0]) or [None]
                    if len(source) != 1 or source[0] is None:
                        result = ("undriven", bit)
                    else:
                        bit = source[0]
                else:
                    result = ("logic", cell)
    for visited in seen:
        memory[visited] = result
    return result


def survey(module, cells, blocks):
    """Cell counts by Vt, and each flop's clock source, for one level."""
    connectivity = lane_netlist.Connectivity(module, cells, blocks)
    vt = Counter()
    physical = Counter()
    macros = Counter()
    sources = Counter()
    memory = {}
    for cell, name, pins in module.instances:
        # Leave out fill, tap and decap cells, because they hold no logic and the flow puts fill
        # of all three Vt flavours in whatever row space is left, so they would move the share
        # with the free area instead of with the logic.
        if PHYSICAL_ONLY.match(cell):
            physical[cell.split("_")[0]] += 1
            continue
        if cell in blocks:
            macros[cell] += 1
            continue
        view = cells.get(cell)
        if view is None:
            raise NetlistError(f"{module.name}: {name} is a {cell}, which has no Liberty view")
        flavour = STANDARD_CELL.search(cell)
        if not flavour:
            macros[cell] += 1
            continue
        vt[VT_NAMES[flavour[1]]] += 1

        # Trace each flop's clock
        # Only cells with a Liberty ff group are flops, so the SRAMs' clock pins, latches and
        # the clock gates' own latches are not counted.
        if not view["flop"]:
            continue
        clocks = [pin for pin, info in view["pins"].items() if info["clock"]]
        if len(clocks) != 1 or len(pins.get(clocks[0], [])) != 1:
            raise NetlistError(f"{module.name}: flop {name} ({cell}) has no single connected clock pin")
        bit = pins[clocks[0]][0]
        sources[trace(connectivity, cells, bit, memory) if bit is not None else ("undriven", "constant")] += 1
    return {"vt": vt, "physical": physical, "macros": macros, "sources": sources,
            "connectivity": connectivity, "memory": memory}


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", type=Path, default=lane_netlist.ENGINE_RESULTS / "6_final.v")
    parser.add_argument("--top-netlist", type=Path, default=lane_netlist.TOP_RESULTS / "6_final.v")
    parser.add_argument("--engines", type=int, help="engine instances expected in the top (default: NUM_ENGINES of cdpd_pkg)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the engine flow's slow corner)")
    args = parser.parse_args()
    verdicts = []

    try:
        expected = args.engines or lane_netlist.engine_count()

        # Read the views
        libraries = args.liberty or lane_netlist.corner_libraries("slow")
        print(f"cell_shares: reading {len(libraries)} Liberty files", flush=True)
        cells = lane_netlist.read_liberty(libraries)
        print(f"cell_shares: reading {args.engine_netlist}", flush=True)
        engine_modules = lane_netlist.read_netlist(args.engine_netlist)
        if ENGINE_MODULE not in engine_modules:
            raise NetlistError(f"{args.engine_netlist} defines no module {ENGINE_MODULE}")
        print(f"cell_shares: reading {args.top_netlist}", flush=True)
        top_modules = lane_netlist.read_netlist(args.top_netlist)
        if "cdpd_top" not in top_modules:
            raise NetlistError(f"{args.top_netlist} defines no module cdpd_top")

        # Count each level
        engine = survey(engine_modules[ENGINE_MODULE], cells, {})
        blocks = {ENGINE_MODULE: engine_modules[ENGINE_MODULE]}
        top = survey(top_modules["cdpd_top"], cells, blocks)
        instances = [(name, pins) for cell, name, pins in top_modules["cdpd_top"].instances if cell == ENGINE_MODULE]
        if len(instances) != expected:
            raise NetlistError(f"the top holds {len(instances)} {ENGINE_MODULE} instances, expected {expected}")

        # Follow the engine's clock ports into the top
        flat_sources = Counter()
        for name, pins in instances:
            for (kind, where), count in engine["sources"].items():
                if kind != "port":
                    flat_sources[(kind, where)] += count
                    continue
                port = where.split("[")[0]
                order = engine_modules[ENGINE_MODULE].bits(port)
                bits = pins.get(port) or []
                if len(bits) != len(order) or bits[order.index(where)] is None:
                    raise NetlistError(f"engine {name} leaves its clock port {where} unconnected")
                found = trace(top["connectivity"], cells, bits[order.index(where)], top["memory"])
                flat_sources[(found[0], f"{found[1]} at {name}.{where}")] += count
        flat_sources.update(top["sources"])
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"cell_shares: FAIL, cannot run: {error}")
        return 1

    # Report and judge
    levels = [("engine", engine["vt"], engine["sources"], engine["physical"]),
              ("top", top["vt"], top["sources"], top["physical"]),
              (f"lane ({expected} engines and top)",
               Counter({key: expected * value for key, value in engine["vt"].items()}) + top["vt"],
               flat_sources, Counter({key: expected * value for key, value in engine["physical"].items()}) + top["physical"])]
    for label, vt, sources, physical in levels:
        total = sum(vt.values())
        slvt = share(vt["SLVT"], total)
        flops = sum(sources.values())
        gated = sum(count for (kind, _), count in sources.items() if kind == "gate")
        gated_pct = share(gated, flops)
        split = ", ".join(f"{name} {vt[name]}" for name in ("SLVT", "LVT", "RVT", "SRAM") if vt[name])
        left_out = ", ".join(f"{count} {name}" for name, count in sorted(physical.items())) or "none"
        print(f"{label}: {total} standard cells ({split}); fill, tap and decap left out: {left_out}")
        ok = total > 0 and slvt <= SLVT_MAX_PCT
        verdicts.append(ok)
        print(f"  {'PASS' if ok else 'FAIL'} SLVT share {slvt:.2f}% (at most {SLVT_MAX_PCT:g}%)")
        ok = flops > 0 and gated_pct >= GATED_MIN_PCT
        verdicts.append(ok)
        print(f"  {'PASS' if ok else 'FAIL'} flops behind a clock gate {gated} of {flops}, {gated_pct:.2f}% (at least {GATED_MIN_PCT:g}%)")
        for (kind, where), count in sorted(sources.items(), key=lambda entry: -entry[1]):
            if kind != "gate":
                print(f"    {count} flops clocked without a gate, from {kind} {where}")
    print(f"engine macros: {dict(engine['macros'])}; top macros and blocks: {dict(top['macros'])}")

    if all(verdicts):
        print("cell_shares: PASS")
        return 0
    print("cell_shares: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
