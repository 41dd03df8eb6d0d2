"""Small layouts that the GDS checks must fail, written at test time.

antenna.gds: one gate whose poly joins a 100 um Metal1 wire, with no diode (ratio about 460).
wide_space.gds: two TopMetal2 lines 20 um wide that run 100 um side by side 3.76 um apart.
"""
import os
import sys

import klayout.db as pya

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def layout():
    chip = pya.Layout()
    chip.dbu = 0.001
    return chip, chip.create_cell("gds_case")


def rect(chip, cell, layer, x0, y0, x1, y1):
    cell.shapes(chip.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))


chip, cell = layout()
rect(chip, cell, 1, 0.0, 0.0, 1.0, 0.5)
rect(chip, cell, 5, 0.435, -0.3, 0.565, 1.4)
rect(chip, cell, 5, 0.3, 1.0, 0.7, 1.4)
rect(chip, cell, 6, 0.42, 1.12, 0.58, 1.28)
rect(chip, cell, 8, 0.35, 1.05, 100.35, 1.35)
chip.write(os.path.join(folder, "antenna.gds"))

chip, cell = layout()
rect(chip, cell, 134, 0.0, 0.0, 100.0, 20.0)
rect(chip, cell, 134, 0.0, 23.76, 100.0, 43.76)
chip.write(os.path.join(folder, "wide_space.gds"))
