#!/usr/bin/env python3
"""Bad inputs that each of the project's own checks must reject"""

import argparse
import json
import os
import re
import shutil
import sys

# SRAM clock pin pushed late in the clock fault, and by how much (ps)
LATE_PIN_DELAY = 700

# Delay added on a forwarded clock's port net in the forwarded clock faults (ps)
LATE_FORWARD_DELAY = 60

# VDD drop written into the copied report (mV), over 2% of 0.63 V on its own
OVER_DROP_MV = 13.0


def cut_spef(source, target):
    """Keep the header and the first half of the nets, so that the rest have no parasitics."""
    with open(source) as handle:
        text = handle.read()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, flags=re.M)]
    if len(starts) < 2:
        sys.exit(f"faults: too few nets in {source}")
    with open(target, "w") as handle:
        handle.write(text[:starts[len(starts) // 2]])
    print(f"faults: {target}: {len(starts) // 2} of {len(starts)} nets kept from {source}")


def late_clock(source, target):
    """Append to a copy of the constraints a net delay that makes one tile SRAM's clock arrive late."""
    shutil.copyfile(source, target)
    with open(target, "a") as handle:
        handle.write(f"""
# Deliberate fault for the clock check: one SRAM clock pin of the last tile made {LATE_PIN_DELAY} ps late
set late_sram [lindex [get_cells -filter "ref_name == fakeram_256x64" u_tile7/*] 0]
set late_pin [sta::find_pin [get_full_name $late_sram]/clk]
set pins [[$late_pin net] connected_pin_iterator]
while {{[$pins has_next]}} {{
  set pin [$pins next]
  if {{[$pin is_leaf] && [$pin is_driver]}} {{
    set_assigned_delay -net -from $pin -to $late_pin {LATE_PIN_DELAY}
    puts "flat: fault late_pin [get_full_name $late_pin] from [get_full_name $pin]"
  }}
}}
$pins finish
""")
    print(f"faults: {target}: copy of {source} with one SRAM clock pin {LATE_PIN_DELAY} ps late")


def untime_lock(source, target):
    """Append to a copy of the shift constraints a false path into the lock synchronizers' first stages."""
    shutil.copyfile(source, target)
    with open(target, "a") as handle:
        handle.write("""
# Deliberate fault for the flat check: the lock synchronizers' first stages taken out of timing
set_false_path -to [get_cells *lock_sync*first_stage_reg]
""")
    print(f"faults: {target}: copy of {source} with the lock synchronizers untimed")


def late_forward(source, target, port):
    """Append to a copy of the constraints a net delay that makes a forwarded clock late against its port registers."""
    shutil.copyfile(source, target)
    with open(target, "a") as handle:
        handle.write(f"""
# Deliberate fault for the clock check: {port} made {LATE_FORWARD_DELAY} ps late
set late_drivers 0
foreach pin [get_pins -of_objects [get_nets {port}]] {{
  if {{[get_property $pin direction] eq "output"}} {{
    set_assigned_delay -net -from $pin -to [get_ports {port}] {LATE_FORWARD_DELAY}
    puts "flat: fault late_forward {port} from [get_full_name $pin]"
    incr late_drivers
  }}
}}
# Stop the session where the port's net has no driver, so that the fault is never planted in name only.
if {{!$late_drivers}} {{
  error "fault: no driver found on the net of {port}"
}}
""")
    print(f"faults: {target}: copy of {source} with {port} {LATE_FORWARD_DELAY} ps late")


def over_drop(source, target):
    """Copy a sign-off report with its worst VDD drop raised past the whole budget of both levels."""
    with open(source) as handle:
        report = json.load(handle)
    if "ir" not in report.get("checks", {}):
        sys.exit(f"faults: no ir check in {source}, so there is no VDD drop to raise")
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = re.sub(r"\d+(\.\d+)? mV", f"{OVER_DROP_MV} mV", item["text"], count=1)
            print(f"faults: {target}: drop/VDD now reads {item['text']!r}")
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


def slvt_netlist(source, target, share):
    """Rename RVT and LVT cells of a netlist to their SLVT twins until SLVT reaches the given share."""
    with open(source) as handle:
        lines = handle.readlines()
    cell = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(R|L|SL)(\s)")
    total = sum(1 for line in lines if cell.match(line))
    wanted = int(total * share / 100)
    have = sum(1 for line in lines if (match := cell.match(line)) and match.group(3) == "SL")
    renamed = 0
    with open(target, "w") as handle:
        for line in lines:
            match = cell.match(line)
            if match and match.group(3) != "SL" and have < wanted:
                line = cell.sub(r"\1\2SL\4", line, count=1)
                have += 1
                renamed += 1
            handle.write(line)
    print(f"faults: {target}: {renamed} of {total} cells renamed to SLVT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["cut-spef", "untime-lock", "late-clock", "late-forward", "over-drop",
                                         "slvt-netlist"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--share", type=float, default=40.0, help="SLVT share of the renamed netlist (%)")
    parser.add_argument("--port", choices=["core_clk_out", "axil_clk_out"], default="core_clk_out",
                        help="forwarded clock made late")
    args = parser.parse_args()

    if not os.path.isfile(args.source):
        sys.exit(f"faults: missing input {args.source}")
    os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
    if args.kind == "cut-spef":
        cut_spef(args.source, args.target)
    elif args.kind == "untime-lock":
        untime_lock(args.source, args.target)
    elif args.kind == "late-clock":
        late_clock(args.source, args.target)
    elif args.kind == "late-forward":
        late_forward(args.source, args.target, args.port)
    elif args.kind == "over-drop":
        over_drop(args.source, args.target)
    else:
        slvt_netlist(args.source, args.target, args.share)


if __name__ == "__main__":
    main()
