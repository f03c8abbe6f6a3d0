#!/usr/bin/env python3
"""Write a small layout that the strict antenna check must fail, for its test.

Usage: bad_gate.py OUT.gds

One gate of 0.13 um2 carries a Metal1 plate of about 129 um2 (a ratio near 990, over the
kit's 200 for a net without a diode and under its 20,000 for a net with one). A diffusion
diode of 2 um2 joins the plate only through Metal2. The kit's deck counts that diode, so the
gate passes there; the strict copy sees the gate without a diode while Metal1 is etched and
must give a marker on Ant.b_Metal1.
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Metal2": (10, 0), "Via1": (19, 0)}


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    shapes = {name: top.shapes(layout.layer(*number)) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        shapes[layer].insert(db.DBox(x1, y1, x2, y2))

    # Gate with a contacted poly landing off the diffusion
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.935, -0.4, 1.065, 1.6)
    box("GatPoly", 0.8, 1.6, 1.2, 2.0)
    box("Cont", 0.92, 1.72, 1.08, 1.88)
    # Metal1 plate on the gate
    box("Metal1", 0.7, 1.6, 12.0, 13.0)
    # Diode, joined to the plate only on Metal2
    box("Activ", 20.0, 0.0, 22.0, 1.0)
    box("Cont", 20.92, 0.42, 21.08, 0.58)
    box("Metal1", 20.8, 0.3, 21.2, 0.7)
    box("Via1", 20.905, 0.405, 21.095, 0.595)
    box("Metal2", 11.0, 0.3, 21.2, 0.7)
    box("Metal2", 11.0, 0.3, 11.4, 2.2)
    box("Via1", 11.105, 1.805, 11.295, 1.995)
    layout.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
