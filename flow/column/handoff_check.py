#!/usr/bin/env python3
"""Read back the column's hand-off folder"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path[:0] = [str(Path(__file__).resolve().parent), str(Path(__file__).resolve().parents[1] / "chiptop")]
import chiptop  # noqa: E402
import handoff  # noqa: E402

CORNERS = ["SS", "TT", "FF"]

MODES = ["func", "shift"]

# representative port arcs: stream, scan and AXI4-Lite inputs and outputs
INPUTS = ["s_axis_tvalid", "s_axis_tdata[0]", "s_axis_tdata[255]", "s_axis_tdest[2]", "m_axis_tready", "scan_in[0]",
          "s_axil_awvalid", "s_axil_wdata[0]", "s_axil_araddr[15]", "s_axil_rready"]
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tdata[0]", "m_axis_tdata[255]", "m_axis_tid[0]", "scan_out[15]",
           "s_axil_awready", "s_axil_rdata[0]", "s_axil_bvalid", "s_axil_rvalid", "s_axil_irq"]

# Largest difference between the hand-off and flat timing (ps), for the models' figures and the constraints' latencies
TOLERANCE_PS = 5.0


def fail(message):
    print(f"CHECK FAIL handoff: {message}")
    sys.exit(1)


def session(tool, step, folder, work, corner="", wrapper="", offsets=""):
    """One tool session of handoff_check.tcl, whose figures come back as lines."""
    figures = work / f"{step}_{corner or 'abstract'}.txt"
    log = work / f"{step}_{corner or 'abstract'}.log"
    figures.unlink(missing_ok=True)
    if offsets:
        Path(offsets).unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_CHECK_STEP=step, HANDOFF_DIR=str(folder), HANDOFF_CORNER=corner,
                       HANDOFF_CHECK_FIGURES=str(figures), HANDOFF_CHECK_WRAPPER=str(wrapper),
                       HANDOFF_CHECK_OFFSETS=str(offsets), HANDOFF_CHECK_PORTS=str(work / f"ports_{corner}.tsv"),
                       HANDOFF_CHECK_INPUTS=" ".join("{%s}" % port for port in INPUTS),
                       HANDOFF_CHECK_OUTPUTS=" ".join("{%s}" % port for port in OUTPUTS))
    command = [tool, "-no_init", "-exit", "flow/column/handoff_check.tcl"]
    print(f"handoff_check: {step} {corner}".rstrip(), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode or re.search(r"^(Error|\[ERROR)", text, re.M) or not figures.is_file() \
            or (offsets and not Path(offsets).is_file()):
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
    rows = [["corner", "port", "figure", "flat_ps", "handoff_ps", "difference_ps", "state"]]
    failures = []
    summary = []
    for corner in args.corners:
        offsets_file = args.work / f"offsets_{corner}.tsv"
        flat = session("sta", "flat", args.folder, args.work, corner, offsets=offsets_file)
        model = session("sta", "model", args.folder, args.work, corner, args.work / "wrapper.v")
        flat_figures = {tuple(line.split("\t")[:2]): line.split("\t")[2] for line in flat}
        model_figures = {tuple(line.split("\t")[:2]): line.split("\t")[2] for line in model}
        forward = {port: float(flat_figures.pop((port, "forward"))) for port in handoff.FORWARDED
                   if (port, "forward") in flat_figures}
        if set(flat_figures) != set(model_figures) or not flat_figures or len(forward) != 2:
            fail(f"{corner}: the sessions measured different arcs")
        spread = (0.0, "")
        for (port, figure), flat_value in flat_figures.items():
            model_value = model_figures[(port, figure)]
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
            if figure == "earliest_output" and flat_figures.get((port, "clock_to_output"), "none") != "none":
                late_minus_early = float(flat_figures[(port, "clock_to_output")]) - float(flat_value)
                if late_minus_early > spread[0]:
                    spread = (late_minus_early, port)

        # Apply each mode's constraints at a chip top, and compare their latencies with flat timing.
        try:
            edges = handoff.read_offsets(offsets_file)
        except SystemExit as error:
            fail(str(error))
        for mode in MODES:
            sdc = args.folder / f"column/tmt_column_{mode}_{corner.lower()}.sdc"
            try:
                figures, faults = chiptop.run(args.folder, corner, mode, sdc, args.work / "chiptop")
            except SystemExit as error:
                fail(str(error))
            failures += [f"chiptop {fault}" for fault in faults]

            # A column pin that the model leaves without an arc must need none in flat timing.
            timed = {pin.split("/", 1)[1] for pin in figures.get("timed", ())}
            try:
                _, arcless = handoff.arcless_ports(handoff.read_ports(args.work / f"ports_{corner}.tsv"), timed)
            except (SystemExit, OSError) as error:
                fail(str(error))
            if arcless:
                failures.append(f"{corner} {mode}: no arc in the model on {len(arcless)} ports that flat timing "
                                f"times: {', '.join(arcless[:8])}")
            expected = handoff.latencies(edges[mode], mode)
            for clock in handoff.FORWARDED:
                for side, bound in (("min", "early"), ("max", "late")):
                    flat_value = expected[f"{clock}_{bound}"]
                    applied = figures.get("latency", {}).get((clock, side))
                    if applied is None:
                        rows.append([corner, f"{clock} {mode}", f"latency_{bound}", f"{flat_value:.1f}", "none", "-",
                                     "FAIL"])
                        failures.append(f"{corner} {mode} {clock} {bound} latency: not applied at the chip top")
                        continue
                    difference = applied - flat_value
                    state = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
                    if state == "FAIL":
                        failures.append(f"{corner} {mode} {clock} {bound} latency: {difference:+.1f} ps")
                    rows.append([corner, f"{clock} {mode}", f"latency_{bound}", f"{flat_value:.1f}", f"{applied:.1f}",
                                 f"{difference:+.1f}", state])
        func = handoff.latencies(edges["func"], "func")
        summary.append(f"{corner}: axil_clk_out {forward['axil_clk_out'] - forward['core_clk_out']:+.1f} ps from "
                       f"core_clk_out without derates, latency {func['axil_clk_out_early']:+.1f} ps early and "
                       f"{func['axil_clk_out_late']:+.1f} ps late with 5% OCV; earliest output up to "
                       f"{spread[0]:.1f} ps before the latest ({spread[1] or 'none'})")

    table = args.folder / "readback.tsv"
    table.write_text("\n".join("\t".join(row) for row in rows) + "\n")
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(f"handoff_check: table in {table}")
    for line in summary:
        print(f"handoff_check: {line}")
    for failure in failures:
        print(f"handoff_check: fault: {failure}")
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        fail(f"{failures[0]}{more}")
    print("CHECK PASS handoff: manifest, abstract, every model figure, earliest and latest, and every constraint "
          f"latency within {TOLERANCE_PS} ps of flat timing, and both modes' constraints applied at a chip top, at "
          f"{', '.join(args.corners)}")


if __name__ == "__main__":
    main()
