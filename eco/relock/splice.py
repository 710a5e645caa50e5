# Relock ECO: copy the changed nets' new wires into the patched database
#
# Each wire is read from the scratch route op by op and written again in the patched database, with layers, vias,
# rules and pins looked up by name, so that every other net keeps the wires that release 1.1 routed.

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO_BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build, os.environ["ECO_SPLICE_INTO"]))
block = design.getBlock()
target_tech = block.getDataBase().getTech()

scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, os.path.join(build, "route_scratch.odb"))
scratch = scratch_db.getChip().getBlock()

with open(os.path.join(build, "route_nets.txt")) as handle:
    changed = [line.strip() for line in handle if line.strip()]


def read_patches(path, names):
    """Each net's patches, in the order of its wire, as offsets from the point before them."""
    wanted = {name.replace("\\", "") for name in names}
    patches = {}
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if name in wanted:
            patches[name] = [tuple(int(value) for value in match)
                             for match in re.findall(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", entry)]
    missing = wanted - set(patches)
    if missing:
        sys.exit(f"splice: the scratch DEF has no entry for {len(missing)} changed nets, first {sorted(missing)[0]}")
    return patches


patches = read_patches(os.path.join(build, "route_scratch.def"), changed)


def target_via(decoder, opcode):
    if opcode == odb.dbWireDecoder.TECH_VIA:
        via = target_tech.findVia(decoder.getTechVia().getName())
    else:
        via = block.findVia(decoder.getVia().getName())
    if via is None:
        sys.exit(f"splice: no via {decoder.getTechVia().getName() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia().getName()}")
    return via


def copy_wire(name):
    source_net = scratch.findNet(name)
    target_net = block.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"splice: net {name} is missing")
    source = source_net.getWire()
    if source is None:
        sys.exit(f"splice: the scratch route left {name} without wires")
    if target_net.getWire() is not None:
        sys.exit(f"splice: {name} already has wires in the patched database")
    wire = odb.dbWire_create(target_net)
    decoder = odb.dbWireDecoder()
    encoder = odb.dbWireEncoder()
    decoder.begin(source)
    encoder.begin(wire)
    junctions = {}
    rects = list(patches.get(name.replace("\\", ""), []))
    ops = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        ops += 1
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, kind)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = target_via(decoder, opcode)
            if opcode == odb.dbWireDecoder.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            else:
                junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                sys.exit(f"splice: {name} has more patches in its wire than in the scratch DEF")
            encoder.addRect(*rects.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = block.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"splice: {name} carries a non-default rule, which this splice does not copy")
        else:
            sys.exit(f"splice: {name} has an op code {opcode} that this splice does not copy")
    encoder.end()
    if rects:
        sys.exit(f"splice: {name} has fewer patches in its wire than in the scratch DEF")
    return ops


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            layer = (box.getTechVia() or box.getVia()).getName() if box.isVia() else box.getTechLayer().getName()
            shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


total = 0
for name in changed:
    total += copy_wire(name)
print(f"splice: copied {len(changed)} nets, {total} wire codes")

# Each copied wire must give the scratch route's shapes exactly.
for name in changed:
    if wire_shapes(block.findNet(name).getWire()) != wire_shapes(scratch.findNet(name).getWire()):
        sys.exit(f"splice: the copy of {name} differs from the scratch route")
print("splice: every copied wire has the scratch route's shapes")
design.evalTclString(f"write_db {build}/{os.environ['ECO_SPLICE_OUT']}")
print(f"splice: wrote {build}/{os.environ['ECO_SPLICE_OUT']}")
