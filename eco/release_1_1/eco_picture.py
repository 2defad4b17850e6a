#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py  Cells changed by the release 1.1 ECO
# ---------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Palette and sizes
# ---------------------------------------------------------------------------

DIE_FILL      = 0xf3f3f3
DIE_EDGE      = 0x8c8c8c
BLOCK_FILL    = 0xe3e6eb
BLOCK_EDGE    = 0xa3abb8
BLOCK_INK     = 0x7d8797
CONTEXT_CELL  = 0xd2d2d2
CELL_FILL     = 0xbdbdbd
CELL_EDGE     = 0x9a9a9a
ADDED         = 0xd7191c
ADDED_EDGE    = 0x6e0000
REMOVED       = 0x1f5fd0
CHANGED       = 0xf28e00
CHANGED_EDGE  = 0x6e3c00
WINDOW        = 0x1a1a1a
INK           = 0x1a1a1a
PAPER         = 0xffffff

# Pixels of a picture CANVAS_PX wide. Other widths scale the whole picture,
# text included.
CANVAS_PX       = 2400
MARGIN_PX       = 40
GAP_PX          = 64
HEADER_PX       = 124
FOOTER_PX       = 156
TITLE_PX        = 32
CAPTION_PX      = 19
TEXT_PX         = 18
LABEL_PX        = 17
ADDED_MARK_PX   = 7
REMOVED_MARK_PX = 13
CHANGED_MARK_PX = 9
RING_PX         = 2
MIN_CELL_PX     = 3

# Zoom rule
SPREAD_SHARE = 0.4
MOST_SHARE   = 0.8
ZOOM_MARGIN  = 0.08
MIN_ZOOM_UM  = 12.0

DBU = 0.001


def fail(message):
    print(f"eco_picture: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Database dump
# ---------------------------------------------------------------------------

# Fill, decap, tap, antenna and feedthrough cells are physical-only by their
# LEF class (CORE SPACER, WELLTAP, ANTENNACELL, FEEDTHROUGH), the rule of the
# flow's find_physical_only_masters. ASAP7's DECAPx* are CORE SPACER. They are
# counted by class and kept out of the comparison, since filler placement
# after the ECO route names and places them afresh. Pads, endcaps and any
# other class besides CORE and BLOCK are left out as well.
DUMP_TCL = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dump  [open $::env(PICTURE_DUMP) w]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts $dump "design [$block getName]"
puts $dump "die [box_um [$block getDieArea]]"

set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH}
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "BLOCK"} {
    set kind block
  } elseif {[string match CORE* $type] && $type ni $physical} {
    set kind cell
  } else {
    dict incr left_out $type
    continue
  }
  lassign [$inst getLocation] x y
  puts $dump "$kind [$inst getPlacementStatus] [$inst getOrient] [um $x] [um $y]\
    [box_um [$inst getBBox]] [$master getName] [$inst getName]"
}
dict for {type count} $left_out {
  puts $dump "left_out $type $count"
}
close $dump
"""


class Instance:
    __slots__ = ("status", "orient", "origin", "box", "master")

    def __init__(self, status, orient, origin, box, master):
        self.status = status
        self.orient = orient
        self.origin = origin
        self.box    = box
        self.master = master

    @property
    def placed(self):
        return self.status not in ("NONE", "UNPLACED")


class Database:
    def __init__(self, odb):
        self.odb      = odb
        self.design   = None
        self.die      = None
        self.cells    = {}
        self.blocks   = {}
        self.left_out = {}

    @property
    def placed(self):
        return sum(instance.placed for instance in list(self.cells.values()) + list(self.blocks.values()))


def read_database(odb, folder, label, timeout):
    if not Path(odb).is_file():
        fail(f"missing database {odb}")
    script = folder / "dump.tcl"
    script.write_text(DUMP_TCL)
    dump = folder / f"{label}.txt"
    env = dict(os.environ, PICTURE_ODB=str(odb), PICTURE_DUMP=str(dump))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("openroad is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"openroad took over {timeout} s on {odb}")
    if result.returncode != 0 or not dump.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not dump {odb}")

    database = Database(odb)
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        fields = line.split(None, 10)
        kind = fields[0] if fields else ""
        if kind == "design" and len(fields) == 2:
            database.design = fields[1]
        elif kind == "die" and len(fields) == 5:
            database.die = db.DBox(*map(float, fields[1:]))
        elif kind in ("cell", "block") and len(fields) == 11:
            status, orient = fields[1], fields[2]
            origin = (float(fields[3]), float(fields[4]))
            box = db.DBox(*map(float, fields[5:9]))
            instances = database.cells if kind == "cell" else database.blocks
            instances[fields[10]] = Instance(status, orient, origin, box, fields[9])
        elif kind == "left_out" and len(fields) == 3:
            database.left_out[fields[1]] = int(fields[2])
        else:
            fail(f"unparsed line {number} of the dump of {odb}: {line}")
    if database.design is None or database.die is None:
        fail(f"no design or die area in {odb}")
    if not database.cells:
        fail(f"no standard cells in {odb}")
    return database


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

class Changes:
    def __init__(self, before, after):
        common = before.cells.keys() & after.cells.keys()
        self.added   = sorted(after.cells.keys() - before.cells.keys())
        self.removed = sorted(before.cells.keys() - after.cells.keys())

        # A flip in place counts as a move as well.
        self.moved = sorted(name for name in common
                            if before.cells[name].origin != after.cells[name].origin
                            or before.cells[name].orient != after.cells[name].orient)
        self.resized = sorted(name for name in common if before.cells[name].master != after.cells[name].master)

        # Partitions are compared too, but only reported
        self.blocks = sorted(name for name in before.blocks.keys() & after.blocks.keys()
                             if before.blocks[name].box != after.blocks[name].box
                             or before.blocks[name].master != after.blocks[name].master)
        self.blocks += sorted(before.blocks.keys() ^ after.blocks.keys())

        self.before = before
        self.after  = after

    def boxes(self, kind):
        if kind == "removed":
            return [self.before.cells[name].box for name in self.removed]
        names = self.added if kind == "added" else sorted(set(self.moved) | set(self.resized))
        return [self.after.cells[name].box for name in names]

    def all_boxes(self):
        return self.boxes("added") + self.boxes("removed") + self.boxes("changed")


# ---------------------------------------------------------------------------
# Zoom window
# ---------------------------------------------------------------------------

def bounding_box(boxes):
    total = db.DBox()
    for box in boxes:
        total += box
    return total


def densest_window(points, width, height):
    order = sorted(points)
    xs = [x for x, _ in order]
    best_count, best_points = 0, []
    for first, (left, _) in enumerate(order):
        last = bisect.bisect_right(xs, left + width)
        column = sorted(order[first:last], key=lambda point: point[1])
        low = 0
        for high in range(len(column)):
            while column[high][1] - column[low][1] > height:
                low += 1
            if high - low + 1 > best_count:
                best_count, best_points = high - low + 1, column[low:high + 1]
    return best_count, best_points


def fit_window(box, aspect, die):
    box = box.enlarged(box.width() * ZOOM_MARGIN, box.height() * ZOOM_MARGIN)
    width = max(box.width(), box.height() / aspect, MIN_ZOOM_UM)
    width = min(width, die.width(), die.height() / aspect)
    height = width * aspect
    left = min(max(box.center().x - width / 2, die.left), die.right - width)
    bottom = min(max(box.center().y - height / 2, die.bottom), die.top - height)
    return db.DBox(left, bottom, left + width, bottom + height)


# The zoom shows the bounding box of every change when it spans at most
# SPREAD_SHARE of the die each way. Otherwise it shows the smallest window of
# the panel's shape that holds MOST_SHARE of the changed cells.
def zoom_window(changes, die, aspect):
    boxes = changes.all_boxes()
    if not boxes:
        return die, "no changes"
    total = bounding_box(boxes)
    if total.width() <= SPREAD_SHARE * die.width() and total.height() <= SPREAD_SHARE * die.height():
        return fit_window(total, aspect, die), "bounding box of the changes"

    points = [(box.center().x, box.center().y) for box in boxes]
    need = math.ceil(MOST_SHARE * len(points))
    low, high = 0.0, max(die.width(), die.height() / aspect)
    found = points
    while high - low > 0.5:
        width = (low + high) / 2
        count, inside = densest_window(points, width, width * aspect)
        if count >= need:
            high, found = width, inside
        else:
            low = width
    window = bounding_box(db.DBox(x, y, x, y) for x, y in found)
    window = bounding_box(box for box in boxes if window.contains(box.center()))
    return fit_window(window, aspect, die), f"densest window for {MOST_SHARE:.0%} of the changes"


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def short_name(instance):
    name = instance.split(".")[-1]
    return name[2:] if name.startswith("u_") else name


def nice_length(span):
    exponent = 10 ** math.floor(math.log10(span))
    return max(factor * exponent for factor in (1, 2, 5) if factor * exponent <= span)


def ring(box, width):
    outer = db.Region(db.Box.from_dbox(box.enlarged(width / 2, width / 2) * (1 / DBU)))
    inner = db.Region(db.Box.from_dbox(box.enlarged(-width / 2, -width / 2) * (1 / DBU)))
    return outer - inner


def square(centre, size):
    return db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


# Picture coordinates are pixels, with y upwards.
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, fill, frame):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, name, fill, frame))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def region(self, layer, region):
        self.cell.shapes(layer).insert(region)

    def text(self, layer, string, x, y, height_px, align="centre"):
        glyphs = self.font.text(string, DBU, height_px / self.font.dheight())
        extent = glyphs.bbox()
        anchor = {"left": extent.left, "centre": extent.center().x, "right": extent.right}[align]
        glyphs.move(db.Vector(-anchor, -extent.center().y))
        glyphs.move(db.Vector(round(x / DBU), round(y / DBU)))
        self.region(layer, glyphs)
        return db.DBox(glyphs.bbox()) * DBU


class Panel:
    def __init__(self, window, left, bottom, width):
        self.window = window
        self.scale  = width / window.width()
        self.frame  = db.DBox(left, bottom, left + width, bottom + window.height() * self.scale)

    def point(self, point):
        return db.DPoint(self.frame.left + (point.x - self.window.left) * self.scale,
                         self.frame.bottom + (point.y - self.window.bottom) * self.scale)

    def box(self, box):
        clipped = box & self.window
        if clipped.empty() or clipped.width() <= 0 or clipped.height() <= 0:
            return None
        return db.DBox(self.point(clipped.p1), self.point(clipped.p2))

    def contains(self, box):
        return self.window.contains(box.center())


def scale_bar(canvas, panel, ink, paper, y):
    length = nice_length(panel.window.width() / 4)
    left = panel.frame.left
    step = length * panel.scale / 4
    for segment in range(4):
        canvas.box(ink if segment % 2 else paper,
                   db.DBox(left + segment * step, y - 4, left + (segment + 1) * step, y + 4))
    canvas.text(ink, "0", left, y - 22, TEXT_PX)
    canvas.text(ink, f"{length:g} um", left + 4 * step, y - 22, TEXT_PX)


def draw(before, after, changes, window, rule, title, width_px, png):
    die = after.die
    panel_px = (CANVAS_PX - 2 * MARGIN_PX - GAP_PX) / 2
    aspect = die.height() / die.width()
    panel_height = panel_px * aspect
    height_px = round(panel_height + HEADER_PX + FOOTER_PX)
    whole = Panel(die, MARGIN_PX, FOOTER_PX, panel_px)
    zoom = Panel(window, MARGIN_PX + panel_px + GAP_PX, FOOTER_PX, panel_px)
    canvas = Canvas()

    # Layers, drawn in this order
    die_layer      = canvas.layer("die", DIE_FILL, DIE_EDGE)
    block_layer    = canvas.layer("block", BLOCK_FILL, BLOCK_EDGE)
    context_layer  = canvas.layer("context", CONTEXT_CELL, CONTEXT_CELL)
    cell_layer     = canvas.layer("cell", CELL_FILL, CELL_EDGE)
    block_ink      = canvas.layer("block label", BLOCK_INK, BLOCK_INK)
    removed_layer  = canvas.layer("removed", REMOVED, REMOVED)
    added_layer    = canvas.layer("added", ADDED, ADDED_EDGE)
    changed_layer  = canvas.layer("moved or resized", CHANGED, CHANGED_EDGE)
    window_layer   = canvas.layer("zoom frame", WINDOW, WINDOW)
    removed_over   = canvas.layer("removed in the zoom", REMOVED, REMOVED)
    paper_layer    = canvas.layer("paper", PAPER, INK)
    ink_layer      = canvas.layer("ink", INK, INK)

    # Die, blocks and the after top's own cells
    for panel in (whole, zoom):
        canvas.box(die_layer, panel.box(die) or panel.frame)
        for box in (instance.box for instance in after.blocks.values()):
            shape = panel.box(box)
            if shape is not None:
                canvas.box(block_layer, shape)
    for name, instance in after.blocks.items():
        centre = whole.point(instance.box.center())
        canvas.text(block_ink, short_name(name), centre.x, centre.y, LABEL_PX)
    context = db.Region()
    for instance in after.cells.values():
        shape = whole.box(instance.box)
        if shape is not None:
            context.insert(db.Box.from_dbox(shape * (1 / DBU)))
    canvas.region(context_layer, context.merged())
    changed_names = set(changes.added) | set(changes.moved) | set(changes.resized)
    for name, instance in after.cells.items():
        if name not in changed_names:
            shape = zoom.box(instance.box)
            if shape is not None:
                canvas.box(cell_layer, shape)

    # Whole die marks
    for box in changes.boxes("removed"):
        canvas.region(removed_layer, ring(square(whole.point(box.center()), REMOVED_MARK_PX), RING_PX))
    for box in changes.boxes("added"):
        canvas.box(added_layer, square(whole.point(box.center()), ADDED_MARK_PX))
    for box in changes.boxes("changed"):
        centre = whole.point(box.center())
        diamond = db.DPolygon([db.DPoint(centre.x, centre.y - CHANGED_MARK_PX / 2),
                               db.DPoint(centre.x + CHANGED_MARK_PX / 2, centre.y),
                               db.DPoint(centre.x, centre.y + CHANGED_MARK_PX / 2),
                               db.DPoint(centre.x - CHANGED_MARK_PX / 2, centre.y)])
        canvas.cell.shapes(changed_layer).insert(diamond)
    if window != die:
        canvas.region(window_layer, ring(whole.box(window), RING_PX))

    # Zoom, with tiny cells grown to stay visible
    def grown(shape):
        return shape.enlarged(max(0, (MIN_CELL_PX - shape.width()) / 2), max(0, (MIN_CELL_PX - shape.height()) / 2))

    for kind, layer in (("added", added_layer), ("changed", changed_layer)):
        for box in changes.boxes(kind):
            shape = zoom.box(box)
            if shape is not None:
                canvas.box(layer, grown(shape))
    for box in changes.boxes("removed"):
        shape = zoom.box(box)
        if shape is not None:
            canvas.region(removed_over, ring(grown(shape), RING_PX) & db.Region(db.Box.from_dbox(zoom.frame * (1 / DBU))))
    canvas.region(ink_layer, ring(zoom.frame, 1))
    canvas.region(ink_layer, ring(whole.frame, 1))

    # Title and captions
    top = height_px
    canvas.text(ink_layer, title, MARGIN_PX, top - 30, TITLE_PX, "left")
    canvas.text(ink_layer, f"before {Path(before.odb).name}, after {Path(after.odb).name}, "
                f"die {die.width():.1f} x {die.height():.1f} um, zoom on the {rule}",
                MARGIN_PX, top - 64, CAPTION_PX, "left")
    caption_y = FOOTER_PX + panel_height + 20
    boxes = changes.all_boxes()
    inside = sum(window.contains(box.center()) for box in boxes)
    canvas.text(ink_layer, "whole die, black frame on the zoom", whole.frame.left, caption_y, CAPTION_PX, "left")
    canvas.text(ink_layer, f"zoom {window.width():.1f} x {window.height():.1f} um at x {window.left:.1f}, "
                f"y {window.bottom:.1f} um, {inside} of {len(boxes)} changed cells",
                zoom.frame.left, caption_y, CAPTION_PX, "left")

    # Scale bars
    bar_y = FOOTER_PX - 28
    scale_bar(canvas, whole, ink_layer, paper_layer, bar_y)
    scale_bar(canvas, zoom, ink_layer, paper_layer, bar_y)

    # Key
    key_y = FOOTER_PX - 84
    x = MARGIN_PX
    swatch = db.DBox(0, -8, 22, 8)
    for layer, name in ((added_layer, "added"), (removed_layer, "removed"), (changed_layer, "moved or resized"),
                        (cell_layer, "unchanged cell"), (block_layer, "partition (block instance)")):
        if layer == removed_layer:
            canvas.region(layer, ring(swatch.moved(x, key_y), RING_PX))
        else:
            canvas.box(layer, swatch.moved(x, key_y))
        extent = canvas.text(ink_layer, name, x + 32, key_y, TEXT_PX, "left")
        x = extent.right + 40

    # Counts
    counts_y = FOOTER_PX - 128
    canvas.text(ink_layer, footer_line(before, after, changes), MARGIN_PX, counts_y, TEXT_PX, "left")

    frame = db.DBox(0, 0, CANVAS_PX, height_px)
    render(canvas, frame, width_px, round(height_px * width_px / CANVAS_PX), png)


def render(canvas, frame, width_px, height_px, png):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()
    for number, name, fill, frame_colour in canvas.styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(str(png), width_px, height_px, 0, 2, 0, frame, False)


# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

def share(changes, before):
    return 100.0 * (len(changes.added) + len(changes.moved)) / before.placed


def footer_line(before, after, changes):
    return (f"added {len(changes.added)}    removed {len(changes.removed)}    moved {len(changes.moved)}    "
            f"resized {len(changes.resized)}    placed cells after {after.placed:,}, "
            f"before {before.placed:,} ({len(after.blocks)} partitions included)    "
            f"added or moved {share(changes, before):.2f}% of placed before")


def report(before, after, changes, window, rule):
    for label, database in (("before", before), ("after", after)):
        left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(database.left_out.items()))
        print(f"{label} {database.odb}: {database.design}, {len(database.cells)} standard cells, "
              f"{len(database.blocks)} blocks, left out {left_out or 'none'}")
    rows = [
        ("added", len(changes.added)),
        ("removed", len(changes.removed)),
        ("moved", len(changes.moved)),
        ("resized", len(changes.resized)),
        ("blocks changed", len(changes.blocks)),
        ("placed before", before.placed),
        ("placed after", after.placed),
    ]
    for label, value in rows:
        print(f"{label:<16} {value:>7}")
    print(f"{'added or moved':<16} {share(changes, before):>7.2f} % of placed before")
    boxes = changes.all_boxes()
    total = bounding_box(boxes)
    inside = sum(window.contains(box.center()) for box in boxes)
    if boxes:
        print(f"changes span {total.left:.2f} {total.bottom:.2f} {total.right:.2f} {total.top:.2f} um")
    print(f"zoom {window.left:.2f} {window.bottom:.2f} {window.right:.2f} {window.top:.2f} um, {rule}, "
          f"{inside} of {len(boxes)} changed cells inside")


# ---------------------------------------------------------------------------
# Command
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the cells an ECO added, removed, moved or resized on a routed top.")
    parser.add_argument("before", help="database before the ECO")
    parser.add_argument("after", help="database after the ECO")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="title line")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per database read")
    arguments = parser.parse_args()
    started = time.monotonic()

    for odb in (arguments.before, arguments.after):
        if not Path(odb).is_file():
            fail(f"missing database {odb}")
    with tempfile.TemporaryDirectory(prefix="eco_picture.") as folder:
        before = read_database(arguments.before, Path(folder), "before", arguments.timeout)
        after = read_database(arguments.after, Path(folder), "after", arguments.timeout)
    if before.design != after.design:
        fail(f"{arguments.before} holds {before.design}, {arguments.after} holds {after.design}")

    changes = Changes(before, after)
    window, rule = zoom_window(changes, after.die, after.die.height() / after.die.width())
    report(before, after, changes, window, rule)

    title = arguments.title or f"{after.design}: cells changed by the ECO"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).unlink(missing_ok=True)
    draw(before, after, changes, window, rule, title, arguments.width, arguments.out)
    if not Path(arguments.out).is_file():
        fail(f"no picture written to {arguments.out}")
    print(f"wrote {arguments.out} ({arguments.width} px wide) in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
