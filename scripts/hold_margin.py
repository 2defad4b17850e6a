#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_margin.py  Hold repair margin from flow and sign-off slack
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Flow corner and the sign-off corner on the same libraries
CORNERS = (("slow", "SS"), ("fast", "FF"))

FLOW_HEADER = ["endpoint", "cell", "slack_ps", "startpoint", "changed"]
FLOW_TAGS   = {"buffer", "clock", "swap"}
SLACK_KINDS = {"hold", "setup", "output hold", "output setup"}
PIN_CLASSES = {"D": "D pin", "SI": "scan SI", "SE": "scan SE", "ENA": "clock gate"}

# Flow slack bands, in ps above the repair margin
BANDS = (("below margin", None, 0.0), ("margin to +5", 0.0, 5.0), ("+5 to +20", 5.0, 20.0),
         ("+20 to +60", 20.0, 60.0), ("+60 and over", 60.0, None))


class HoldError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise HoldError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise HoldError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise HoldError(f"{where}: slack {text} is not finite")
    return value


def flow_margin():
    path  = ROOT / "flow" / "common.mk"
    match = re.search(r"^export\s+HOLD_SLACK_MARGIN\s*=\s*(\S+)\s*$", read(path), re.M)
    if not match:
        raise HoldError(f"{path}: no HOLD_SLACK_MARGIN")
    return number(match.group(1), path)


# ---------------------------------------------------------------------------
# Slack tables
# ---------------------------------------------------------------------------

def read_flow(path):
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != FLOW_HEADER:
        raise HoldError(f"{path}: first line is not the header {' '.join(FLOW_HEADER)}")
    endpoints = {}
    for index, line in enumerate(lines[1:], 2):
        where  = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != len(FLOW_HEADER):
            raise HoldError(f"{where}: unparsed line {line[:120]!r}")
        name, cell, slack, start, changed = fields
        tags = set() if changed == "-" else set(changed.split(","))
        if not name or not cell or not tags <= FLOW_TAGS:
            raise HoldError(f"{where}: unparsed line {line[:120]!r}")
        name = plain(name)
        if name in endpoints:
            raise HoldError(f"{where}: endpoint {name} given twice")
        endpoints[name] = {"slack": number(slack, where), "cell": cell,
                           "start": plain(start), "tags": tags}
    if not endpoints:
        raise HoldError(f"{path}: no endpoints")
    return endpoints


# Sign-off gives slack in ns, on lines "slack, min|max, kind, flag, slack,
# endpoint, startpoint", and the worst of each kind on a "worst" line.
def read_signoff(path):
    endpoints = {}
    worst     = None
    for index, line in enumerate(read(path).splitlines(), 1):
        where  = f"{path}:{index}"
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
            worst = 1000.0 * number(fields[2], where)
            continue
        if fields[0] != "slack":
            continue
        if (len(fields) != 7 or fields[1] not in ("min", "max") or fields[2] not in SLACK_KINDS
                or (fields[1] == "min") != fields[2].endswith("hold") or not fields[5]):
            raise HoldError(f"{where}: unparsed slack line {line[:120]!r}")
        if fields[1] != "min":
            continue
        name = plain(fields[5])
        if name in endpoints:
            raise HoldError(f"{where}: endpoint {name} given twice")
        endpoints[name] = {"slack": 1000.0 * number(fields[4], where), "start": plain(fields[6])}
    if not endpoints:
        raise HoldError(f"{path}: no hold slack lines")
    if worst is None:
        raise HoldError(f"{path}: no worst min line")
    lowest = min(entry["slack"] for entry in endpoints.values())
    if abs(lowest - worst) > 0.002:
        raise HoldError(f"{path}: worst min {worst:.3f} ps, but the lowest line gives {lowest:.3f} ps")
    return endpoints


def classify(name, cell):
    if cell == "port":
        return "output port"
    if cell.startswith("fakeram"):
        return "SRAM pin"
    pin = name.rsplit("/", 1)[-1]
    return PIN_CLASSES.get(pin, f"{pin} pin")


def module_of(name, cell):
    if cell == "port":
        return "(port)"
    inst = name.rsplit("/", 1)[0]
    return inst.rsplit(".", 1)[0] if "." in inst else "(level)"


def join(run, level, corner, flow, signoff):
    joined = []
    for name, timed in signoff.items():
        if name not in flow:
            continue
        estimated = flow[name]
        joined.append({
            "run": run, "level": level, "corner": corner, "name": name,
            "class": classify(name, estimated["cell"]), "module": module_of(name, estimated["cell"]),
            "flow": estimated["slack"], "signoff": timed["slack"],
            "delta": estimated["slack"] - timed["slack"],
            "tags": estimated["tags"], "same_start": estimated["start"] == timed["start"],
        })
    return joined


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low      = math.floor(position)
    high     = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    ordered = sorted(values)
    return [percentile(ordered, share) for share in (0.0, 0.01, 0.5, 0.99, 1.0)]


# Repair at margin m lifts every endpoint below m to about m, and leaves it
# within the band above. An endpoint the flow repaired at the present margin
# would sit there too. The margin needed is the smallest whole ps m that is at
# least the difference (flow less sign-off) of every endpoint whose flow slack
# lies below max(m, present margin) plus the band.
def needed_margin(joined, margin, band):
    candidate = 0
    while True:
        limit = max(candidate, margin) + band
        near  = [entry for entry in joined if entry["flow"] < limit]
        if not near:
            return candidate, near, None
        driver = max(near, key=lambda entry: entry["delta"])
        if driver["delta"] <= candidate:
            return candidate, near, driver
        candidate = math.ceil(driver["delta"])


def table(caption, headers, rows):
    cells  = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    numeric = [len(cells) > 1 and all(re.fullmatch(r"-|[-+]?[0-9.]+", row[column]) for row in cells[1:])
               for column in range(len(headers))]

    def line(row):
        return "  ".join(cell.rjust(width) if numeric[column] else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [caption, "", rule, line(headers), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def ps(value):
    return f"{value:.1f}"


def tag_text(entry):
    return ",".join(sorted(entry["tags"])) or "-"


def report(runs, mode, margin, band, top):
    output = [f"Flow hold repair margin (HOLD_SLACK_MARGIN) {margin:g} ps, band above it {band:g} ps,",
              f"sign-off mode {mode}.",
              "Difference is flow slack minus sign-off slack, in ps. A path tagged swap, buffer or",
              "clock has cells swapped, cells added on its nets or its clock branch changed after",
              "the tree step.", ""]

    rows = []
    for run in runs:
        rows.append([run["run"], run["level"], f"{run['corner']}/{run['signoff_corner']}",
                     len(run["flow"]), len(run["signoff"]), len(run["joined"]),
                     len(run["flow"]) - len(run["joined"]), len(run["signoff"]) - len(run["joined"])])
    output += table("Endpoints with a hold check in the flow and at sign-off, joined by pin name:",
                    ["run", "level", "corners", "flow", "sign-off", "joined", "flow only", "sign-off only"],
                    rows)

    rows = []
    for run in runs:
        flow_only = {}
        for name, entry in run["flow"].items():
            if name not in run["signoff"]:
                kind = classify(name, entry["cell"])
                flow_only[kind] = flow_only.get(kind, 0) + 1
        rows.append([run["run"], run["corner"],
                     ", ".join(f"{kind} {count}" for kind, count in sorted(flow_only.items())) or "-"])
    output += table("Flow endpoints without a sign-off line, by class:", ["run", "corner", "classes"], rows)

    rows = []
    for run in runs:
        for label, entries in (("all", run["joined"]),
                               ("unchanged", [entry for entry in run["joined"] if not entry["tags"]])):
            if not entries:
                rows.append([run["run"], run["corner"], label, 0, "-", "-", "-", "-", "-"])
                continue
            rows.append([run["run"], run["corner"], label, len(entries)]
                        + [ps(value) for value in spread([entry["delta"] for entry in entries])])
    output += table("Distribution of the difference over the joined endpoints, and over those whose "
                    "path is unchanged:",
                    ["run", "corner", "paths", "endpoints", "min", "1st pct", "median", "99th pct", "max"],
                    rows)

    rows = []
    for run in runs:
        classes = sorted({entry["class"] for entry in run["joined"]})
        for kind in classes:
            values = [entry["delta"] for entry in run["joined"] if entry["class"] == kind]
            lowest, _, median, high, highest = spread(values)
            rows.append([run["run"], run["corner"], kind, len(values), ps(lowest), ps(median),
                         ps(high), ps(highest)])
    output += table("Difference by endpoint class:",
                    ["run", "corner", "class", "endpoints", "min", "median", "99th pct", "max"], rows)

    rows = []
    for run in runs:
        for label, low, high in BANDS:
            entries = [entry for entry in run["joined"]
                       if (low is None or entry["flow"] >= margin + low)
                       and (high is None or entry["flow"] < margin + high)]
            if not entries:
                rows.append([run["run"], run["corner"], label, 0, "-", "-", "-"])
                continue
            rows.append([run["run"], run["corner"], label, len(entries),
                         ps(max(entry["delta"] for entry in entries)),
                         ps(min(entry["signoff"] for entry in entries)),
                         sum(1 for entry in entries if entry["tags"])])
    output += table("Difference by band of flow slack above the margin, with the worst sign-off "
                    "slack in each band:",
                    ["run", "corner", "flow slack", "endpoints", "max diff", "worst sign-off", "changed"],
                    rows)

    for run in runs:
        ranked = sorted(run["joined"], key=lambda entry: entry["delta"], reverse=True)[:top]
        rows = [[entry["name"], entry["class"], entry["module"], ps(entry["flow"]), ps(entry["signoff"]),
                 ps(entry["delta"]), tag_text(entry), "yes" if entry["same_start"] else "no"]
                for entry in ranked]
        output += table(f"Endpoints of {run['run']} ({run['level']}) where sign-off {run['signoff_corner']} "
                        f"is worse than flow {run['corner']} by the most:",
                        ["endpoint", "class", "module", "flow", "sign-off", "diff", "changed", "same start"],
                        rows)

    rows    = []
    worst   = None
    names   = list(dict.fromkeys(run["run"] for run in runs))
    groups  = [(name, [name]) for name in names] + ([("all runs", names)] if len(names) > 1 else [])
    for corner, signoff_corner in CORNERS:
        for group, members in groups:
            pooled = [entry for run in runs if run["corner"] == corner and run["run"] in members
                      for entry in run["joined"]]
            for label, entries in (("all", pooled),
                                   ("unchanged", [entry for entry in pooled if not entry["tags"]])):
                needed, near, driver = needed_margin(entries, margin, band)
                if driver is None:
                    rows.append([group, f"{corner}/{signoff_corner}", label, needed, 0, "-", "-", "-"])
                    continue
                rows.append([group, f"{corner}/{signoff_corner}", label, needed, len(near),
                             ps(driver["delta"]), f"{driver['run']} {driver['name']}", tag_text(driver)])
                if label == "all" and (worst is None or needed > worst[0]):
                    worst = (needed, corner, driver)
    output += table("Margin that puts every endpoint at or above 0 ps at sign-off, counting the "
                    "endpoints that repair would leave within the band of it:",
                    ["runs", "corners", "paths", "margin", "endpoints", "max diff", "set by", "changed"], rows)

    if worst is not None:
        needed, corner, driver = worst
        output.append(f"Needed margin {needed} ps, set at the {corner} corner by {driver['run']} "
                      f"{driver['name']} ({driver['class']}, {driver['module']}), flow "
                      f"{driver['flow']:.1f} ps, sign-off {driver['signoff']:.1f} ps.")
    return output


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the flow's hold slack after the tree step with sign-off's.")
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("RUN", "LEVEL", "FLOW_REPORTS", "SIGNOFF"),
                        help="run name, level, folder of endpoint_slack_CORNER.tsv, sign-off output folder")
    parser.add_argument("--mode", choices=("func", "shift"), default="func", help="sign-off mode")
    parser.add_argument("--band", type=float, default=5.0, help="ps above the margin where repair leaves endpoints")
    parser.add_argument("--top", type=int, default=8, help="endpoints listed per run and corner")
    parser.add_argument("--out", help="file for the tables")
    arguments = parser.parse_args()

    try:
        margin = flow_margin()
        runs   = []
        for run, level, flow_folder, signoff_folder in arguments.run:
            for corner, signoff_corner in CORNERS:
                flow    = read_flow(Path(flow_folder) / f"endpoint_slack_{corner}.tsv")
                signoff = read_signoff(Path(signoff_folder) / "timing" / arguments.mode / signoff_corner / "sta.tsv")
                joined  = join(run, level, corner, flow, signoff)
                if not joined:
                    raise HoldError(f"{run} {level}: no endpoint of {corner} joins sign-off {signoff_corner}")
                runs.append({"run": run, "level": level, "corner": corner, "signoff_corner": signoff_corner,
                             "flow": flow, "signoff": signoff, "joined": joined})
        lines = report(runs, arguments.mode, margin, arguments.band, arguments.top)
        if arguments.out:
            Path(arguments.out).write_text("\n".join(lines) + "\n")
    except HoldError as error:
        print(f"hold_margin: FAIL {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
