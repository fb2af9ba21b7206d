#!/usr/bin/env python3
"""Compare two SPEF files of one netlist net by net, to calibrate wire estimates.

The first file is the reference estimate (for instance OpenROAD's placement estimate,
`estimate_parasitics -placement -spef_file`), the second the one to compare with (the
global routes' estimate, `estimate_parasitics -global_routing -spef_file`). For the nets in
both, the total capacitance of each net and the sum of its resistors are compared, in bins
of the first file's capacitance, for signal nets and clock nets apart (clock nets are those
whose names start with 'clknet' or 'clk', or name core_clk). The medians of the ratios are
what the top's WIRE_RC_SIGNAL and WIRE_RC_CLOCK were scaled by.

Exits 1 when either file holds no net, or the two share none.
"""

import argparse
import statistics
import sys

BINS = [(0.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, 40.0), (40.0, float("inf"))]


def read_spef(path):
    """Return {net: (total capacitance in the file's unit, sum of resistances)}."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][:1] == "*" and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: unread line: {line.strip()}")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3])
    return nets


def is_clock(net):
    return net.startswith("clknet") or net.startswith("clk") or "core_clk" in net


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("reference", help="SPEF of the estimate to calibrate")
    parser.add_argument("compared", help="SPEF to compare it with")
    args = parser.parse_args()
    try:
        reference = read_spef(args.reference)
        compared = read_spef(args.compared)
    except ValueError as error:
        print(f"spef_compare: {error}", file=sys.stderr)
        return 1
    if not reference or not compared:
        print("spef_compare: a file holds no net", file=sys.stderr)
        return 1
    common = [net for net in reference if net in compared and reference[net][0] > 0]
    if not common:
        print("spef_compare: the files share no net", file=sys.stderr)
        return 1
    print(f"{len(common)} nets in both files")
    for kind, select in (("signal", lambda n: not is_clock(n)), ("clock", is_clock)):
        for low, high in BINS:
            nets = [n for n in common if select(n) and low <= reference[n][0] < high]
            if not nets:
                continue
            caps = [compared[n][0] / reference[n][0] for n in nets]
            ress = [compared[n][1] / reference[n][1] for n in nets if reference[n][1] > 0]
            line = (f"{kind:6s} reference capacitance {low:g} to {high:g}: {len(nets)} nets, "
                    f"capacitance ratio median {statistics.median(caps):.2f}")
            if ress:
                line += f", resistance ratio median {statistics.median(ress):.2f}"
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
