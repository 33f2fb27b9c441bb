#!/usr/bin/env python3
"""Mean clock arrivals that two deliveries' stand-alone constraints count from, and their change.

The -min input delay of a port is the early arrival at the budgets' reference register plus a
minimum budget of zero, and the -max delay its late arrival plus the maximum budget.
"""
import argparse
import re
import sys


def delay(text, port, side):
    pattern = (r"set_input_delay ([-0-9.]+) -clock \[get_clocks \{\w+\}\] -%s -add_delay "
               r"\[get_ports \{%s\}\]" % (side, re.escape(port)))
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"delivery arrivals: no -{side} input delay on {port}")
    return float(match.group(1))


def arrival(folder, corner, port, budget):
    path = f"{folder}/sdc/rxdsp_func_{corner}.sdc"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"delivery arrivals: {error}")
    early = delay(text, port, "min")
    late = delay(text, port, "max") - budget
    return early, late, (early + late) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="views folder of the earlier delivery")
    parser.add_argument("new", help="views folder or delivery of the new one")
    parser.add_argument("--adc-budget", type=float, required=True, help="maximum adc_data budget (ps)")
    args = parser.parse_args()
    print("clock  corner   old early   late   mean    new early   late   mean   change (ps)")
    for corner in ("SS", "FF"):
        for clock, port, budget in (("clk", "adc_data[0]", args.adc_budget), ("hclk", "ahb_addr[0]", 2000.0)):
            old = arrival(args.old, corner, port, budget)
            new = arrival(args.new, corner, port, budget)
            print(f"{clock:6} {corner:6} {old[0]:9.1f} {old[1]:6.1f} {old[2]:6.1f}    {new[0]:9.1f} {new[1]:6.1f} "
                  f"{new[2]:6.1f}   {new[2] - old[2]:+6.1f}")


if __name__ == "__main__":
    main()
