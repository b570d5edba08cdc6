#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes, from two flat netlists.

Writes them as a Tcl dict for the ECO stage."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_liberty_outputs(paths):
    """Output pins of every cell, and which cells hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path):
    """Instances with their pin connections, the ports, and net aliases from assigns."""
    instances = {}
    ports = {}
    aliases = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = PORT.match(line)
                if found:
                    direction, high, low, name = found.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    continue
                found = ASSIGN.match(line)
                if found:
                    aliases[clean(found.group(1))] = clean(found.group(2))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = clean(found.group(2))
                    instances[current] = {"cell": found.group(1), "pins": {}}
                continue
            if line.strip().startswith(");"):
                current = None
                continue
            found = CONNECTION.match(line)
            if not found:
                sys.exit(f"FAIL unparsed line in {path}: {line.rstrip()}")
            net = found.group(2).strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    instances[current]["pins"][f"{found.group(1)}[{index}]"] = bit
            elif net:
                instances[current]["pins"][found.group(1)] = clean(net)
    return instances, ports, aliases


def tcl_value(value):
    """A Tcl dict or list of the value, for the layout tool to read without a JSON package."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s\"]", text):
        sys.exit(f"FAIL name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--out", required=True, help="cone description for the ECO stage (a Tcl dict)")
    args = parser.parse_args()

    outputs, sequential = read_liberty_outputs(args.liberty)
    released, _, _ = read_netlist(args.released)
    patched, ports, aliases = read_netlist(args.patched)

    unknown = sorted({data["cell"] for data in patched.values()} - set(outputs))
    if unknown:
        sys.exit(f"FAIL cells without Liberty: {' '.join(unknown)}")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Driver of each net in the patched netlist
    driver = {}
    for name, data in patched.items():
        for pin, net in data["pins"].items():
            if pin.split("[")[0] in outputs[data["cell"]]:
                driver[resolve(net)] = (name, pin)

    def drivers_of(netlist):
        found = {}
        for name, data in netlist.items():
            for pin, net in data["pins"].items():
                if pin.split("[")[0] in outputs[data["cell"]]:
                    found[resolve(net)] = (name, pin)
        return found

    released_driver = drivers_of(released)

    def is_boundary(netlist, name):
        cell = netlist[name]["cell"]
        return cell in sequential or not outputs[cell] or cell.startswith("fakeram")

    registers = {name for name, data in patched.items() if data["cell"] in sequential and not data["cell"].startswith("ICG")}
    new_registers = sorted(registers - set(released))

    def cone(register, netlist=patched, drivers=driver):
        """Combinational cells behind a register's D pin, and the nets where it starts."""
        cells = set()
        sources = set()
        stack = [resolve(netlist[register]["pins"]["D"])]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                sources.add(("constant", net))
                continue
            if net in ports and ports[net] == "input":
                sources.add(("port", net))
                continue
            if net not in drivers:
                sys.exit(f"FAIL net {net} in the cone of {register} has no driver")
            name, pin = drivers[net]
            if is_boundary(netlist, name):
                sources.add(("pin", name, pin))
                continue
            cells.add(name)
            for input_pin, input_net in netlist[name]["pins"].items():
                if input_pin.split("[")[0] not in outputs[netlist[name]["cell"]]:
                    stack.append(resolve(input_net))
        return cells, sources

    # A register that reads a new register changes with it; the proof of the ECO
    # netlist against the patched one shows whether any other register changed
    changed = []
    cones = {}
    for register in sorted(registers):
        cells, sources = cone(register)
        reads_new = any(source[0] == "pin" and source[1] in new_registers for source in sources)
        if register in new_registers or reads_new:
            cones[register] = (cells, sources)
            if register not in new_registers:
                changed.append(register)

    for register, (cells, sources) in cones.items():
        for source in sources:
            if source[0] == "pin" and source[1] not in new_registers and source[1] not in released:
                sys.exit(f"FAIL the cone of {register} starts at {source[1]}, which the release lacks")
            if source[0] == "constant":
                sys.exit(f"FAIL the cone of {register} reads the constant {source[1]}")

    cells = sorted(set().union(*(cells for cells, _ in cones.values())))

    # Every net that a copied cell or a register pin touches, named by where it comes from
    def reference(net):
        net = resolve(net)
        if net in ports and ports[net] == "input":
            return {"port": net}
        name, pin = driver[net]
        if name in cells:
            return {"net": net}
        if name in new_registers:
            return {"register": name, "pin": pin}
        return {"instance": name, "pin": pin}

    copied = []
    for name in cells:
        data = patched[name]
        copied.append({"name": name, "cell": data["cell"],
                       "pins": {pin: reference(net) for pin, net in data["pins"].items()}})

    # A new register takes its clock from a released register on the same clock net
    clock_peers = {}
    for name, data in patched.items():
        if data["cell"] in sequential and "CLK" in data["pins"]:
            clock_peers.setdefault(resolve(data["pins"]["CLK"]), []).append(name)
    added = []
    for name in new_registers:
        data = patched[name]
        clock = resolve(data["pins"]["CLK"])
        peers = sorted(peer for peer in clock_peers.get(clock, []) if peer in released and peer in registers)
        if not peers:
            sys.exit(f"FAIL no released register shares the clock net {clock} of {name}")
        added.append({"name": name, "cell": data["cell"], "clock_peers": peers,
                      "pins": {pin: reference(net) for pin, net in data["pins"].items() if pin != "CLK"}})

    rewired = [{"name": name, "D": reference(patched[name]["pins"]["D"])} for name in changed]

    with open(args.out, "w") as handle:
        handle.write(tcl_value({"new_registers": added, "changed_registers": rewired, "cells": copied}) + "\n")

    # Bounds on the frozen figures: only the copies and the new registers are added, only the
    # released cones of the changed registers can fall dead, and only nets on those cells, on
    # the new cells, or a clock leaf that a new register joins, change their pins
    released_cells = set()
    for name in changed:
        released_cells |= cone(name, released, released_driver)[0]
    new_nets = set()
    for name in cells + new_registers:
        new_nets |= {resolve(net) for pin, net in patched[name]["pins"].items() if pin != "CLK"}
    new_nets |= {resolve(patched[name]["pins"]["D"]) for name in changed}
    old_nets = set()
    for name in released_cells:
        old_nets |= {resolve(net) for net in released[name]["pins"].values()}
    old_nets |= {resolve(released[name]["pins"]["D"]) for name in changed}
    bound_nets = len(new_nets) + len(old_nets) + len(new_registers)

    # Test cost of new registers outside the scan chains: copied cells whose outputs reach no
    # released register and no output port are observed only through the new registers
    loads = {}
    for name, data in patched.items():
        for pin, net in data["pins"].items():
            if pin.split("[")[0] not in outputs[data["cell"]]:
                loads.setdefault(resolve(net), []).append(name)
    output_nets = {resolve(net) for net, direction in ports.items() if direction == "output"}
    hidden = []
    for name in cells:
        stack = [name]
        seen = set()
        observed = False
        while stack and not observed:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in patched[current]["pins"].items():
                if pin.split("[")[0] not in outputs[patched[current]["cell"]]:
                    continue
                net = resolve(net)
                if net in output_nets:
                    observed = True
                for load in loads.get(net, []):
                    if load in registers and load not in new_registers:
                        observed = True
                    elif load not in registers and not is_boundary(patched, load):
                        stack.append(load)
        if not observed:
            hidden.append(name)
    hidden_pins = sum(len(patched[name]["pins"]) for name in hidden) + sum(len(patched[name]["pins"]) for name in new_registers)

    print(f"ECO cones: {len(new_registers)} new registers, {len(changed)} changed registers, "
          f"{len(cells)} combinational cells copied")
    print(f"Bounds: cells_added {len(cells) + len(new_registers)}, cells_removed {len(released_cells)}, "
          f"nets_rerouted {bound_nets} ({len(new_nets)} nets of the new cones, {len(old_nets)} of the released "
          f"cones, {len(new_registers)} clock leaves)")
    print(f"Observed only through the new registers: {len(hidden)} copied cells and the {len(new_registers)} "
          f"new registers, {hidden_pins} pins, {2 * hidden_pins} stuck-at faults")
    for name in changed:
        print(f"  changed {name}: {len(cones[name][0])} cells in its cone")
    for name in new_registers:
        print(f"  new {name}: {len(cones[name][0])} cells in its cone")


if __name__ == "__main__":
    main()
