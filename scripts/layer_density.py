import argparse
import json
import math
import os
import sys

import klayout.db as kdb

LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING, FILLER, SLIT = 0, 22, 24

# rule names and keys as the kit's density deck uses them
GLOBAL_RULES = {
    "Metal1": ("M1.j", "M1.k", "M1_j", "M1_k"),
    "Metal2": ("M2.j", "M2.k", "Mn_j", "Mn_k"),
    "Metal3": ("M3.j", "M3.k", "Mn_j", "Mn_k"),
    "Metal4": ("M4.j", "M4.k", "Mn_j", "Mn_k"),
    "Metal5": ("M5.j", "M5.k", "Mn_j", "Mn_k"),
    "TopMetal1": ("TM1.c", "TM1.d", "TM1_c", "TM1_d"),
    "TopMetal2": ("TM2.c", "TM2.d", "TM2_c", "TM2_d"),
}
WINDOW_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def fail(message):
    sys.exit(f"layer_density.py: {message}")


def deck_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    if not os.path.isfile(path):
        fail(f"no rule values at {path}")
    with open(path) as stream:
        rules = json.load(stream).get("drc_rules", {})
    needed = {key for entry in GLOBAL_RULES.values() for key in entry[2:]} | {"MFil_h", "MFil_k", "MFil_h_w"}
    missing = sorted(needed - rules.keys())
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return {key: float(rules[key]) for key in needed}


# windows as the deck places them, a grid from the lower left corner with a
# last row and column on the top and right edges where the grid falls short
def window_starts(length, size, step):
    if length <= size:
        return [0.0]
    count = 1 + math.floor((length - size) / step)
    starts = [index * step for index in range(count)]
    if length > size + (count - 1) * step:
        starts.append(length - size)
    return starts


def layer_region(layout, top, number):
    region = kdb.Region()
    for datatype in (DRAWING, FILLER):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += kdb.Region(top.begin_shapes_rec(index))
    slit = layout.find_layer(number, SLIT)
    if slit is not None:
        region -= kdb.Region(top.begin_shapes_rec(slit))
    return region.merged()


def percent(value):
    return f"{100 * value:.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("layers", nargs="*", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
                        help="layers that must carry shapes")
    parser.add_argument("--absent", nargs="*", default=["TopMetal2"],
                        help="layers that must carry none, left to the top")
    arguments = parser.parse_args()

    for name in arguments.layers + arguments.absent:
        if name not in LAYERS:
            fail(f"unknown layer {name}, known: {' '.join(LAYERS)}")
    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    rules = deck_rules()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    die_area = die.width() * die.height()

    size = rules["MFil_h_w"]
    step = size / 2
    windows = [kdb.DBox(die.left + x, die.bottom + y, die.left + x + size, die.bottom + y + size)
               for x in window_starts(die.width(), size, step)
               for y in window_starts(die.height(), size, step)]

    rows = []
    errors = []
    for name in arguments.layers + arguments.absent:
        region = layer_region(layout, top, LAYERS[name])
        area = region.area() * layout.dbu ** 2
        if name in arguments.layers and area == 0:
            errors.append(f"{name} ({LAYERS[name]}/{DRAWING}) carries no shapes in {arguments.gds}")
        if name in arguments.absent and area > 0:
            errors.append(f"{name} carries {area:.0f} um2, expected none")
        densities = [region.area(window.to_itype(layout.dbu)) * layout.dbu ** 2 / (size * size) for window in windows]
        low_rule, high_rule, low_key, high_key = GLOBAL_RULES[name]
        global_rule = f"{low_rule}/{high_rule} {100 * rules[low_key]:.0f} to {100 * rules[high_key]:.0f}%"
        window_rule = "none"
        outside = "-"
        if name in WINDOW_LAYERS:
            prefix = low_rule.split(".")[0]
            window_rule = f"{prefix}Fil.h/{prefix}Fil.k {100 * rules['MFil_h']:.0f} to {100 * rules['MFil_k']:.0f}%"
            outside = str(sum(not rules["MFil_h"] <= density <= rules["MFil_k"] for density in densities))
        rows.append([name, f"{area:,.0f}", percent(area / die_area),
                     f"{percent(min(densities))} to {percent(max(densities))}", global_rule, window_rule, outside])

    header = ["Layer", "Area (um2)", "Die", f"{len(windows)} windows of {size:.0f} um", "Global rule", "Window rule",
              "Windows outside"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    if errors:
        fail("; ".join(errors))


if __name__ == "__main__":
    main()
