#!/usr/bin/env python3
"""Supply feed points for the static drop analysis, from the M9 stripes of a routed DEF.

We take a staggered bump array with 16 um pads: each rail's bumps 50 um apart in rows 50 um
apart, VDD and VSS alternating every 25 um, the second row shifted by 25 um. Every M9 stripe
of a rail whose centre lies under one of its pads is fed at three points across the pad.
Prints the [power] table of a sign-off configuration.
"""
import re
import sys

PAD_HALF = 8.0
BUMP_PITCH = 50.0
ROWS = (30.0, 80.0, 130.0)
ACROSS = (-6.0, 0.0, 6.0)


def stripes(text, net):
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit("no SPECIALNETS section")
    body = re.search(r"\n    - %s .*?;\n" % net, section.group(1) + "\n", re.S)
    if not body:
        sys.exit(f"no special net {net}")
    found = sorted({int(x) for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", body.group(0))})
    if not found:
        sys.exit(f"{net} has no vertical M9 stripe")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_feed.py ROUTED.def")
    text = open(sys.argv[1]).read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        sys.exit("no units or no die area")
    scale = int(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale
    print("[power]")
    for net, first in (("VDD", 25.0), ("VSS", 50.0)):
        x_of = [x / scale for x in stripes(text, net)]
        points = []
        for index, row in enumerate(ROWS):
            if row + max(ACROSS) > height:
                continue
            start = first if index % 2 == 0 else (first + BUMP_PITCH / 2) % BUMP_PITCH or BUMP_PITCH
            pad = start
            while pad <= width:
                for x in x_of:
                    if abs(x - pad) <= PAD_HALF:
                        points += [["M9", round(x, 2), row + offset] for offset in ACROSS]
                pad += BUMP_PITCH
        if not points:
            sys.exit(f"no {net} stripe lies under a pad")
        lines = []
        for start in range(0, len(points), 4):
            lines.append("    " + ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for _, x, y in points[start:start + 4]) + ",")
        print(f"sources.{net} = [")
        print("\n".join(lines))
        print("]")


main()
