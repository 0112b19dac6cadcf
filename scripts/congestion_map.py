import argparse
import math
import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "sic_top"))
import picture  # noqa: E402

# Usage over capacity, by gcell. The router counts the tracks under an
# obstruction as used, so a partition reads full on the layers that it blocks.
CLASSES = [
    ("70 to 90 %", 0xfbeaa0, lambda usage, capacity: capacity and 0.7 <= usage / capacity < 0.9),
    ("90 to 99 %", 0xf5a04a, lambda usage, capacity: capacity and 0.9 <= usage / capacity < 1.0),
    ("full or obstructed", 0xc3cad6, lambda usage, capacity: capacity and usage == capacity),
    ("over capacity", 0xd00000, lambda usage, capacity: usage > capacity),
    ("no tracks", 0x808080, lambda usage, capacity: capacity == 0 and usage == 0),
]


def gcell_class(usage, capacity):
    for number, (label, colour, test) in enumerate(CLASSES):
        if test(usage, capacity):
            return number
    return None


def read_usage(path):
    grid = {"layers": []}
    layer = None
    capacity = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "dbu":
                dbu = float(words[1])
            elif words[0] == "die":
                grid["die"] = db.DBox(*[float(value) / dbu for value in words[1:5]])
            elif words[0] in ("x", "y"):
                grid[words[0]] = [float(value) / dbu for value in words[1:]]
            elif words[0] == "layer":
                layer = {"name": words[1], "direction": words[2].lower(), "rows": []}
                grid["layers"].append(layer)
            elif words[0] == "c":
                capacity = [int(value) for value in words[1:]]
            elif words[0] == "u":
                layer["rows"].append((capacity, [int(value) for value in words[1:]]))
    grid["layers"] = [layer for layer in grid["layers"] if any(any(row[0]) for row in layer["rows"])]
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--database", help="global-routed database, by default 6_global_route.odb of BUILD_DIR")
    parser.add_argument("--usage", help="gcell dump, written from the database when it is missing")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--columns", type=int, default=3)
    arguments = parser.parse_args()

    build, plan = picture.floorplan_from_environment()
    database = arguments.database or f"{build}/6_global_route.odb"
    usage_path = arguments.usage or f"{build}/reports/6_gcell_usage.txt"
    if not os.path.exists(usage_path) or os.path.getmtime(usage_path) < os.path.getmtime(database):
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gcell_usage.tcl")
        subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], check=True,
                       env=dict(os.environ, DESIGN_DB=database, USAGE_OUT=usage_path))
    grid = read_usage(usage_path)
    edges_x = grid["x"] + [grid["die"].right]
    edges_y = grid["y"] + [grid["die"].top]

    # PANELS
    die = plan.die
    gap = 0.05 * die.width()
    columns = min(arguments.columns, len(grid["layers"]))
    rows = math.ceil(len(grid["layers"]) / columns)
    pixel = (columns * die.width() + (columns + 1) * gap) / arguments.width
    line = 28 * pixel
    title = 1.6 * line
    offsets = []
    for number in range(len(grid["layers"])):
        row, column = divmod(number, columns)
        offsets.append(db.DVector(gap + column * (die.width() + gap) - die.left,
                                  -row * (die.height() + gap + title) - die.bottom))

    canvas = picture.Canvas(pixel)
    outline = canvas.layout.create_cell("outline")
    top = canvas.cell
    canvas.cell = outline
    picture.draw_outlines(canvas, plan, line, filled=False)
    canvas.cell = top

    dbu = canvas.layout.dbu
    used = set()
    for layer, offset in zip(grid["layers"], offsets):
        # Runs of equal class along each row keep the shape count down.
        regions = [db.Region() for _ in CLASSES]
        over = 0
        overflow = 0
        for row, (capacity, usage) in enumerate(layer["rows"]):
            start = 0
            classes = [gcell_class(used, total) for used, total in zip(usage, capacity)]
            over += sum(1 for used, total in zip(usage, capacity) if used > total)
            overflow += sum(used - total for used, total in zip(usage, capacity) if used > total)
            for column in range(1, len(classes) + 1):
                if column < len(classes) and classes[column] == classes[start]:
                    continue
                if classes[start] is not None:
                    box = db.DBox(edges_x[start], edges_y[row], edges_x[column], edges_y[row + 1])
                    regions[classes[start]].insert((box.moved(offset)).to_itype(dbu))
                start = column
        # Single gcells over capacity grow by a pixel, so that they stay visible when the picture is shrunk.
        regions[3] = regions[3].merged().sized(int(pixel / dbu))
        for number, region in enumerate(regions):
            if not region.is_empty():
                used.add(number)
            canvas.cell.shapes(canvas.layer(f"congestion {number}", CLASSES[number][1])).insert(region.merged())
        canvas.cell.insert(db.DCellInstArray(outline.cell_index(), db.DTrans(offset)))
        canvas.text(f"{layer['name']} {layer['direction']}, {over} over",
                    die.left + offset.x, die.top + offset.y + 0.7 * line, 0.85 * line, valign="center",
                    name="legend-text")
        print(f"{layer['name']:4} {layer['direction']:10} gcells over capacity {over:6}  overflow {overflow:6}")

    # LEGEND
    bottom = die.bottom + offsets[-1].y - gap
    x = gap
    swatch = 0.8 * line
    for label, colour, test in [entry for number, entry in enumerate(CLASSES) if number in used]:
        canvas.box(f"legend {colour:06x}", db.DBox(x, bottom - swatch, x + swatch, bottom), colour)
        canvas.text(label, x + 1.4 * swatch, bottom - swatch / 2, 0.8 * line, valign="center", name="legend-text")
        x += (0.6 * len(label) + 3) * line
    canvas.text(f"Usage over capacity per gcell in {os.path.basename(database)}, over: gcells over capacity", gap, bottom - 2.2 * line, 0.8 * line, valign="center",
                name="legend-text")

    frame = db.DBox(0, bottom - 3.2 * line, columns * (die.width() + gap) + gap, die.top + title)
    canvas.save(arguments.output, frame, arguments.width)


if __name__ == "__main__":
    main()
