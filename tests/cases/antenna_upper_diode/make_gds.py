# ----------------------------------------------------------------------------
# make_gds.py : gate whose diode joins only above Metal2
# ----------------------------------------------------------------------------
# Run by KLayout: klayout -b -r make_gds.py -rd out=FILE.gds
# The gate's Metal2 wire (100 um2 against a 0.13 um2 gate) is etched before
# Metal3 joins the n+ diffusion, so the layer-by-layer deck must flag it at
# Metal2, while the kit's deck takes the diffusion as the net's diode.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_upper_diode")


def box(layer, datatype, left, bottom, right, top_edge):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))

# Transistor gate, 0.13 x 1.0 um, with its poly pad north of the active
box(*ACTIV, 0.0, 0.0, 2.0, 1.0)
box(*GATPOLY, 0.935, -0.2, 1.065, 1.2)
box(*GATPOLY, 0.75, 1.2, 1.25, 1.7)
box(*CONT, 0.91, 1.36, 1.09, 1.54)
box(*METAL1, 0.8, 1.3, 1.2, 1.6)

# Long Metal2 wire on the gate
box(*VIA1, 0.905, 1.355, 1.095, 1.545)
box(*METAL2, 0.8, 1.3, 201.0, 1.8)

# n+ diffusion joined to the wire only through Metal3
box(*ACTIV, 200.0, 10.0, 201.0, 11.0)
box(*CONT, 200.41, 10.41, 200.59, 10.59)
box(*METAL1, 200.3, 10.3, 200.7, 10.7)
box(*VIA1, 200.405, 10.405, 200.595, 10.595)
box(*METAL2, 200.3, 10.3, 200.7, 10.7)
box(*VIA2, 200.405, 10.405, 200.595, 10.595)
box(*VIA2, 200.405, 1.455, 200.595, 1.645)
box(*METAL3, 200.3, 1.35, 200.7, 10.7)

layout.write(out)
