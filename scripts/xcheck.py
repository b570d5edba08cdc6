#!/usr/bin/env python3
"""Four-state runs of the RTL under the testbench: no control output unknown once reset has acted."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["workload", "reset_core", "reset_link0", "reset_link1"]
RUN_SECONDS = 600

SUMMARY = re.compile(r"XCHECK (\d+) core cycles, (\d+) lnk0 cycles and (\d+) lnk1 cycles checked, (\d+) unknown values$")
UNKNOWN = re.compile(r"XCHECK \[\d+\] \S+ is unknown$")
STARTED = re.compile(r"\[\d+\] run (\S+), core clock ")


def judge(run, lines, exit_code):
    """Reasons why one run is not clean, from its log and the simulator's exit code."""
    reasons = []
    if exit_code != 0:
        reasons.append(f"simulator exit {exit_code}")

    started = [match.group(1) for match in map(STARTED.match, lines) if match]
    if started != [run]:
        reasons.append(f"runs started: {', '.join(started) or 'none'}")

    # The testbench's verdict: exactly one, and a pass
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        reasons.append("no bench verdict")
    elif verdicts != ["BENCH PASS"]:
        reasons.extend(verdict for verdict in verdicts if verdict != "BENCH PASS")
        if "BENCH PASS" in verdicts:
            reasons.append("more than one bench verdict")

    # The watch's own lines: unknown values, one summary and its verdict
    summaries = []
    for line in lines:
        if not line.startswith("XCHECK"):
            continue
        match = SUMMARY.match(line)
        if match:
            summaries.append([int(group) for group in match.groups()])
        elif not UNKNOWN.match(line) and line not in ("XCHECK PASS", "XCHECK FAIL"):
            reasons.append(f"unparsed line: {line}")
    if len(summaries) != 1:
        reasons.append(f"{len(summaries)} four-state summaries, expected one")
    else:
        core, link0, link1, unknowns = summaries[0]
        if unknowns:
            reasons.append(f"{unknowns} unknown values")
        if min(core, link0, link1) == 0:
            reasons.append("a clock domain was never checked")
    watch_verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if watch_verdicts != ["XCHECK PASS"]:
        reasons.append(f"four-state verdict {' '.join(watch_verdicts) or 'missing'}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder for the file list and the logs")
    parser.add_argument("rtl", nargs="+", help="RTL files, in the order of design.json")
    parser.add_argument("--run", action="append", help="testbench run (default: %s)" % ", ".join(RUNS))
    parser.add_argument("--design", default="design.json", help="design file that names the testbench")
    parser.add_argument("--macro-model", default="sim/fakeram_256x128.v", help="simulation model of the SRAM macro")
    args = parser.parse_args()
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        sys.exit("FAIL SIMULATE names no simulator command")
    missing = [path for path in args.rtl + [os.path.join(ROOT, args.macro_model)] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"FAIL RTL files missing: {' '.join(missing)}")

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    files = [os.path.abspath(path) for path in args.rtl]
    # Cell models of sim/, with the macro's model named on its own
    files += sorted(path for path in glob.glob(os.path.join(ROOT, "sim", "*.v"))
                    if not os.path.basename(path).startswith("fakeram"))
    files.append(os.path.join(ROOT, args.macro_model))
    files += [os.path.join(ROOT, path) for path in bench["files"]]
    files.append(os.path.join(ROOT, "tests", "xcheck_tb.sv"))
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    runs = args.run or RUNS
    failed = 0
    for run in runs:
        log_path = os.path.join(args.work, f"{run}.log")
        command = simulate + ["-f", file_list, "--top", "xcheck_tb", f"+test={run}", f"+period_ns={period_ns}"]
        with open(log_path, "w") as log:
            try:
                exit_code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                           timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                exit_code = None
        with open(log_path) as log:
            lines = [line.rstrip() for line in log]
        for line in lines:
            if line.startswith("XCHECK [") or SUMMARY.match(line):
                print(f"{run}: {line}")
        if exit_code is None:
            reasons = [f"no end within {RUN_SECONDS} s"]
        else:
            reasons = judge(run, lines, exit_code)
        if reasons:
            print(f"{run}: FAILED ({'; '.join(reasons)}; log {log_path})")
        else:
            print(f"{run}: passed (BENCH PASS, XCHECK PASS, simulator exit 0)")
        failed += bool(reasons)

    print(f"Four-state check: {len(runs) - failed} runs clean, {failed} not")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
