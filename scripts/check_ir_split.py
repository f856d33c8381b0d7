#!/usr/bin/env python3
"""Hierarchical IR drop check"""

import json
import re
import sys
from pathlib import Path

RAIL_LIMIT_PCT = 2.0
SHARES_PCT = {"xbar_tile": 1.4, "column_pair": 0.6}


def rail_drops(path):
    # Read each supply net's worst drop from the sign-off report of one level
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check was not run")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended as {check.get('status')}: {'; '.join(check.get('notes', []))}")
    drops = {}
    bars = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([-0-9.eE+]+)\s*%\s*\(at most ([-0-9.eE+]+)\)", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: {name} has no drop: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
        bars[name[len("drop/"):]] = float(match.group(2))
    if not drops:
        raise ValueError(f"{path}: the ir check lists no supply net")
    return report.get("name", Path(path).parent.name), drops, bars


def main():
    root = Path(__file__).resolve().parent.parent
    paths = sys.argv[1:] or [root / "build/signoff/xbar_tile/report.json",
                             root / "build/signoff/column_pair/report.json"]
    if len(paths) != 2:
        print("usage: check_ir_split.py [TOP_REPORT PARTITION_REPORT]")
        return 2

    levels = {}
    failed_shares = []
    for path in paths:
        print(f"check_ir_split: reading {path}")
        try:
            name, drops, bars = rail_drops(path)
        except (OSError, ValueError) as error:
            print(f"check_ir_split: {error}")
            print("check_ir_split: FAIL")
            return 1
        levels[name] = drops

        # Check that sign-off held the level to its share of the drop
        share = SHARES_PCT.get(name)
        for net, drop in sorted(drops.items()):
            print(f"check_ir_split: {name} {net} {drop:.3f}%, judged against {bars[net]}%, share {share}%")
            if share is not None and bars[net] > share:
                print(f"check_ir_split: {name} {net} was judged against {bars[net]}%, above its share")
                failed_shares.append(name)

    # Add the drops of both levels on each rail
    if set(levels) != set(SHARES_PCT):
        print(f"check_ir_split: expected reports of {' and '.join(SHARES_PCT)}, got {' and '.join(levels)}")
        print("check_ir_split: FAIL")
        return 1
    top, partition = levels["xbar_tile"], levels["column_pair"]
    failed = bool(failed_shares)
    for net in sorted(set(top) | set(partition)):
        if net not in top or net not in partition:
            print(f"check_ir_split: {net} is analysed at one level only")
            failed = True
            continue
        total = top[net] + partition[net]
        verdict = "PASS" if total <= RAIL_LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_ir_split: {net} {top[net]:.3f}% + {partition[net]:.3f}% = {total:.3f}%, "
              f"limit {RAIL_LIMIT_PCT}%, {verdict}")
    print("check_ir_split: FAIL" if failed else "check_ir_split: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
