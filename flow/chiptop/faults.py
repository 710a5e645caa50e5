#!/usr/bin/env python3
"""Bad copies of the chip-top constraints, for the chip-top check to reject"""

import argparse
import re
import sys
from pathlib import Path


def unconstrained(text):
    """Leave s_axil_wvalid out of the AXI4-Lite inputs, so that its pin has no input delay."""
    planted, count = re.subn(r"(set axil_inputs \[get_ports \{[^}]*?) s_axil_wvalid\b", r"\1", text)
    return planted, count


def unmatched(text):
    """Add an output budget on axil_phase, the port that release 1.1 removed."""
    return text + "set_output_delay -clock core_clk_out -max 450 [get_ports axil_phase]\n", 1


FAULTS = {"unconstrained": unconstrained, "unmatched": unmatched}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text, count = FAULTS[args.fault](Path(args.source).read_text())
    if count != 1:
        sys.exit(f"chiptop faults: {args.fault}: expected one place in {args.source}, found {count}")
    Path(args.target).write_text(text)
    print(f"chiptop faults: {args.target}: {FAULTS[args.fault].__doc__}")


if __name__ == "__main__":
    main()
