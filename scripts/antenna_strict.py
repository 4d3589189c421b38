#!/usr/bin/env python3
"""The kit's antenna rules on a GDS, with a diode or driver counted only from
the metal that joins it.

The kit's antenna deck sets one flag for each net when any diffusion is on it,
whatever layer joins that diffusion, and then judges every layer's cumulative
ratio against the with-diode limit. A net whose diffusion joins its gate only
through a higher metal is then passed at the lower metals, where the process
builds the metal before the diffusion is joined. This script writes a
run-time copy of the deck with three edits, runs it and reads its report:

- the per-net diode flag is 0, so every ratio is judged against 200;
- each layer's ratio reads the diffusion (the deck's 'diode' layer: source
  and drain of any transistor, and antenna diodes) of the net as it is joined
  up to that layer;
- a layer's ratio is 0 where that diffusion is over 0.16 um2.

Any marker fails the check. Each is named by its rule, its location and, when
it lies inside an instance of the DEF, by that instance.

usage: antenna_strict.py GDS TOP OUT_DIR [--def DEF] [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

EDITS = [
    # (pattern, replacement, count in the kit's deck)
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def write_deck(out_dir):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit deck at {source}")
    text = open(source).read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda m: replacement, text)
        if count != expected:
            fail(f"the kit's deck has {count} matches of '{pattern}', {expected} expected")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, 1 expected")
    path = os.path.join(out_dir, "strict_antenna.drc")
    with open(path, "w") as stream:
        stream.write("# run-time copy of the kit's antenna.drc, edited by scripts/antenna_strict.py\n")
        stream.write(text)
    return path


def read_def(path):
    """Placed instances of a DEF as (name, master, x, y, orientation), with
    the lower left corner of each in um."""
    units = 1000.0
    instances = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    instances.append((name, master, int(x) / units, int(y) / units, orient))
    return instances


def macro_sizes(masters):
    sizes = {}
    kit = os.environ["PDK_ROOT"]
    flow = os.environ.get("FLOW_HOME", "")
    for master in masters:
        for folder in (os.path.join(flow, "platforms/ihp-sg13g2/lef"), os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")):
            lef = os.path.join(folder, master + ".lef")
            if os.path.isfile(lef):
                match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
                if match:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
                    break
    return sizes


def ratio_key(category):
    """The property that holds a marker's cumulative ratio for its rule."""
    layers = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
              "TopMetal1": "tm1", "TopMetal2": "tm2"}
    vias = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
    match = re.match(r"Ant\.[be]_(\w+)$", category)
    if match and match.group(1) in layers:
        short = layers[match.group(1)]
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    match = re.match(r"Ant\.[df]_(\w+)$", category)
    if match and match.group(1) in vias:
        short = vias[match.group(1)]
        return "sum_v1" if short == "v1" else f"sum_v1_{short}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out_dir")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    # the deck takes a relative report path from the layout's folder
    args.out_dir = os.path.abspath(args.out_dir)
    os.makedirs(args.out_dir, exist_ok=True)
    deck = write_deck(args.out_dir)
    report = os.path.join(args.out_dir, "antenna_strict.lyrdb")
    log = os.path.join(args.out_dir, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")
    log_text = open(log).read()
    for step in ("Executing rules Ant.b and Ant.e", "Executing rule Ant.i"):
        if step not in log_text:
            fail(f"the deck's log lacks '{step}', see {log}")

    root = ElementTree.parse(report).getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_Metal2") for name in categories):
        fail(f"the report has no category Ant.b_Metal2 ({len(categories)} categories)")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        items.append((category, values))

    macros = []
    if args.def_path:
        instances = read_def(args.def_path)
        sizes = macro_sizes({master for _, master, _, _, _ in instances if master.startswith("RM_")})
        for name, master, x, y, orient in instances:
            if master in sizes:
                width, height = sizes[master]
                macros.append((name, x, y, x + width, y + height))

    counts = {}
    worst = {}
    print(f"antenna_strict: {args.gds}, top {args.top}: {len(categories)} rules, {len(items)} markers")
    for number, (category, values) in enumerate(items):
        counts[category] = counts.get(category, 0) + 1
        text = " ".join(values)
        properties = dict(re.findall(r"\[#(\w+)\] float: (-?[\d.eE+-]+)", text))
        ratio = properties.get(ratio_key(category))
        if ratio is not None:
            worst[category] = max(worst.get(category, 0.0), float(ratio))
        if number >= 40:
            continue
        where = ""
        polygon = re.search(r"polygon: \(([^)]*)\)", text)
        if polygon:
            points = [tuple(float(v) for v in pair.split(",")) for pair in polygon.group(1).split(";")]
            cx = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
            cy = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
            where = f" gate at ({cx:.2f}, {cy:.2f}) um"
            for name, x0, y0, x1, y1 in macros:
                if x0 <= cx <= x1 and y0 <= cy <= y1:
                    where += f" inside {name}"
        shown = f"ratio {float(ratio):.1f}" if ratio is not None else "ratio not given: " + text[:120]
        print(f"  {category}{where}: {shown}")
    if len(items) > 40:
        print(f"  ... {len(items) - 40} more markers in {report}")
    if items:
        summary = ", ".join(f"{count} {category}" + (f" (worst ratio {worst[category]:.1f})" if category in worst else "")
                            for category, count in sorted(counts.items()))
        print(f"FAIL antenna_strict: {len(items)} markers: {summary}")
        sys.exit(1)
    print("PASS antenna_strict: no marker")


if __name__ == "__main__":
    main()
