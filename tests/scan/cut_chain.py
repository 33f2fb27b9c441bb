#!/usr/bin/env python3
"""Copy a netlist with one scan flop cut out of its chain, to see the scan shift check fail."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--pin", choices=["SI", "SE"], default="SI",
                    help="SI breaks the chain's wiring, SE holds the flop out of shift")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
flops = list(re.finditer(r"\n SDFH\w+ (\S+)\s+\(([^;]*);", text))
if not flops:
    sys.exit(f"{arguments.netlist} has no scan flops")

# The middle flop in file order sits inside some chain, away from its ends
flop = flops[len(flops) // 2]
body = flop.group(2)
cut, count = re.subn(rf"\.{arguments.pin}\([^)]*\)", f".{arguments.pin}(1'b0)", body)
if count != 1:
    sys.exit(f"flop {flop.group(1)} has no pin {arguments.pin}")
Path(arguments.output).write_text(text[:flop.start(2)] + cut + text[flop.end(2):])
print(f"cut {flop.group(1)}: {arguments.pin} tied low")
