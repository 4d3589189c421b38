#!/usr/bin/env python3
"""Writes three small layouts for scripts/antenna_strict.py, at run time, from
the kit's standard cells (read in place): an inverter whose input carries
100 um2 of Metal2 (a ratio of about 414 on its 0.2418 um2 gate), and a diode
sg13g2_antennanp 5 um east of it.

- no_diode.gds: the diode is not joined; the check must fail (Ant.b_Metal2).
- diode_metal3.gds: the diode joins the wire only through a Metal3 bridge; the
  kit's deck counts it at Metal2 too, the check must fail (Ant.b_Metal2).
- diode_metal2.gds: the diode joins the wire on Metal2; the check must pass.

usage: make_gds.py OUT_DIR
"""
import os
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def write(out_dir, name, bridge):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(kit)
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    for master, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", 5.0)):
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"the kit's GDS has no {master}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    layer = {key: layout.layer(*value) for key, value in LAYERS.items()}
    shapes = [
        ("Metal2", (-100.0, 1.5, 0.7, 2.5)),      # the wire on the inverter's input
        ("Via1", (0.3725, 1.59, 0.5625, 1.78)),   # onto pin A, Metal1 (0.31 1.52 0.625 1.85)
        ("Via1", (5.63, 0.77, 5.82, 0.96)),       # onto the diode's pin A (5.405 0.57 6.05 1.16)
        ("Metal2", (5.5, 0.7, 5.95, 2.5)),        # the diode's stub
    ]
    if bridge == "Metal2":
        shapes.append(("Metal2", (0.7, 1.5, 5.5, 2.5)))
    elif bridge == "Metal3":
        shapes += [("Via2", (-0.3, 1.9, -0.11, 2.09)), ("Via2", (5.63, 1.9, 5.82, 2.09)),
                   ("Metal3", (-0.4, 1.8, 5.92, 2.19))]
    for key, box in shapes:
        top.shapes(layer[key]).insert(db.DBox(*box))
    # only the case's own cells go out
    keep = {top.cell_index()} | set(top.called_cells())
    for index in [c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    path = os.path.join(out_dir, name)
    layout.write(path)
    print(f"wrote {path}")


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(out_dir, "no_diode.gds", None)
    write(out_dir, "diode_metal3.gds", "Metal3")
    write(out_dir, "diode_metal2.gds", "Metal2")


if __name__ == "__main__":
    main()
