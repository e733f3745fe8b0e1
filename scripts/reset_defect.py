#!/usr/bin/env python3
# Defect for the reset-domain check: the position FIFO's read-side flops take pos_rst_n at their reset pins, as release 1.0 had it.

import argparse
import re
import sys

INSTANCE = re.compile(r"(?m)^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
RESET_PIN = re.compile(r"\.RESET_B\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="u_pos_fifo.rd_")
    parser.add_argument("--port", default="pos_rst_n")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    edited = []

    def rewire(match):
        name = match.group(3).lstrip("\\")
        if not name.startswith(arguments.prefix) or not RESET_PIN.search(match.group(4)):
            return match.group(0)
        edited.append(name)
        pins = RESET_PIN.sub(f".RESET_B({arguments.port})", match.group(4))
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({pins});"

    text = INSTANCE.sub(rewire, text)
    if not edited:
        print(f"FAIL no flop named {arguments.prefix}* with a RESET_B pin in {arguments.netlist}")
        return 2
    open(arguments.output, "w").write(text)
    print(f"defect: {len(edited)} flops {arguments.prefix}* reset by {arguments.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
