#!/usr/bin/env python3
"""Four-state runs of the RTL under the testbench: no control output unknown once reset has acted."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["workload", "reset_core", "reset_link0", "reset_link1"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder for the file list and the logs")
    parser.add_argument("rtl", nargs="+", help="RTL files, in the order of design.json")
    parser.add_argument("--run", action="append", help="testbench run (default: %s)" % ", ".join(RUNS))
    args = parser.parse_args()
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        sys.exit("FAIL SIMULATE names no simulator command")

    with open(os.path.join(ROOT, "design.json")) as handle:
        bench = json.load(handle)["bench"]
    files = [os.path.abspath(path) for path in args.rtl]
    files += sorted(glob.glob(os.path.join(ROOT, "sim", "*.v")))
    files += [os.path.join(ROOT, path) for path in bench["files"]]
    files.append(os.path.join(ROOT, "tests", "xcheck_tb.sv"))
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    failed = 0
    for run in args.run or RUNS:
        log_path = os.path.join(args.work, f"{run}.log")
        command = simulate + ["-f", file_list, "--top", "xcheck_tb", f"+test={run}"]
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        with open(log_path) as log:
            lines = log.read().splitlines()
        for line in lines:
            if line.startswith("XCHECK [") or (line.startswith("XCHECK ") and "checked" in line):
                print(f"{run}: {line}")
        bench_verdict = [line for line in lines if line.startswith("BENCH ")]
        passed = (result.returncode == 0 and "XCHECK PASS" in lines and "XCHECK FAIL" not in lines
                  and bench_verdict == ["BENCH PASS"])
        print(f"{run}: {'passed' if passed else 'FAILED'} ({bench_verdict[-1] if bench_verdict else 'no bench verdict'}, "
              f"simulator exit {result.returncode}, log {log_path})")
        failed += not passed

    print(f"Four-state check: {len(args.run or RUNS) - failed} runs clean, {failed} not")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
