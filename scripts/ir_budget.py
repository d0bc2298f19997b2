#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

SCALE = 1.25
TOTAL_LIMIT = 3.0
WORKLOAD = "full_load"


def level_drops(path):
    # drop per supply net at the workload's power, from the sign-off report's ir check
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise ValueError("%s holds no ir check (not run: %s)" % (path, "ir" in report.get("not_run", [])))
    drops = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*(-?[0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError("%s: %s has no drop (%s)" % (path, item["name"], item.get("text", "")))
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError("%s: the ir check gives no drop per net" % path)
    power = " ".join(item.get("text", "") for item in checks.get("power", {}).get("items", []))
    if WORKLOAD not in power:
        raise ValueError("%s: the power check names no %s run (%s)" % (path, WORKLOAD, power.strip() or "no text"))
    return drops, report.get("verdict")


def level_limit(path):
    with open(path, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels at 1.25 times full-load power")
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    args = parser.parse_args()

    failures = []
    levels = {}
    for name, report, limits in (("pie_pipe", args.partition_report, args.partition_limits),
                                 ("pie_top", args.top_report, args.top_limits)):
        try:
            for path in (report, limits):
                if not os.path.isfile(path):
                    raise OSError("cannot read %s" % path)
            drops, verdict = level_drops(report)
            levels[name] = (drops, level_limit(limits), verdict)
            print("%s: %s" % (name, ", ".join("%s %.3f%%" % item for item in sorted(drops.items()))))
        except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            failures.append("%s: %s" % (name, error))
    if len(levels) != 2:
        for failure in failures:
            print("violation: %s" % failure)
        print("ir_budget: FAIL")
        return 1

    rails = sorted(set(levels["pie_pipe"][0]) | set(levels["pie_top"][0]))
    print("%-6s %14s %14s %14s %14s %14s" % ("rail", "pie_pipe %", "pie_top %", "pipe x1.25", "top x1.25", "sum x1.25"))
    worst = 0.0
    for rail in rails:
        row = []
        for name in ("pie_pipe", "pie_top"):
            drops, limit, _ = levels[name]
            if rail not in drops:
                failures.append("%s gives no drop for %s" % (name, rail))
                row.append(float("nan"))
                continue
            row.append(drops[rail])
            if drops[rail] > limit:
                failures.append("%s %s: %.3f%% at full load, over its share of %g%% (%.3f%% at %g times)" % (
                    name, rail, drops[rail], limit, drops[rail] * SCALE, SCALE))
        total = SCALE * (row[0] + row[1])
        worst = max(worst, total) if total == total else worst
        print("%-6s %14.3f %14.3f %14.3f %14.3f %14.3f" % (rail, row[0], row[1], SCALE * row[0], SCALE * row[1], total))
        if not total <= TOTAL_LIMIT:
            failures.append("%s: %.3f%% at %g times full-load power, over %g%%" % (rail, total, SCALE, TOTAL_LIMIT))
    for name, (_, limit, verdict) in sorted(levels.items()):
        print("%s: share %g%% at full load, report verdict %s" % (name, limit, verdict))
    print("figure ir_drop_sum_pct %.3f" % worst)
    for failure in failures:
        print("violation: %s" % failure)
    print("ir_budget: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
