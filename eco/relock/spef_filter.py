#!/usr/bin/env python3
"""SPEF without the nets that an ECO changed or removed

The kept nets keep their extracted parasitics, and the listed ones fall back to the placement estimate.
"""

import argparse
import re


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--nets", action="append", default=[], help="file of net names, one a line")
    args = parser.parse_args()

    dropped_names = set()
    for path in args.nets:
        with open(path) as handle:
            for line in handle:
                name = line.strip()
                if name:
                    dropped_names.add(name)
                    dropped_names.add(odb_name(name))

    names = {}
    dropped = 0
    kept = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = names.get(key, key)
                skipping = name in dropped_names or name.replace("\\", "") in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*"):
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_filter: kept {kept} nets, left {dropped} to the estimate")
    missing = len(dropped_names) // 2 - dropped
    if dropped == 0 and dropped_names:
        raise SystemExit("spef_filter: none of the listed nets is in the SPEF")
    if missing > 0:
        print(f"spef_filter: {missing} listed nets have no parasitics in the SPEF (new nets)")


if __name__ == "__main__":
    main()
