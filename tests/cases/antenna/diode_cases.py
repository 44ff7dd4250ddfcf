"""Write three small layouts for the strict antenna check: one gate under a Metal1 plate of about 1,500 times
its area, with a diode that the plate joins on Metal1 (clean), with a diode that only Metal2 joins (an antenna
fault on Metal1, since the diode is not joined while Metal1 is etched), and with no diode at all."""
import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--output-dir", type=Path, required=True)
arguments = parser.parse_args()

# LAYER NUMBERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
RECOG_DIODE = (99, 31)


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # The gate: 0.13 um of poly across 0.5 um of active, 0.065 um2, with its poly pad and contact.
    box(ACTIV, 0, 0, 1, 0.5)
    box(GATPOLY, 0.435, -0.3, 0.565, 0.8)
    box(GATPOLY, 0.25, 0.8, 0.75, 1.3)
    box(CONT, 0.42, 0.97, 0.58, 1.13)
    # The plate: 10 x 10 um of Metal1 on the gate's contact, about 1,500 times the gate area.
    box(METAL1, 0, 0.9, 10, 10.9)
    if diode is None:
        return layout.write(str(path))
    # The diode: 1 um2 of n active with its contact, 2 um to the right of the plate.
    box(ACTIV, 12, 0, 13, 1)
    box(RECOG_DIODE, 12, 0, 13, 1)
    box(CONT, 12.42, 0.42, 12.58, 0.58)
    if diode == "metal1":
        box(METAL1, 9, 0.3, 12.8, 1.2)
    else:
        # The diode's own Metal1 island, and a Metal2 bridge to the plate.
        box(METAL1, 12.2, 0.2, 12.8, 0.8)
        box(VIA1, 12.405, 0.405, 12.595, 0.595)
        box(VIA1, 9.405, 1.405, 9.595, 1.595)
        box(METAL2, 9.2, 0.2, 12.8, 1.8)
    layout.write(str(path))


arguments.output_dir.mkdir(parents=True, exist_ok=True)
write(arguments.output_dir / "diode_on_metal1.gds", "metal1")
write(arguments.output_dir / "diode_on_metal2.gds", "metal2")
write(arguments.output_dir / "no_diode.gds", None)
