#!/usr/bin/env python3
"""Column hand-off files: timing model edge, abstract supply pins, manifest"""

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


def move_model_edge(args):
    """Count every arc of a timing model from the edge at core_clk_out instead of the PLL pin."""
    text = Path(args.source).read_text()
    shift = args.forward_ps
    moved = {"setup": 0, "hold": 0, "clock_to_output": 0}

    def move_values(block, amount, tables):
        def move_table(match):
            values = [float(value) + amount for value in match.group(2).split(",")]
            return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

        for table in tables:
            block = re.sub(r'(\b%s\([^)]*\)\s*\{(?:\s*index_1\([^)]*\);)?\s*values\(")([^"]*)("\))' % table,
                           move_table, block)
        return block

    def move_group(match):
        block = match.group(0)
        if 'related_pin : "core_clk_out"' not in block:
            return block
        kind = re.search(r"timing_type : (\w+);", block).group(1)
        if kind.startswith("setup"):
            moved["setup"] += 1
            return move_values(block, shift, ["rise_constraint", "fall_constraint"])
        if kind.startswith("hold"):
            moved["hold"] += 1
            return move_values(block, -shift, ["rise_constraint", "fall_constraint"])
        if kind in ("rising_edge", "falling_edge"):
            moved["clock_to_output"] += 1
            return move_values(block, -shift, ["cell_rise", "cell_fall"])
        fail(f"{args.source}: arc type {kind} on core_clk_out has no rule")

    text = re.sub(r"timing\(\) \{.*?\n      \}\n", move_group, text, flags=re.S)
    if not moved["setup"] or not moved["clock_to_output"]:
        fail(f"{args.source}: no setup or clock-to-output arc on core_clk_out")
    Path(args.target).write_text(text)
    print(f"handoff: {args.target}: moved by {shift:.1f} ps: {moved['setup']} setup, {moved['hold']} hold, "
          f"{moved['clock_to_output']} clock-to-output arcs")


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
    corner = re.search(r"_(ss|tt|ff|SS|TT|FF)\.", name)
    mode = re.search(r"_(func|shift)\.sdc$", name)
    kinds = {".gds": "layout", ".lef": "abstract", ".lib": "timing", ".spef": "parasitics", ".sdc": "constraints",
             ".v": "netlist", ".sv": "model", ".rst": "notes"}
    kind = kinds.get(path.suffix)
    if kind is None:
        fail(f"{path}: no kind for this file")
    if name.endswith("_phys.v"):
        kind = "physical netlist"
    return kind, corner.group(1).upper() if corner else mode.group(1) if mode else "-"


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
    command.add_argument("target")
    command.add_argument("--forward-ps", type=float, required=True, help="core_clk_out's delay after the PLL pin")
    command.set_defaults(handler=move_model_edge)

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
