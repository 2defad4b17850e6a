#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_picture.py  Cell density picture of a routed level
# ---------------------------------------------------------------------------

import argparse
import math
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent

# ---------------------------------------------------------------------------
# Palette and sizes
# ---------------------------------------------------------------------------

# Density colours run from the first to the last anchor in ten steps, one for
# each tenth of a tile covered by standard cells.
DENSITY_ANCHORS = [0xfff4c2, 0xfdc35a, 0xea6a2f, 0xb3261e, 0x5c0f12]
DENSITY_STEPS   = 10

DIE_FILL     = 0xececec
MACRO_FILL   = 0x8fa6c9
MACRO_EDGE   = 0x2c3e5e
PARTITION    = 0x101010
PIN          = 0x0b8a3c
INK          = 0x1a1a1a
LABEL_FILL   = 0xffffff

# Pixels of the finished picture
MARGIN_PX     = 48
HEADER_PX     = 104
FOOTER_PX     = 110
TITLE_PX      = 34
SUBTITLE_PX   = 20
TEXT_PX       = 18
LABEL_PX      = 17
PIN_LENGTH_PX = 10
PIN_WIDTH_PX  = 2
PART_PIN_PX   = 5

DBU = 0.001


def fail(message):
    print(f"layout_picture: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Database dump
# ---------------------------------------------------------------------------

class Level:
    def __init__(self):
        self.design = None
        self.die    = None
        self.cells  = []
        self.macros = []
        self.pins   = []


def read_level(odb, dump, timeout):
    if not Path(odb).is_file():
        fail(f"missing database {odb}")
    env = dict(os.environ, PICTURE_ODB=str(odb), PICTURE_DUMP=str(dump))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "layout_picture.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("openroad is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"openroad took over {timeout} s on {odb}")
    if result.returncode != 0 or not dump.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not read {odb}")

    level = Level()
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "design" and len(fields) == 2:
            level.design = fields[1]
        elif kind == "die" and len(fields) == 5:
            level.die = db.DBox(*map(float, fields[1:]))
        elif kind == "cell" and len(fields) == 5:
            level.cells.append(db.DBox(*map(float, fields[1:])))
        elif kind == "macro" and len(fields) == 8:
            level.macros.append((fields[1], fields[2], fields[3], db.DBox(*map(float, fields[4:]))))
        elif kind == "pin" and len(fields) == 6:
            level.pins.append((fields[1], db.DBox(*map(float, fields[2:]))))
        else:
            fail(f"unparsed line {number} of the dump of {odb}: {line}")
    if level.design is None or level.die is None:
        fail(f"no design or die area in {odb}")
    return level


# ---------------------------------------------------------------------------
# Scene
# ---------------------------------------------------------------------------

ORIENTATIONS = {
    "R0":    db.DTrans.R0,
    "R90":   db.DTrans.R90,
    "R180":  db.DTrans.R180,
    "R270":  db.DTrans.R270,
    "MX":    db.DTrans.M0,
    "MY":    db.DTrans.M90,
    "MXR90": db.DTrans.M45,
    "MYR90": db.DTrans.M135,
}


def short_name(instance):
    parts = [part for part in instance.split(".") if part != "u_macro"]
    name = parts[-1] if parts else instance
    return name[2:] if name.startswith("u_") else name


class Scene:
    def __init__(self, die):
        self.die        = die
        self.cells      = []
        self.macros     = []
        self.partitions = []
        self.pins       = []


def pin_side(box, outline):
    centre = box.center()
    distances = {
        "west":  abs(centre.x - outline.left),
        "east":  abs(outline.right - centre.x),
        "south": abs(centre.y - outline.bottom),
        "north": abs(outline.top - centre.y),
    }
    return min(distances, key=distances.get)


def build_scene(top, parts):
    scene = Scene(top.die)
    scene.cells.extend(top.cells)
    for _, box in top.pins:
        scene.pins.append((box, pin_side(box, top.die), top.die))

    for instance, master, orient, box in top.macros:
        part = parts.get(master)
        if part is None:
            scene.macros.append((box, short_name(instance)))
            continue

        # A partition is placed by its orientation, then moved so that its
        # outline lands on the instance's box in the top.
        rotation = db.DTrans(ORIENTATIONS[orient])
        turned = rotation * part.die
        if abs(turned.width() - box.width()) > 0.01 or abs(turned.height() - box.height()) > 0.01:
            fail(f"{instance} is {box.width():.3f} x {box.height():.3f} um at the top, "
                 f"its database {turned.width():.3f} x {turned.height():.3f} um")
        place = db.DTrans(box.p1 - turned.p1) * rotation

        scene.partitions.append((box, short_name(instance)))
        scene.cells.extend(place * cell for cell in part.cells)
        for _, _, _, macro in part.macros:
            scene.macros.append((place * macro, None))
        for _, pin in part.pins:
            moved = place * pin
            scene.pins.append((moved, pin_side(moved, box), box))
    return scene


def density_grid(scene, tile):
    die = scene.die
    columns = math.ceil(die.width() / tile)
    rows = math.ceil(die.height() / tile)
    area = [[0.0] * columns for _ in range(rows)]

    # Cells straddling a tile edge are split between the tiles they cover.
    for cell in scene.cells:
        left, right = cell.left - die.left, cell.right - die.left
        bottom, top = cell.bottom - die.bottom, cell.top - die.bottom
        for row in range(max(0, int(bottom // tile)), min(rows, int(top // tile) + 1)):
            overlap_y = min(top, (row + 1) * tile) - max(bottom, row * tile)
            if overlap_y <= 0:
                continue
            for column in range(max(0, int(left // tile)), min(columns, int(right // tile) + 1)):
                overlap_x = min(right, (column + 1) * tile) - max(left, column * tile)
                if overlap_x > 0:
                    area[row][column] += overlap_x * overlap_y

    tiles = []
    for row in range(rows):
        for column in range(columns):
            if area[row][column] <= 0:
                continue
            box = db.DBox(die.left + column * tile, die.bottom + row * tile,
                          min(die.right, die.left + (column + 1) * tile),
                          min(die.top, die.bottom + (row + 1) * tile))
            tiles.append((box, min(1.0, area[row][column] / box.area())))
    return tiles


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def density_colour(step):
    position = step / (DENSITY_STEPS - 1) * (len(DENSITY_ANCHORS) - 1)
    index = min(int(position), len(DENSITY_ANCHORS) - 2)
    fraction = position - index
    low, high = DENSITY_ANCHORS[index], DENSITY_ANCHORS[index + 1]
    colour = 0
    for shift in (16, 8, 0):
        a, b = (low >> shift) & 0xff, (high >> shift) & 0xff
        colour |= round(a + (b - a) * fraction) << shift
    return colour


class Canvas:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.cell = self.layout.create_cell("picture")
        self.scale = scale
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, fill, frame, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, name, fill, frame, width, hollow))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def region(self, layer, region):
        self.cell.shapes(layer).insert(region)

    # Text is centred on y, and on x as well unless aligned left or right.
    def text(self, layer, string, x, y, height_px, align="centre", rotate=False):
        glyphs = self.font.text(string, DBU, height_px * self.scale / self.font.dheight())
        extent = glyphs.bbox()
        anchor = {"left": extent.left, "centre": extent.center().x, "right": extent.right}[align]
        glyphs.move(db.Vector(-anchor, -extent.center().y))
        if rotate:
            glyphs.transform(db.Trans.R90)
        glyphs.move(db.Vector(round(x / DBU), round(y / DBU)))
        self.region(layer, glyphs)
        return db.DBox(glyphs.bbox()) * DBU

    def text_width(self, string, height_px):
        glyphs = self.font.text(string, DBU, height_px * self.scale / self.font.dheight())
        return glyphs.bbox().width() * DBU


def nice_length(span):
    exponent = 10 ** math.floor(math.log10(span))
    return max(factor * exponent for factor in (1, 2, 5) if factor * exponent <= span)


def pin_marker(box, side, outline, length, width):
    centre = box.center()
    if side == "west":
        return db.DBox(outline.left - length, centre.y - width / 2, outline.left, centre.y + width / 2)
    if side == "east":
        return db.DBox(outline.right, centre.y - width / 2, outline.right + length, centre.y + width / 2)
    if side == "south":
        return db.DBox(centre.x - width / 2, outline.bottom - length, centre.x + width / 2, outline.bottom)
    return db.DBox(centre.x - width / 2, outline.top, centre.x + width / 2, outline.top + length)


def draw(scene, tiles, title, subtitle, tile, width_px, png):
    die = scene.die
    scale = die.width() / (width_px - 2 * MARGIN_PX)
    height_px = round(die.height() / scale) + HEADER_PX + FOOTER_PX
    frame = db.DBox(die.left - MARGIN_PX * scale, die.bottom - FOOTER_PX * scale,
                    die.right + MARGIN_PX * scale, die.top + HEADER_PX * scale)
    canvas = Canvas(scale)

    # Layers, drawn in this order
    die_layer       = canvas.layer("die", DIE_FILL, INK)
    density_layers  = [canvas.layer(f"density {step}", density_colour(step), density_colour(step))
                       for step in range(DENSITY_STEPS)]
    macro_layer     = canvas.layer("macro", MACRO_FILL, MACRO_EDGE)
    partition_layer = canvas.layer("partition", 0, PARTITION, width=3, hollow=True)
    pin_layer       = canvas.layer("pin", PIN, PIN)
    label_layer     = canvas.layer("label", LABEL_FILL, INK)
    ink_layer       = canvas.layer("ink", INK, INK)

    # Die and density
    canvas.box(die_layer, die)
    steps = [db.Region() for _ in range(DENSITY_STEPS)]
    for box, density in tiles:
        step = min(DENSITY_STEPS - 1, int(density * DENSITY_STEPS))
        steps[step].insert(db.Box.from_dbox(box * (1 / DBU)))
    for layer, region in zip(density_layers, steps):
        canvas.region(layer, region.merged())

    # Macros and partitions
    for box, _ in scene.macros:
        canvas.box(macro_layer, box)
    for box, _ in scene.partitions:
        canvas.box(partition_layer, box)

    # Pin shapes are far below a pixel, so each pin is drawn as a tick
    # standing out of the edge it sits on. A partition's ticks are shorter.
    for box, side, outline in scene.pins:
        length = (PIN_LENGTH_PX if outline == die else PART_PIN_PX) * scale
        canvas.box(pin_layer, pin_marker(box, side, outline, length, PIN_WIDTH_PX * scale))

    # Labels
    padding = 4 * scale
    for box, label in scene.macros + scene.partitions:
        if label is None:
            continue
        rotate = box.height() > box.width() and canvas.text_width(label, LABEL_PX) > box.width() - 2 * padding
        centre = box.center()
        extent = canvas.text(ink_layer, label, centre.x, centre.y, LABEL_PX, "centre", rotate)
        canvas.box(label_layer, extent.enlarged(padding, padding))

    # Title
    canvas.text(ink_layer, title, die.left, die.top + (HEADER_PX - 32) * scale, TITLE_PX, "left")
    canvas.text(ink_layer, subtitle, die.left, die.top + (HEADER_PX - 70) * scale, SUBTITLE_PX, "left")

    # Scale bar
    row = die.bottom - 40 * scale
    below = row - (TEXT_PX + 14) * scale
    length = nice_length(die.width() / 4)
    for segment in range(4):
        segment_box = db.DBox(die.left + segment * length / 4, row - 4 * scale,
                              die.left + (segment + 1) * length / 4, row + 4 * scale)
        canvas.box(ink_layer if segment % 2 else label_layer, segment_box)
    canvas.text(ink_layer, "0", die.left, below, TEXT_PX, "centre")
    canvas.text(ink_layer, f"{length:g} um", die.left + length, below, TEXT_PX, "centre")

    # Key
    x = die.left + length + 80 * scale
    swatch = db.DBox(0, -7 * scale, 24 * scale, 7 * scale)
    key = []
    if scene.macros:
        key.append((macro_layer, "macro", swatch))
    if scene.partitions:
        key.append((partition_layer, "partition", swatch))
    key.append((pin_layer, "pin", db.DBox(10 * scale, -PIN_LENGTH_PX / 2 * scale,
                                          (10 + PIN_WIDTH_PX) * scale, PIN_LENGTH_PX / 2 * scale)))
    for layer, name, shape in key:
        canvas.box(layer, shape.moved(x, row))
        extent = canvas.text(ink_layer, name, x + 34 * scale, row, TEXT_PX, "left")
        x = extent.right + 36 * scale

    # Density legend
    swatch_width = 26 * scale
    legend_left = die.right - DENSITY_STEPS * swatch_width
    for step, layer in enumerate(density_layers):
        canvas.box(layer, db.DBox(legend_left + step * swatch_width, row - 8 * scale,
                                  legend_left + (step + 1) * swatch_width, row + 8 * scale))
    for percent in (0, 50, 100):
        canvas.text(ink_layer, f"{percent}%", legend_left + percent / 100 * DENSITY_STEPS * swatch_width,
                    below, TEXT_PX, "centre")
    canvas.text(ink_layer, f"cell area per {tile:g} um tile", legend_left - 14 * scale, row, TEXT_PX, "right")

    render(canvas, frame, width_px, height_px, png)


def render(canvas, frame, width_px, height_px, png):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()
    for number, name, fill, frame_colour, width, hollow in canvas.styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(str(png), width_px, height_px, 0, 2, 0, frame, False)


# ---------------------------------------------------------------------------
# Command
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw a routed level as a cell density map with its macros and pins.")
    parser.add_argument("odb", help="database of the level")
    parser.add_argument("parts", nargs="*", help="databases of the partitions it holds, drawn inside them")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="title line, the design name if left out")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--tile", type=float, default=2.0, help="density tile in um")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per database read")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="layout_picture.") as folder:
        top = read_level(arguments.odb, Path(folder) / "top.txt", arguments.timeout)
        parts = {}
        for index, odb in enumerate(arguments.parts):
            part = read_level(odb, Path(folder) / f"part{index}.txt", arguments.timeout)
            parts[part.design] = part

    masters = {master for _, master, _, _ in top.macros}
    for design in parts:
        if design not in masters:
            fail(f"{design} is not placed in {top.design}")

    scene = build_scene(top, parts)
    tiles = density_grid(scene, arguments.tile)
    pins = len({name for name, _ in top.pins})
    subtitle = f"die {top.die.width():.1f} x {top.die.height():.1f} um, {len(scene.cells):,} standard cells, "
    if scene.partitions:
        subtitle += f"{len(scene.partitions)} partitions, "
    if scene.macros:
        subtitle += f"{len(scene.macros)} macros, "
    subtitle += f"{pins} pins"
    title = arguments.title or top.design

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    draw(scene, tiles, title, subtitle, arguments.tile, arguments.width, arguments.out)
    if not Path(arguments.out).is_file():
        fail(f"no picture written to {arguments.out}")
    print(f"layout_picture: wrote {arguments.out}")


if __name__ == "__main__":
    main()
