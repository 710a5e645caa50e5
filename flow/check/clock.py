#!/usr/bin/env python3
"""Clock insertion, skew and forwarded clocks across the column and its tiles"""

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

# The specification's tolerance on the forwarded clocks (ps), at SS and at FF: each against the mean arrival at its own
# port registers. A forwarded clock's registers are read on the clock whose budgets it carries, and its port on that
# clock or on its own clock generated there, which has that clock's arrival at the port as its source latency.
FORWARD_TOLERANCE = 10.0
FORWARD_CORNERS = ("SS", "FF")
FORWARDED = {"core_clk_out": ("stream", "core_clk"), "axil_clk_out": ("axil", "axil_clk")}
GROUP_CLOCKS = dict(FORWARDED.values())

# The offset between the forwarded clocks is reported as the first's arrival less the second's.
OFFSET = ("axil_clk_out", "core_clk_out")


def read_table(path):
    """Latest rise arrival of each clock at each register and SRAM clock pin, the pins where a clock is ideal, and
    the lines that do not parse."""
    latest = {}
    ideal = set()
    unparsed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, master, clock, kind, time = fields
                time = float(time)
            except ValueError:
                unparsed.append(f"line {number} {line.strip()!r}")
                continue
            key = (clock, pin, master)
            latest[key] = max(time, latest.get(key, float("-inf")))
            if kind != "prop":
                ideal.add(pin)
    arrivals = {}
    for (clock, pin, master), time in latest.items():
        arrivals.setdefault(clock, []).append((time, pin, master))
    return arrivals, sorted(ideal), unparsed


def read_forward(path):
    """Each forwarded clock's arrivals at its port, each port group's register arrivals on its clock, and the lines
    that do not parse."""
    ports = {}
    groups = {}
    unparsed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                group, pin, clock, time = fields
                time = float(time)
            except ValueError:
                unparsed.append(f"line {number} {line.strip()!r}")
                continue
            if group == "port" and pin in FORWARDED and clock in (FORWARDED[pin][1], pin):
                ports.setdefault(pin, []).append((time, clock))
            elif group in GROUP_CLOCKS:
                if GROUP_CLOCKS[group] == clock:
                    groups.setdefault(group, []).append((time, pin))
            else:
                unparsed.append(f"line {number} {line.strip()!r}")
    return ports, groups, unparsed


def judge_forward(session, faults):
    """Compare each forwarded clock with the mean arrival at its own port registers, and return the arrivals."""
    table = os.path.join(session.folder, "forward.tsv")
    if not os.path.isfile(table):
        faults.append(f"{session.name}: no forwarded clock table {table}")
        return {}
    ports, groups, unparsed = read_forward(table)
    if unparsed:
        faults.append(f"{session.name}: {len(unparsed)} unparsed lines in {table}, first {unparsed[0]}")
        return {}

    found = {}
    for port, (group, clock) in FORWARDED.items():
        rows = ports.get(port, [])
        if len(rows) != 1 or not math.isfinite(rows[0][0]):
            faults.append(f"{session.name}: {len(rows)} arrivals at {port} in {table}, one finite expected")
            continue
        arrival, measured = rows[0]
        arrivals = sorted(groups.get(group, []))
        if not arrivals:
            faults.append(f"{session.name}: no {group} port register on {clock} in {table}")
            continue
        broken = [pin for time, pin in arrivals if not math.isfinite(time)]
        if broken:
            faults.append(f"{session.name}: no finite {clock} arrival at {len(broken)} {group} port registers, "
                          f"{broken[0]}")
            continue
        found[port] = arrival
        mean = sum(time for time, _ in arrivals) / len(arrivals)
        offset = arrival - mean
        print(f"clock: {session.name} {port} at {arrival:.1f} ps (as {measured}), {group} port registers on {clock} "
              f"{arrivals[0][0]:.1f} to {arrivals[-1][0]:.1f} ps over {len(arrivals)} pins, mean {mean:.1f} ps, "
              f"offset {offset:+.1f} ps, tolerance {FORWARD_TOLERANCE:.0f} ps")
        if abs(offset) > FORWARD_TOLERANCE:
            faults.append(f"{session.name}: {port} {offset:+.1f} ps from the mean arrival at the {group} port "
                          f"registers, over {FORWARD_TOLERANCE:.0f} ps")
    return found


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
    forwarded = {}
    for session in found:
        judged = session.corner == JUDGED_CORNER
        note = "" if judged else " (for the record)"
        figures, session_faults = flat.read_session(session)
        table = os.path.join(session.folder, "clock_pins.tsv")
        if session_faults or not os.path.isfile(table):
            faults += session_faults or [f"{session.name}: no clock table {table}"]
            continue
        arrivals, ideal, unparsed = read_table(table)
        if unparsed:
            faults.append(f"{session.name}: {len(unparsed)} unparsed lines in {table}, first {unparsed[0]}")
            continue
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
        forwarded[session.corner] = judge_forward(session, faults)

    # report the offset between the forwarded clocks
    first, second = OFFSET
    for corner in FORWARD_CORNERS:
        if corner not in args.corners:
            faults.append(f"func {corner}: no session, so neither forwarded clock is judged at {corner}")
            continue
        times = forwarded.get(corner, {})
        missing = [port for port in OFFSET if port not in times]
        if missing:
            faults.append(f"func {corner}: no offset of {first} from {second}, no figure for {' or '.join(missing)}")
            continue
        print(f"clock: func {corner} {first} less {second}: {times[first] - times[second]:+.1f} ps")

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
