# Cells and wires around the ECO's cells, for eco/picture.py: every placed cell in the window (the ECO's marked),
# and the wire shapes of the nets that the ECO routed
#   openroad -python eco/picture_dump.py DB NETS TSV X_LOW Y_LOW X_HIGH Y_HIGH

import sys

import odb
from openroad import Design, Tech

db_path, nets_path, tsv_path = sys.argv[1:4]
x_low, y_low, x_high, y_high = (float(value) for value in sys.argv[4:8])
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def line(kind, name, x1, y1, x2, y2):
    return "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (kind, name, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)


def inside(x1, y1, x2, y2):
    return x2 / dbu > x_low and x1 / dbu < x_high and y2 / dbu > y_low and y1 / dbu < y_high


with open(tsv_path, "w") as out:
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            continue
        master = inst.getMaster().getName()
        if inst.getName().startswith("u_config/eco_"):
            kind = "eco"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind = "fill"
        else:
            kind = "cell"
        out.write(line(kind, inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for name in open(nets_path).read().split():
        paths = odb.dbWirePathItr()
        paths.begin(block.findNet(name).getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                out.write(line("wire", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                               shape.yMax()))
