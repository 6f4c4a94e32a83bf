#!/usr/bin/env python3
"""Activity of one level's netlist from an RTL dump of the whole design.

Flops keep their RTL names through synthesis (u_ctx.u_decide.st_word[3]$_SDFF_PP0_),
so each register bit in the dump gives the toggle rate and duty of its flop's
output. The hand-placed clock gates and the input ports are taken from the
dump too. Everything else is left to OpenSTA, which carries activity from
these pins through the logic and the synthesised clock gates. SRAM read data
is not annotated, because OpenSTA never visits a macro output when it
propagates activity, so a value set there would be dropped.

Each line of OUT is: pin|port NAME DENSITY_PER_SECOND DUTY. With PREFIX, the
netlist stands under that instance of a larger design, so pins are named
from the top and the netlist's ports are left to the level above.

usage: vcd_activity.py VCD SCOPE NETLIST OUT [PREFIX]
"""

import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"vcd_activity: {message}")


def netlist_objects(path, prefix):
    """Maps RTL bit names to netlist pins, and lists the flops and input ports."""
    targets = {}
    flops = 0
    ports = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
    declaration = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(path) as text:
        for line in text:
            match = declaration.match(line)
            if match:
                high, low, name = match.groups()
                ports[name] = (int(high), int(low)) if high is not None else None
                continue
            match = instance.match(line)
            if not match:
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            if re.match(r"(SDF|DFF|ASYNC)", master):
                flops += 1
                register = re.match(r"(.*)\$_\w+_$", name)
                if register:
                    output = "QN" if re.match(r"(SDFH|DFFHQN)", master) else "Q"
                    targets[register.group(1)] = ("pin", f"{prefix}{name}/{output}", output == "QN")
            elif master.startswith("ICG"):
                targets[f"{name}.GCLK"] = ("pin", f"{prefix}{name}/GCLK", False)
    for name, bits in ports.items() if not prefix else []:
        if bits is None:
            targets[name] = ("port", name, False)
        else:
            for bit in range(min(bits), max(bits) + 1):
                targets[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]", False)
    if not flops:
        fail(f"no flops in {path}")
    return targets, flops


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: vcd_activity.py VCD SCOPE NETLIST OUT [PREFIX]")
    vcd_path, scope, netlist, out_path = sys.argv[1:5]
    prefix = sys.argv[5] + "/" if len(sys.argv) == 6 else ""
    targets, flops = netlist_objects(netlist, prefix)
    scope = scope.split(".")

    # header: which identifier bits land on which netlist objects
    bits_of = defaultdict(list)
    stack = []
    timescale = None
    text = open(vcd_path)
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(text).split()
            match = re.match(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
            if not match:
                fail(f"timescale {' '.join(words[1:-1])} not understood")
            timescale = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[:len(scope)] == scope and words[1] in ("wire", "reg", "logic"):
            width = int(words[2])
            identifier = words[3]
            base = ".".join(stack[len(scope):] + [words[4]])
            if width == 1 and (len(words) < 7 or words[5] == "$end"):
                keys = [base]
            else:
                match = re.match(r"\[(\d+):(\d+)\]", words[5])
                if not match:
                    fail(f"range of {base} not understood: {line.strip()}")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                keys = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            for position, key in enumerate(keys):
                # position counts from the most significant bit
                if key in targets:
                    bits_of[identifier].append((width - 1 - position, targets[key]))
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("no timescale")
    if not bits_of:
        fail(f"nothing in {vcd_path} under {'.'.join(scope)} matches {netlist}")

    # value changes: toggles and time high, bit by bit
    value = {}
    since = {}
    toggles = defaultdict(int)
    high = defaultdict(int)
    start = None
    now = 0

    def change(identifier, new):
        old = value.get(identifier)
        if old is not None:
            for bit, _ in bits_of[identifier]:
                if (old >> bit) & 1:
                    high[(identifier, bit)] += now - since[identifier]
                if ((old ^ new) >> bit) & 1:
                    toggles[(identifier, bit)] += 1
        value[identifier] = new
        since[identifier] = now

    for line in text:
        if not line or line[0] in "$ \n":
            continue
        first = line[0]
        if first == "#":
            now = int(line[1:])
            if start is None:
                start = now
                since = dict.fromkeys(since, now)
        elif first in "01xzXZ":
            identifier = line[1:].strip()
            if identifier in bits_of:
                change(identifier, 1 if first == "1" else 0)
        elif first in "bB":
            bits, identifier = line[1:].split()
            if identifier in bits_of:
                change(identifier, int(re.sub(r"[xzXZ]", "0", bits), 2))
        elif first in "rR":
            continue
        else:
            fail(f"value line not understood: {line.strip()}")
    if start is None or now <= start:
        fail(f"{vcd_path} spans no time")
    for identifier in list(value):
        change(identifier, value[identifier])

    span = (now - start) * timescale
    written = set()
    flops_found = 0
    with open(out_path, "w") as out:
        for identifier, bits in bits_of.items():
            for bit, (kind, name, inverted) in bits:
                if name in written:
                    continue
                written.add(name)
                flops_found += name.endswith(("/QN", "/Q")) and kind == "pin"
                duty = high[(identifier, bit)] * timescale / span
                out.write(f"{kind} {name} {toggles[(identifier, bit)] / span:.6g} {1.0 - duty if inverted else duty:.4f}\n")
    print(f"vcd_activity: {flops_found} of {flops} flops and {len(written) - flops_found} other pins and ports "
          f"over {span * 1e9:.1f} ns")


main()
