import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a small layout with every metal layer, and the same layout without Metal3.")
parser.add_argument("--output-dir", type=Path, required=True)
arguments = parser.parse_args()

# LAYER NUMBERS
OUTLINE = (189, 4)
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}


def write(path, layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    strap = layout.create_cell("density_strap")
    top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, 1000, 600))
    for number, layer in enumerate(layers):
        strap.shapes(layout.layer(*METALS[layer])).insert(db.DBox(0, 0, 400, 10 + 5 * number))
    for row in range(10):
        top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(0, 60 * row))))
        top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(500, 60 * row))))
    layout.write(str(path))


arguments.output_dir.mkdir(parents=True, exist_ok=True)
write(arguments.output_dir / "complete.gds", list(METALS))
write(arguments.output_dir / "missing_metal3.gds", [layer for layer in METALS if layer != "Metal3"])
