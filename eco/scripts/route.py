# ECO 1 route: only the nets whose pins changed are routed. A detailed router started on a routed database assigns
# tracks to every net of the block, so every other net is held here as special wiring: a copy of its own wires and
# vias, which the router treats as fixed metal, while its wire is detached and its guides are set aside. The copies
# go once the changed nets are routed, and the step fails if any held net's wire differs from before.
#
# The step also fails if the router leaves a violation. It then writes the held nets that the router's report
# names to ECO_ROUTE_OFFENDERS, and eco/scripts/route_rounds.sh runs it again from the same database with those
# nets listed in ECO_RELEASED_NETS: they lose their wires here and are routed with the changed nets.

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

# released nets: routed nets that lose their wires and are routed with the changed nets
released = []
if os.environ.get("ECO_RELEASED_NETS") and os.path.exists(os.environ["ECO_RELEASED_NETS"]):
    released = sorted(set(open(os.environ["ECO_RELEASED_NETS"]).read().split()) - changed)
for name in released:
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is None:
        raise SystemExit("eco route: %s is not a routed signal net and cannot be released" % name)
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    changed.add(name)
if released:
    print("eco route: %d routed nets released and routed again: %s" % (len(released), " ".join(released)))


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
drc_report = os.environ["ECO_ROUTE_DRC"]
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString("detailed_route -output_drc %s -droute_end_iter 30 -verbose 1" % drc_report)
if not os.path.exists(drc_report):
    raise SystemExit("eco route: the router wrote no report (%s)" % drc_report)
violations = []
for line in open(drc_report):
    if line.startswith("violation type:"):
        violations.append([])
    elif line.strip().startswith("srcs:") and violations:
        violations[-1] += [item[4:] for item in line.split()[1:] if item.startswith("net:")]
print("eco route: %d violations left by the router" % len(violations))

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
if violations:
    offenders = sorted({name for names in violations for name in names if name in held})
    if os.environ.get("ECO_ROUTE_OFFENDERS"):
        with open(os.environ["ECO_ROUTE_OFFENDERS"], "w") as out:
            out.write("".join(name + "\n" for name in offenders))
    raise SystemExit("eco route: %d violations left, %d held nets among their sources: %s"
                     % (len(violations), len(offenders), " ".join(offenders)))
design.writeDb(os.environ["ECO_ROUTE_DB"])

# Leave without tearing down the saved guide boxes, for which the bindings print a line each.
sys.stdout.flush()
os._exit(0)
