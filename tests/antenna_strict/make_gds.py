#!/usr/bin/env python3
"""Three small layouts for scripts/antenna_strict.py, written to OUT_DIR.

Each holds one transistor gate (0.2 um2 of GatPoly over Activ) whose
contact joins a Metal1 plate of 80 um2, a ratio of 400 against the kit's
200 (Ant.b):
  bare.gds  no diode on the net: the check must fail;
  late.gds  an n-diffusion diode of 4 um2 that only a Metal2 bridge joins
            to the plate: the kit's deck passes it, the strict check must
            fail on Metal1;
  good.gds  the same diode under the plate, joined by a contact: the check
            must pass.
Usage: make_gds.py OUT_DIR
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")
    # Gate: GatPoly 0.2 um wide across 1 um of Activ.
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(top, layout, GATPOLY, 0.4, -0.5, 0.6, 2.5)
    box(top, layout, CONT, 0.42, 2.0, 0.58, 2.16)
    # Metal1 plate of 80 um2 over the contact.
    box(top, layout, METAL1, 0.0, 1.8, 200.0, 2.2)
    if diode == "good":
        box(top, layout, ACTIV, 20.0, 1.0, 22.0, 3.0)
        box(top, layout, CONT, 20.9, 1.9, 21.06, 2.06)
    elif diode == "late":
        box(top, layout, ACTIV, 20.0, 10.0, 22.0, 12.0)
        box(top, layout, CONT, 20.9, 10.9, 21.06, 11.06)
        box(top, layout, METAL1, 20.5, 10.5, 21.5, 11.5)
        box(top, layout, VIA1, 20.9, 10.9, 21.09, 11.09)
        box(top, layout, VIA1, 20.9, 1.9, 21.09, 2.09)
        box(top, layout, METAL2, 20.8, 1.8, 21.2, 11.2)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name in ("bare", "late", "good"):
        write(os.path.join(out, f"{name}.gds"), name)


if __name__ == "__main__":
    main()
