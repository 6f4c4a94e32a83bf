#!/usr/bin/env python3
"""Joins the top's SPEF and one SPEF per partition copy into one flat SPEF.

OpenSTA keeps one parasitic network per net. Read with read_spef -path, the
partition's half of a net that crosses the boundary replaces the top's half
or is lost, so boundary nets lose their wire load. Here the two halves become
one network, joined at the partition pin, which turns into an inner node.
Coupling capacitors are grounded on their own net, as read_spef does anyway,
and values are written in the top's units.

The nets on the top's ports also go to OUT_ports.spef, to be read again
after an SDC's set_load.

usage: stitch_spef.py OUT TOP.spef INSTANCE=PARTITION.spef ...
"""

import re
import sys


def fail(message):
    sys.exit(f"stitch_spef: {message}")


CAPACITANCE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15}
RESISTANCE = {"OHM": 1.0, "KOHM": 1e3}


def unit(spef, key, units):
    words = spef.header.get(key, "").split()
    if len(words) != 3 or words[2].upper() not in units:
        fail(f"{spef.path}: {key} not understood")
    return float(words[1]) * units[words[2].upper()]


def plain(name):
    # A port can be escaped in one file and plain in the other.
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.nets = []
        section = None
        net = None
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif key == "*D_NET":
                    if net is not None:
                        fail(f"{path} line {number}: net {net['name']} has no *END")
                    net = {"name": self.expand(words[1]), "cap": float(words[2]), "conn": [], "cap_lines": [], "res": []}
                    section = "*CONN"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    self.nets.append(net)
                    net = None
                    section = None
                elif net is not None:
                    if section == "*CONN" and key in ("*P", "*I"):
                        net["conn"].append([key, self.expand(words[1])] + words[2:])
                    elif section == "*CAP" and len(words) in (3, 4):
                        net["cap_lines"].append([self.expand(word) for word in words[1:-1]] + [float(words[-1])])
                    elif section == "*RES" and len(words) == 4:
                        net["res"].append([self.expand(words[1]), self.expand(words[2]), float(words[3])])
                    else:
                        fail(f"{path} line {number} not understood: {line.strip()}")
                elif section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    self.ports.append([self.expand(key)] + words[1:])
                elif key.startswith("*") and section is None:
                    self.header[key] = line.rstrip("\n")
                else:
                    fail(f"{path} line {number} not understood: {line.strip()}")
        if net is not None:
            fail(f"{path} ends inside net {net['name']}")
        if not self.nets:
            fail(f"{path} holds no nets")

    def expand(self, word):
        match = re.match(r"(\*\d+)(.*)", word)
        if not match:
            return word
        if match.group(1) not in self.names:
            fail(f"{self.path}: {match.group(1)} is not in the name map")
        return self.names[match.group(1)] + match.group(2)


def main():
    if len(sys.argv) < 4:
        fail("usage: stitch_spef.py OUT TOP.spef INSTANCE=PARTITION.spef ...")
    out_path = sys.argv[1]
    top = Spef(sys.argv[2])
    blocks = {}
    files = {}
    for argument in sys.argv[3:]:
        instance, _, path = argument.partition("=")
        if path not in files:
            files[path] = Spef(path)
        blocks[instance] = files[path]
    instances = list(blocks)

    # names must be written alike at both levels; values take the top's units
    for instance in instances:
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
            if blocks[instance].header.get(key) != top.header.get(key):
                fail(f"{key} differs between {top.path} and {blocks[instance].path}")
    divider = top.header["*DIVIDER"].split()[1]
    delimiter = top.header["*DELIMITER"].split()[1]
    scale = {"": (1.0, 1.0)}
    for instance in instances:
        capacitance = unit(blocks[instance], "*C_UNIT", CAPACITANCE) / unit(top, "*C_UNIT", CAPACITANCE)
        resistance = unit(blocks[instance], "*R_UNIT", RESISTANCE) / unit(top, "*R_UNIT", RESISTANCE)
        scale[instance + divider] = (capacitance, resistance)

    # partition nets that reach a port, by instance and port
    boundary = {}
    for instance in instances:
        for net in blocks[instance].nets:
            for entry in net["conn"]:
                if entry[0] == "*P":
                    boundary[(instance, plain(entry[1]))] = net

    out = open(out_path, "w")
    port_nets = open(re.sub(r"\.spef$", "", out_path) + "_ports.spef", "w")
    for file in (out, port_nets):
        file.write("\n".join(top.header.values()) + "\n")
        file.write("\n*PORTS\n")
        for port in top.ports:
            file.write(" ".join(port) + "\n")
        file.write("\n")

    def write_net(name, parts):
        # parts: (prefix, net, joined) with joined the port names that become inner nodes
        nodes = {}

        def node(prefix, net, word, pins, ports):
            if word in ports:
                key = ("pin", plain(prefix[:-len(divider)] + delimiter + word if prefix else word))
            elif word in pins:
                return prefix + word
            else:
                owner, _, index = word.rpartition(delimiter)
                if owner != net["name"] or not index.isdigit():
                    return None
                key = (prefix, owner, index)
            if key not in nodes:
                nodes[key] = f"{name}{delimiter}{len(nodes) + 1}"
            return nodes[key]

        conn = []
        caps = []
        resistors = []
        total = 0.0
        for prefix, net, joined in parts:
            cap_scale, res_scale = scale[prefix]
            total += net["cap"] * cap_scale
            pins = set()
            ports = set()
            for entry in net["conn"]:
                if entry[0] == "*P" and prefix:
                    ports.add(entry[1])
                elif entry[0] == "*I" and entry[1].partition(delimiter)[0] in joined:
                    ports.add(entry[1])
                else:
                    pins.add(entry[1])
                    conn.append(" ".join([entry[0], prefix + entry[1]] + entry[2:]))
            for line in net["cap_lines"]:
                names = [node(prefix, net, word, pins, ports) for word in line[:-1]]
                own = [word for word in names if word is not None]
                if not own:
                    fail(f"net {prefix}{net['name']}: capacitor on {line[:-1]} belongs to no node of the net")
                caps.append(f"{own[0]} {line[-1] * cap_scale:g}")
            for first, second, ohms in net["res"]:
                ends = [node(prefix, net, word, pins, ports) for word in (first, second)]
                if None in ends:
                    fail(f"net {prefix}{net['name']}: resistor {first} {second} leaves the net")
                resistors.append(f"{ends[0]} {ends[1]} {ohms * res_scale:g}")
        text = (f"*D_NET {name} {total:g}\n*CONN\n" + "\n".join(conn) + "\n*CAP\n"
                + "".join(f"{index} {line}\n" for index, line in enumerate(caps, 1)) + "*RES\n"
                + "".join(f"{index} {line}\n" for index, line in enumerate(resistors, 1)) + "*END\n\n")
        out.write(text)
        if any(line.startswith("*P ") for line in conn):
            port_nets.write(text)

    # top nets, each with the partition halves behind its partition pins
    used = set()
    crossing = 0
    for net in top.nets:
        parts = [("", net, set(instances))]
        for entry in net["conn"]:
            instance, _, pin = entry[1].partition(delimiter)
            if entry[0] == "*I" and instance in blocks:
                inner = boundary.get((instance, plain(pin)))
                if inner is None:
                    continue
                if (instance, id(inner)) in used:
                    fail(f"{instance}{divider}{inner['name']} reaches more than one top net")
                used.add((instance, id(inner)))
                parts.append((instance + divider, inner, set()))
        crossing += len(parts) > 1
        write_net(net["name"], parts)

    # the rest of each partition copy
    for instance in instances:
        for net in blocks[instance].nets:
            if (instance, id(net)) not in used:
                write_net(instance + divider + net["name"], [(instance + divider, net, set())])
    out.close()
    port_nets.close()
    unjoined = sum(1 for (instance, _), net in boundary.items() if (instance, id(net)) not in used)
    print(f"stitch_spef: {len(top.nets)} top nets, {crossing} of them joined across a partition boundary, "
          f"{unjoined} partition port nets with nothing on them at the top")


main()
