#!/usr/bin/env python3
"""Read-back check of the engine's timing views"""

import argparse
import os
import re
import subprocess
import sys
import time

GROUPS = ["px_in", "px_ready", "stream_out", "stream_tready", "s_axi_in", "s_axi_out", "rst_n"]
CHECKS = ["setup", "hold"]


def say(text):
    print(f"handoff check: {text}", flush=True)


# Read the core clock's period from an SDC
def clock_period(sdc):
    with open(sdc) as handle:
        for line in handle:
            found = re.match(r"create_clock -name clk -period (\S+)", line)
            if found:
                return float(found.group(1))
    raise ValueError(f"{sdc} creates no clock clk")


# Wrap the block's ports around one instance of its library cell
def write_wrapper(netlist, path):
    header = []
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            text = line.strip()
            if not header and text.startswith("module cre_top"):
                header.append(text)
            elif header and not header[-1].endswith(");"):
                header.append(text)
            elif header:
                if re.match(r"(input|output|inout)\b", text):
                    declarations.append(text)
                elif text:
                    break
    names = [re.sub(r"\[.*\]\s*", "", text).split()[-1].rstrip(";") for text in declarations]
    if not names or "clk" not in names:
        raise ValueError(f"no port list of cre_top in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as handle:
        handle.write(f"module cre_top_wrapper ({', '.join(names)});\n")
        for text in declarations:
            handle.write(f"  {text}\n")
        handle.write(f"  cre_top u_block (\n    {connections}\n  );\n")
        handle.write("endmodule\n")
    return len(names)


# Run one static timing session and return its report, or None when it failed
def run_session(mode, corner, args, period, extra):
    report = os.path.join(args.out, f"{mode}_{corner}.txt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, PORT_MODE=mode, PORT_CORNER=corner, PORT_VIEWS=args.views, PORT_REPORT=report,
               PORT_PERIOD=f"{period:g}", PORT_SDC=args.sdc, **extra)
    start = time.time()
    command = ["sta", "-no_splash", "-exit", "-threads", str(args.threads), "scripts/port_timing.tcl"]
    with open(log, "w") as handle:
        session = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in session.stdout:
            handle.write(line)
            if line.startswith("port timing: "):
                print(f"    {mode} {corner}: {line[13:].rstrip()}", flush=True)
        status = session.wait()
    say(f"{mode} timing at {corner} took {time.time() - start:.0f} s, log in {log}")
    if status != 0 or not os.path.exists(report):
        with open(log) as handle:
            for line in handle.readlines()[-10:]:
                print(f"    {line.rstrip()}")
        say(f"{mode} timing at {corner} ended with exit {status}")
        return None
    return report


# Read the slack by group and check, the reference lines, and whether the report ended
def read_report(path):
    slacks = {}
    references = []
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "mode":
                continue
            if words[0] == "end":
                ended = True
            elif words[0] == "reference":
                references.append(line.strip())
            elif words[0] == "slack" and len(words) == 4 and words[3] == "none":
                slacks[(words[1], words[2])] = None
            elif words[0] == "slack" and len(words) == 6:
                slacks[(words[1], words[2])] = (float(words[3]), words[4], words[5])
            else:
                raise ValueError(f"{path}: unexpected line: {line.strip()}")
    return slacks, references, ended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder of one revision")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tolerance", type=float, default=6.0, help="ps")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--view-lib", action="append", default=[], metavar="CORNER=FILE",
                        help="time this view in place of the hand-off one")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    revision = os.path.basename(os.path.normpath(args.views))
    view_libs = {corner: os.path.join(args.views, f"cre_top_{corner}.lib") for corner in args.corners}
    for item in args.view_lib:
        corner, path = item.split("=", 1)
        view_libs[corner] = path

    # Take the period from the revision's hand-off SDC
    period = clock_period(os.path.join(args.views, "cre_top.sdc"))
    wrapper = os.path.join(args.out, "wrapper.v")
    ports = write_wrapper(os.path.join(args.views, "cre_top.v"), wrapper)
    say(f"{revision} at {period:g} ps, corners {' '.join(args.corners)}, tolerance {args.tolerance:g} ps, "
        f"wrapper of {ports} ports in {wrapper}")

    # Time each corner flat, then from its view
    rows = []
    failures = []
    for corner in args.corners:
        view_lib = view_libs[corner]
        if not os.path.exists(view_lib):
            failures.append(f"FAIL {corner}: no view {view_lib}")
            continue
        flat_report = run_session("flat", corner, args, period, {})
        if not flat_report:
            failures.append(f"FAIL {corner}: flat timing did not finish")
            continue
        view_report = run_session("view", corner, args, period, {
            "PORT_VIEW_LIB": os.path.abspath(view_lib), "PORT_WRAPPER": os.path.abspath(wrapper),
            "PORT_REFERENCE": os.path.abspath(flat_report)})
        if not view_report:
            failures.append(f"FAIL {corner}: view timing did not finish")
            continue
        try:
            flat, references, flat_ended = read_report(flat_report)
            view, _, view_ended = read_report(view_report)
        except ValueError as error:
            failures.append(f"FAIL {corner}: {error}")
            continue
        if not flat_ended or not view_ended:
            failures.append(f"FAIL {corner}: a report ended early")
            continue
        for line in references:
            say(f"{corner} {line}")

        # Compare every group and check
        for group in GROUPS:
            for check in CHECKS:
                flat_slack = flat.get((group, check))
                view_slack = view.get((group, check))
                if flat_slack is None or view_slack is None:
                    where = "flat timing" if flat_slack is None else "the view"
                    failures.append(f"FAIL {corner} {group} {check}: no constrained path in {where}")
                    rows.append((corner, group, check, flat_slack, view_slack, None, "FAIL"))
                    continue
                difference = view_slack[0] - flat_slack[0]
                verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
                rows.append((corner, group, check, flat_slack, view_slack, difference, verdict))
                line = (f"{verdict} {corner} {group} {check} flat {flat_slack[0]:.2f} view {view_slack[0]:.2f} "
                        f"difference {difference:+.2f}")
                print(line, flush=True)
                if verdict == "FAIL":
                    failures.append(line)

    # Write the table
    table = os.path.join(args.out, "comparison.txt")
    with open(table, "w") as handle:
        handle.write(f"# {revision} at {period:g} ps, tolerance {args.tolerance:g} ps, slack in ps\n")
        handle.write(f"{'corner':6} {'group':14} {'check':5} {'flat':>9} {'view':>9} {'diff':>7}  verdict  flat path\n")
        for corner, group, check, flat_slack, view_slack, difference, verdict in rows:
            shown = [f"{value[0]:9.2f}" if value else f"{'none':>9}" for value in (flat_slack, view_slack)]
            gap = f"{difference:+7.2f}" if difference is not None else f"{'':7}"
            path = f"{flat_slack[1]} -> {flat_slack[2]}" if flat_slack else ""
            handle.write(f"{corner:6} {group:14} {check:5} {shown[0]} {shown[1]} {gap}  {verdict:7}  {path}\n")
    say(f"table in {table}")

    if failures:
        for line in failures:
            if " difference " not in line:
                print(line, flush=True)
        say(f"{revision}: FAIL, {len(failures)} failed items")
        return 1
    say(f"{revision}: PASS, every group within {args.tolerance:g} ps at {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
