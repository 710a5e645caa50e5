#!/usr/bin/env python3
"""Column hand-off files: timing models, chip-top constraints, abstract supply pins, manifest"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.tsv"
READBACK = "readback.tsv"


def fail(message):
    sys.exit(f"handoff: {message}")


FORWARDED = ("core_clk_out", "axil_clk_out")


def forwarded_clock(pin):
    """The forwarded clock whose edge a port's budgets count from."""
    return "axil_clk_out" if pin.startswith("s_axil_") else "core_clk_out"


def parse_forward(texts):
    """{port: {edge: (earliest, latest)}} from PORT=RISE_MIN,RISE_MAX,FALL_MIN,FALL_MAX (ps)."""
    forward = {}
    for text in texts:
        port, _, figures = text.partition("=")
        values = [float(value) for value in figures.split(",")]
        if port not in FORWARDED or len(values) != 4:
            fail(f"--forward {text}: expected one of {', '.join(FORWARDED)} and four figures")
        forward[port] = {"rise": (values[0], values[1]), "fall": (values[2], values[3])}
    missing = set(FORWARDED) - set(forward)
    if missing:
        fail(f"no --forward figures for {', '.join(sorted(missing))}")
    return forward


def read_outputs(path):
    """{(port, clock port, clock edge, output edge): {side: ps}} from the liberty session's arrival table."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line: {line}")
        port, clock_port, clock_edge, output_edge, side, time = fields
        arrivals.setdefault((port, clock_port, clock_edge, output_edge), {})[side] = float(time)
    if not arrivals:
        fail(f"{path}: no output arrival")
    return arrivals


# Inputs that need no arc: asynchronous resets, clocks and the pins that select the mode
ARCLESS_INPUTS = ("core_rst_n", "axil_rst_n", "ref_rst_n", "ref_clk", "scan_clk", "test_mode", "scan_en")


def read_ports(path):
    """{port: (direction, constant value, timing endpoints reached)} from handoff_ports.tcl's table."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: unparsed line: {line}")
        ports[fields[0]] = (fields[1], fields[2], fields[3])
    if not ports:
        fail(f"{path}: no port")
    return ports


def arcless_ports(ports, timed):
    """Sort the ports without an arc into those that need none and those that should have one.

    An input needs none when it is a reset, a clock or a mode pin, or reaches no timing endpoint; an output when the
    column holds it constant. The forwarded clocks are clock sources of their own."""
    reasons = {}
    faults = []
    for port, (direction, value, reached) in sorted(ports.items()):
        if port in timed or port in FORWARDED:
            continue
        if direction == "input" and port in ARCLESS_INPUTS:
            reasons.setdefault("reset, clock or mode pin", []).append(port)
        elif direction == "input" and reached == "0":
            reasons.setdefault("unused input", []).append(port)
        elif direction == "output" and value in ("0", "1"):
            reasons.setdefault(f"constant {value}", []).append(port)
        else:
            faults.append(port)
    return reasons, faults


def move_tables(block, names, amount):
    """Add amount (ps) to every value of the named tables in a timing group."""
    def move(match):
        values = [float(value) + amount(match.group(1)) for value in match.group(3).split(",")]
        return match.group(1) + match.group(2) + ",".join(f"{value:.5f}" for value in values) + match.group(4)

    pattern = r'\b(%s)(\([^)]*\)\s*\{(?:\s*index_1\([^)]*\);)?\s*values\(")([^"]*)("\))' % "|".join(names)
    return re.sub(pattern, move, block)


def move_model_edge(args):
    """Count every arc of a timing model from the edge at its forwarded clock, and write a late and an early model."""
    source = Path(args.source)
    forward = parse_forward(args.forward)
    arrivals = read_outputs(args.outputs)
    lines = source.read_text().splitlines(keepends=True)
    late, early = [], []
    counts = {}
    timed = set()
    spread = (0.0, "")
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := re.match(r'    pin\("([^"]+)"\) \{$', line):
            pin = match.group(1)
        if not line.startswith("      timing() {"):
            late.append(line)
            early.append(line)
            index += 1
            continue
        end = index + 1
        while not re.match(r"      \}$", lines[end]):
            end += 1
        block = "".join(lines[index:end + 1])
        index = end + 1
        kind = re.search(r"timing_type : (\w+);", block).group(1)
        related = re.search(r'related_pin : "([^"]+)";', block)
        related = related.group(1) if related else None

        # Drop the arcs into the forwarded ports, which the chip top defines as clock sources.
        if pin in FORWARDED:
            counts["dropped on a forwarded port"] = counts.get("dropped on a forwarded port", 0) + 1
            continue
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            late.append(block)
            early.append(block)
            continue
        # An output that a domain reset holds low also has an arc from ref_clk, which launches the PLL controller's
        # reset. ref_clk is defined at its own port, so that arc already counts from the port's edge.
        clocked_output = kind in ("rising_edge", "falling_edge")
        if related == "ref_clk" and clocked_output:
            earliest, latest = 0.0, 0.0
        elif related not in FORWARDED:
            fail(f"{source}: {kind} arc on {pin} from {related} has no rule")
        elif related != forwarded_clock(pin):
            fail(f"{source}: {pin} is related to {related}, expected {forwarded_clock(pin)}")
        edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"
        if related in FORWARDED:
            earliest, latest = forward[related][edge]
        group = f"{kind.split('_')[0]} {related}"
        counts[group] = counts.get(group, 0) + 1
        if related in FORWARDED:
            timed.add(pin)

        # A setup requirement is largest with the latest forwarded edge, a hold requirement with the earliest.
        if kind.startswith("setup"):
            block = move_tables(block, ["rise_constraint", "fall_constraint"], lambda table: latest)
            late.append(block)
            early.append(block)
        elif kind.startswith("hold"):
            block = move_tables(block, ["rise_constraint", "fall_constraint"], lambda table: -earliest)
            late.append(block)
            early.append(block)
        elif kind in ("rising_edge", "falling_edge"):
            def difference(table):
                output_edge = "rise" if table == "cell_rise" else "fall"
                figures = arrivals.get((pin, related, edge, output_edge), {})
                if set(figures) != {"min", "max"}:
                    fail(f"{args.outputs}: no earliest and latest {output_edge} of {pin} from {related} {edge}")
                return figures["min"] - figures["max"]

            late.append(move_tables(block, ["cell_rise", "cell_fall"], lambda table: -earliest))
            early.append(move_tables(block, ["cell_rise", "cell_fall"], lambda table: difference(table) - latest))
            for table in ("cell_rise", "cell_fall"):
                if f"{table}(" in block and -difference(table) > spread[0]:
                    spread = (-difference(table), f"{pin} {table.split('_')[1]}")
        else:
            fail(f"{source}: arc type {kind} on {pin} has no rule")

    for port in FORWARDED:
        if not any(group.endswith(port) and group.startswith("setup") for group in counts):
            fail(f"{source}: no setup arc on {port}")

    # Every port without an arc must need none.
    reasons, faults = arcless_ports(read_ports(args.ports), timed)
    if faults:
        fail(f"{source}: no arc on {len(faults)} ports that need one: {', '.join(faults[:8])}")
    name = re.match(r"library \((\w+)\)", late[0])
    if not name:
        fail(f"{source}: no library name on its first line")
    early[0] = early[0].replace(name.group(1), name.group(1) + "_early", 1)
    Path(args.late).write_text("".join(late))
    Path(args.early).write_text("".join(early))
    summary = ", ".join(f"{count} {group}" for group, count in sorted(counts.items()))
    print(f"handoff: {args.late} and {Path(args.early).name}: {summary}")
    for port in FORWARDED:
        rise_early, rise_late = forward[port]["rise"]
        print(f"handoff: arcs on {port} counted from its edge at {rise_early:.1f} to {rise_late:.1f} ps")
    print(f"handoff: earliest output at most {spread[0]:.1f} ps before the latest ({spread[1] or 'none'})")
    for reason, names in sorted(reasons.items()):
        print(f"handoff: no arc, {reason}: {', '.join(names)}")


def read_offsets(path):
    """{mode: {column: ps}} from a table of the forwarded clocks' early and late edges (handoff_offsets.tcl)."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    offsets = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed line: {line}")
        offsets[fields[0]] = {name: float(value) for name, value in zip(header[1:], fields[1:])}
    if set(offsets) != {"func", "shift"}:
        fail(f"{path}: expected the modes func and shift, found {', '.join(sorted(offsets)) or 'none'}")
    return offsets


def latencies(edges, mode):
    """The source latencies (ps) that a mode's chip-top constraints give the forwarded clocks.

    In functional mode core_clk_out is the reference, and axil_clk_out's offset from it takes the spread of each
    branch beyond the clock root's multiplexer, the path that both share. In shift mode both count from the scan_clk
    pin, which the chip drives."""
    if mode == "func":
        early = (edges["axil_early"] - edges["root_early"]) - (edges["core_late"] - edges["root_late"])
        late = (edges["axil_late"] - edges["root_late"]) - (edges["core_early"] - edges["root_early"])
        return {"core_clk_out_early": 0.0, "core_clk_out_late": 0.0, "axil_clk_out_early": early,
                "axil_clk_out_late": late}
    return {"core_clk_out_early": edges["core_early"], "core_clk_out_late": edges["core_late"],
            "axil_clk_out_early": edges["axil_early"], "axil_clk_out_late": edges["axil_late"]}


def write_constraints(args):
    """Write a mode's chip-top constraints for one corner, with the forwarded clocks' latencies filled in."""
    figures = {name: f"{value:.1f}" for name, value in latencies(read_offsets(args.offsets)[args.mode], args.mode).items()}
    figures.update(corner=args.corner, run=args.run or commit_name())
    text = Path(args.template).read_text()
    variables = set(re.findall(r"^set (\w+) ", text, re.M))
    used = set(re.findall(r"\$(\w+)", text)) - variables
    unknown = used - set(figures)
    if unknown:
        fail(f"{args.template}: no figure for {', '.join(sorted(unknown))}")
    text = re.sub(r"\$(\w+)", lambda match: figures.get(match.group(1), match.group(0)), text)
    Path(args.target).write_text(text)
    given = ", ".join(f"{name} {figures[name]} ps" for name in sorted(used) if name.endswith(("_early", "_late")))
    print(f"handoff: {args.target}: {given}")


def add_supply_pins(args):
    """Give the abstract the M8 straps as supply pins, and free M8 and M9 of the whole-die obstruction."""
    lines = Path(args.abstract).read_text().splitlines()
    straps = {}
    for line in Path(args.shapes).read_text().splitlines():
        fields = line.split()
        if fields[0] == "strap" and fields[3] == "M8":
            straps.setdefault(fields[1], []).append(fields[4:8])
    if not straps:
        fail(f"{args.shapes}: no M8 strap")

    kept = []
    pin = None
    obstruction = False
    skip_layer = False
    added = 0
    for line in lines:
        if match := re.match(r"  PIN (\S+)$", line):
            pin = match.group(1)
        elif re.match(r"  END \S+$", line) and pin:
            for rect in straps.pop(pin, []):
                kept += ["    PORT", "      LAYER M8 ;", "        RECT  " + " ".join(rect) + " ;", "    END"]
                added += 1
            pin = None
        elif line.strip() == "OBS":
            obstruction = True
        elif obstruction and line.strip() == "END":
            obstruction = False
        elif obstruction and (match := re.match(r"\s+LAYER (\S+) ;", line)):
            skip_layer = match.group(1) in ("M8", "M9")
            if skip_layer:
                continue
        elif obstruction and skip_layer and line.strip().startswith("RECT"):
            continue
        kept.append(line)
    if straps:
        fail(f"{args.abstract}: no pin for the M8 straps of {', '.join(straps)}")
    Path(args.target).write_text("\n".join(kept) + "\n")
    print(f"handoff: {args.target}: {added} M8 strap shapes added to the supply pins, M8 and M9 left open")


def commit_name():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                            check=True)
    return commit.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(path):
    """Kind and corner or mode of a hand-off file, from its name."""
    name = path.name
    corner = re.search(r"_(ss|tt|ff|SS|TT|FF)(?:_early)?\.", name)
    mode = re.search(r"_(func|shift)_(ss|tt|ff)\.sdc$", name)
    kinds = {".gds": "layout", ".lef": "abstract", ".lib": "timing", ".spef": "parasitics", ".sdc": "constraints",
             ".v": "netlist", ".sv": "model", ".rst": "notes"}
    kind = kinds.get(path.suffix)
    if kind is None:
        fail(f"{path}: no kind for this file")
    if name.endswith("_phys.v"):
        kind = "physical netlist"
    if name.endswith("_early.lib"):
        kind = "early timing"
    if mode:
        return kind, f"{mode.group(1)} {mode.group(2).upper()}"
    return kind, corner.group(1).upper() if corner else "-"


def hand_off_files(folder):
    return sorted(path for path in folder.rglob("*") if path.is_file() and path.name not in (MANIFEST, READBACK))


def write_manifest(args):
    folder = Path(args.folder)
    commit = commit_name()
    run = args.run or commit
    rows = ["file\tkind\tcorner_or_mode\trun\tcommit\tsha256"]
    for path in hand_off_files(folder):
        kind, label = describe(path)
        rows.append("\t".join([str(path.relative_to(folder)), kind, label, run, commit, sha256(path)]))
    # Write beside and rename, so that a folder copied with hard links keeps its own manifest.
    part = folder / (MANIFEST + ".part")
    part.write_text("\n".join(rows) + "\n")
    part.replace(folder / MANIFEST)
    print(f"handoff: {folder / MANIFEST}: {len(rows) - 1} files, run {run}, commit {commit}")


def check_manifest(args):
    folder = Path(args.folder)
    manifest = folder / MANIFEST
    if not manifest.is_file():
        fail(f"CHECK FAIL manifest: {manifest} is missing")
    lines = manifest.read_text().splitlines()
    errors = []
    listed = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            errors.append(f"unparsed line: {line}")
            continue
        listed.add(fields[0])
        path = folder / fields[0]
        if not path.is_file():
            errors.append(f"{fields[0]} is listed but missing")
        elif sha256(path) != fields[5]:
            errors.append(f"{fields[0]} differs from its checksum")
    for path in hand_off_files(folder):
        if str(path.relative_to(folder)) not in listed:
            errors.append(f"{path.relative_to(folder)} is not listed")
    if not listed:
        errors.append("no file listed")
    for error in errors:
        print(f"handoff: manifest: {error}")
    if errors:
        sys.exit(f"CHECK FAIL manifest: {len(errors)} errors in {manifest}")
    print(f"handoff: manifest: {len(listed)} files listed, present and equal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("model", help=move_model_edge.__doc__)
    command.add_argument("source")
    command.add_argument("late")
    command.add_argument("early")
    command.add_argument("--outputs", required=True, help="earliest and latest arrival at each output")
    command.add_argument("--ports", required=True, help="each port's constant value and load (handoff_ports.tcl)")
    command.add_argument("--forward", action="append", default=[], required=True,
                         help="PORT=RISE_MIN,RISE_MAX,FALL_MIN,FALL_MAX, a forwarded clock's delay after the PLL pin")
    command.set_defaults(handler=move_model_edge)

    command = commands.add_parser("sdc", help=write_constraints.__doc__)
    command.add_argument("template")
    command.add_argument("target")
    command.add_argument("--offsets", required=True, help="the forwarded clocks' edges (handoff_offsets.tcl)")
    command.add_argument("--mode", choices=["func", "shift"], required=True)
    command.add_argument("--corner", choices=["SS", "TT", "FF"], required=True)
    command.add_argument("--run", default="", help="run name (default: the commit)")
    command.set_defaults(handler=write_constraints)

    command = commands.add_parser("lef", help=add_supply_pins.__doc__)
    command.add_argument("abstract")
    command.add_argument("shapes")
    command.add_argument("target")
    command.set_defaults(handler=add_supply_pins)

    command = commands.add_parser("manifest", help="write the manifest of a hand-off folder")
    command.add_argument("folder")
    command.add_argument("--run", default="", help="run name (default: the commit)")
    command.set_defaults(handler=write_manifest)

    command = commands.add_parser("check-manifest", help="compare a hand-off folder with its manifest")
    command.add_argument("folder")
    command.set_defaults(handler=check_manifest)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
