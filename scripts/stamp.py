#!/usr/bin/env python3
"""Content stamp of a build stage"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--vars", default="")
    args = parser.parse_args()

    # Hash the settings and every input file
    lines = [f"vars {args.vars}"]
    for path in args.inputs:
        if not os.path.isfile(path):
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 1
        with open(path, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")
    text = "\n".join(lines) + "\n"

    # Rewrite the stamp only when the content changed, so that make sees its date move only then
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(text)
        print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
