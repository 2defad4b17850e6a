#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py  Worst path of each mode, corner and check
# ---------------------------------------------------------------------------
"""Cut the worst setup and hold path of every mode and corner out of a
sign-off run's timing reports (OUT/timing/MODE/CORNER/{setup,hold}.rpt) into
one excerpt file for runs/reports."""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\b", re.M)


def worst(report):
    text = report.read_text()
    paths = ["Startpoint: " + part for part in text.split("Startpoint: ")[1:]]
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    ranked = []
    for path in paths:
        found = SLACK.search(path)
        if not found:
            sys.exit(f"worst_paths: a path in {report} has no slack line")
        ranked.append((float(found.group(1)), path))
    return min(ranked, key=lambda entry: entry[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--run", required=True, help="run name for the heading")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    if not (args.out / "timing").is_dir():
        sys.exit(f"worst_paths: no timing folder in {args.out}")
    modes = sorted(path.name for path in (args.out / "timing").iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"worst_paths: no mode under {args.out / 'timing'}")
    print(f"Worst paths of run {args.run}, cut by scripts/worst_paths.py from "
          f"signoff's timing reports.")
    for mode in modes:
        for corner in args.corners.split(","):
            for check in ("setup", "hold"):
                report = args.out / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: missing {report}")
                slack, path = worst(report)
                print(f"\n==== {mode} {corner} {check}: worst slack {slack * 1000:.1f} ps\n")
                print(path.rstrip())


if __name__ == "__main__":
    main()
