# Relock ECO: route the changed nets in a scratch session
#
# A detailed route in a new session starts over on every net it may route, so this session reads the patched
# layout from its DEF and marks every other net dont_touch: the router keeps such a net's wires as they are and
# routes only the changed nets, against the kept wires under every rule. The splice step then copies the changed
# nets' wires into the patched database. Reading the database instead of the DEF stopped the router here, as it does
# on that flow. An earlier form of this step held the other nets as special wires, which the router and its checker
# only avoid: they do not judge corner spacing against them, and eco-relock-r4's sign-off run found four M3
# corner-spacing misses between a rerouted net and kept wires.

import os
import re
import sys


def def_nets(path):
    """Each regular net's text in a DEF, keyed by name, with the TAPER flag left out: the writer marks a via on a
    net with a non-default rule as TAPER or not, by how it was read, for the same shapes."""
    nets, name, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    name = start.group(1)
                    nets[name] = []
                if name is not None:
                    nets[name].append(line.strip().replace(" TAPER", ""))
    return {name: "\n".join(lines) for name, lines in nets.items()}


def compare_kept(before, after, changed):
    """The kept nets must leave the scratch route with the wires they came with."""
    old, new = def_nets(before), def_nets(after)
    if not old:
        sys.exit(f"route: no nets read from {before}")
    moved = sorted(name for name in old if name not in changed and old[name] != new.get(name))
    if moved:
        sys.exit(f"route: {len(moved)} kept nets differ after the route, first {moved[0]}")
    print(f"route: {len(old) - len(changed & old.keys())} kept nets have the wires they came with")


# route.py --compare BEFORE.def AFTER.def NETS.txt: the kept-net comparison alone
if len(sys.argv) == 5 and sys.argv[1] == "--compare":
    with open(sys.argv[4]) as handle:
        compare_kept(sys.argv[2], sys.argv[3], {line.strip() for line in handle if line.strip()})
    sys.exit(0)

from openroad import Design, Tech  # noqa: E402  (the comparison above runs without OpenROAD)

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

# Keep every other net as it is.
held = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            sys.exit(f"route: changed net {name} still has wires")
        continue
    net.setDoNotTouch(True)
    held += 1
print(f"route: held {held} nets dont_touch, routing {len(changed)} changed nets")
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
compare_kept(os.path.join(build, "route_in.def"), os.path.join(build, "route_scratch.def"), changed)
