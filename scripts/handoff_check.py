#!/usr/bin/env python3
"""Checks the hand-off views against each other and against the pin order.

usage: handoff_check.py DIR --top NAME --pin-order FILE --def FILE [--input-diffusion UM2]

Prints one PASS or FAIL line for each item and exits 1 on any failure.
"""

import argparse
import hashlib
import os
import re
import sys

POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
CLOCKS = ("core_clk", "ring_clk")
# inputs held by case analysis in both modes, so without a setup arc
NO_SETUP = {"scan_en", "test_mode"}
MODES = {"func": "0", "shift": "1"}
CORNERS = {"slow": 1.08, "fast": 1.32}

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
                    if name == "voltage_map" and len(values) == 2:
                        attributes.setdefault(name, {})[values[0]] = values[1]
                    else:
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
    """pin name -> (direction, attributes, timing groups), buses expanded;
    a bit takes what it does not say itself from its bus"""
    pins = {}

    def add(group, inherited):
        kind, args, attributes, children = group
        if kind == "pin":
            timings = [child for child in children if child[0] == "timing"]
            merged = dict(inherited, **attributes)
            pins[args[0]] = (merged.get("direction"), merged, timings)
        elif kind in ("bus", "bundle"):
            for child in children:
                add(child, dict(inherited, **attributes))

    for child in cell[3]:
        add(child, {})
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
        partial = {layer: float(area) for area, layer in
                   re.findall(r"ANTENNAPARTIALMETALAREA\s+([\d.]+)\s+LAYER\s+(\S+)", pin_body)}
        port_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M))
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else None,
                      float(gate.group(1)) if gate else 0.0, float(diff.group(1)) if diff else 0.0,
                      partial, port_layers)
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


def check_sums(folder):
    path = os.path.join(folder, "SHA256SUMS")
    listed = {}
    for line in read(path).splitlines():
        match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        listed[match.group(2)] = match.group(1)
    present = {name for name in os.listdir(folder) if name != "SHA256SUMS"}
    wrong = []
    for name in sorted(set(listed) & present):
        digest = hashlib.sha256()
        with open(os.path.join(folder, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != listed[name]:
            wrong.append(name)
    unlisted = sorted(present - set(listed))
    gone = sorted(set(listed) - present)
    report(not wrong and not unlisted and not gone, "sha256sums",
           f"all {len(listed)} views as summed" if not wrong and not unlisted and not gone else
           f"differ: {wrong[:3]}; not listed: {unlisted[:3]}; listed but missing: {gone[:3]}")


def check_liberty(path, item, voltage, top, expected, ports):
    """Returns the clock-to-output delays at the outputs of one view."""
    library = parse_liberty(read(path))
    cells = [child for child in library[3] if child[0] == "cell"]
    if [cell[1][0] for cell in cells] != [top]:
        report(False, item, f"cells {[cell[1][0] for cell in cells]}, expected only {top}")
        return {}
    nominal = float(library[2].get("nom_voltage", "nan"))
    report(abs(nominal - voltage) < 1e-6, f"{item} voltage", f"{nominal} V, expected {voltage} V")

    supplies = {child[1][0]: child[2] for child in cells[0][3] if child[0] == "pg_pin"}
    voltages = library[2].get("voltage_map", {})
    pins = liberty_pins(cells[0])
    as_signals = sorted(set(POWER_PINS) & set(pins))
    wrong = [name for name, kind in PG_TYPES.items()
             if supplies.get(name, {}).get("pg_type") != kind or supplies[name].get("voltage_name") != name]
    mapped = voltages.get("VDD") is not None and abs(float(voltages["VDD"]) - voltage) < 1e-6 \
        and voltages.get("VSS") is not None and float(voltages["VSS"]) == 0.0
    unrelated = [name for name, (_, attributes, _) in pins.items()
                 if attributes.get("related_power_pin") != "VDD" or attributes.get("related_ground_pin") != "VSS"]
    ok = not as_signals and not wrong and mapped and not unrelated
    report(ok, f"{item} supplies",
           f"VDD and VSS are pg_pins at {voltage} V and 0 V, every signal pin related to them" if ok else
           f"as signal pins: {as_signals}; pg_pins wrong: {wrong}; voltage_map {voltages}; "
           f"{len(unrelated)} pins without related supplies, first {sorted(unrelated)[:3]}")

    report(set(pins) == expected, f"{item} pins",
           f"{len(pins)} pins as the pin order" if set(pins) == expected else
           f"not in the pin order: {sorted(set(pins) - expected)[:5]}; missing: {sorted(expected - set(pins))[:5]}")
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
           "every output has a clock-to-output arc, every timed input a setup arc"
           if not no_arc else f"{len(no_arc)} pins without their arc, first {sorted(no_arc)[:5]}")
    return delays


def sdc_period(text, clock):
    match = re.search(r"create_clock\b.*-name\s+" + clock + r"\b.*-period\s+([\d.]+)", text)
    if not match:
        match = re.search(r"create_clock\b.*-period\s+([\d.]+).*-name\s+" + clock + r"\b", text)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--input-diffusion", type=float,
                        help="the diffusion area that every input's net must carry, in um2")
    args = parser.parse_args()
    top = args.top
    views = {
        "gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v",
        "spef_slow": f"{top}.slow.spef", "spef_fast": f"{top}.fast.spef",
        "sdc_func": f"{top}.func.sdc", "sdc_shift": f"{top}.shift.sdc",
        "pin_order": "pin_order.txt", "sums": "SHA256SUMS",
    }
    for mode in MODES:
        for corner in CORNERS:
            views[f"lib_{mode}_{corner}"] = f"{top}_{mode}_{corner}.lib"
            views[f"top_{mode}_{corner}"] = f"{top}_{mode}_{corner}.top.sdc"
    paths = {key: os.path.join(args.dir, name) for key, name in views.items()}
    missing = [name for key, name in views.items()
               if not os.path.isfile(paths[key]) or os.path.getsize(paths[key]) == 0]
    report(not missing, "files", f"all {len(views)} views present" if not missing else
           "missing or empty: " + ", ".join(missing))
    if missing:
        return 1

    check_sums(args.dir)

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
            or (lef_pins[name][0] == "output" and lef_pins[name][3] <= 0.0)
            or not any(lef_pins[name][4].get(layer, 0.0) > 0.0 for layer in lef_pins[name][5])]
    report(not bare, "lef antenna", "every input has a gate area, every output a diffusion area, "
           "every pin a partial metal area on its own layer" if not bare else
           f"{len(bare)} pins without, first {bare[:5]}")

    # the diode on each input
    if args.input_diffusion is not None:
        inputs = sorted(name for name in signal_pins if lef_pins[name][0] == "input")
        short = [name for name in inputs if lef_pins[name][3] < args.input_diffusion]
        report(bool(inputs) and not short, "lef diodes",
               f"each of {len(inputs)} inputs has at least {args.input_diffusion} um2 of diffusion" if not short else
               f"{len(short)} of {len(inputs)} inputs under {args.input_diffusion} um2 of diffusion, first {short[:5]}")

    tops, outline = gds_outline(paths["gds"], top)
    report(tops == [top] and all(abs(a - b) < 0.001 for a, b in zip(outline, die)), "gds outline",
           f"top cells {tops}, {outline[0]:.2f} x {outline[1]:.2f} um against the die {die}")

    for mode, held in MODES.items():
        clock_to_output = {}
        for corner, voltage in CORNERS.items():
            clock_to_output[corner] = check_liberty(paths[f"lib_{mode}_{corner}"], f"liberty {mode} {corner}",
                                                    voltage, top, expected, ports)
        slow, fast = clock_to_output["slow"], clock_to_output["fast"]
        common = [name for name in slow if name in fast and slow[name] is not None and fast[name] is not None]
        not_faster = [name for name in common if not fast[name] < slow[name]]
        report(bool(common) and not not_faster, f"liberty {mode} corners",
               f"the fast clock-to-output is below the slow one at all {len(common)} outputs "
               f"(at most {max(fast[n] for n in common):.3f} ns fast, {max(slow[n] for n in common):.3f} ns slow)"
               if common and not not_faster else
               f"{len(not_faster)} of {len(common)} outputs not faster at the fast corner, first {sorted(not_faster)[:3]}")

        text = read(paths[f"sdc_{mode}"])
        clocks = [name for name in CLOCKS if not re.search(r"create_clock\b.*-name\s+" + name + r"\b", text)]
        case = re.search(r"set_case_analysis\s+" + held + r"\s+\[get_ports\s+\{?scan_en\}?\]", text)
        report(not clocks and bool(case), f"sdc {mode}",
               f"both clocks, scan_en held at {held}" if not clocks and case else
               f"clocks missing: {clocks}; scan_en at {held}: {bool(case)}")
        periods = {name: sdc_period(text, name) for name in CLOCKS}
        for corner in CORNERS:
            top_text = read(paths[f"top_{mode}_{corner}"])
            top_periods = {name: sdc_period(top_text, name) for name in CLOCKS}
            top_case = re.search(r"set_case_analysis\s+" + held + r"\s+\[get_ports\s+\{?scan_en\}?\]", top_text)
            propagated = re.search(r"^set_propagated_clock\b", top_text, re.M)
            ok = top_periods == periods and None not in periods.values() and bool(top_case) and bool(propagated)
            report(ok, f"sdc top {mode} {corner}",
                   f"clocks as the block's {mode} constraints, propagated, scan_en held at {held}" if ok else
                   f"periods {top_periods} against {periods}; scan_en at {held}: {bool(top_case)}; "
                   f"propagated: {bool(propagated)}")

    spefs = {corner: read(paths[f"spef_{corner}"]) for corner in CORNERS}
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
