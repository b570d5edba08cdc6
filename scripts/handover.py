#!/usr/bin/env python3
"""Handover test: the fallback runs of the testbench on the routed netlist, every stream word accounted for."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift_sim import write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Streams that each run drives, the data sessions that port 0 must open (the
# bring-up and one more for each step) and the steps that must be in the log
RUNS = {
    "fallback_rate": {"streams": [0, 1, 2, 3], "sessions": 3,
                      "steps": [("fallback", "UHBR20 x4", "UHBR13.5 x4")]},
    "fallback_lanes": {"streams": [0, 2, 3], "sessions": 6,
                       "steps": [("change", "UHBR20 x4", "UHBR20 x2"), ("fallback", "UHBR10 x4", "UHBR10 x2")]},
}

STAMP = r"^\[\d+\] "
STREAM = re.compile(STAMP + r"stream (\d): (\d+) words accepted, (\d+) delivered, (\d+) lost, (\d+) gaps, "
                    r"(\d+) repeated$")
PEAK = re.compile(STAMP + r"stream (\d): peak fill (\d+) words in the hold, (\d+) at its start \(bound (\d+)\)$")
PORT = re.compile(STAMP + r"port (\d): (\d+) sessions \((\d+) cut\), (\d+) packets, (\d+) closing headers, "
                  r"(\d+) idle blocks in data mode$")
PHY = re.compile(STAMP + r"port (\d): (\d+) PHY switches, (\d+) preset handshakes, (\d+) lane cycles checked zero in reset$")
STEP = re.compile(STAMP + r"port (\d): (fallback|change) from (\S+ x\d) to (\S+ x\d), hold budget (\d+) ns$")
HOLD = re.compile(STAMP + r"port (\d): lanes idle from the closing header for (\d+) ns, hold (\d+) ns "
                  r"\(budget (\d+) ns\)$")
CHECKED = re.compile(STAMP + r"(\d+) words checked at the sinks, (\d+) errors$")
WATCH = re.compile(r"^XCHECK (\d+) core cycles, (\d+) lnk0 cycles and (\d+) lnk1 cycles checked, (\d+) unknown values$")

# A line that holds one of these words is a count line and must match its pattern
COUNT_WORDS = [
    ("words accepted", STREAM),
    ("peak fill", PEAK),
    (" sessions (", PORT),
    ("PHY switches", PHY),
    ("words checked at the sinks", CHECKED),
    (", hold budget ", STEP),
    ("lanes idle from the closing header", HOLD),
    ("cycles checked, ", WATCH),
]


def parse(lines):
    found = {"streams": {}, "peaks": [], "ports": {}, "phy": {}, "checked": None, "watch": None,
             "errors": [], "unparsed": [], "verdicts": [], "watch_verdicts": [], "steps": []}
    for line in lines:
        # The bench's error lines can quote a count line's words
        if re.match(STAMP + "ERROR ", line):
            found["errors"].append(line)
            continue
        for word, pattern in COUNT_WORDS:
            if word not in line:
                continue
            match = pattern.match(line)
            if not match:
                found["unparsed"].append(line)
                break
            # A step opens a record that its hold and peak fill lines complete
            if pattern is STEP:
                port, kind, source, target, budget = match.groups()
                found["steps"].append({"port": int(port), "kind": kind, "from": source, "to": target,
                                       "budget": int(budget), "hold": None, "peaks": []})
                break
            numbers = [int(group) for group in match.groups()]
            if pattern is STREAM:
                if numbers[0] in found["streams"]:
                    found["unparsed"].append(line)
                found["streams"][numbers[0]] = dict(zip(["accepted", "delivered", "lost", "gaps", "repeated"],
                                                        numbers[1:]))
            elif pattern is HOLD:
                if not found["steps"] or found["steps"][-1]["hold"] is not None:
                    found["unparsed"].append(line)
                else:
                    found["steps"][-1]["hold"] = dict(zip(["port", "idle", "hold", "budget"], numbers))
            elif pattern is PEAK:
                peak = dict(zip(["stream", "peak", "start", "bound"], numbers))
                found["peaks"].append(peak)
                if found["steps"]:
                    found["steps"][-1]["peaks"].append(peak)
            elif pattern is PORT:
                found["ports"][numbers[0]] = dict(zip(["sessions", "cut", "packets", "closings", "idle"], numbers[1:]))
            elif pattern is PHY:
                found["phy"][numbers[0]] = dict(zip(["switches", "presets", "zero_checks"], numbers[1:]))
            elif pattern is CHECKED:
                found["checked"] = dict(zip(["words", "errors"], numbers))
            else:
                found["watch"] = dict(zip(["core", "lnk0", "lnk1", "unknown"], numbers))
            break
        if line.startswith("BENCH "):
            found["verdicts"].append(line)
        if line in ("XCHECK PASS", "XCHECK FAIL"):
            found["watch_verdicts"].append(line)
        if line.startswith("XCHECK ["):
            found["errors"].append(line)
    return found


def step_name(step):
    return f"port {step['port']}: {step['kind']} from {step['from']} to {step['to']}"


def judge(run, found, exit_code, timed_out):
    problems = []
    if timed_out:
        problems.append("the simulator was stopped at the time limit")
    elif exit_code is None:
        problems.append("the simulator did not start")
    elif exit_code != 0:
        problems.append(f"simulator exit {exit_code}")
    if not found["verdicts"]:
        problems.append("no bench verdict")
    elif found["verdicts"] != ["BENCH PASS"]:
        problems.append(" / ".join(found["verdicts"]))
    if found["watch_verdicts"] != ["XCHECK PASS"]:
        problems.append(f"output watch: {' / '.join(found['watch_verdicts']) or 'no verdict'}")
    for line in found["unparsed"]:
        problems.append(f"unparsed count line: {line}")
    if found["checked"] is None:
        problems.append("no count of the words checked at the sinks")
    elif found["checked"]["errors"] != 0:
        problems.append(f"{found['checked']['errors']} errors counted by the bench")

    for stream in range(4):
        counts = found["streams"].get(stream)
        if counts is None:
            problems.append(f"stream {stream}: no count line")
            continue
        if counts["lost"] or counts["gaps"] or counts["repeated"] or counts["accepted"] != counts["delivered"]:
            problems.append(f"stream {stream}: {counts['accepted']} accepted, {counts['delivered']} delivered, "
                            f"{counts['lost']} lost, {counts['gaps']} gaps, {counts['repeated']} repeated")
        if stream in RUNS[run]["streams"] and counts["accepted"] == 0:
            problems.append(f"stream {stream}: no words carried")
    for port in range(2):
        if port not in found["ports"] or port not in found["phy"]:
            problems.append(f"port {port}: no count line")
    if found["ports"].get(0, {}).get("sessions", 0) < RUNS[run]["sessions"]:
        problems.append(f"port 0: fewer than {RUNS[run]['sessions']} data sessions")
    # Each wanted step must have resumed, with a peak fill inside its bound for every stream
    for kind, source, target in RUNS[run]["steps"]:
        wanted = f"port 0: {kind} from {source} to {target}"
        steps = [step for step in found["steps"] if step_name(step) == wanted]
        if not steps:
            problems.append(f"no step '{wanted}' in the log")
            continue
        for step in steps:
            if step["hold"] is None:
                problems.append(f"{wanted}: no hold reported")
            if not step["peaks"]:
                problems.append(f"{wanted}: no peak fill reported")
            for peak in step["peaks"]:
                if peak["peak"] > peak["bound"]:
                    problems.append(f"{wanted}: stream {peak['stream']} peak fill {peak['peak']} "
                                    f"above its bound {peak['bound']}")
    if not found["peaks"]:
        problems.append("no peak fill reported")

    # The bench's own error lines last, since one fault can print hundreds
    for line in found["errors"][:5]:
        problems.append(f"bench: {line}")
    if len(found["errors"]) > 5:
        problems.append(f"bench: {len(found['errors']) - 5} more error lines")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("work", help="folder for the cell models, file list and logs")
    parser.add_argument("--run", action="append", choices=sorted(RUNS), help="testbench run (default: both)")
    parser.add_argument("--limit", type=int, default=3600, help="seconds allowed for each run")
    parser.add_argument("--design", default="design.json", help="design file that names the testbench")
    parser.add_argument("--seed", type=int, help="testbench seed (default: the testbench's own)")
    parser.add_argument("--watch", action="append", default=[], help="a further check file for the runs")
    parser.add_argument("--macro-model", default="sim/fakeram_256x128.v", help="simulation model of the SRAM macro")
    args = parser.parse_args()
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        sys.exit("FAIL SIMULATE names no simulator command")
    if not os.path.isfile(args.netlist):
        sys.exit(f"FAIL no netlist {args.netlist}")

    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    print(f"netlist {args.netlist} sha256 {digest}")
    print(f"testbench seed {'default' if args.seed is None else args.seed}")

    # Cell models, then the SRAM model, the netlist, the bench and the output watch
    os.makedirs(args.work, exist_ok=True)
    models = os.path.abspath(os.path.join(args.work, "cells.v"))
    write_cell_models(models)
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    files = [models, os.path.join(ROOT, args.macro_model), os.path.abspath(args.netlist)]
    files += [os.path.join(ROOT, path) for path in bench["files"]]
    files.append(os.path.join(ROOT, "tests", "xcheck_tb.sv"))
    files += [os.path.abspath(path) for path in args.watch]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    failed = 0
    runs = args.run or sorted(RUNS, reverse=True)
    for run in runs:
        log_path = os.path.join(args.work, f"{run}.log")
        command = simulate + ["-f", file_list, "--top", "xcheck_tb", f"+test={run}", f"+period_ns={period_ns}"]
        if args.seed is not None:
            command.append(f"+seed={args.seed}")
        start = time.monotonic()
        timed_out = False
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.limit)
                exit_code = result.returncode
            except subprocess.TimeoutExpired:
                timed_out = True
                exit_code = None
            except OSError as error:
                log.write(f"simulator did not start: {error}\n")
                exit_code = None
        seconds = time.monotonic() - start
        if not os.path.isfile(log_path):
            print(f"{run}: FAILED (no log {log_path})")
            failed += 1
            continue
        with open(log_path, errors="replace") as log:
            lines = log.read().splitlines()
        found = parse(lines)

        for stream in sorted(found["streams"]):
            counts = found["streams"][stream]
            print(f"{run}: stream {stream}: {counts['accepted']} words accepted, {counts['delivered']} delivered, "
                  f"{counts['lost']} lost, {counts['gaps']} gaps, {counts['repeated']} repeated")
        for step in found["steps"]:
            hold = step["hold"]
            held = f"hold {hold['hold']} ns" if hold else "no hold reported"
            print(f"{run}: {step_name(step)}, {held} (budget {step['budget']} ns)")
            for peak in step["peaks"]:
                print(f"{run}:   stream {peak['stream']}: peak fill {peak['peak']} words in the hold "
                      f"(start {peak['start']}, bound {peak['bound']})")
        for port in sorted(found["ports"]):
            counts = found["ports"][port]
            print(f"{run}: port {port}: {counts['sessions']} sessions ({counts['cut']} cut), {counts['packets']} packets, "
                  f"{counts['closings']} closing headers, {counts['idle']} idle blocks in data mode")
        if found["watch"]:
            watch = found["watch"]
            print(f"{run}: outputs watched for {watch['core']} core, {watch['lnk0']} lnk0 and {watch['lnk1']} lnk1 "
                  f"cycles, {watch['unknown']} unknown values")

        problems = judge(run, found, exit_code, timed_out)
        for problem in problems:
            print(f"{run}: FAIL {problem}")
        verdict = found["verdicts"][-1] if found["verdicts"] else "no bench verdict"
        print(f"{run}: {'passed' if not problems else 'FAILED'} ({verdict}, simulator exit {exit_code}, "
              f"{seconds:.0f} s, log {log_path})")
        failed += bool(problems)

    print(f"Handover: {len(runs) - failed} runs clean, {failed} not")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
