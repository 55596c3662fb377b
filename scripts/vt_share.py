#!/usr/bin/env python3
"""SLVT share of each level's standard cells."""

import argparse
import collections
import os
import re
import sys

REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_DIR = os.environ.get("BUILD_DIR", os.path.join(REPO_DIR, "build"))
LEVELS = ("tcc_slice", "tcc_top")
MACROS = {"fakeram_256x64", "fakeregfile_64x64", "tcc_slice"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def default_netlist(level):
    signoff = os.path.join(BUILD_DIR, "signoff", level, "layout", "final.v")
    if os.path.isfile(signoff) and os.path.getsize(signoff) > 0:
        return signoff
    return os.path.join(BUILD_DIR, level, "final.v")


def count_cells(path, level):
    """Count the instances of each master in the level's module."""
    counts = collections.Counter()
    found_module = False
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                name = re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0]
                in_module = name == level
                found_module |= in_module
                continue
            if words[:1] == ["endmodule"]:
                in_module = False
                continue
            if not in_module:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    if not found_module:
        raise ValueError(f"{path} has no module {level}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", metavar="LEVEL=NETLIST",
                        help="a level and its final netlist; default: both levels' final netlists")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    pairs = [item.split("=", 1) for item in args.netlists] or [(level, default_netlist(level)) for level in LEVELS]
    failed = False
    print(f"{'level':<10} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'share':>7}  limit  result  netlist")
    for level, path in pairs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"{level:<10} FAIL  missing or empty netlist {path}")
            failed = True
            continue
        try:
            counts = count_cells(path, level)
        except ValueError as error:
            print(f"{level:<10} FAIL  {error}")
            failed = True
            continue

        # Sort the masters into flavours, and stop on any that is neither a cell nor a known macro
        flavours = collections.Counter()
        unknown = []
        for master, count in counts.items():
            if master in MACROS or PHYSICAL.match(master):
                continue
            match = CELL.match(master)
            if match:
                flavours[FLAVOURS[match.group(1)]] += count
            else:
                unknown.append(master)
        if unknown:
            print(f"{level:<10} FAIL  masters neither cell nor macro: {' '.join(sorted(unknown)[:5])}")
            failed = True
            continue
        total = sum(flavours.values())
        if total == 0:
            print(f"{level:<10} FAIL  no standard cells in {path}")
            failed = True
            continue

        share = 100.0 * flavours["SLVT"] / total
        result = "PASS" if share <= args.limit else "FAIL"
        failed |= result == "FAIL"
        print(f"{level:<10} {total:>7} {flavours['LVT']:>7} {flavours['RVT']:>7} {flavours['SLVT']:>7} "
              f"{share:>6.2f}%  {args.limit:>4.1f}%  {result:<6}  {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
