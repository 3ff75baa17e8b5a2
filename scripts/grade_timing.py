#!/usr/bin/env python3
"""Timing of a hand-off netlist at another speed grade's period"""

import argparse
import os
import subprocess
import sys
import time

GROUPS = ["all", "px_in", "px_ready", "stream_out", "stream_tready", "s_axi_in", "s_axi_out", "rst_n"]
CHECKS = ["setup", "hold"]


def say(text):
    print(f"grade timing: {text}", flush=True)


# Time one corner flat and return its report's lines, or None when the session failed
def time_corner(corner, args):
    report = os.path.join(args.out, f"{corner}.txt")
    log = os.path.join(args.out, f"{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, PORT_MODE="flat", PORT_CORNER=corner, PORT_VIEWS=args.views, PORT_REPORT=report,
               PORT_PERIOD=f"{args.period:g}", PORT_SDC=args.sdc, PORT_ALL="1")
    start = time.time()
    command = ["sta", "-no_splash", "-exit", "-threads", str(args.threads), "scripts/port_timing.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    say(f"{corner} took {time.time() - start:.0f} s, log in {log}")
    if status != 0 or not os.path.exists(report):
        say(f"{corner} ended with exit {status}")
        return None
    with open(report) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder with cre_top.v and cre_top.spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    say(f"{args.views} at {args.period:g} ps, corners {' '.join(args.corners)}")

    # Read every group's worst slack at each corner
    failures = []
    rows = []
    for corner in args.corners:
        lines = time_corner(corner, args)
        if lines is None:
            failures.append(f"FAIL {corner}: timing did not finish")
            continue
        found = {}
        ended = False
        for line in lines:
            words = line.split()
            if not words or words[0] in ("mode", "reference"):
                continue
            if words[0] == "end":
                ended = True
            elif words[0] == "slack" and len(words) == 4 and words[3] == "none":
                found[(words[1], words[2])] = None
            elif words[0] == "slack" and len(words) == 6:
                found[(words[1], words[2])] = (float(words[3]), words[4], words[5])
            else:
                failures.append(f"FAIL {corner}: unexpected line: {line}")
        if not ended:
            failures.append(f"FAIL {corner}: the report ended early")
        for group in GROUPS:
            for check in CHECKS:
                slack = found.get((group, check))
                if slack is None:
                    failures.append(f"FAIL {corner} {group} {check}: no constrained path")
                    rows.append((corner, group, check, None, "FAIL"))
                    continue
                verdict = "PASS" if slack[0] >= 0 else "FAIL"
                rows.append((corner, group, check, slack, verdict))
                if verdict == "FAIL":
                    failures.append(f"FAIL {corner} {group} {check} {slack[0]:.2f} ps, {slack[1]} -> {slack[2]}")

    # Write the table
    table = os.path.join(args.out, "slack.txt")
    with open(table, "w") as handle:
        handle.write(f"# {args.views} at {args.period:g} ps, worst slack in ps\n")
        handle.write(f"{'corner':6} {'group':14} {'check':5} {'slack':>9}  verdict  path\n")
        for corner, group, check, slack, verdict in rows:
            shown = f"{slack[0]:9.2f}" if slack else f"{'none':>9}"
            path = f"{slack[1]} -> {slack[2]}" if slack else ""
            handle.write(f"{corner:6} {group:14} {check:5} {shown}  {verdict:7}  {path}\n")
    with open(table) as handle:
        print(handle.read(), end="")

    if failures:
        for line in failures:
            print(line, flush=True)
        say(f"FAIL, {len(failures)} failed items")
        return 1
    say(f"PASS, no negative slack at {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
