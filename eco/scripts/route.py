# ECO 1 route: only the nets whose pins changed are routed. A detailed router started on a routed database assigns
# tracks to every net of the block, so every other net is held here as special wiring: a copy of its own wires and
# vias, which the router treats as fixed metal, while its wire is detached and its guides are set aside. The copies
# go once the changed nets are routed, and the step fails if any held net's wire differs from before.

import hashlib
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("set_thread_count 8")
design.readDb(os.environ["ECO_PLACE_DB"])
block = design.getBlock()
changed = set(open(os.environ["ECO_CHANGED_NETS"]).read().split())


def wire_digest(wire):
    data = hashlib.sha1()
    for index in range(wire.length()):
        data.update(b"%d %d;" % (wire.getOpcode(index), wire.getData(index)))
    return data.hexdigest()


# held nets, whose global-route guides from the release are set aside too, since the router reads the guides of
# every net
held = {}
guides = {}
wires = {}
boxes = 0
vias = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getWire() is None:
        continue
    wire = net.getWire()
    held[net.getName()] = wire_digest(wire)
    guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                              guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
    net.clearGuides()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "COREWIRE")
                vias += 1
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "COREWIRE")
                boxes += 1
    # The wire itself is detached while the router runs, since the router's writer clears the wires of special nets.
    wires[net.getName()] = wire
    wire.detach()
    net.setSpecial()
print("eco route: %d nets held as special wiring, %d boxes and %d vias" % (len(held), boxes, vias))
for name in sorted(changed):
    net = block.findNet(name)
    if net is None or net.getWire() is not None or net.isSpecial():
        raise SystemExit("eco route: %s is not an unrouted signal net" % name)

# The router rewrites the access points of every pin once it has routed, and stops (signal 11) on the release's
# own, so they are cleared here.
for access_point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(access_point)

# the changed nets, on the flow's signal layers
design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M7")
design.evalTclString("global_route -verbose")
design.evalTclString("detailed_route -output_drc %s -droute_end_iter 30 -verbose 1" % os.environ["ECO_ROUTE_DRC"])

# held nets back to their own wires and guides
for name in held:
    net = block.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wires[name].attach(net)
    for layer, via_layer, box, congested, jumper, to_term in guides[name]:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
moved = [name for name, digest in held.items()
         if block.findNet(name).getWire() is None or wire_digest(block.findNet(name).getWire()) != digest]
unrouted = [name for name in sorted(changed) if block.findNet(name).getWire() is None]
print("eco route: %d held nets changed, %d changed nets unrouted" % (len(moved), len(unrouted)))
if moved or unrouted:
    raise SystemExit("eco route: held nets changed %s, unrouted %s" % (moved[:20], unrouted))
design.writeDb(os.environ["ECO_ROUTE_DB"])

# Leave without tearing down the saved guide boxes, for which the bindings print a line each.
sys.stdout.flush()
os._exit(0)
