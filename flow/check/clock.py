#!/usr/bin/env python3
"""Clock insertion delay and skew across the column and its tiles"""

import argparse
import math
import os
import sys

import flat

# The specification's limits (ps): insertion from the PLL's clk_out pin, and skew over one clock group.
LATENCY_LIMITS = {"core_clk": 600.0, "axil_clk": 700.0}
SKEW_LIMIT = 100.0
GROUP = ("core_clk", "axil_clk")
JUDGED_CORNER = "SS"

# The specification's tolerance on the forwarded clock (ps): core_clk_out against the mean arrival at the port
# registers, judged at every corner. Each port group's registers are read on the clock that its budgets name.
FORWARD_TOLERANCE = 10.0
FORWARD_GROUPS = {"stream": "core_clk", "axil": "axil_clk"}


def read_table(path):
    """Latest rise arrival of each clock at each register and SRAM clock pin, and the pins where a clock is ideal."""
    latest = {}
    ideal = set()
    with open(path) as handle:
        for line in handle:
            pin, master, clock, kind, time = line.rstrip("\n").split("\t")
            key = (clock, pin, master)
            latest[key] = max(float(time), latest.get(key, float("-inf")))
            if kind != "prop":
                ideal.add(pin)
    arrivals = {}
    for (clock, pin, master), time in latest.items():
        arrivals.setdefault(clock, []).append((time, pin, master))
    return arrivals, sorted(ideal)


def read_forward(path):
    """The core clock's arrival at core_clk_out, and each port group's register arrivals on its clock."""
    port = None
    groups = {}
    with open(path) as handle:
        for line in handle:
            group, pin, clock, time = line.rstrip("\n").split("\t")
            if group == "port" and clock in ("core_clk", "core_clk_out"):
                port = float(time)
            elif FORWARD_GROUPS.get(group) == clock:
                groups.setdefault(group, []).append((float(time), pin))
    return port, groups


def judge_forward(session, faults):
    """Compare core_clk_out with the mean arrival at each group's port registers."""
    table = os.path.join(session.folder, "forward.tsv")
    if not os.path.isfile(table):
        faults.append(f"{session.name}: no forwarded clock table {table}")
        return
    port, groups = read_forward(table)
    if port is None or not math.isfinite(port):
        faults.append(f"{session.name}: no core_clk arrival at core_clk_out in {table}")
        return
    for group, clock in FORWARD_GROUPS.items():
        arrivals = sorted(groups.get(group, []))
        if not arrivals:
            faults.append(f"{session.name}: no {group} port register on {clock} in {table}")
            continue
        mean = sum(time for time, _ in arrivals) / len(arrivals)
        offset = port - mean
        print(f"clock: {session.name} core_clk_out at {port:.1f} ps, {group} port registers on {clock} "
              f"{arrivals[0][0]:.1f} to {arrivals[-1][0]:.1f} ps over {len(arrivals)} pins, mean {mean:.1f} ps, "
              f"offset {offset:+.1f} ps, tolerance {FORWARD_TOLERANCE:.0f} ps")
        if abs(offset) > FORWARD_TOLERANCE:
            faults.append(f"{session.name}: core_clk_out {offset:+.1f} ps from the mean arrival at the {group} port "
                          f"registers, over {FORWARD_TOLERANCE:.0f} ps")


def level(pin):
    return "tile" if pin.startswith("u_tile") else "column"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat.add_input_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--worst", type=int, default=5, help="pins listed for each figure")
    args = parser.parse_args()

    print(f"clock: tile {args.tile_netlist}, column {args.column_netlist}", flush=True)
    found, missing = flat.sessions(args, ["func"], args.corners, "clock")
    if missing:
        for path in missing:
            print(f"clock: missing input {path}")
        print(f"CHECK FAIL clock: missing input {missing[0]}")
        return 1

    faults = []
    for session in found:
        judged = session.corner == JUDGED_CORNER
        note = "" if judged else " (for the record)"
        figures, session_faults = flat.read_session(session)
        table = os.path.join(session.folder, "clock_pins.tsv")
        if session_faults or not os.path.isfile(table):
            faults += session_faults or [f"{session.name}: no clock table {table}"]
            continue
        arrivals, ideal = read_table(table)
        print(f"clock: {session.name}{note}: {figures['clock_pins'][0]} register and SRAM clock pins")
        if ideal:
            faults.append(f"{session.name}: ideal clock at {len(ideal)} pins, {' '.join(ideal[:3])}")

        group = []
        for clock in GROUP:
            pins = sorted(arrivals.get(clock, []), reverse=True)
            levels = {level(pin) for _, pin, _ in pins}
            if levels != {"tile", "column"} and clock == "core_clk":
                faults.append(f"{session.name}: {clock} reaches pins of {sorted(levels)} only")
            if not pins:
                faults.append(f"{session.name}: {clock} reaches no register clock pin")
                continue
            broken = [pin for time, pin, _ in pins if not math.isfinite(time)]
            if broken:
                faults.append(f"{session.name}: {clock} has no finite arrival at {len(broken)} pins, {broken[0]}")
            group += pins
            srams = sum(1 for _, _, master in pins if master.startswith("fakeram"))
            tiles = sum(1 for _, pin, _ in pins if level(pin) == "tile")
            latest = pins[0][0]
            print(f"clock: {session.name} {clock}: {len(pins)} pins ({tiles} in tiles, {srams} SRAM), insertion "
                  f"{pins[-1][0]:.1f} to {latest:.1f} ps, limit {LATENCY_LIMITS[clock]:.0f} ps")
            for time, pin, master in pins[:args.worst]:
                print(f"clock:   latest {time:8.1f} ps  {pin} ({master})")
            if judged and latest > LATENCY_LIMITS[clock]:
                faults.append(f"{session.name}: {clock} insertion {latest:.1f} ps at {pins[0][1]} "
                              f"over {LATENCY_LIMITS[clock]:.0f} ps")

        if not group:
            continue
        group.sort()
        skew = group[-1][0] - group[0][0]
        print(f"clock: {session.name} skew over {' and '.join(GROUP)}: {skew:.1f} ps "
              f"({group[0][1]} at {group[0][0]:.1f}, {group[-1][1]} at {group[-1][0]:.1f}), limit {SKEW_LIMIT:.0f} ps")
        for time, pin, master in group[:args.worst]:
            print(f"clock:   earliest {time:8.1f} ps  {pin} ({master})")
        for name in sorted(arrivals):
            if name not in GROUP:
                print(f"clock: {session.name} {name}: {len(arrivals[name])} pins, not judged")
        if judged and skew > SKEW_LIMIT:
            faults.append(f"{session.name}: skew {skew:.1f} ps over {SKEW_LIMIT:.0f} ps "
                          f"({group[0][1]} to {group[-1][1]})")
        judge_forward(session, faults)

    if not any(session.corner == JUDGED_CORNER for session in found):
        faults.append(f"no {JUDGED_CORNER} session")
    for fault in faults:
        print(f"clock: fault: {fault}")
    if faults:
        more = f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""
        print(f"CHECK FAIL clock: {faults[0]}{more}")
        return 1
    print("CHECK PASS clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
