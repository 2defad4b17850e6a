#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slack_compare.py  Sign-off slack of two runs, by mode and corner
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

KINDS = ["setup", "output_setup", "hold", "output_hold"]


def fail(message):
    print(f"slack_compare: FAIL {message}")
    sys.exit(1)


def slacks(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        fail(f"{path} has no slack check")
    found = {}
    for item in check["items"]:
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        if kind not in KINDS:
            continue
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            fail(f"{path}: unparsed slack item {item['name']}: {item['text']}")
        found[(mode, corner, kind)] = float(match.group(1)) * 1000.0
    if not found:
        fail(f"{path}: no setup or hold item in its slack check")
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser(description="Compare sign-off slack of two runs.")
    parser.add_argument("before", help="report.json of the run before the change")
    parser.add_argument("after", help="report.json of the run after it")
    args = parser.parse_args()

    before_name, before = slacks(args.before)
    after_name, after = slacks(args.after)
    if set(before) != set(after):
        fail("the two runs time different modes, corners or checks")

    print(f"Sign-off slack in ps, {before_name} (before) and {after_name} (after)")
    print(f"{'mode':6} {'corner':6} {'check':13} {'before':>9} {'after':>9} {'change':>8}")
    for mode, corner, kind in sorted(before, key=lambda key: (key[0], key[1], KINDS.index(key[2]))):
        old = before[(mode, corner, kind)]
        new = after[(mode, corner, kind)]
        print(f"{mode:6} {corner:6} {kind:13} {old:9.1f} {new:9.1f} {new - old:+8.1f}")


if __name__ == "__main__":
    main()
