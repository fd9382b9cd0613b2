import os
import sys

import odb
from openroad import Design, Tech

# The router rips up and reroutes neighbours of the nets that it routes,
# clock trunks included, and neither a FIXED wire type nor dont_touch holds
# them. This session therefore reads the placed ECO from its DEF, makes every
# other signal net special with its wires as special wires, so that the
# router sees them only as fixed shapes, and routes the changed nets alone.
# Their wires go back to the ECO's own database as a list of wire opcodes.

# DESIGN
tech = Tech()
for lef in os.environ["ECO1_ROUTE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ECO1_ROUTE_DEF"])
block = design.getBlock()
reports = os.environ["ECO1_ROUTE_REPORTS"]

with open(os.environ["ECO1_ROUTE_NETS"]) as listing:
    routed = set(listing.read().split())

# HELD NETS
held = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(),
                                      shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"ECO 1 route: nets not in the DEF: {' '.join(sorted(missing))}")

# OBSTRUCTIONS
# Where an earlier session's wires broke a rule against a held wire that
# this session cannot see, such as corner spacing, the stage lists the
# marker's box, and it is an obstruction here on the marker's layer, so
# that no changed net's shape may come near it.
tech_db = block.getDataBase().getTech()
obstructed = 0
with open(os.environ["ECO1_ROUTE_OBSTRUCTIONS"]) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"ECO 1 route: obstruction line not understood: {line.strip()}")
        layer = tech_db.findLayer(fields[0])
        if layer is None:
            sys.exit(f"ECO 1 route: obstruction on the unknown layer {fields[0]}")
        odb.dbObstruction_create(block, layer, *[int(field) for field in fields[1:]])
        obstructed += 1
print(f"ECO 1 route: {held} nets held, {len(routed)} to route, {obstructed} obstructions")

# ROUTING
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
design.evalTclString(f"global_route -congestion_report_file {reports}/eco1_route_congestion.rpt")
# A short that is left after 12 iterations is taken for a pin that the
# held wires block. The stage then moves that cell and routes again.
design.evalTclString(f"detailed_route -output_drc {reports}/eco1_drc.rpt -droute_end_iter 12 -verbose 1")
design.evalTclString(f"check_antennas -report_file {reports}/eco1_antenna.rpt")
drc = f"{reports}/eco1_drc.rpt"
if os.path.exists(drc) and os.path.getsize(drc) > 0:
    sys.exit(f"ECO 1 route: router violations left, see {drc}")

# WIRES OUT
decoder = odb.dbWireDecoder
with open(os.environ["ECO1_ROUTE_WIRES"], "w") as out:
    for name in sorted(routed):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            sys.exit(f"ECO 1 route: {name} was not routed")
        out.write(f"net {name}\n")
        # The decoder cannot return a patch's offsets here, so they are read
        # from the wire's own entries, where each patch is a rectangle opcode
        # (14) followed by three operands.
        patches = [[wire.getData(index + offset) for offset in range(4)]
                   for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
        reader = odb.dbWireDecoder()
        reader.begin(wire)
        opcode = reader.next()
        while opcode != decoder.END_DECODE:
            if opcode == decoder.PATH:
                out.write(f"path {reader.getLayer().getName()} {reader.getWireType()}\n")
            elif opcode == decoder.JUNCTION:
                out.write(f"junction {reader.getJunctionValue()} {reader.getLayer().getName()} {reader.getWireType()}\n")
            elif opcode == decoder.POINT:
                x, y = reader.getPoint()
                out.write(f"point {reader.getJunctionId()} {x} {y}\n")
            elif opcode == decoder.POINT_EXT:
                x, y, extension = reader.getPoint_ext()
                out.write(f"point {reader.getJunctionId()} {x} {y} {extension}\n")
            elif opcode == decoder.TECH_VIA:
                out.write(f"techvia {reader.getJunctionId()} {reader.getTechVia().getName()}\n")
            elif opcode == decoder.VIA:
                out.write(f"via {reader.getJunctionId()} {reader.getVia().getName()}\n")
            elif opcode == decoder.RECT:
                out.write("rect {} {} {} {}\n".format(*patches.pop(0)))
            elif opcode == decoder.ITERM:
                iterm = reader.getITerm()
                out.write(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n")
            elif opcode == decoder.BTERM:
                out.write(f"bterm {reader.getBTerm().getName()}\n")
            else:
                sys.exit(f"ECO 1 route: opcode {opcode} on {name} is not handled")
            opcode = reader.next()
        if patches:
            sys.exit(f"ECO 1 route: {name} has patches that the decoder did not list")
        out.write(f"end {wire.length()} {wire.count()}\n")
