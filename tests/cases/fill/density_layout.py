"""Writes a GDS whose metal density varies across the die, for checking window placement.

usage: density_layout.py OUT.gds [WIDTH_UM HEIGHT_UM]
"""
import sys

import klayout.db as kdb

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}


def main(path, width=1930.0, height=1270.0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    size = 10000
    columns, rows = int(width * 1000) // size, int(height * 1000) // size
    for offset, number in enumerate(METALS.values()):
        shapes = top.shapes(layout.layer(number, 0))
        filler = top.shapes(layout.layer(number, 22))
        for column in range(columns):
            for row in range(rows):
                # density rises to the right and changes with the layer, so no two windows agree
                share = 0.05 + 0.8 * column / columns * (0.5 + 0.5 * ((row + offset) % 7) / 6)
                height_dbu = max(int(size * share) // 10 * 10, 10)
                x, y = column * size, row * size
                target = filler if (column + row) % 5 == 0 else shapes
                target.insert(kdb.Box(x, y, x + size - 2000, y + height_dbu))
    top.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, int(width * 1000), int(height * 1000)))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1], *(float(value) for value in sys.argv[2:4]))
