#!/usr/bin/env python3
# ============================================================================
# check_ir_split.py  Static IR drop of both levels added per rail
# ============================================================================
"""Adds the partition's and the top's worst static IR drop on each rail.

Usage: check_ir_split.py [PARTITION_REPORT TOP_REPORT]

The reports are the report.json files of signoff runs that include the ir
check, by default build/signoff/mvm_partition-OUTLINE/ and
build/signoff/mvm_top-OUTLINE/ with OUTLINE from the environment (base).
Each run judges its own level against its share (1% and 2%). The drops add,
since the partition's rails hang from the top's grid, so their sum on each
rail must stay within the specification's 3%.
"""

import json
import os
import re
import sys

TOTAL_LIMIT_PCT = 3.0
LEVELS = ("mvm_partition", "mvm_top")
DROP = re.compile(r"^\s*(?P<value>[-+0-9.eE]+)\s*%")


def rail_drops(path, level):
    """Rail name to its worst drop in percent, from one report.json."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != level:
        raise ValueError(f"{path} is a report of {report.get('top')!r}, not of {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path} has no ir check; run signoff with --only ir or whole")
    if ir.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in ir.get("items", []))
        raise ValueError(f"{path}: the ir check did not run ({ir.get('status')}): {texts}")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: {name} has no drop figure: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group("value"))
    if not drops:
        raise ValueError(f"{path}: the ir check names no rail")
    return drops


def main(arguments):
    outline = os.environ.get("OUTLINE", "base")
    if len(arguments) == 2:
        paths = arguments
    elif not arguments:
        paths = [f"build/signoff/{level}-{outline}/report.json" for level in LEVELS]
    else:
        print(__doc__.strip())
        return 1

    levels = {}
    for level, path in zip(LEVELS, paths):
        try:
            levels[level] = rail_drops(path, level)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
    if len(levels) != len(LEVELS):
        print("check_ir_split: fail")
        return 1

    partition, top = levels["mvm_partition"], levels["mvm_top"]
    failures = 0
    if partition.keys() != top.keys():
        print(f"FAIL: rails differ: partition {sorted(partition)}, top {sorted(top)}")
        failures += 1

    print(f"{'rail':<8} {'partition':>10} {'top':>10} {'sum':>10} {'limit':>8}")
    for rail in sorted(partition.keys() & top.keys()):
        total = partition[rail] + top[rail]
        print(f"{rail:<8} {partition[rail]:9.3f}% {top[rail]:9.3f}% {total:9.3f}% {TOTAL_LIMIT_PCT:7.1f}%")
        if total > TOTAL_LIMIT_PCT:
            print(f"FAIL: {rail}: the levels' drops add up to {total:.3f}%, above the specification's "
                  f"{TOTAL_LIMIT_PCT:.0f}%")
            failures += 1

    if failures:
        print(f"check_ir_split: {failures} check(s) failed")
        return 1
    print("check_ir_split: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
