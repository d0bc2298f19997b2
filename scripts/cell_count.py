#!/usr/bin/env python3
"""Cell counts of a level by origin, from its DEF files, for the plan's size table."""

import argparse
import re
import sys

# instance name prefixes that the flow's steps give their cells
ORIGINS = [
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("physical", re.compile(r"^(PHY_EDGE|TAP_)")),
    ("hold", re.compile(r"^hold(\d|_signoff_|_routed_|_port_)")),
    ("clock tree", re.compile(r"^clk(buf|skew|load|net)|^clkbuf_macro")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair", re.compile(r"^(rebuffer|remap|split|max_length|max_cap|load_slew|wire|gate_clone|place|fanout)\d")),
]


def components(path):
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1].lstrip("\\"), fields[2]
    if not inside:
        raise ValueError("%s has no COMPONENTS section" % path)
    raise ValueError("%s ends inside its COMPONENTS section" % path)


def count(path, blocks):
    counts = {name: 0 for name, _ in ORIGINS}
    counts["logic"] = 0
    counts["macros"] = 0
    for name, master in components(path):
        if master in blocks or master.startswith("fakeram"):
            counts["macros"] += 1
            continue
        for origin, pattern in ORIGINS:
            if pattern.match(name):
                counts[origin] += 1
                break
        else:
            counts["logic"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    args = parser.parse_args()

    rows = ["logic", "hold", "clock tree", "port buffers", "repair", "physical"]
    table = {}
    for item in args.stages:
        stage, _, path = item.partition("=")
        try:
            table[stage] = count(path, set(args.block))
        except (OSError, ValueError) as error:
            print("%s: %s" % (args.level, error))
            return 1
    stages = [item.partition("=")[0] for item in args.stages]
    print("%s cells by origin (fill cells and macros not counted)" % args.level)
    print("%-14s" % "origin" + "".join("%12s" % stage for stage in stages))
    for row in rows:
        print("%-14s" % row + "".join("%12d" % table[stage][row] for stage in stages))
    print("%-14s" % "total" + "".join("%12d" % sum(table[stage][row] for row in rows) for stage in stages))
    return 0


if __name__ == "__main__":
    sys.exit(main())
