#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_manifest.py  Manifest of one revision's hand-off views
# ---------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent.parent
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
SOURCES = ["6_final.odb", "6_final.gds", "6_final.v", "6_final.spef", "6_final.sdc"]

checksums = {}


def fail(text):
    print(f"views_manifest: {text}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    key = path.resolve()
    if key not in checksums:
        digest = hashlib.sha256()
        with open(key, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        checksums[key] = digest.hexdigest()
    return checksums[key]


def shown(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def command_output(*words):
    try:
        return subprocess.run(words, cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"{' '.join(words)} failed: {error}")


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = []
    for cells in [headings] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return lines


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="the revision's view folder")
parser.add_argument("--revision", required=True)
parser.add_argument("--command", required=True, help="how the views were made")
parser.add_argument("--level", nargs=3, action="append", required=True,
                    metavar=("LEVEL", "VARIANT", "DATABASE"))
parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("LEVEL", "MODE", "FILE"))
parser.add_argument("--macro-liberty", nargs=2, action="append", default=[], metavar=("LEVEL", "FILE"))
parser.add_argument("--copied", action="append", default=[], metavar="LEVEL",
                    help="a level whose views are Revision A's")
arguments = parser.parse_args()

levels     = {level: (variant, Path(database)) for level, variant, database in arguments.level}
sdcs       = {}
macro_libs = {}
for level, mode, file in arguments.sdc:
    sdcs.setdefault(level, {})[mode] = Path(file)
for level, file in arguments.macro_liberty:
    macro_libs.setdefault(level, []).append(Path(file))
copied = set(arguments.copied)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

input_rows = []
database_rows = []
for level, (variant, database) in levels.items():
    files = [database / name for name in SOURCES]
    files += list(sdcs.get(level, {}).values()) + macro_libs.get(level, [])
    for file in files:
        if not file.is_file():
            fail(f"{level}: missing input {file}")
        input_rows.append([level, shown(file), file.stat().st_size, sha256(file)])
    database_rows.append([level, variant, shown(database), shown(database.resolve()),
                          sha256(database / "6_final.odb")])

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

view_rows = []
for level, (variant, database) in levels.items():
    if level not in sdcs:
        fail(f"{level}: no mode SDC given")
    folder = arguments.folder / level
    origins = {
        f"{level}.gds": "copy of 6_final.gds",
        f"{level}.v":   "copy of 6_final.v",
        f"{level}.lef": "write_abstract_lef of 6_final.odb",
    }
    for corner in CORNERS:
        origins[f"{level}_{corner}.lib"]  = f"write_timing_model at {corner}"
        origins[f"{level}_{corner}.spef"] = "copy of 6_final.spef"
    for mode, sdc in sdcs[level].items():
        origins[f"{level}_{mode}.sdc"] = f"copy of {shown(sdc)}"

    present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
    for name in sorted(set(origins) - present):
        fail(f"{level}: missing view {folder / name}")
    for name in sorted(present - set(origins)):
        fail(f"{level}: unexpected file {folder / name}")

    for name in sorted(origins):
        file = folder / name
        origin = origins[name]
        if level in copied:
            origin += ", as in Revision A"
        view_rows.append([f"{level}/{name}", file.stat().st_size, sha256(file), origin])

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

commit  = command_output("git", "rev-parse", "HEAD")
changes = [line for line in command_output("git", "status", "--porcelain").splitlines() if line]
state   = f"{commit}, with uncommitted changes in {len(changes)} files" if changes else f"{commit}, clean"
version = command_output("openroad", "-version")
written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

lines = [
    f"Bracken-TLC hand-off views, {arguments.revision}",
    "",
    f"Checkout  {state}",
    f"Command   {arguments.command}",
    f"Written   {written}",
    f"OpenROAD  {version}",
    "Corners   " + ", ".join(f"{corner} ({tag})" for corner, tag in CORNERS.items())
    + " of the ASAP7 NLDM libraries",
    "",
    "Each Liberty view was written by write_timing_model in an OpenROAD session",
    "of its own, with one corner loaded, from the routed database, its SPEF and",
    "its final SDC with every set_driving_cell line removed.",
]
if macro_libs:
    lines += [
        "The top's sessions read each partition's Liberty of the same corner from",
        "the partition's flow results, listed under inputs.",
    ]
lines += [
    "",
    "The ASAP7 platform has one set of extraction rules, so there is one RC",
    "corner. The slow, fast and typical SPEF of a level are the same file, the",
    "flow's single extraction (6_final.spef) under three names.",
    "",
    "The mode SDCs are the sign-off constraints as committed. They source",
    "/opt/signoff/sdc.tcl, which sets the port budgets against the mean clock",
    "arrival of the routed database.",
]
if copied:
    lines += [
        "",
        "The partitions are Revision A's databases, and their views are copies of",
        "Revision A's views of the same names.",
    ]
lines += ["", "Databases", ""]
lines += table(["level", "variant", "path", "resolved", "6_final.odb sha256"], database_rows)
lines += ["", "Inputs", ""]
lines += table(["level", "file", "bytes", "sha256"], input_rows)
lines += ["", "Views", ""]
lines += table(["file", "bytes", "sha256", "made from"], view_rows)

manifest = arguments.folder / "manifest.txt"
manifest.write_text("\n".join(lines) + "\n")
print(f"views_manifest: {len(view_rows)} views of {arguments.revision} in {shown(manifest)}")
