#!/usr/bin/env python3
import sys

import klayout.db as db

# A block with one empty tag SRAM, mirrored as in the slice, and two M4
# shapes 96 nm tall: one on the SRAM's first VDD bar, which the check excuses,
# and one in the open, which it must report.
layout = db.Layout()
layout.dbu = 0.00025
metal = layout.layer(40, 0)
sram = layout.create_cell("fakeram7_64x28")
block = layout.create_cell("jec_slice")
top = layout.create_cell("jesolo_ec")


def box(left, bottom, right, top_edge):
    return db.Box(*(round(value / layout.dbu) for value in (left, bottom, right, top_edge)))


block.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.M90, round(97.628 / layout.dbu), round(6.48 / layout.dbu))))
bar = db.Box(round(0.096 / layout.dbu), round(0.384 / layout.dbu), round(14.534 / layout.dbu), round(0.480 / layout.dbu))
via = db.Box(bar.left + 4000, bar.bottom, bar.left + 4864, bar.top)
block.shapes(metal).insert(via.transformed(db.Trans(db.Trans.M90, round(97.628 / layout.dbu), round(6.48 / layout.dbu))))
block.shapes(metal).insert(box(40.0, 30.0, 40.2, 30.096))
top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M0, round(641.088 / layout.dbu), round(152.82 / layout.dbu))))
layout.write(sys.argv[1])
