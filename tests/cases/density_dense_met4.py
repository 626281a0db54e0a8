# Dense met4 for the density check
#
# Writes a 100 x 100 um cell whose outline (235/4) is 72% covered by met4 (71/20), so that the clear
# area of met4 is 0.28, below the kit's 0.4. The density check must fail on it.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dense")
outline = layout.layer(235, 4)
metal4 = layout.layer(71, 20)
top.shapes(outline).insert(db.DBox(0, 0, 100, 100))
top.shapes(metal4).insert(db.DBox(5, 5, 85, 95))
layout.write(sys.argv[1])
print(f"density case: wrote {sys.argv[1]}")
