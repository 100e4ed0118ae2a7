# expect: FAIL antenna: case_trigger on pad input u_case_pad/c2p
# A lone gate, placed where the DEF puts an output pad, sits under a
# Metal1 plate of 80 um2, about 1,200 times its gate area. Its driver's
# diffusion joins the net only through Metal2, which the kit's own
# antenna deck takes as protection and the strict form does not. Run by
# klayout -b -r with -rd out=FOLDER, it writes case.gds (top cell
# antenna_case) and case.def there.

import os

import pya

folder = out  # noqa: F821
os.makedirs(folder, exist_ok=True)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
pad = layout.create_cell("case_pad")

activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def box(cell, layer, left, bottom, right, top_edge):
    cell.shapes(layer).insert(pya.DBox(left, bottom, right, top_edge))


# --------------------------------------------------------------
# Input gate inside the pad
# --------------------------------------------------------------

# An n-channel gate 0.13 um long and 0.5 um wide (0.065 um2), with its
# source and drain left open.
box(pad, activ, 40.0, 90.0, 41.0, 90.5)
box(pad, gatpoly, 40.435, 89.8, 40.565, 91.4)
box(pad, gatpoly, 40.3, 91.0, 40.7, 91.4)
box(pad, contact, 40.42, 91.12, 40.58, 91.28)
box(pad, metal1, 40.3, 91.0, 40.7, 91.4)

# The pad stands on the west edge, turned as DEF orientation W: a
# 80 x 180 um cell whose corner lies at (100, 20) um.
placement = pya.DCplxTrans(1.0, 90.0, False, 280.0, 20.0)
top.insert(pya.DCellInstArray(pad.cell_index(), placement))
landing = placement * pya.DPoint(40.5, 91.2)

# --------------------------------------------------------------
# Wiring in the top cell
# --------------------------------------------------------------

# Metal1 plate of 10 x 8 um over the landing
plate = pya.DBox(landing.x - 0.2, landing.y - 0.2, landing.x + 9.8, landing.y + 7.8)
top.shapes(metal1).insert(plate)

# Driver drain of 1 um2, joined only through Via1 and Metal2
drain = pya.DBox(plate.right + 3.0, plate.bottom, plate.right + 4.0, plate.bottom + 1.0)
box(top, activ, drain.left, drain.bottom, drain.right, drain.top)
box(top, contact, drain.left + 0.42, drain.bottom + 0.42, drain.left + 0.58, drain.bottom + 0.58)
box(top, metal1, drain.left + 0.3, drain.bottom + 0.3, drain.left + 0.7, drain.bottom + 1.6)
box(top, via1, drain.left + 0.405, drain.bottom + 1.3, drain.left + 0.595, drain.bottom + 1.49)

box(top, via1, plate.right - 0.5, plate.top - 0.5, plate.right - 0.31, plate.top - 0.31)
box(top, metal2, plate.right - 0.6, plate.top - 0.6, drain.left + 0.8, plate.top - 0.2)
box(top, metal2, drain.left + 0.3, drain.bottom + 1.2, drain.left + 0.8, plate.top - 0.2)

layout.write(os.path.join(folder, "case.gds"))

# --------------------------------------------------------------
# DEF with the pad and its net
# --------------------------------------------------------------

with open(os.path.join(folder, "case.def"), "w") as definition:
    definition.write(
        "VERSION 5.8 ;\n"
        "DIVIDERCHAR \"/\" ;\n"
        "BUSBITCHARS \"[]\" ;\n"
        "DESIGN antenna_case ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 400000 200000 ) ;\n"
        "COMPONENTS 1 ;\n"
        "    - u_case_pad sg13g2_IOPadOut16mA + PLACED ( 100000 20000 ) W ;\n"
        "END COMPONENTS\n"
        "NETS 1 ;\n"
        "    - case_trigger ( u_case_pad c2p ) + USE SIGNAL ;\n"
        "END NETS\n"
        "END DESIGN\n"
    )
