#!/usr/bin/env python3
"""Join the partitions' parasitics to the top's at the partition pins.

OpenSTA annotates a net that crosses a partition pin from neither SPEF when
each level's file is read on its own (read_spef -path for each copy): the
top's file has the wire from the pin outwards and the partition's file the
wire from the pin inwards, on two nets of the flat netlist, and the driver's
net has only one of them. In run top-second-gds that left 668 drivers
without parasitics and 1,945 in part, each partition output without its wire
at the top (16 fF on one of them), which made flat hold at the boundary
27 ps worse than the top's own timing.

This script writes two files:
  PORT_OUT  the partition's SPEF without the nets that reach its ports, read
            once for each copy with read_spef -path;
  TOP_OUT   the top's SPEF in which each net on a partition pin also holds
            the partition's side of it: its nodes, capacitances and
            resistors, renamed under the copy's instance and joined at a new
            node where the pin was.

Coupling capacitance is written as capacitance to ground on the net's own
node, on both levels, which is how sta counts it without crosstalk analysis.

Usage: stitch_spef.py TOP_SPEF PORT_SPEF TOP_OUT PORT_OUT INSTANCE...
It stops with an error on any line it cannot place, on a partition net with
more than one port, and on a partition pin that the top's file names but the
partition's file has no net for.
"""

import re
import sys


def fail(message):
    sys.stderr.write(f"stitch_spef: {message}\n")
    sys.exit(1)


def read_spef(path):
    """Header lines, name map, ports block and the D_NETs as (header, sections)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = []
    names = {}
    ports = []
    nets = []
    index = 0
    section = "header"
    current = None
    while index < len(lines):
        line = lines[index]
        index += 1
        stripped = line.strip()
        if section == "header":
            if stripped == "*NAME_MAP":
                section = "names"
            elif stripped == "*PORTS":
                section = "ports"
            elif stripped.startswith("*D_NET"):
                section = "nets"
                index -= 1
            else:
                header.append(line)
            continue
        if section == "names":
            if stripped == "":
                continue
            if stripped == "*PORTS":
                section = "ports"
                continue
            if stripped.startswith("*D_NET"):
                section = "nets"
                index -= 1
                continue
            match = re.fullmatch(r"\*(\d+)\s+(\S+)", stripped)
            if not match:
                fail(f"{path}: unparsed name map line {index}: {stripped}")
            names[match.group(1)] = match.group(2)
            continue
        if section == "ports":
            if stripped == "":
                continue
            if stripped.startswith("*D_NET"):
                section = "nets"
                index -= 1
                continue
            ports.append(line)
            continue
        # Nets
        if stripped == "":
            continue
        if stripped.startswith("*D_NET"):
            parts = stripped.split()
            if len(parts) != 3:
                fail(f"{path}: unparsed D_NET line {index}: {stripped}")
            current = {"name": parts[1], "cap": float(parts[2]), "CONN": [], "CAP": [], "RES": []}
            block = None
            continue
        if current is None:
            fail(f"{path}: line {index} outside a net: {stripped}")
        if stripped in ("*CONN", "*CAP", "*RES"):
            block = stripped[1:]
            continue
        if stripped == "*END":
            nets.append(current)
            current = None
            continue
        if block is None:
            fail(f"{path}: line {index} outside a section: {stripped}")
        current[block].append(stripped)
    if current is not None:
        fail(f"{path}: the last net has no *END")
    return header, names, ports, nets


def expand(token, names):
    """A name-mapped token (*12 or *12:A) written out in full."""
    match = re.fullmatch(r"\*(\d+)(:.*)?", token)
    if not match:
        return token
    if match.group(1) not in names:
        fail(f"unknown name map entry {token}")
    return names[match.group(1)] + (match.group(2) or "")


def connections(net):
    """Pin and port names of a net, from its CONN section."""
    pins = []
    ports = []
    for line in net["CONN"]:
        parts = line.split()
        if parts[0] == "*I":
            pins.append(parts[1])
        elif parts[0] == "*P":
            ports.append(parts[1])
        else:
            fail(f"unparsed connection of {net['name']}: {line}")
    return pins, ports


def own_node(node, net_token, own_pins):
    return node.startswith(net_token + ":") or node in own_pins


def grounded_caps(net, own_pins):
    """CAP lines as (node, value), coupling to another net made grounded on the own node."""
    result = []
    for line in net["CAP"]:
        parts = line.split()
        if len(parts) == 3:
            result.append((parts[1], parts[2]))
        elif len(parts) == 4:
            first, second, value = parts[1], parts[2], parts[3]
            if own_node(first, net["name"], own_pins):
                result.append((first, value))
            elif own_node(second, net["name"], own_pins):
                result.append((second, value))
            else:
                fail(f"coupling line of {net['name']} names no node of its own: {line}")
        else:
            fail(f"unparsed capacitance of {net['name']}: {line}")
    return result


def resistors(net):
    result = []
    for line in net["RES"]:
        parts = line.split()
        if len(parts) != 4:
            fail(f"unparsed resistor of {net['name']}: {line}")
        result.append((parts[1], parts[2], parts[3]))
    return result


def main():
    if len(sys.argv) < 6:
        fail("usage: stitch_spef.py TOP_SPEF PORT_SPEF TOP_OUT PORT_OUT INSTANCE...")
    top_path, port_path, top_out, port_out = sys.argv[1:5]
    instances = sys.argv[5:]

    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    port_header, port_names, port_ports, port_nets = read_spef(port_path)
    if not top_nets or not port_nets:
        fail("a file has no nets")

    # Partition nets on its ports, by port name
    port_side = {}
    for net in port_nets:
        pins, ports = connections(net)
        if not ports:
            continue
        if len(ports) != 1:
            fail(f"partition net {expand(net['name'], port_names)} reaches {len(ports)} ports")
        port_side[ports[0]] = net

    # Instance name tokens of the copies in the top's file
    instance_tokens = {}
    for key, name in top_names.items():
        if name in instances:
            instance_tokens["*" + key] = name
    for name in instances:
        instance_tokens.setdefault(name, name)
    found = set(instance_tokens.values())
    missing = [name for name in instances if name not in found]
    if missing:
        fail(f"instances not in the top's file: {missing}")

    # Partition file without its port nets
    with open(port_out, "w") as out:
        out.write("\n".join(port_header) + "\n*NAME_MAP\n")
        for key, name in port_names.items():
            out.write(f"*{key} {name}\n")
        out.write("\n*PORTS\n" + "\n".join(port_ports) + "\n\n")
        for net in port_nets:
            pins, ports = connections(net)
            if ports:
                continue
            write_net(out, net["name"], net["cap"], net["CONN"], net["CAP"], net["RES"])

    # Top file with both sides of each boundary net
    joined = 0
    used = set()
    with open(top_out, "w") as out:
        out.write("\n".join(top_header) + "\n*NAME_MAP\n")
        for key, name in top_names.items():
            out.write(f"*{key} {name}\n")
        out.write("\n*PORTS\n" + "\n".join(top_ports) + "\n\n")
        for net in top_nets:
            pins, ports = connections(net)
            boundary = []
            for pin in pins:
                owner, _, port = pin.rpartition(":")
                if owner in instance_tokens:
                    boundary.append((pin, instance_tokens[owner], port))
            if not boundary:
                write_net(out, net["name"], net["cap"], net["CONN"], net["CAP"], net["RES"])
                continue
            token = net["name"]
            own_pins = set(pins) | set(ports)
            caps = grounded_caps(net, own_pins)
            res = resistors(net)
            conn = [line for line in net["CONN"] if line.split()[1] not in {b[0] for b in boundary}]
            total = net["cap"]
            for number, (pin, instance, port) in enumerate(boundary):
                if port not in port_side:
                    fail(f"{instance}/{port}: the partition's file has no net on this port")
                side = port_side[port]
                used.add((instance, port))
                side_pins, side_ports = connections(side)
                junction = f"{token}:{900000 + number}"
                offset = 1000000 * (number + 1)

                def rename(node):
                    if node == port:
                        return junction
                    match = re.fullmatch(r"\*(\d+):(\d+)", node)
                    if match and "*" + match.group(1) == side["name"]:
                        return f"{token}:{offset + int(match.group(2))}"
                    return f"{instance}/{expand(node, port_names)}"

                caps = [(junction if node == pin else node, value) for node, value in caps]
                res = [(junction if a == pin else a, junction if b == pin else b, value) for a, b, value in res]
                for line in side["CONN"]:
                    parts = line.split()
                    if parts[0] == "*P":
                        continue
                    parts[1] = rename(parts[1])
                    conn.append(" ".join(parts))
                for node, value in grounded_caps(side, set(side_pins) | set(side_ports)):
                    caps.append((rename(node), value))
                for a, b, value in resistors(side):
                    res.append((rename(a), rename(b), value))
                total += side["cap"]
                joined += 1
            cap_lines = [f"{n + 1} {node} {value}" for n, (node, value) in enumerate(caps)]
            res_lines = [f"{n + 1} {a} {b} {value}" for n, (a, b, value) in enumerate(res)]
            write_net(out, token, total, conn, cap_lines, res_lines)

        # Partition port nets that no top net reaches keep their own wires
        for instance in instances:
            for port, side in port_side.items():
                if (instance, port) in used:
                    continue
                name = f"{instance}/{expand(side['name'], port_names)}"
                side_pins, side_ports = connections(side)

                def rename_alone(node):
                    if node == port:
                        return f"{name}:900000"
                    match = re.fullmatch(r"\*(\d+):(\d+)", node)
                    if match and "*" + match.group(1) == side["name"]:
                        return f"{name}:{match.group(2)}"
                    return f"{instance}/{expand(node, port_names)}"

                conn = []
                for line in side["CONN"]:
                    parts = line.split()
                    if parts[0] == "*P":
                        continue
                    parts[1] = rename_alone(parts[1])
                    conn.append(" ".join(parts))
                caps = [f"{n + 1} {rename_alone(node)} {value}" for n, (node, value)
                        in enumerate(grounded_caps(side, set(side_pins) | set(side_ports)))]
                res = [f"{n + 1} {rename_alone(a)} {rename_alone(b)} {value}" for n, (a, b, value)
                       in enumerate(resistors(side))]
                write_net(out, name, side["cap"], conn, caps, res)

    print(f"stitch_spef: {joined} partition pins joined, {len(port_side)} port nets in the partition, "
          f"{len(instances)} copies")
    if joined == 0:
        fail("no partition pin joined")


def write_net(out, name, cap, conn, caps, res):
    out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    out.write("".join(line + "\n" for line in conn))
    out.write("*CAP\n")
    out.write("".join(line + "\n" for line in caps))
    out.write("*RES\n")
    out.write("".join(line + "\n" for line in res))
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
