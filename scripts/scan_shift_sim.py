#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: every chain, in four states."""

import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = "platforms/asap7/verilog/stdcell"
UNIT = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
TARGET_CHAINS = 20


def write_cell_models(path):
    """The kit's RVT models, with LVT and SLVT copies renamed, and each primitive once."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(folder, "empty.v"))
    if len(sources) < 2:
        sys.exit(f"FAIL no cell models in {folder}")
    units = {}
    for source in sources:
        with open(source) as handle:
            for match in UNIT.finditer(handle.read()):
                units.setdefault(match.group(2), match.group(0))
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for name, text in units.items():
            out.write(text + "\n")
            if name.endswith("_ASAP7_75t_R") and text.startswith("module"):
                for flavor in ("L", "SL"):
                    out.write(text.replace(name, name[:-1] + flavor, 1) + "\n")


def read_chains(path):
    lengths = collections.Counter()
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, clock, _, _ = line.rstrip("\n").split("\t")
            lengths[int(chain)] += 1
            clocks[int(chain)] = clock
    return lengths, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("chains", help="chain list written by the stitch stage")
    parser.add_argument("work", help="folder for the cell models and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro-model", default="sim/fakeram_256x128.v", help="simulation model of the SRAM macro")
    args = parser.parse_args()
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        sys.exit("FAIL SIMULATE names no simulator command")

    # Chains as stitched, against the scan flops of the netlist. Spare flops, whose clock
    # is tied off, belong to no chain.
    lengths, clocks = read_chains(args.chains)
    with open(args.netlist) as handle:
        instances = re.findall(r"^\s*SDF\w+\s+\\?(\S+)", handle.read(), re.M)
    spares = sum(1 for name in instances if re.match(r"spare_r\d+_c\d+_", name))
    scan_flops = len(instances) - spares
    if spares:
        print(f"{spares} spare flops left out of the chains")
    problems = []
    if sorted(lengths) != list(range(TARGET_CHAINS)):
        problems.append(f"chain list holds chains {sorted(lengths)}")
    if sum(lengths.values()) != scan_flops:
        problems.append(f"chain list holds {sum(lengths.values())} flops, the netlist {scan_flops} scan flops")
    for clock in sorted(set(clocks.values())):
        counts = [lengths[chain] for chain in lengths if clocks[chain] == clock]
        if max(counts) - min(counts) > 1:
            problems.append(f"{clock} chains hold {min(counts)} to {max(counts)} flops")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    write_cell_models(models)
    command = simulate + [
        models,
        os.path.join(ROOT, args.macro_model),
        args.netlist,
        os.path.join(ROOT, "scripts", "scan_shift_sim.sv"),
        "--top", "scan_shift_sim",
        "--seed", str(args.seed),
    ] + [f"+length_{chain}={lengths[chain]}" for chain in sorted(lengths)]
    log_path = os.path.join(args.work, "scan_shift_sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log_path) as log:
        lines = log.read().splitlines()

    for line in lines:
        if line.startswith(("chain ", "FAIL ", "SCAN SHIFT")):
            print(line)
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in lines and not any("FAIL" in line for line in lines)
    print(f"{scan_flops} scan flops in {len(lengths)} chains: {'passed' if passed else 'FAILED'} "
          f"(simulator exit {result.returncode}, log {log_path})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
