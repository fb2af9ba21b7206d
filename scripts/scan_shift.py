#!/usr/bin/env python3
"""Scan shift simulation of a netlist."""

import argparse
import re
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import ROOT, fail, require

SCAN_FLOP = re.compile(r"^SDF")
TESTER_PERIOD_NS = 10.0
ACTIVE_LOW_RESET = re.compile(r"(rst_n|resetn)$")


class ChainError(Exception):
    pass


class Tracer:
    """Follows scan chains through buffers, inverters and the scan ports of hardened blocks."""

    def __init__(self, library):
        self.library = library
        self.index = {}
        self.chains = {}

    def module_index(self, name):
        if name in self.index:
            return self.index[name]
        module = self.library.modules[name]
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        # Merge the nets of every assign
        for left, right in module.assigns:
            for target, source in zip(reversed(module.expression_bits(left)),
                                      reversed(module.expression_bits(right))):
                if find(target) != find(source):
                    alias[find(target)] = find(source)

        # Index every pin by its net
        loads = {}
        pins = {}
        for instance, (master, _) in module.instances.items():
            connections = {pin: find(net) for pin, net in module.connections(instance).items()}
            pins[instance] = connections
            for pin, net in connections.items():
                if not self.library.is_output(master, pin):
                    loads.setdefault(net, []).append((instance, pin))
        outputs = {}
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in module.port_bits(port):
                    outputs.setdefault(find(bit), []).append(bit)
        self.index[name] = (find, loads, pins, outputs)
        return self.index[name]

    def is_scan_flop(self, master):
        cell = self.library.cell(master)
        return cell is not None and SCAN_FLOP.match(master) and "SI" in cell["ports"]

    def flop_output(self, master):
        outputs = [pin for pin, (direction, _) in self.library.cell(master)["ports"].items()
                   if direction == "output"]
        return outputs[0], 1 if outputs[0] == "QN" else 0

    def next_stage(self, module_name, net):
        """Return the one scan input, block scan port or scan_out that a net reaches."""
        find, loads, pins, outputs = self.module_index(module_name)
        module = self.library.modules[module_name]
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in outputs.get(current, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, parity))
            for instance, pin in loads.get(current, []):
                master = module.instances[instance][0]
                cell = self.library.cell(master)
                if master in self.library.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, pin), parity))
                elif self.is_scan_flop(master):
                    if pin == "SI":
                        found.append(("flop", instance, parity))
                elif cell is not None and cell["function"] is not None:
                    output = [p for p in pins[instance] if self.library.is_output(master, p)]
                    if output:
                        pending.append((pins[instance][output[0]], parity ^ cell["function"]))
        if len(found) != 1:
            reached = ", ".join(f"{kind} {place}" for kind, place, _ in found[:4]) or "nothing"
            raise ChainError(f"net {net} in {module_name} reaches {reached}")
        return found[0]

    def trace(self, module_name, port_bit):
        """Return the flops, inversions and end port of the chain starting at a port bit."""
        key = (module_name, port_bit)
        if key in self.chains:
            return self.chains[key]
        find, loads, pins, outputs = self.module_index(module_name)
        module = self.library.modules[module_name]
        flops = []
        on_chain = set()
        inversions = 0
        net = find(port_bit)
        while True:
            kind, place, parity = self.next_stage(module_name, net)
            inversions += parity
            if kind == "port":
                self.chains[key] = (flops, inversions, place)
                return self.chains[key]
            if kind == "flop":
                if place in on_chain:
                    raise ChainError(f"the chain from {port_bit} loops at {place}")
                on_chain.add(place)
                flops.append(place)
                output, inverting = self.flop_output(module.instances[place][0])
                inversions += inverting
                net = pins[place].get(output)
            else:
                instance, pin = place
                master = module.instances[instance][0]
                inner, inner_inversions, end = self.trace(master, pin)
                flops += [f"{instance}/{flop}" for flop in inner]
                inversions += inner_inversions
                net = pins[instance].get(end)
            if net is None:
                raise ChainError(f"the output after {flops[-1] if flops else port_bit} is open")

    def count_scan_flops(self, module_name):
        module = self.library.modules[module_name]
        count = 0
        for master, _ in module.instances.values():
            if master in self.library.modules:
                count += self.count_scan_flops(master)
            elif self.is_scan_flop(master):
                count += 1
        return count


def shift_pattern(chain, cycles, observed):
    """Return the bits shifted into one chain.

    The first bits, which reach scan_out, alternate 0011 and are inverted at markers whose spacing
    grows by one, so that no other delay or polarity repeats them. The rest, which only fills the
    chain, is held at 0. Few flops then toggle in each cycle, which keeps the event-driven
    simulation of the logic behind them short.
    """
    markers = set()
    step = 1
    position = 3 * chain
    while position < observed:
        markers.add(position)
        position += step
        step += 1
    return "".join(str(((cycle >> 1) & 1) ^ (cycle in markers)) if cycle < observed else "0"
                   for cycle in range(cycles))


def shift_clocks(sdc):
    text = require(sdc, "shift constraints").read_text()
    clocks = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?\s*(\w+)\s*\}?\s*\]", text, re.MULTILINE)
    cases = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*(\w+)\s*\}?\s*\]", text,
                       re.MULTILINE)
    if not clocks:
        fail(f"{sdc} creates no clock on a port")
    return clocks, {port: value for value, port in cases}


def write_bench(path, module, scan_in, scan_out, clocks, cases, cycles):
    connections = []
    for port in module.ports:
        if port in clocks:
            value = "tester_clock"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif port in cases:
            value = f"'{cases[port]}"
        elif module.direction[port] == "output":
            value = ""
        elif ACTIVE_LOW_RESET.search(port):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    width = len(module.port_bits(scan_in))
    half = TESTER_PERIOD_NS / 2
    path.write_text(f"""// Scan shift bench of {module.name}

`timescale 1ns/1ps
module scan_shift_tb;

  logic             tester_clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [{cycles}];
  integer           samples;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Drive scan_in after the falling edge and sample scan_out before the rising one
  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{half - 1:.1f};
      $fdisplay(samples, "%b", scan_out);
      #1.0 tester_clock = 1'b1;
      #{half:.1f} tester_clock = 1'b0;
    end
    $fclose(samples);
    $display("SHIFTED %0d cycles", {cycles});
    $finish;
  end

endmodule
""")


def measured_delay(observed, expected, margin):
    """Return the delay and polarity at which scan_out repeats the pattern, or None."""
    complement = expected.translate(str.maketrans("01", "10"))
    for delay in range(0, len(observed) - margin + 1):
        tail = observed[delay:]
        if tail == expected[:len(tail)]:
            return delay, 0
        if tail == complement[:len(tail)]:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module name of the level, cdpd_engine or cdpd_top")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="Verilog netlist of the level")
    source.add_argument("--odb", type=Path, help="OpenROAD database of the level, written out as a netlist")
    parser.add_argument("--block-netlist", type=Path, action="append", default=[],
                        help="netlist of a hardened block that the level instantiates, repeatable")
    parser.add_argument("--sdc", type=Path, help="shift-mode constraints (default constraints/LEVEL_shift.sdc)")
    parser.add_argument("--build", type=Path, help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--margin", type=int, default=128,
                        help="cycles shifted beyond the longest chain, whose bits are compared at scan_out")
    parser.add_argument("--time-limit", type=int, default=7200, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()
    build = (args.build or ROOT / "build/scan_shift" / args.level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: {args.level}, work folder {build}", flush=True)

    # Read the netlists
    netlist = args.netlist.resolve() if args.netlist else \
        netlist_sim.write_netlist(args.odb.resolve(), build / f"{args.level}.v", args.time_limit)
    library = netlist_sim.Library()
    if args.level not in library.read_netlist(netlist):
        fail(f"{netlist} has no module {args.level}")
    blocks = []
    block_netlists = [path.resolve() for path in args.block_netlist]
    for path in block_netlists:
        blocks += library.read_netlist(path)
    module = library.modules[args.level]
    print(f"  read {len(module.instances)} instances of {args.level}"
          + "".join(f", {len(library.modules[b].instances)} of {b}" for b in blocks), flush=True)

    # Find the chains from the scan ports
    scan_in = [port for port in module.ports if port.startswith("scan_in")]
    scan_out = [port for port in module.ports if port.startswith("scan_out")]
    if len(scan_in) != 1 or len(scan_out) != 1:
        fail(f"{args.level} needs one scan_in and one scan_out port, it has {scan_in} and {scan_out}")
    inputs = module.port_bits(scan_in[0])
    outputs = module.port_bits(scan_out[0])
    if len(inputs) != len(outputs):
        fail(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
    tracer = Tracer(library)
    chains = {}
    failures = []
    for chain, start in enumerate(reversed(inputs)):
        try:
            flops, inversions, end = tracer.trace(args.level, start)
        except ChainError as error:
            print(f"  chain {chain}: broken, {error}", flush=True)
            failures.append(f"chain {chain} is broken")
            continue
        expected_end = outputs[len(outputs) - 1 - chain]
        polarity = "inverting" if inversions % 2 else "non-inverting"
        print(f"  chain {chain}: {len(flops)} flops, {inversions} inversions ({polarity}), {start} to {end}",
              flush=True)
        if end != expected_end:
            failures.append(f"chain {chain} ends at {end}, not at {expected_end}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        chains[chain] = (flops, inversions % 2)

    # Check that every scan flop is on exactly one chain
    on_chains = [flop for flops, _ in chains.values() for flop in flops]
    total = tracer.count_scan_flops(args.level)
    print(f"  {len(on_chains)} flops on chains, {total} scan flops in the netlist", flush=True)
    if len(set(on_chains)) != len(on_chains):
        failures.append("a scan flop is on two chains")
    if not failures and len(on_chains) != total:
        failures.append(f"{total - len(on_chains)} scan flops are on no chain")

    # Write the bench and the patterns
    clocks, cases = shift_clocks(args.sdc or ROOT / "constraints" / f"{args.level}_shift.sdc")
    if not any(port.startswith("scan_en") for port in cases):
        fail("the shift constraints set no case on scan_en")
    print(f"  tester clocks {', '.join(clocks)}, cases "
          + ", ".join(f"{port}={value}" for port, value in cases.items()), flush=True)
    width = len(inputs)
    if len(chains) == width:
        cycles = max(len(flops) for flops, _ in chains.values()) + args.margin
    else:
        cycles = total + args.margin
    patterns = [shift_pattern(chain, cycles, args.margin) for chain in range(width)]
    (build / "pattern.mem").write_text("".join(
        "".join(patterns[chain][cycle] for chain in reversed(range(width))) + "\n" for cycle in range(cycles)))
    bench = build / "scan_shift_tb.sv"
    write_bench(bench, module, scan_in[0], scan_out[0], clocks, cases, cycles)

    # Compile and shift
    cells = netlist_sim.simulation_cells(build / "cells")
    stubs = build / "physical_cells.v"
    netlist_sim.physical_stubs(library, [args.level] + blocks, stubs)
    netlist = netlist_sim.bus_pin_copy(library, args.level, netlist, build)
    sources = [bench, netlist] + block_netlists + [netlist_sim.SRAM_MODEL, stubs] + cells
    compiled = netlist_sim.icarus("scan_shift_tb", sources, build, args.time_limit)
    samples = build / "scan_out.txt"
    samples.unlink(missing_ok=True)
    seconds = netlist_sim.run(["vvp", "-n", str(compiled)], build / "run.log", args.time_limit, cwd=build)
    if "SHIFTED" not in (build / "run.log").read_text():
        fail("the bench stopped before the last shift cycle")
    lines = require(samples, "scan_out samples").read_text().split()
    print(f"  shifted {cycles} cycles at {TESTER_PERIOD_NS:.0f} ns in {seconds:.0f} s", flush=True)
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"{samples} holds {len(lines)} samples, {cycles} expected")

    # Compare every scan_out with its pattern, delayed by the chain and inverted by its parity
    for chain in range(width):
        observed = "".join(line[width - 1 - chain] for line in lines)
        found = measured_delay(observed, patterns[chain], args.margin)
        seen = f"matches the pattern after {found[0]} cycles, {'inverted' if found[1] else 'as shifted in'}" \
            if found else "matches no delay of the pattern"
        if chain not in chains:
            print(f"  chain {chain}: FAIL, {seen}", flush=True)
            continue
        length, parity = len(chains[chain][0]), chains[chain][1]
        if found == (length, parity):
            print(f"  chain {chain}: PASS, length {length}, {seen}", flush=True)
        else:
            print(f"  chain {chain}: FAIL, expected length {length} {'inverted' if parity else 'as shifted in'}, "
                  f"scan_out {seen}", flush=True)
            failures.append(f"chain {chain} shifts wrongly")

    print(f"scan_shift: {width} chains, {len(on_chains)} flops, {time.time() - started:.0f} s", flush=True)
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL scan shift of {args.level}")
        sys.exit(1)
    print(f"PASS scan shift of {args.level}")


if __name__ == "__main__":
    main()
