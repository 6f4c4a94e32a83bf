#!/usr/bin/env python3
"""Per-layer wire R and C of OpenRCX extraction, against the values the flow
uses before routing.

Each routed net gives one equation: its extracted capacitance is the sum over
layers of capacitance per micron times its wire length on that layer, and its
summed resistance the same with resistance per micron plus a resistance per
via. A least-squares fit over all signal nets gives the extracted per-layer
figures. A layer that carries under 1% of the wire is reported but not judged.
"""

import argparse
import re
import sys

import numpy as np


def fail(message):
    print(f"rc-fit: FAIL {message}")
    sys.exit(1)


def read_kit(path):
    layers = {}
    vias = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match[1]] = (float(match[2]), float(match[3]))
            continue
        match = re.match(r"set_layer_rc -via (V\d+) -resistance (\S+)", line)
        if match:
            vias[match[1]] = float(match[2])
    if not layers:
        fail(f"no set_layer_rc lines in {path}")
    return layers, vias


def read_vias(path):
    cut = {}
    for line in open(path):
        name, layer = line.split()
        cut[name] = layer
    return cut


def read_def(path, via_layer):
    """Wire length per layer (um) and via count per cut layer, by net."""
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS line")
    dbu = float(match[1])
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    nets = {}
    unknown_vias = set()
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        if "SPECIAL" in tokens or ("+" in tokens and "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        lengths = {}
        vias = {}
        layer = None
        last = None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[i + 1]
                last = None
                i += 2
                continue
            if layer is None:
                i += 1
                continue
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                i = close + 1
                continue
            if token == "RECT":
                i = tokens.index(")", i) + 1
                continue
            if token == "TAPER":
                i += 1
                continue
            if token in ("MASK", "STYLE", "SHAPE", "TAPERRULE"):
                i += 2
                continue
            if token in ("+", "USE", "SIGNAL", "CLOCK", "VIRTUAL"):
                if token == "+":
                    layer = None if tokens[i + 1] not in ("ROUTED", "FIXED", "COVER") else layer
                i += 1
                continue
            if token in via_layer:
                cut = via_layer[token]
                vias[cut] = vias.get(cut, 0) + 1
            elif re.match(r"^[A-Za-z]", token):
                unknown_vias.add(token)
            i += 1
        if lengths:
            nets[name] = (lengths, vias)
    if unknown_vias:
        fail(f"{path}: tokens neither via nor keyword: {sorted(unknown_vias)[:10]}")
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) by net."""
    scale_c = {"FF": 1.0, "PF": 1e3}
    scale_r = {"OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    c_unit = r_unit = None
    current = None
    in_res = False
    in_map = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            in_map = False
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            c_unit = float(value) * scale_c[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            r_unit = float(value) * scale_r[unit.upper()]
        elif line.startswith("*D_NET"):
            fields = line.split()
            key = fields[1]
            name = names.get(key, key).replace("\\", "")
            current = [float(fields[2]) * c_unit, 0.0]
            nets[name] = current
            in_res = False
        elif line.startswith("*RES"):
            in_res = True
        elif line.startswith("*END"):
            in_res = False
            current = None
        elif in_map and re.match(r"^\*\d+ ", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif in_res and current is not None:
            fields = line.split()
            if len(fields) == 4:
                current[1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--vias", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()

    kit_layers, kit_vias = read_kit(args.kit)
    wires = read_def(args.def_path, read_vias(args.vias))
    extracted = read_spef(args.spef)

    names = [name for name in wires if name in extracted]
    if len(names) < 0.9 * len(wires):
        fail(f"only {len(names)} of {len(wires)} routed nets found in the SPEF")
    layers = sorted({layer for name in names for layer in wires[name][0]}, key=lambda l: int(l[1:]))
    cuts = sorted({cut for name in names for cut in wires[name][1]}, key=lambda v: int(v[1:]))
    unknown = [layer for layer in layers if layer not in kit_layers]
    if unknown:
        fail(f"layers without a flow value: {unknown}")

    lengths = np.array([[wires[name][0].get(layer, 0.0) for layer in layers] for name in names])
    counts = np.array([[wires[name][1].get(cut, 0) for cut in cuts] for name in names], dtype=float)
    capacitance = np.array([extracted[name][0] for name in names])
    resistance = np.array([extracted[name][1] for name in names])

    c_fit = np.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    r_fit = np.linalg.lstsq(np.hstack([lengths, counts]), resistance, rcond=None)[0]
    share = lengths.sum(axis=0) / lengths.sum()

    print(f"rc-fit: {len(names)} nets, {lengths.sum():.0f} um of wire")
    print(f"{'layer':6} {'share':>7} {'C flow':>9} {'C RCX':>9} {'C err':>7} {'R flow':>10} {'R RCX':>10} {'R err':>7}  verdict")
    failed = False
    for index, layer in enumerate(layers):
        r_flow, c_flow = kit_layers[layer]
        c_error = 100.0 * (c_flow - c_fit[index]) / c_fit[index]
        r_error = 100.0 * (r_flow - r_fit[index]) / r_fit[index]
        judged = share[index] >= 0.01
        good = abs(c_error) <= args.tolerance and abs(r_error) <= args.tolerance
        verdict = ("PASS" if good else "FAIL") if judged else "not judged (under 1% of wire)"
        failed |= judged and not good
        print(f"{layer:6} {100 * share[index]:6.1f}% {c_flow:9.4f} {c_fit[index]:9.4f} {c_error:+6.1f}% "
              f"{r_flow:10.5f} {r_fit[index]:10.5f} {r_error:+6.1f}%  {verdict}")
    for index, cut in enumerate(cuts):
        fitted = r_fit[len(layers) + index]
        print(f"{cut:6} via resistance: flow {kit_vias.get(cut, float('nan')):.5f}, RCX fit {fitted:.5f} kohm (not judged)")
    print(f"rc-fit: {'FAIL' if failed else 'PASS'} within {args.tolerance}% on every judged signal layer")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
