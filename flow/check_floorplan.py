"""Floorplan and scan rules on a placed database"""

import argparse
import os
import re
import sys
import tomllib

import odb

# Targets of each level, from the specification. Halos are the flow's keep-outs around macros.
LEVELS = {
    "tile": {
        "top": "tmt_tile",
        "chains": 2,
        "utilization": (0.50, 0.70),
        "aspect": (0.9, 1.1),
        "macro_halo": 2.16,
    },
    "column": {
        "top": "tmt_column",
        "chains": 16,
        "utilization": (0.0, 0.70),
        "channel": 12.0,
        "ring": 10.0,
        "macro_halo": 1.08,
        "south": ("s_axis_", "m_axis_", "core_clk_out"),
    },
}
BUFFERS = ("BUF", "HB", "INV")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# wire decoder steps that lie on a layer: segments, their points and the vias' upper layers
WIRE_OPCODES = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)


class Checker:
    def __init__(self, level, block):
        self.level = level
        self.settings = LEVELS[level]
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = 0

    def um(self, value):
        return value / self.dbu

    def result(self, name, ok, text):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1

    def macros(self, master_name):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master_name]

    def signal_bterms(self):
        return [bterm for bterm in self.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]

    # placed cells, macros and the core
    def check_utilization(self):
        core = self.block.getCoreArea()
        core_area = core.dx() * core.dy()
        row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in self.block.getRows())
        cell_area = 0
        macro_area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight()
            if master.isFiller():
                continue
            if master.isBlock():
                macro_area += area
            else:
                cell_area += area
        low, high = self.settings["utilization"]
        if self.level == "tile":
            utilization = (cell_area + macro_area) / core_area
            aspect = core.dx() / core.dy()
            low_aspect, high_aspect = self.settings["aspect"]
            self.result("aspect", low_aspect <= aspect <= high_aspect,
                        f"core {self.um(core.dx()):.3f} x {self.um(core.dy()):.3f} um, ratio {aspect:.3f}")
        else:
            utilization = cell_area / row_area
        self.result("utilization", low <= utilization <= high,
                    f"{100 * utilization:.1f}% (from {100 * low:.0f}% to {100 * high:.0f}%)")

    # no row within the halo of a macro, no legalized cell there either, and macros fixed
    def check_keepouts(self):
        halo = round(self.settings["macro_halo"] * self.dbu)
        macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        boxes = []
        for inst in macros:
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

        def near_macro(box):
            for name, x0, y0, x1, y1 in boxes:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    return name
            return None

        rows = [row for row in self.block.getRows() if near_macro(row.getBBox())]
        self.result("macro_halos", not rows, f"{len(rows)} rows within {self.settings['macro_halo']} um of a macro" +
                    (f", first {rows[0].getName()} at {near_macro(rows[0].getBBox())}" if rows else ""))

        cells = [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
        if self.legalized():
            inside = [f"{inst.getName()} at {near_macro(inst.getBBox())}" for inst in cells if near_macro(inst.getBBox())]
            self.result("halo_cells", not inside, f"{len(inside)} cells within {self.settings['macro_halo']} um"
                        " of a macro" + (f", first {inside[0]}" if inside else ""))
        else:
            print("check_floorplan: note: cells are not legalized yet, so only rows are held to the macro halos")
        loose = [inst.getName() for inst in macros if not inst.isFixed()]
        self.result("macros_fixed", not loose, f"{len(macros) - len(loose)} of {len(macros)} macros fixed")

    # Cells are judged once every one sits on a row site, since global placement leaves them off the rows.
    def legalized(self):
        sites = {}
        for row in self.block.getRows():
            origin = row.getOrigin()
            sites.setdefault(origin[1], []).append((origin[0], row.getSite().getWidth()))
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            x, y = inst.getLocation()
            if not any((x - start) % width == 0 for start, width in sites.get(y, [])):
                return False
        return True

    def pin_box(self, bterm):
        pins = bterm.getBPins()
        if not pins:
            return None
        return pins[0].getBBox()

    def pin_side(self, bterm):
        box = self.pin_box(bterm)
        if box is None:
            return "unplaced"
        die = self.block.getDieArea()
        if box.xMax() >= die.xMax():
            return "east"
        if box.xMin() <= die.xMin():
            return "west"
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
        return "inside"

    def check_pins(self):
        wrong = []
        for bterm in self.signal_bterms():
            side = self.pin_side(bterm)
            name = bterm.getName()
            if self.level == "tile":
                expected = "east"
            else:
                expected = "south" if name.startswith(self.settings["south"]) else "west"
            if side != expected:
                wrong.append(f"{name} {side}, not {expected}")
        self.result("pin_sides", not wrong, f"{len(wrong)} pins on the wrong side" +
                    (f", first {wrong[0]}" if wrong else ""))

    # AXI4-Lite clock among the AXI4-Lite pins
    # The group's span runs from its southmost to its northmost pin, axil_rst_n included, and reaches past each end by
    # the widest gap between neighbouring pins, since the floorplan puts axil_clk_out first in the group.
    def check_axil_clock_pin(self):
        clock = self.block.findBTerm("axil_clk_out")
        group = [bterm for bterm in self.signal_bterms()
                 if bterm.getName().startswith("s_axil_") or bterm.getName() == "axil_rst_n"]
        if clock is None or self.pin_box(clock) is None or not group:
            self.result("axil_clk_out_pin", False, f"axil_clk_out {'unplaced' if clock else 'missing'}, "
                        f"{len(group)} AXI4-Lite pins")
            return

        def centre(bterm):
            box = self.pin_box(bterm)
            return (box.yMin() + box.yMax()) / 2

        places = sorted(centre(bterm) for bterm in group if self.pin_side(bterm) == "west")
        if len(places) != len(group) or len(places) < 2:
            self.result("axil_clk_out_pin", False, f"{len(places)} of {len(group)} AXI4-Lite pins on the west edge")
            return
        gap = max(upper - lower for lower, upper in zip(places, places[1:]))
        low, high = places[0] - gap, places[-1] + gap
        side = self.pin_side(clock)
        place = centre(clock)
        self.result("axil_clk_out_pin", side == "west" and low <= place <= high,
                    f"axil_clk_out {side} at y {self.um(place):.3f} um, AXI4-Lite span {self.um(low):.3f} to "
                    f"{self.um(high):.3f} um ({len(group)} pins, widest gap {self.um(gap):.3f} um)")

    # SRAM pairs face each other across their pin channel
    def check_tile_macros(self):
        banks = {}
        for inst in self.macros("fakeram_256x64"):
            match = re.search(r"g_set\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]", inst.getName())
            if match:
                banks[(int(match.group(1)), int(match.group(2)))] = inst
        self.result("sram_count", len(banks) == 8, f"{len(banks)} banks found by set and bank, 8 expected")
        facing = 0
        for bank in range(4):
            if (0, bank) not in banks or (1, bank) not in banks:
                continue
            first, second = banks[(0, bank)], banks[(1, bank)]
            if self.pin_edge_faces(first, second) and self.pin_edge_faces(second, first):
                facing += 1
        self.result("sram_orientation", facing == 4, f"{facing} of 4 bank pairs face each other with their pins")

    def signal_pin_centre_x(self, inst):
        xs = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
        return sum(xs) / len(xs) if xs else None

    def pin_edge_faces(self, inst, other):
        box = inst.getBBox()
        pins_x = self.signal_pin_centre_x(inst)
        other_centre = (other.getBBox().xMin() + other.getBBox().xMax()) / 2
        centre = (box.xMin() + box.xMax()) / 2
        return pins_x is not None and (pins_x - centre) * (other_centre - centre) > 0

    # tiles in two columns facing the spine, the PLL in its corner
    def check_column_macros(self):
        tiles = self.macros("tmt_tile")
        plls = self.macros("tmt_pll")
        self.result("macro_count", len(tiles) == 8 and len(plls) == 1, f"{len(tiles)} tiles and {len(plls)} PLLs")
        if len(tiles) != 8 or len(plls) != 1:
            return
        die = self.block.getDieArea()
        west = [tile for tile in tiles if tile.getBBox().xMin() == die.xMin()]
        east = [tile for tile in tiles if tile.getBBox().xMax() == die.xMax()]
        oriented = sum(1 for tile in west if tile.getOrient() == "R0") + \
            sum(1 for tile in east if tile.getOrient() == "MY")
        self.result("tile_orientation", len(west) == 4 and len(east) == 4 and oriented == 8,
                    f"{len(west)} tiles west, {len(east)} east, {oriented} of 8 with R0 west and MY east")
        facing = 0
        for tile in tiles:
            centre = (tile.getBBox().xMin() + tile.getBBox().xMax()) / 2
            pins_x = self.signal_pin_centre_x(tile)
            if pins_x is not None and (pins_x - centre) * (die.xMax() / 2 - centre) > 0:
                facing += 1
        self.result("tile_pins", facing == 8, f"{facing} of 8 tiles face the spine with their pins")
        if len(west) == 4 and len(east) == 4:
            spine = min(t.getBBox().xMin() for t in east) - max(t.getBBox().xMax() for t in west)
            south = min(t.getBBox().yMin() for t in tiles) - die.yMin()
            limit = self.settings["channel"]
            self.result("channels", 0 < self.um(spine) <= limit and 0 < self.um(south) <= limit,
                        f"spine {self.um(spine):.3f} um, south channel {self.um(south):.3f} um, at most {limit} um")

        pll = plls[0]
        box = pll.getBBox()
        ring = round(self.settings["ring"] * self.dbu)
        corner = box.xMin() - die.xMin() >= ring and die.yMax() - box.yMax() >= ring and \
            box.xMin() - die.xMin() < 2 * ring and die.yMax() - box.yMax() < 2 * ring
        pins_x = self.signal_pin_centre_x(pll)
        self.result("pll_place", corner and pll.getOrient() == "R0" and pins_x is not None and pins_x > box.xMax() - ring,
                    f"{pll.getName()} at {self.um(box.xMin()):.3f} {self.um(box.yMin()):.3f} {pll.getOrient()},"
                    f" {self.um(box.xMin() - die.xMin()):.3f} um from the west edge and"
                    f" {self.um(die.yMax() - box.yMax()):.3f} um from the north edge")
        self.check_ring(pll, ring)
        self.check_west_strip(tiles, box.yMin() - ring)

    # nothing in the ring but the PLL's own nets below M8
    def check_ring(self, pll, ring):
        box = pll.getBBox()
        die = self.block.getDieArea()
        x0, y0 = max(die.xMin(), box.xMin() - ring), max(die.yMin(), box.yMin() - ring)
        x1, y1 = min(die.xMax(), box.xMax() + ring), min(die.yMax(), box.yMax() + ring)

        def inside(shape):
            return shape.xMin() < x1 and shape.xMax() > x0 and shape.yMin() < y1 and shape.yMax() > y0

        rows = [row.getName() for row in self.block.getRows() if inside(row.getBBox())]
        self.result("ring_rows", not rows, f"{len(rows)} rows in the PLL ring" + (f", first {rows[0]}" if rows else ""))
        if self.legalized():
            cells = [inst.getName() for inst in self.block.getInsts()
                     if inst != pll and inst.isPlaced() and inside(inst.getBBox())]
            self.result("ring_cells", not cells, f"{len(cells)} cells in the PLL ring" +
                        (f", first {cells[0]}" if cells else ""))

        pll_nets = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet() is not None}
        foreign = []
        for net in self.block.getNets():
            if net.getName() in pll_nets:
                continue
            for wire in net.getSWires():
                for shape in wire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    name = layer.getName() if layer else "via"
                    low = name == "via" and shape.getTechVia() is not None and \
                        shape.getTechVia().getBottomLayer().getName() in LAYER_ORDER[:7]
                    if (name in LAYER_ORDER[:7] or low) and inside(shape):
                        foreign.append(f"{net.getName()} {name}")
            wire = net.getWire()
            if wire is not None:
                for layer, segment in wire_segments(wire):
                    if layer in LAYER_ORDER[:7] and inside(segment):
                        foreign.append(f"{net.getName()} {layer}")
        self.result("ring_routes", not foreign, f"{len(foreign)} shapes of other nets below M8 in the ring" +
                    (f", first {foreign[0]}" if foreign else ""))

        # the ring's routing blockages cover each layer below M8 except the pin corridor
        covered = {}
        for obstruction in self.block.getObstructions():
            shape = obstruction.getBBox()
            if inside(shape):
                layer = shape.getTechLayer().getName()
                covered[layer] = covered.get(layer, 0) + shape.getDX() * shape.getDY()
        ring_area = (x1 - x0) * (y1 - y0) - box.getDX() * box.getDY()
        short = [layer for layer in LAYER_ORDER[:7] if covered.get(layer, 0) < 0.9 * ring_area]
        self.result("ring_blockages", not short, "routing blockages cover at least 90% of the ring on M1 to M7" +
                    (f", not on {' '.join(short)}" if short else ""))

    # west pins between the top tiles and the ring
    def check_west_strip(self, tiles, ring_bottom):
        tiles_top = max(tile.getBBox().yMax() for tile in tiles)
        outside = [bterm.getName() for bterm in self.signal_bterms()
                   if self.pin_side(bterm) == "west" and not (tiles_top <= self.pin_box(bterm).yMin()
                                                             and self.pin_box(bterm).yMax() <= ring_bottom)]
        self.result("west_strip", not outside, f"{len(outside)} west pins outside the strip below the PLL ring" +
                    (f", first {outside[0]}" if outside else ""))

    # scan chains from each scan_in port to a scan_out port
    def chain_steps(self, net, depth=0):
        steps = []
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                steps.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                steps.append(("flop", inst))
            elif master == "tmt_tile" and pin.startswith("scan_in["):
                steps.append(("tile", inst, pin.replace("scan_in", "scan_out")))
            elif master.startswith("DLL") and pin == "D":
                steps.append(("latch", inst))
            elif master.startswith(BUFFERS) and depth < 64:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        steps += self.chain_steps(output.getNet(), depth + 1)
        return steps

    def check_scan(self):
        scan_ins = sorted((b for b in self.block.getBTerms() if b.getName().startswith("scan_in[")),
                          key=lambda b: int(re.search(r"\d+", b.getName()).group()))
        expected = self.settings["chains"]
        complete = 0
        chained = set()
        problems = []
        for bterm in scan_ins:
            net = bterm.getNet()
            length = 0
            tiles = 0
            end = None
            seen = set()
            while net is not None and end is None:
                steps = self.chain_steps(net)
                if len(steps) != 1:
                    problems.append(f"{bterm.getName()} has {len(steps)} successors after {length} flops")
                    break
                step = steps[0]
                if step[0] == "port":
                    end = step[1]
                    break
                inst = step[1]
                if inst.getName() in seen:
                    problems.append(f"{bterm.getName()} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                if step[0] == "tile":
                    tiles += 1
                    net = inst.findITerm(step[2]).getNet()
                else:
                    length += step[0] == "flop"
                    chained.add(inst.getName())
                    output = inst.findITerm("QN") or inst.findITerm("Q")
                    net = output.getNet()
            if end is not None:
                complete += 1
                print(f"check_floorplan: chain {bterm.getName()} -> {end}, {length} flops, {tiles} tile chains")
        self.result("scan_chains", complete == expected == len(scan_ins) and not problems,
                    f"{complete} complete chains of {len(scan_ins)} scan inputs, {expected} expected" +
                    (f", {problems[0]}" if problems else ""))
        flops = [inst for inst in self.block.getInsts()
                 if inst.getMaster().getName().startswith("SDF") and inst.getName() not in chained]
        self.result("scan_flops", not flops, f"{len(flops)} scan flops outside every chain" +
                    (f", first {flops[0].getName()}" if flops else ""))
        plain = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
        print(f"check_floorplan: note: {len(plain)} flops without scan at this level")

    # pins and supply wires within the level's layers
    def check_layers(self, routing):
        top = LAYER_ORDER.index(routing["top_layer"])
        supply_top = LAYER_ORDER.index(routing["top_supply_layer"])
        high_pins = []
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else top
                    if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                        high_pins.append(f"{bterm.getName()} {layer}")
        self.result("pin_layers", not high_pins, f"{len(high_pins)} pins above {routing['top_layer']}"
                    f" (supplies above {routing['top_supply_layer']})" + (f", first {high_pins[0]}" if high_pins else ""))
        bare = [bterm.getName() for bterm in self.block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                and routing["top_supply_layer"] not in {box.getTechLayer().getName()
                                                         for pin in bterm.getBPins() for box in pin.getBoxes()}]
        supplies = sum(1 for bterm in self.block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND"))
        self.result("supply_pins", supplies and not bare,
                    f"{supplies - len(bare)} of {supplies} supply ports with pins on {routing['top_supply_layer']}")
        high_wires = 0
        for net in self.block.getNets():
            limit = supply_top if net.getSigType() in ("POWER", "GROUND") else top
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if not shape.isVia() and LAYER_ORDER.index(shape.getTechLayer().getName()) > limit:
                        high_wires += 1
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                opcode = decoder.next()
                while opcode != odb.dbWireDecoder.END_DECODE:
                    if opcode in WIRE_OPCODES and LAYER_ORDER.index(decoder.getLayer().getName()) > limit:
                        high_wires += 1
                    opcode = decoder.next()
        self.result("wire_layers", high_wires == 0, f"{high_wires} wires above their level's top layer")


# Decode a routed wire into its segments, each as its layer and a box from one point to the next.
def wire_segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                yield decoder.getLayer().getName(), odb.Rect(min(last[0], point[0]), min(last[1], point[1]),
                                                             max(last[0], point[0]), max(last[1], point[1]))
            last = point[:2]
        opcode = decoder.next()


def stop(message):
    print(f"check_floorplan: FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limits", help="limits file with the [routing] layers; default signoff/LEVEL.limits.toml")
    args = parser.parse_args()

    with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        stop(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    checker = Checker(args.level, block)
    if block.getName() != checker.settings["top"]:
        stop(f"{args.odb} holds {block.getName()}, not {checker.settings['top']}")
    print(f"check_floorplan: {args.level} {args.odb}")

    checker.check_utilization()
    checker.check_keepouts()
    checker.check_pins()
    if args.level == "tile":
        checker.check_tile_macros()
    else:
        checker.check_axil_clock_pin()
        checker.check_column_macros()
    checker.check_scan()
    checker.check_layers(routing)

    checks = checker.failures
    print(f"check_floorplan: {'FAIL' if checks else 'PASS'} {args.level}, {checks} failed")
    # Leave without the traceback that openroad's Python prints for SystemExit.
    sys.stdout.flush()
    os._exit(1 if checks else 0)


if __name__ == "__main__":
    main()
