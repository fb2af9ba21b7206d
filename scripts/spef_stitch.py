#!/usr/bin/env python3
"""Boundary nets of the lane as one SPEF."""
import argparse
import sys
from pathlib import Path

SECTIONS = ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS")
UNIT_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class StitchError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []
        self.capacitors = []
        self.resistors = []


def read_spef(path, keep):
    """Header lines, ports and the nets whose connections satisfy keep, with every name mapped."""
    header = []
    names = {}
    ports = []
    nets = {}
    section = None
    net = None
    part = None

    def resolve(token):
        if not token.startswith("*"):
            return token
        index, colon, rest = token.partition(":")
        if index not in names:
            raise StitchError(f"{path}: {index} is not in the name map")
        return names[index] + colon + rest

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            keyword = word[:1] == "*" and word[1:2].isalpha()
            try:
                if net is None:
                    if word == "*D_NET":
                        net = Net(resolve(fields[1]), float(fields[2]))
                        part = None
                    elif keyword:
                        if word in SECTIONS:
                            section = word
                        elif section is None and not nets:
                            header.append(line.rstrip("\n"))
                        else:
                            raise ValueError("unexpected keyword")
                    elif section == "*NAME_MAP" and len(fields) == 2:
                        names[word] = fields[1]
                    elif section == "*PORTS":
                        ports.append(resolve(word))
                    elif section not in SECTIONS[2:]:
                        raise ValueError("outside any net")
                    continue

                # Collect one net
                if word in ("*CONN", "*CAP", "*RES"):
                    part = word
                elif word == "*END":
                    if keep(net):
                        nets[net.name] = net
                    net = None
                elif part == "*CONN" and word in ("*P", "*I"):
                    net.connections.append([word, resolve(fields[1]), *fields[2:]])
                elif part == "*CAP" and len(fields) in (3, 4):
                    float(fields[-1])
                    net.capacitors.append([resolve(field) for field in fields[1:-1]] + [fields[-1]])
                elif part == "*RES" and len(fields) == 4:
                    float(fields[-1])
                    net.resistors.append([resolve(fields[1]), resolve(fields[2]), fields[3]])
                else:
                    raise ValueError(f"unexpected in {part or 'the net head'}")
            except (ValueError, IndexError) as error:
                raise StitchError(f"{path} line {number}: cannot read {line.strip()!r} ({error})")
    if net is not None:
        raise StitchError(f"{path}: net {net.name} has no *END")
    return header, ports, nets


def cell(connection):
    return connection[connection.index("*D") + 1] if "*D" in connection[:-1] else None


def header_value(header, key):
    for line in header:
        if line.split(None, 1)[0] == key:
            return line.split(None, 1)[1].strip() if len(line.split(None, 1)) > 1 else ""
    return None


def stitch(top_path, engine_path, module, engines, output, pins):
    """Write the stitched nets to output and the joined engine pins to pins, one a line."""
    engine_header, engine_ports, engine_nets = read_spef(
        engine_path, lambda net: any(connection[0] == "*P" for connection in net.connections))
    top_header, _, top_nets = read_spef(
        top_path, lambda net: any(cell(connection) == module for connection in net.connections))
    print(f"spef_stitch: {len(engine_nets)} port nets in {engine_path}, "
          f"{len(top_nets)} nets on {module} pins in {top_path}", flush=True)

    # Require one naming and one set of units
    for key in UNIT_KEYS:
        if header_value(top_header, key) != header_value(engine_header, key):
            raise StitchError(f"{key} differs: {header_value(top_header, key)} in {top_path}, "
                              f"{header_value(engine_header, key)} in {engine_path}")
    divider = header_value(top_header, "*DIVIDER")
    delimiter = header_value(top_header, "*DELIMITER")

    # Find the engine instances
    instances = {connection[1].rpartition(delimiter)[0] for net in top_nets.values()
                 for connection in net.connections if cell(connection) == module}
    if len(instances) != engines:
        raise StitchError(f"{top_path} reaches {len(instances)} {module} instances, expected {engines}")

    # Index the engine's nets by port
    port_net = {}
    for net in engine_nets.values():
        for connection in net.connections:
            if connection[0] == "*P":
                if connection[1] in port_net:
                    raise StitchError(f"{engine_path}: port {connection[1]} is on nets "
                                      f"{port_net[connection[1]].name} and {net.name}")
                port_net[connection[1]] = net
    extra = set(port_net) - set(engine_ports)
    if extra:
        raise StitchError(f"{engine_path}: nets name ports missing from *PORTS: {sorted(extra)[:5]}")

    def inside(instance, node):
        if delimiter in node:
            return f"{instance}{divider}{node}"
        return f"{instance}{delimiter}{node}"

    # Join each top net to the engine nets at its engine pins
    stitched = []
    found = set()
    missing = []
    coupled = 0
    partial = Path(f"{output}.partial")
    with open(partial, "w") as stream:
        stream.write("\n".join(top_header) + "\n\n")
        for top in top_nets.values():
            net = Net(top.name, top.total)
            net.capacitors = [list(capacitor) for capacitor in top.capacitors]
            net.resistors = [list(resistor) for resistor in top.resistors]
            for connection in top.connections:
                if cell(connection) != module:
                    net.connections.append(connection)
                    continue
                instance, _, port = connection[1].rpartition(delimiter)
                half = port_net.get(port)
                if half is None:
                    missing.append(f"{top.name} at {connection[1]}")
                    continue
                stitched.append((instance, port))
                found.add((instance, port))
                net.total += half.total
                for kind, name, *rest in half.connections:
                    if kind == "*I":
                        net.connections.append([kind, inside(instance, name), *rest])
                net.capacitors += [[inside(instance, node) for node in capacitor[:-1]] + [capacitor[-1]]
                                   for capacitor in half.capacitors]
                net.resistors += [[inside(instance, resistor[0]), inside(instance, resistor[1]), resistor[2]]
                                  for resistor in half.resistors]

            # Ground the coupling capacitance on this net's own nodes
            # read_spef grounds a coupling capacitor by default, but only on a node of the net that
            # the D_NET names, and it would drop those on the engine's pins and subnodes here.
            own = {node for resistor in net.resistors for node in resistor[:2]}
            own |= {capacitor[0] for capacitor in net.capacitors if len(capacitor) == 2}
            own |= {connection[1] for connection in net.connections}
            grounded = {}
            coupled += sum(len(capacitor) == 3 for capacitor in net.capacitors)
            for *nodes, value in net.capacitors:
                ends = [node for node in nodes if node in own]
                if not ends:
                    raise StitchError(f"net {net.name}: capacitor {' '.join(nodes)} reaches none of its nodes")
                for node in ends:
                    grounded[node] = grounded.get(node, 0.0) + float(value)
            net.capacitors = [[node, f"{value:.6g}"] for node, value in grounded.items()]

            # Write the joined net
            stream.write(f"*D_NET {net.name} {net.total:.6g}\n*CONN\n")
            stream.writelines(" ".join(connection) + "\n" for connection in net.connections)
            stream.write("*CAP\n")
            stream.writelines(f"{index} {' '.join(capacitor)}\n"
                              for index, capacitor in enumerate(net.capacitors, 1))
            stream.write("*RES\n")
            stream.writelines(f"{index} {' '.join(resistor)}\n"
                              for index, resistor in enumerate(net.resistors, 1))
            stream.write("*END\n\n")

    # Refuse a top net whose engine half is missing
    if missing:
        partial.unlink()
        raise StitchError(f"{len(missing)} engine pins on top nets have no port net in {engine_path}: "
                          f"{', '.join(missing[:5])}")
    partial.replace(output)
    Path(pins).write_text("".join(f"{unescape(instance)} {unescape(port)}\n" for instance, port in stitched))
    print(f"spef_stitch: {len(stitched)} engine pins of {len(instances)} instances joined on "
          f"{len(top_nets)} nets, {coupled} coupling capacitors grounded, written to {output}", flush=True)

    # List the port nets without a top half
    # An engine pin left open at the top has no top net, so these are no fault here. The timing
    # session fails every boundary that its netlist connects on both sides and that is not joined.
    unjoined = [f"{instance}{delimiter}{port}" for instance in sorted(instances) for port in sorted(port_net)
                if (instance, port) not in found]
    if unjoined:
        print(f"spef_stitch: {len(unjoined)} engine port nets meet no top net: {', '.join(unjoined[:5])}")
    return len(stitched)


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--engine-spef", type=Path, required=True)
    parser.add_argument("--module", default="cdpd_engine")
    parser.add_argument("--engines", type=int, required=True, help="instances of the module in the top")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--pins", type=Path, required=True, help="list of the joined engine pins")
    args = parser.parse_args()
    try:
        stitch(args.top_spef, args.engine_spef, args.module, args.engines, args.output, args.pins)
    except (StitchError, OSError) as error:
        print(f"spef_stitch: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
