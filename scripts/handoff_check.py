#!/usr/bin/env python3
"""Checks the hand-off views against each other and against the pin order.

usage: handoff_check.py DIR --top NAME --pin-order FILE --def FILE

DIR holds the views that 'make handoff' writes: NAME.gds, NAME.lef,
NAME_slow.lib, NAME_fast.lib, NAME.v, NAME.slow.spef, NAME.fast.spef,
NAME.func.sdc, NAME.shift.sdc and pin_order.txt. The check fails when a view
is missing or empty, when an input of the abstract has no antenna gate area
or an output no diffusion area, when the pins of the LEF, the Liberty views, the netlist
and the pin order differ in name or direction, when the LEF or GDS outline is
not the die of the final DEF, when a Liberty view lacks a clock, an
output's clock-to-output arc, an input's setup arc (scan_en and test_mode are
held by case analysis in the functional views) or the supplies VDD and VSS,
which OpenSTA writes as input pins without arcs, when the fast view's
clock-to-output delays are not all below the slow view's (the two were then
written from one corner), or when an SDC lacks its clocks or its mode.
Prints one PASS or FAIL line for each item and exits 1 on any failure.
"""

import argparse
import os
import re
import sys

POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ("core_clk", "ring_clk")
# inputs without a setup arc in the functional views: held by case analysis
NO_SETUP = {"scan_en", "test_mode"}

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# Liberty: a small reader of groups, simple and complex attributes
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(text):
    """Returns the top group as (kind, args, attributes, children)."""
    tokens = list(liberty_tokens(text))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(tokens):
                raise ValueError(f"group {kind}({','.join(args)}) not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, args, attributes, children)
            name = token
            position += 1
            separator = tokens[position]
            if separator == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif separator == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(parse_group(name, values))
                elif tokens[position] == ";":
                    position += 1
                    attributes.setdefault(name, values)
                else:
                    raise ValueError(f"unexpected '{tokens[position]}' after {name}(...)")
            else:
                raise ValueError(f"unexpected '{separator}' after {name}")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ValueError("not a Liberty library")
    name = tokens[2].strip('"')
    position = 5
    return parse_group("library", [name])


def liberty_pins(cell):
    """pin name -> (direction, attributes, timing groups), buses expanded."""
    pins = {}

    def add(group):
        kind, args, attributes, children = group
        if kind == "pin":
            timings = [child for child in children if child[0] == "timing"]
            pins[args[0]] = (attributes.get("direction"), attributes, timings)
        elif kind in ("bus", "bundle"):
            for child in children:
                add(child)

    for child in cell[3]:
        add(child)
    return pins


def first_value(timing, table):
    for child in timing[3]:
        if child[0] == table:
            values = child[2].get("values")
            if values:
                return float(values[0].split(",")[0])
    return None


def read_pin_order(path):
    pins = []
    for line in read(path).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        pins.append(fields[1])
    return pins


def netlist_ports(text, top):
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip().lstrip("\\") for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_macro(text, top):
    match = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        gate = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)
        diff = re.search(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body)
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else None,
                      float(gate.group(1)) if gate else 0.0, float(diff.group(1)) if diff else 0.0)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def def_die(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match or not area:
        raise ValueError("no UNITS or DIEAREA")
    unit = int(match.group(1))
    x0, y0, x1, y1 = (int(v) for v in area.groups())
    return (x1 - x0) / unit, (y1 - y0) / unit


def gds_outline(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"no cell {top}")
    tops = [c.name for c in layout.top_cells()]
    box = cell.dbbox()
    return tops, (box.width(), box.height())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    top = args.top
    views = {
        "gds": f"{top}.gds", "lef": f"{top}.lef", "lib_slow": f"{top}_slow.lib",
        "lib_fast": f"{top}_fast.lib", "netlist": f"{top}.v", "spef_slow": f"{top}.slow.spef",
        "spef_fast": f"{top}.fast.spef", "sdc_func": f"{top}.func.sdc", "sdc_shift": f"{top}.shift.sdc",
        "pin_order": "pin_order.txt",
    }
    paths = {key: os.path.join(args.dir, name) for key, name in views.items()}
    missing = [name for key, name in views.items()
               if not os.path.isfile(paths[key]) or os.path.getsize(paths[key]) == 0]
    report(not missing, "files", "all ten views present" if not missing else "missing or empty: " + ", ".join(missing))
    if missing:
        return 1

    order = read_pin_order(args.pin_order)
    handed = read_pin_order(paths["pin_order"])
    report(handed == order, "pin order", f"{len(order)} pins as in {args.pin_order}"
           if handed == order else "the handed pin order differs from the flow's")
    expected = set(order)

    ports = netlist_ports(read(paths["netlist"]), top)
    report(set(ports) == expected, "netlist ports",
           f"{len(ports)} ports, as the pin order" if set(ports) == expected else
           f"not in the pin order: {sorted(set(ports) - expected)[:5]}; "
           f"missing: {sorted(expected - set(ports))[:5]}")

    die = def_die(read(args.def_file))
    size, lef_pins = lef_macro(read(paths["lef"]), top)
    report(size is not None and all(abs(a - b) < 0.001 for a, b in zip(size, die)), "lef size",
           f"{size} against the die {die}")
    signal_pins = {name for name in lef_pins if name not in POWER_PINS}
    supplies = {name: lef_pins[name][1] for name in POWER_PINS if name in lef_pins}
    report(signal_pins == expected and supplies == POWER_PINS, "lef pins",
           f"{len(signal_pins)} signal pins as the pin order, supplies {supplies}"
           if signal_pins == expected and supplies == POWER_PINS else
           f"not in the pin order: {sorted(signal_pins - expected)[:5]}; "
           f"missing: {sorted(expected - signal_pins)[:5]}; supplies {supplies}")
    wrong = [name for name in signal_pins & set(ports) if lef_pins[name][0] != ports[name]]
    report(not wrong, "lef directions", "as the netlist" if not wrong else f"differ: {sorted(wrong)[:5]}")

    bare = [name for name in sorted(signal_pins)
            if (lef_pins[name][0] == "input" and lef_pins[name][2] <= 0.0)
            or (lef_pins[name][0] == "output" and lef_pins[name][3] <= 0.0)]
    report(not bare, "lef antenna", "every input has a gate area, every output a diffusion area"
           if not bare else f"{len(bare)} pins without, first {bare[:5]}")

    tops, outline = gds_outline(paths["gds"], top)
    report(tops == [top] and all(abs(a - b) < 0.001 for a, b in zip(outline, die)), "gds outline",
           f"top cells {tops}, {outline[0]:.2f} x {outline[1]:.2f} um against the die {die}")

    clock_to_output = {}
    for corner, voltage in (("slow", 1.08), ("fast", 1.32)):
        library = parse_liberty(read(paths[f"lib_{corner}"]))
        cells = [child for child in library[3] if child[0] == "cell"]
        item = f"liberty {corner}"
        if [cell[1][0] for cell in cells] != [top]:
            report(False, item, f"cells {[cell[1][0] for cell in cells]}, expected only {top}")
            continue
        nominal = float(library[2].get("nom_voltage", "nan"))
        report(abs(nominal - voltage) < 1e-6, f"{item} voltage", f"{nominal} V, expected {voltage} V")
        pins = liberty_pins(cells[0])
        # OpenSTA writes the supplies as input pins without arcs
        supplies = {name for name in POWER_PINS if name in pins and not pins[name][2]}
        for name in supplies:
            del pins[name]
        report(set(pins) == expected and supplies == set(POWER_PINS), f"{item} pins",
               f"{len(pins)} pins as the pin order, supplies {sorted(supplies)} without arcs"
               if set(pins) == expected and supplies == set(POWER_PINS) else
               f"not in the pin order: {sorted(set(pins) - expected)[:5]}; "
               f"missing: {sorted(expected - set(pins))[:5]}; supplies {sorted(supplies)}")
        wrong = [name for name in set(pins) & set(ports) if pins[name][0] != ports[name]]
        report(not wrong, f"{item} directions", "as the netlist" if not wrong else f"differ: {sorted(wrong)[:5]}")
        not_clocks = [name for name in CLOCKS if pins.get(name, (None, {}, []))[1].get("clock") != "true"]
        report(not not_clocks, f"{item} clocks", "core_clk and ring_clk are clocks" if not not_clocks else
               f"not clocks: {not_clocks}")
        delays = {}
        no_arc = []
        for name, (direction, _, timings) in pins.items():
            kinds = {timing[2].get("timing_type") for timing in timings}
            if direction == "output":
                arcs = [t for t in timings if t[2].get("timing_type") in ("rising_edge", "falling_edge")]
                if not arcs:
                    no_arc.append(name)
                    continue
                delays[name] = first_value(arcs[0], "cell_rise")
            elif direction == "input" and name not in CLOCKS and name not in NO_SETUP:
                if "setup_rising" not in kinds:
                    no_arc.append(name)
        report(not no_arc, f"{item} arcs",
               f"every output has a clock-to-output arc, every timed input a setup arc"
               if not no_arc else f"{len(no_arc)} pins without their arc, first {sorted(no_arc)[:5]}")
        clock_to_output[corner] = delays

    if "slow" in clock_to_output and "fast" in clock_to_output:
        slow, fast = clock_to_output["slow"], clock_to_output["fast"]
        common = [name for name in slow if name in fast and slow[name] is not None and fast[name] is not None]
        not_faster = [name for name in common if not fast[name] < slow[name]]
        report(bool(common) and not not_faster, "liberty corners",
               f"the fast clock-to-output is below the slow one at all {len(common)} outputs "
               f"(at most {max(fast[n] for n in common):.3f} ns fast, {max(slow[n] for n in common):.3f} ns slow)"
               if common and not not_faster else
               f"{len(not_faster)} of {len(common)} outputs not faster at the fast corner, first {sorted(not_faster)[:3]}")

    for mode, shift in (("func", "0"), ("shift", "1")):
        text = read(paths[f"sdc_{mode}"])
        clocks = [name for name in CLOCKS if not re.search(r"create_clock\b.*-name\s+" + name + r"\b", text)]
        case = re.search(r"set_case_analysis\s+" + shift + r"\s+\[get_ports\s+\{?scan_en\}?\]", text)
        report(not clocks and bool(case), f"sdc {mode}",
               f"both clocks, scan_en held at {shift}" if not clocks and case else
               f"clocks missing: {clocks}; scan_en at {shift}: {bool(case)}")

    spefs = {corner: read(paths[f"spef_{corner}"]) for corner in ("slow", "fast")}
    designs = {corner: re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text, re.M) for corner, text in spefs.items()}
    names = {corner: match.group(1) if match else None for corner, match in designs.items()}
    report(all(name == top for name in names.values()) and spefs["slow"] != spefs["fast"], "spef",
           f"designs {names}, the corners differ: {spefs['slow'] != spefs['fast']}")

    print(f"{'FAIL' if failures else 'PASS'} handoff: {len(failures)} failed" +
          (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a view that can't be read fails the check
        print(f"FAIL handoff: {type(error).__name__}: {error}")
        sys.exit(1)
