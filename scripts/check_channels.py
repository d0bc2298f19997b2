#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

from check_floorplan import Checker, parse_config, parse_def, parse_lef

MAX_CHANNEL = 10.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def lefs(extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    return paths + sorted(glob.glob(os.path.join(platform, "fakeram_256x*.lef"))) + extra


def load(def_file, config, extra_lefs):
    for path in [def_file, config] + lefs(extra_lefs):
        if not os.path.isfile(path):
            raise OSError("cannot read %s" % path)
    checker = Checker(parse_def(def_file), parse_lef(lefs(extra_lefs)), parse_config(config))
    if not checker.master_known():
        raise ValueError("; ".join(checker.violations))
    return checker


def channels(checker):
    # gaps between the partitions of each column, and the standard cells inside them
    results = []
    columns = {}
    for name in checker.instances(lambda master: master == "pie_pipe"):
        side = re.search(r"(rx|tx)\d$", name)
        columns.setdefault(side.group(1) if side else "?", []).append((checker.box(name), name))
    cells = [(name, checker.box(name)) for name, component in checker.design["components"].items()
             if not checker.is_macro(component["master"])]
    for side, boxes in sorted(columns.items()):
        boxes.sort(key=lambda entry: entry[0][1])
        for (low, low_name), (high, high_name) in zip(boxes, boxes[1:]):
            x0, y0, x1, y1 = max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]
            inside = [name for name, (cx0, cy0, cx1, cy1) in cells
                      if cx0 < x1 - 1e-6 and x0 < cx1 - 1e-6 and cy0 < y1 - 1e-6 and y0 < cy1 - 1e-6]
            results.append((side, low_name, high_name, y0, y1, y1 - y0, inside))
    return results, sum(len(boxes) for boxes in columns.values())


def utilization(checker):
    # cells and macros over the core, and with the tap cells; fill and decap cells left out
    x0, y0, x1, y1 = checker.core()
    logic = 0.0
    taps = 0.0
    for component in checker.design["components"].values():
        width, height = checker.masters[component["master"]]["size"]
        if component["master"].startswith("TAPCELL"):
            taps += width * height
        elif not component["master"].startswith(PHYSICAL):
            logic += width * height
    core = (x1 - x0) * (y1 - y0)
    return 100.0 * logic / core, 100.0 * (logic + taps) / core


def main():
    parser = argparse.ArgumentParser(description="channel widths of the top and utilization of the partition")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-config", required=True)
    parser.add_argument("--utilization-band", nargs=2, type=float, default=[53.0, 59.0],
                        help="partition cell and macro area over its core, in percent, around the target of 56")
    args = parser.parse_args()

    failures = []
    try:
        top = load(args.top_def, args.top_config, [args.partition_lef])
        partition = load(args.partition_def, args.partition_config, [])
        gaps, count = channels(top)
        logic_pct, with_taps_pct = utilization(partition)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("check_channels: %s" % error)
        print("check_channels: FAIL")
        return 1

    if count != 8 or len(gaps) != 6:
        failures.append("%d partitions and %d channels, not 8 and 6" % (count, len(gaps)))
    for side, low, high, y0, y1, width, inside in gaps:
        print("channel %s %s to %s: y %.3f to %.3f, %.3f um, %d cells" % (side, low, high, y0, y1, width, len(inside)))
        if width > MAX_CHANNEL or width <= 0:
            failures.append("channel %s to %s is %.3f um wide, not within 0 to %g um" % (low, high, width, MAX_CHANNEL))
        if inside:
            failures.append("channel %s to %s holds %d cells, such as %s" % (low, high, len(inside), inside[0]))
    widest = max((gap[5] for gap in gaps), default=0.0)
    print("figure channel_max_um %.3f" % widest)
    print("figure channel_cells %d" % sum(len(gap[6]) for gap in gaps))
    print("figure partition_utilization_pct %.2f" % logic_pct)
    print("figure partition_utilization_with_taps_pct %.2f" % with_taps_pct)
    low, high = args.utilization_band
    if not low <= logic_pct <= high:
        failures.append("partition utilization %.2f%% lies outside %g%% to %g%%" % (logic_pct, low, high))
    for failure in failures:
        print("violation: %s" % failure)
    print("check_channels: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
