# Relock ECO: route the changed nets in a scratch session
#
# A detailed route in a new session starts over on every net it may route, so this session reads the patched
# layout from its DEF and makes every other net special, with its wires as special wires that the routers only
# avoid. Only the changed nets are then routed, and the splice step copies their wires into the patched database.
# Reading the database instead of the DEF stopped the router here, as it does on that flow.

import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
reports = os.path.join(build, "reports")

tech = Tech()
for lef in [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
        [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] + \
        [f"{platform}/lef/fakeram_256x64.lef", "views/tmt_pll/tmt_pll.lef",
         os.path.join(os.environ["TILE_VIEWS"], "tmt_tile.lef")]:
    tech.readLef(lef)
design = Design(tech)
design.evalTclString(f"set_thread_count {int(os.environ['THREADS'])}")
design.readDef(os.path.join(build, "route_in.def"))
block = design.getBlock()

with open(os.path.join(build, "route_nets.txt")) as handle:
    changed = {line.strip() for line in handle if line.strip()}

# Hold every other net with its present shapes.
held = 0
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            sys.exit(f"route: changed net {name} still has wires")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route: held {held} nets with {shapes} shapes, routing {len(changed)} changed nets")
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"route: {len(missing)} changed nets are missing from the DEF, first {missing[0]}")

# Route signals on M2 to M7 and clocks from M4, as the column's flow does.
for command in [
    "set_routing_layers -signal M2-M7 -clock M4-M7",
    "set_global_routing_layer_adjustment M2-M7 0.25",
    f"global_route -congestion_report_file {reports}/route_congestion.rpt -verbose",
    f"detailed_route -output_drc {reports}/route_drt_violations.rpt -verbose 1",
]:
    print(f"route: {command}")
    design.evalTclString(command)

# The DEF keeps the router's patches as text, which the splice reads, since the wire decoder's patch offsets do not
# reach Python.
design.evalTclString(f"write_db {build}/route_scratch.odb")
design.evalTclString(f"write_def {build}/route_scratch.def")
print(f"route: wrote {build}/route_scratch.odb and route_scratch.def")
