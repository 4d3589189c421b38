#!/usr/bin/env python3
"""Adds antenna values to the signal pins of a block's abstract LEF.

usage: lef_antenna.py ABSTRACT PORTS OUTPUT TECH_LEF CELL_LEF...

PORTS is what flow/views.tcl writes for each signal pin: the cell pins on its
net inside the block and every shape of the net. Each pin gets
ANTENNAGATEAREA from the cell inputs that it meets, ANTENNADIFFAREA from the
cell outputs and diodes that it meets, and ANTENNAPARTIALMETALAREA and
ANTENNAPARTIALCUTAREA on each layer.
"""

import math
import re
import sys


def cell_antenna(paths):
    """(macro, pin) -> (gate area, diffusion area), summed over layers."""
    areas = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body))
                diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body))
                areas[(macro, pin)] = (gate, diff)
    return areas


def tech_layers(path):
    """layer -> (position from the substrate up, ROUTING or CUT)"""
    layers = {}
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", open(path).read(), re.M):
        if kind in ("ROUTING", "CUT"):
            layers[name] = (len(layers), kind)
    return layers


def read_ports(path):
    """pin -> (direction, cells, shapes); a cell is (macro, pin, direction,
    layer, box), a shape (kind, via number, layer, box)"""
    ports = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        indented = line.startswith("  ") and current is not None
        if fields[0] == "pin" and len(fields) == 3:
            current = fields[1]
            ports[current] = (fields[2], [], [])
        elif indented and fields[0] == "cell" and len(fields) == 9:
            ports[current][1].append((fields[1], fields[2], fields[3], fields[4], tuple(map(int, fields[5:]))))
        elif indented and fields[0] in ("wire", "port") and len(fields) == 6:
            ports[current][2].append((fields[0], None, fields[1], tuple(map(int, fields[2:]))))
        elif indented and fields[0] == "via" and len(fields) == 7:
            ports[current][2].append(("via", int(fields[1]), fields[2], tuple(map(int, fields[3:]))))
        else:
            raise ValueError(f"{path}: unparsed line '{line.rstrip()}'")
    return ports


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def components(nodes):
    """Groups (layer, box, via number) nodes that touch on one layer or
    belong to one via."""
    parent = list(range(len(nodes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (layer, box, via) in enumerate(nodes):
        for j in range(i):
            other_layer, other_box, other_via = nodes[j]
            if (via is not None and via == other_via) or (layer == other_layer and touch(box, other_box)):
                parent[root(i)] = root(j)
    groups = {}
    for i in range(len(nodes)):
        groups.setdefault(root(i), []).append(i)
    return list(groups.values())


def partial_areas(cells, shapes, gates, layers):
    """Area on each layer that charges the net's gates when that layer is
    etched, in dbu squared. Only the shapes on that layer and below are
    joined. Of the parts that reach a gate, the one with the largest ratio of
    area to gate area is scaled to the whole gate area, so that no gate sees
    more than the written value implies. A net without gates gets the area of
    all its shapes."""
    areas = {}
    if not gates:
        for _, _, layer, box in shapes:
            areas[layer] = areas.get(layer, 0) + (box[2] - box[0]) * (box[3] - box[1])
        return areas
    total = sum(gates)
    for target in {layer for _, _, layer, _ in shapes}:
        level = layers[target][0]
        nodes = [(layer, box, via) for _, via, layer, box in shapes if layers[layer][0] <= level]
        first_cell = len(nodes)
        nodes += [(cell[3], cell[4], None) for cell in cells]
        worst = 0.0
        for group in components(nodes):
            gate = sum(gates[i - first_cell] for i in group if i >= first_cell)
            if gate <= 0.0:
                continue
            area = sum((nodes[i][1][2] - nodes[i][1][0]) * (nodes[i][1][3] - nodes[i][1][1])
                       for i in group if i < first_cell and nodes[i][0] == target)
            worst = max(worst, area / gate)
        if worst > 0.0:
            areas[target] = worst * total
    return areas


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    abstract, ports_path, output, tech_lef, cell_lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    areas = cell_antenna(cell_lefs)
    layers = tech_layers(tech_lef)
    ports = read_ports(ports_path)
    text = open(abstract).read()
    unit = int(re.search(r"DATABASE MICRONS\s+(\d+)", text).group(1))
    annotated = 0
    for pin, (direction, cells, shapes) in ports.items():
        gate = diff = 0.0
        gates = []
        for macro, cell_pin, io_type, _, _ in cells:
            if (macro, cell_pin) not in areas:
                raise ValueError(f"no LEF pin {macro}/{cell_pin} behind {pin}")
            cell_gate, cell_diff = areas[(macro, cell_pin)]
            gates.append(cell_gate if io_type == "INPUT" else 0.0)
            diff += cell_diff
        gate = sum(gates)
        if gate == 0.0 and diff == 0.0:
            raise ValueError(f"pin {pin} meets no gate and no diffusion")
        unknown = {layer for _, _, layer, _ in shapes} - set(layers)
        if unknown:
            raise ValueError(f"pin {pin} has shapes on layers not in the tech LEF: {sorted(unknown)}")
        partial = partial_areas(cells, shapes, gates if gate > 0.0 else [], layers)
        if not any(layers[layer][1] == "ROUTING" for layer in partial):
            raise ValueError(f"pin {pin} has no metal area")
        lines = []
        for layer in sorted(partial, key=lambda name: (layers[name][1] == "CUT", layers[name][0])):
            keyword = "ANTENNAPARTIALMETALAREA" if layers[layer][1] == "ROUTING" else "ANTENNAPARTIALCUTAREA"
            # rounded up, so that no area is written smaller than found
            lines.append(f"    {keyword} {math.ceil(partial[layer] / unit ** 2 * 1e4) / 1e4:.4f} LAYER {layer} ;")
        if diff > 0.0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        if gate > 0.0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
        pattern = re.compile(r"(^  PIN " + re.escape(pin) + r"\n(?:    DIRECTION \w+ ;\n)?    USE SIGNAL ;\n)", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "\n".join(lines) + "\n", text)
        if count != 1:
            raise ValueError(f"pin {pin} found {count} times in {abstract}")
        annotated += 1
    open(output, "w").write(text)
    print(f"{annotated} signal pins annotated with antenna values")


if __name__ == "__main__":
    main()
