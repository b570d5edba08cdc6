#!/usr/bin/env python3
"""Apply one mutant of a mutant list to a copy of the RTL, as make wide-mutants does."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="mutant number as listed, such as 07")
    parser.add_argument("listing", help="mutant list, such as tests/cases/wide_buffer_mutants.txt")
    parser.add_argument("folder", help="copy of the RTL tree that holds the mutated file")
    args = parser.parse_args()

    pattern = r"^(?:mutant|survivor) " + args.name + r" (\S+): .*\n((?:- .*\n)+)((?:\+ .*\n)+)"
    found = re.findall(pattern, open(args.listing).read(), re.M)
    if len(found) != 1:
        sys.exit(f"mutant {args.name}: listed {len(found)} times with its lines")
    path, old, new = found[0]
    old = [line[2:] for line in old.splitlines()]
    new = [line[2:] for line in new.splitlines()]

    # A change of comments or spaces alone is no mutant
    def code(lines):
        return re.sub(r"\s+", "", re.sub(r"//.*", "", "\n".join(lines)))

    if code(old) == code(new):
        sys.exit(f"mutant {args.name}: changes nothing but comments or spaces")

    target = f"{args.folder}/{path}"
    lines = open(target).read().split("\n")
    starts = [i for i in range(len(lines)) if [line.strip() for line in lines[i:i + len(old)]] == old]
    if len(starts) != 1:
        sys.exit(f"mutant {args.name}: its old lines are found {len(starts)} times in {path}")
    start = starts[0]

    # New lines keep the indent of the lines they replace
    indent = [re.match(r" *", line).group() for line in lines[start:start + len(old)]]
    lines[start:start + len(old)] = [indent[min(i, len(indent) - 1)] + line for i, line in enumerate(new)]
    open(target, "w").write("\n".join(lines))
    print(path)


if __name__ == "__main__":
    main()
