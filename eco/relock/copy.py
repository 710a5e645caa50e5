#!/usr/bin/env python3
"""Patched copy of the column's sources for the relock ECO

Copies design.json, rtl/, tb/ and model/ into a folder under build/, applies the ECO's patches there with
patch -p1, and rewrites the copy's design.json so that it names the copied files. Bench data (tests/cases) and
the specification stay where they are. A patch that does not apply cleanly stops the copy.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

TREES = ("rtl", "tb", "model")


def relocate(path, prefix):
    """The copy's path for a source path, or the path itself for what is not copied."""
    if path.split("/", 1)[0] in TREES:
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="*", help="patches applied in order with patch -p1")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for tree in TREES:
        shutil.copytree(tree, os.path.join(args.out, tree))
    shutil.copy("design.json", args.out)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"copy: {patch} does not apply cleanly to {args.out}")
        print(f"copy: applied {patch}")

    design_path = os.path.join(args.out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    prefix = args.out.rstrip("/")
    design["files"] = [relocate(path, prefix) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, prefix) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], prefix)
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"copy: wrote {design_path}")


if __name__ == "__main__":
    main()
