#!/usr/bin/env python3
"""Adds antenna values to the signal pins of a block's abstract LEF.

usage: lef_antenna.py ABSTRACT PORTS OUTPUT CELL_LEF...

OpenROAD writes the abstract without antenna values, so a top that routes a
long wire to one of the block's pins could not see the gates and diffusions
behind it, and would pass an antenna violation that the GDS shows. PORTS
lists, for each signal pin, the cell pins on its net inside the block (as
flow/views.tcl writes them). Each pin gets ANTENNAGATEAREA, the sum of the
gate areas of the cell inputs that it meets, and ANTENNADIFFAREA, the sum of
the diffusion areas of the cell outputs and diodes that it meets, from the
cells' LEF. The areas of the block's own wires between the pin and those
cells are not given.
"""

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


def read_ports(path):
    ports = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "pin" and len(fields) == 3:
            current = fields[1]
            ports[current] = (fields[2], [])
        elif len(fields) == 3 and current is not None and line.startswith("  "):
            ports[current][1].append(tuple(fields))
        else:
            raise ValueError(f"{path}: unparsed line '{line.rstrip()}'")
    return ports


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    abstract, ports_path, output, cell_lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    areas = cell_antenna(cell_lefs)
    ports = read_ports(ports_path)
    text = open(abstract).read()
    annotated = 0
    for pin, (direction, cells) in ports.items():
        gate = diff = 0.0
        for macro, cell_pin, io_type in cells:
            if (macro, cell_pin) not in areas:
                raise ValueError(f"no LEF pin {macro}/{cell_pin} behind {pin}")
            cell_gate, cell_diff = areas[(macro, cell_pin)]
            if io_type == "INPUT":
                gate += cell_gate
            diff += cell_diff
        if gate == 0.0 and diff == 0.0:
            raise ValueError(f"pin {pin} meets no gate and no diffusion")
        lines = []
        if gate > 0.0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
        if diff > 0.0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        pattern = re.compile(r"(^  PIN " + re.escape(pin) + r"\n(?:    DIRECTION \w+ ;\n)?    USE SIGNAL ;\n)", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "\n".join(lines) + "\n", text)
        if count != 1:
            raise ValueError(f"pin {pin} found {count} times in {abstract}")
        annotated += 1
    open(output, "w").write(text)
    print(f"{annotated} signal pins annotated with antenna values")


if __name__ == "__main__":
    main()
