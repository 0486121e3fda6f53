"""Small layout for the view checks' cases: a 10 x 5 um outline and a label on each pin of views_small.lef."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("views_small")

# Die outline (DIEAREA) and an M1 shape over it, pin labels on the M5 and M6 label layers of ASAP7
cell.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 10, 5))
cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 10, 5))
labels = {
    (50, 2): [("clk", 4.988, 0.042), ("data_out", 6.988, 0.042), ("data_in[0]", 1.988, 4.958),
              ("data_in[1]", 3.988, 4.958), ("data_in[2]", 5.988, 4.958), ("data_in[3]", 7.988, 4.958)],
    (60, 2): [("VDD", 5.0, 1.048), ("VSS", 5.0, 3.048)],
}
for (layer, datatype), texts in labels.items():
    shapes = cell.shapes(layout.layer(layer, datatype))
    for name, x, y in texts:
        shapes.insert(db.DText(name, db.DTrans(db.DVector(x, y))))

layout.write(sys.argv[1])
