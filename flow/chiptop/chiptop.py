#!/usr/bin/env python3
"""Apply the column's chip-top constraints to a chip top that holds the column's timing model"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FABRIC = """
  // fabric registers on both forwarded clocks, so that a path between them is timed
  DFFHQNx1_ASAP7_75t_R u_fabric_core_launch (.CLK(core_clk_out), .D(fabric_loop), .QN(fabric_to_axil));
  DFFHQNx1_ASAP7_75t_R u_fabric_axil_capture (.CLK(axil_clk_out), .D(fabric_to_axil), .QN(fabric_to_core));
  DFFHQNx1_ASAP7_75t_R u_fabric_core_capture (.CLK(core_clk_out), .D(fabric_to_core), .QN(fabric_loop));
"""


FORWARDED = ("core_clk_out", "axil_clk_out")


def model_ports(liberty):
    """{port: (direction, width or None)} of the tmt_column cell in a Liberty model."""
    ports = {}
    text = Path(liberty).read_text()
    for name, direction in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);', text, re.M):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            width = ports.get(match.group(1), (direction, 0))[1]
            ports[match.group(1)] = (direction, max(width, int(match.group(2)) + 1))
        else:
            ports[name] = (direction, None)
    if not set(FORWARDED) <= set(ports):
        raise SystemExit(f"CHECK FAIL chiptop: {liberty} has no core_clk_out or axil_clk_out pin")
    return ports


def write_netlist(liberty, target):
    """A chip top that brings every column pin out to a port of its name, except the forwarded clocks, which clock
    three fabric registers."""
    ports = model_ports(liberty)
    outside = [name for name in ports if name not in FORWARDED]
    lines = ["// Chip top around the column's timing model", "", f"module chip_top ({', '.join(outside)});"]
    for name, (direction, width) in ports.items():
        kind = direction if name in outside else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines += ["  wire fabric_loop;", "  wire fabric_to_axil;", "  wire fabric_to_core;", ""]
    lines.append("  tmt_column u_column (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append(FABRIC.rstrip("\n"))
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")
    return len(ports)


def read_checks(path):
    """The warnings of check_setup -verbose, each with the pins or clocks it lists."""
    warnings = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("Warning"):
            warnings.append([line.strip()])
        elif line.strip() and warnings:
            warnings[-1].append(line.strip())
    return warnings


def run(folder, corner, mode, sdc, work):
    """Apply one mode's constraints at one corner: (figures, faults)."""
    work.mkdir(parents=True, exist_ok=True)
    label = f"{mode}_{corner}"
    late = folder / f"column/tmt_column_{corner.lower()}.lib"
    early = folder / f"column/tmt_column_{corner.lower()}_early.lib"
    for path in (late, early, sdc):
        if not path.is_file():
            return {}, [f"missing input {path}"]
    netlist = work / "chip_top.v"
    count = write_netlist(late, netlist)
    figures_file = work / f"{label}.txt"
    checks_file = work / f"{label}_checks.rpt"
    log = work / f"{label}.log"
    for path in (figures_file, checks_file):
        path.unlink(missing_ok=True)
    print(f"chiptop: {mode} at {corner}, {sdc.name} on a chip top with {count} column ports", flush=True)
    environment = dict(os.environ, CHIPTOP_CORNER=corner, CHIPTOP_MODE=mode, CHIPTOP_LATE=str(late),
                       CHIPTOP_EARLY=str(early), CHIPTOP_NETLIST=str(netlist), CHIPTOP_SDC=str(sdc),
                       CHIPTOP_FIGURES=str(figures_file), CHIPTOP_CHECKS=str(checks_file))
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", "flow/chiptop/chiptop.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    faults = []
    if result.returncode or re.search(r"^Error", text, re.M) or not figures_file.is_file():
        print(text[-3000:])
        return {}, [f"{label} session failed, log in {log}"]

    # The constraints must read without a warning, such as one for an object that matches nothing.
    reading = re.search(r"^chiptop: reading .*?$(.*?)^chiptop: constraints read", text, re.S | re.M)
    if reading:
        for line in reading.group(1).splitlines():
            if "Warning" in line:
                faults.append(f"{label}: {line.strip()}")

    figures = {"latency": {}, "slack": {}, "fabric": {}, "timed": set(), "untimed": []}
    for line in figures_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "timed":
            figures["timed"].add(fields[1])
        elif fields[0] == "fault":
            faults.append(f"{label}: {fields[2]}")
        elif fields[0] == "unconstrained":
            faults.append(f"{label}: {fields[1]} is unconstrained for {'setup' if fields[2] == 'max' else 'hold'}")
        elif fields[0] == "slack":
            figures["slack"][(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "latency":
            figures["latency"][(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "fabric":
            figures["fabric"][fields[1]] = float(fields[2])
        else:
            faults.append(f"{label}: unparsed line in {figures_file}: {line}")
    if not checks_file.is_file():
        return figures, faults or [f"{label}: no check_setup report"]
    # A port whose column pin has no arc in the model has nothing to constrain, and is listed apart.
    untimed = []
    for warning in read_checks(checks_file):
        listed = warning[1:]
        if re.search(r"missing set_(input|output)_delay|unconstrained endpoint", warning[0]):
            pins = {name: name if name.startswith("u_column/") else f"u_column/{name}" for name in listed}
            untimed += [name for name in listed if pins[name] not in figures["timed"]]
            listed = [name for name in listed if pins[name] in figures["timed"]]
            if not listed:
                continue
        shown = ", ".join(listed[:5]) + (" ..." if len(listed) > 5 else "")
        category = re.sub(r"^Warning: There (is|are) \d+ ", "", warning[0]).rstrip(".")
        faults.append(f"{label}: check_setup: {category}: {shown}".rstrip(": "))
    figures["untimed"] = sorted(set(untimed))
    if untimed:
        print(f"chiptop: {label}: no arc in the model, so nothing to constrain: {', '.join(figures['untimed'])}")
    if not figures["slack"]:
        faults.append(f"{label}: the model times no column pin against a forwarded clock")
    pins = len({pin for pin, _ in figures["slack"]})
    print(f"chiptop: {label}: {pins} column pins constrained for setup and hold, check_setup "
          f"{'clean' if not any('check_setup' in fault for fault in faults) else 'warned'}")
    for (clock, side), time in sorted(figures["latency"].items()):
        print(f"chiptop: {label}: {clock} {'early' if side == 'min' else 'late'} edge at {time:+.1f} ps")
    for side, slack in sorted(figures["fabric"].items()):
        print(f"chiptop: {label}: fabric path core_clk_out to axil_clk_out, {'setup' if side == 'max' else 'hold'} "
              f"slack {slack:.1f} ps")
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder with the column's models")
    parser.add_argument("--corner", choices=["SS", "TT", "FF"], required=True)
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--sdc", type=Path, help="constraints (default: the folder's own for mode and corner)")
    parser.add_argument("--work", type=Path, required=True, help="folder for the netlist, logs and figures")
    args = parser.parse_args()
    sdc = args.sdc or args.folder / f"column/tmt_column_{args.mode}_{args.corner.lower()}.sdc"
    _, faults = run(args.folder, args.corner, args.mode, sdc, args.work)
    for fault in faults:
        print(f"chiptop: fault: {fault}")
    if faults:
        more = f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""
        print(f"CHECK FAIL chiptop: {faults[0]}{more}")
        return 1
    print(f"CHECK PASS chiptop: {sdc.name} constrains every timed column pin, matches every object it names and "
          "passes check_setup")
    return 0


if __name__ == "__main__":
    sys.exit(main())
