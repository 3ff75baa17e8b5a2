#!/usr/bin/env python3
"""Output ports taken off a flat netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove_ports: no module header in {args.netlist}", file=sys.stderr)
        return 1

    for port in args.port:
        # Drop the port from the header
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"remove_ports: {port} is not a port of {args.netlist}", file=sys.stderr)
            return 1
        names.remove(port)
        start, end = header.span(1)
        text = text[:start] + ", ".join(names) + text[end:]

        # Keep its net as a plain wire, so that the cells that drive it stay connected
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            print(f"remove_ports: {port} has no output declaration", file=sys.stderr)
            return 1
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        print(f"remove_ports: took {port} off")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
