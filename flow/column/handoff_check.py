#!/usr/bin/env python3
"""Read back the column's hand-off folder"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

# representative port arcs: stream and AXI4-Lite inputs and outputs
INPUTS = ["s_axis_tvalid", "s_axis_tdata[0]", "s_axis_tdata[255]", "s_axis_tdest[2]", "m_axis_tready",
          "s_axil_awvalid", "s_axil_wdata[0]", "s_axil_araddr[15]"]
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tdata[0]", "m_axis_tdata[255]", "m_axis_tid[0]",
           "s_axil_rdata[0]", "s_axil_bvalid"]

# Largest difference between model and flat timing (ps)
TOLERANCE_PS = 5.0

# write_timing_model keeps only the latest arrival of a clocked output, so the model has no earliest output and the
# chip top's hold check at the receiver takes the latest one. These rows are listed for the chip team, not judged.
KNOWN = {"earliest_output": "not in the model: OpenSTA writes one clock-to-output delay, the latest"}


def fail(message):
    print(f"CHECK FAIL handoff: {message}")
    sys.exit(1)


def session(tool, step, folder, work, corner="", wrapper=""):
    """One tool session of handoff_check.tcl, whose figures come back as lines."""
    figures = work / f"{step}_{corner or 'abstract'}.txt"
    log = work / f"{step}_{corner or 'abstract'}.log"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_CHECK_STEP=step, HANDOFF_DIR=str(folder), HANDOFF_CORNER=corner,
                       HANDOFF_CHECK_FIGURES=str(figures), HANDOFF_CHECK_WRAPPER=str(wrapper),
                       HANDOFF_CHECK_INPUTS=" ".join("{%s}" % port for port in INPUTS),
                       HANDOFF_CHECK_OUTPUTS=" ".join("{%s}" % port for port in OUTPUTS))
    command = [tool, "-no_init", "-exit", "flow/column/handoff_check.tcl"]
    print(f"handoff_check: {step} {corner}".rstrip(), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode or re.search(r"^(Error|\[ERROR)", text, re.M) or not figures.is_file():
        print(text[-3000:])
        fail(f"{step} session {corner} failed, log in {log}")
    return figures.read_text().splitlines()


def wrapper_netlist(netlist, target):
    """A top that holds one column, with the column's ports, for the model's own session."""
    text = Path(netlist).read_text()
    header = re.search(r"module tmt_column\s*\((.*?)\);(.*?)^\s*wire\b", text, re.S | re.M)
    if not header:
        fail(f"{netlist}: no tmt_column module header")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M)
    ports = []
    lines = ["module tmt_column_wrapper ("]
    body = []
    for direction, width, names in declarations:
        for name in names.split(","):
            name = name.strip()
            ports.append(name)
            body.append(f"  {direction} {width + ' ' if width else ''}{name};")
    if not ports:
        fail(f"{netlist}: no port declarations")
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    lines += body
    lines.append("  tmt_column u_column (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")
    return ports


def check_abstract(lines, shapes):
    """The abstract has its supply pins on M8 and M9, and an obstruction over the PLL ring on M1 to M7."""
    pins = {}
    obstructions = []
    for line in lines:
        fields = line.split()
        if fields[0] == "pin":
            pins[fields[1]] = (fields[2], fields[3:])
        elif fields[0] == "obstruction":
            obstructions.append((fields[1], *map(float, fields[2:6])))
    for supply in ("VDD", "VSS"):
        if supply not in pins or not {"M8", "M9"} <= set(pins[supply][1]):
            fail(f"abstract: {supply} is not a pin on M8 and M9")
    if "VDDA" not in pins:
        fail("abstract: no VDDA pin")
    signal = [name for name, (kind, layers) in pins.items() if kind == "SIGNAL" or kind == "CLOCK"]
    pll = None
    for line in Path(shapes).read_text().splitlines():
        if line.startswith("pll "):
            pll = [float(value) for value in line.split()[1:5]]
    if pll is None:
        fail(f"{shapes}: no PLL outline")
    ring = 10.0
    for layer in [f"M{index}" for index in range(1, 8)]:
        if not any(box[0] == layer and box[1] <= pll[0] - ring and box[2] <= pll[1] - ring
                   and box[3] >= pll[2] + ring and box[4] >= pll[3] + ring for box in obstructions):
            fail(f"abstract: the PLL ring is not obstructed on {layer}")
    print(f"handoff_check: abstract has {len(signal)} signal pins, supplies on M8 and M9, the PLL ring obstructed on "
          "M1 to M7")
    return signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' logs and figures")
    parser.add_argument("--shapes", type=Path, required=True, help="the PLL outline and straps of the views session")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # manifest against the folder
    result = subprocess.run([sys.executable, "flow/column/handoff.py", "check-manifest", str(args.folder)])
    if result.returncode:
        fail("the manifest does not match the folder")

    # abstract in a fresh session
    signal = check_abstract(session("openroad", "lef", args.folder, args.work), args.shapes)

    # model and flat timing, each corner in sessions of their own
    ports = wrapper_netlist(args.folder / "column/tmt_column.v", args.work / "wrapper.v")
    print(f"handoff_check: wrapper with {len(ports)} port declarations")
    rows = [["corner", "port", "figure", "flat_ps", "model_ps", "difference_ps", "state"]]
    failures = []
    for corner in args.corners:
        flat = session("sta", "flat", args.folder, args.work, corner)
        model = session("sta", "model", args.folder, args.work, corner, args.work / "wrapper.v")
        flat_figures = {tuple(line.split("\t")[:2]): line.split("\t")[2] for line in flat}
        model_figures = {tuple(line.split("\t")[:2]): line.split("\t")[2] for line in model}
        if set(flat_figures) != set(model_figures) or not flat_figures:
            fail(f"{corner}: the sessions measured different arcs")
        for (port, figure), flat_value in flat_figures.items():
            model_value = model_figures[(port, figure)]
            if figure in KNOWN:
                rows.append([corner, port, figure, flat_value, model_value, "-", "known"])
                continue
            if flat_value == "none" and model_value == "none":
                rows.append([corner, port, figure, flat_value, model_value, "-", "no path"])
                continue
            if "none" in (flat_value, model_value):
                rows.append([corner, port, figure, flat_value, model_value, "-", "FAIL"])
                failures.append(f"{corner} {port} {figure}: one side has no path")
                continue
            difference = float(model_value) - float(flat_value)
            state = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
            if state == "FAIL":
                failures.append(f"{corner} {port} {figure}: {difference:+.1f} ps")
            rows.append([corner, port, figure, flat_value, model_value, f"{difference:+.1f}", state])

    table = args.folder / "readback.tsv"
    table.write_text("\n".join("\t".join(row) for row in rows) + "\n")
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(f"handoff_check: table in {table}")
    for failure in failures:
        print(f"handoff_check: beyond {TOLERANCE_PS} ps: {failure}")
    if failures:
        fail(f"{len(failures)} model figures differ from flat timing by more than {TOLERANCE_PS} ps")
    print("CHECK PASS handoff: manifest, abstract, and every model figure within "
          f"{TOLERANCE_PS} ps of flat timing at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
