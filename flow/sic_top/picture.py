import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# DEF orientations as KLayout turns (quarter turns after an optional mirror at the x axis) and as OpenROAD names
ROTATION = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
            "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
ORIENT_NAME = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FS": "MX", "FW": "MXR90", "FN": "MY", "FE": "MYR90"}

# COLOURS
CLUSTER_COLOURS = [(0x1f4fb4, 0x74a7ff), (0xc25400, 0xffa655), (0x1b7f2a, 0x6fd577), (0x7b2aa3, 0xc990ea)]
INTERFACE_COLOURS = {
    "in": (0x0091c8, "ingress in_*"),
    "wr": (0x007a6a, "cluster write wr_*"),
    "eg": (0x8b4513, "egress eg_*"),
    "prior": (0xd4218c, "priors prior_*"),
    "llr": (0xe01b1b, "LLRs llr_*"),
    "apb": (0xc9a000, "APB p*"),
    "scan": (0x7f7f7f, "scan"),
    "clock": (0x000000, "clk, rst_n"),
    "control": (0x6b8e23, "cmd_*, cfg_*, stat_*"),
    "other": (0xb0b0b0, "other"),
}
MARKER_COLOURS = [0xe0001b, 0xff8c00, 0x0050ff, 0x00a000, 0xb000c0, 0x00b0b0, 0x705000, 0x000000]
SRAM_COLOUR = 0x8a9bb4
PARTITION_FILL = 0xe9eef5
CELL_COLOUR = 0xd3d3d3
KEEPOUT_COLOUR = 0xc01818
TEXT_COLOUR = 0x000000


def unescape(name):
    return name.replace("\\", "")


# LEF READING
def read_lef(path, pins=False):
    """Size and class of every macro in the file, with its pin rectangles if asked for."""
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif key == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "PORT":
                in_port = True
            elif key == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif key == "RECT" and in_port and pins:
                values = [float(word) for word in words[1:5]]
                macros[macro]["pins"].setdefault(pin, []).append((layer, db.DBox(*values)))
            elif key == "END":
                if len(words) == 1:
                    in_port = in_obs = False
                elif words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


# DEF READING
def read_def(path, sections=("COMPONENTS", "PINS", "BLOCKAGES")):
    """Die area, units and the statements of the named sections, read up to the nets."""
    design = {"units": 1000.0, "die": None}
    statements = {name: [] for name in sections}
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = db.DBox(*[value / design["units"] for value in numbers[:4]])
                elif stripped.split(" ")[0] in sections:
                    section = stripped.split(" ")[0]
                elif stripped.startswith(("SPECIALNETS", "NETS")):
                    break
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            pending = pending + " " + stripped if pending else stripped
            if pending.endswith(";"):
                statements[section].append(pending)
                pending = ""
    scale = 1.0 / design["units"]

    design["components"] = []
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in statements.get("COMPONENTS", []):
        match = pattern.match(statement)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"].append((unescape(name), master, float(x) * scale, float(y) * scale, orient))

    design["pins"] = []
    for statement in statements.get("PINS", []):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        name = unescape(statement.split()[1])
        rect = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not rect or not place:
            continue
        box = db.DBox(*[float(value) * scale for value in rect.groups()[1:]])
        shift = db.DTrans(*ROTATION[place.group(3)], float(place.group(1)) * scale, float(place.group(2)) * scale)
        design["pins"].append((name, rect.group(1), shift * box))

    design["blockages"] = []
    for statement in statements.get("BLOCKAGES", []):
        kind = re.match(r"^-\s+(LAYER\s+\S+|PLACEMENT)", statement)
        if not kind:
            continue
        layer = kind.group(1).split()[-1] if kind.group(1).startswith("LAYER") else "PLACEMENT"
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["blockages"].append((layer, db.DBox(*[float(value) * scale for value in rect])))
    return design


def placement(orient, x, y, width, height):
    """DEF places the lower left corner of the turned macro at (x, y)."""
    turn = db.DTrans(*ROTATION[orient], 0, 0)
    corner = (turn * db.DBox(0, 0, width, height)).p1
    return db.DTrans(*ROTATION[orient], x - corner.x, y - corner.y)


# INTERFACES
def interface(pin, cluster=None):
    """Interface key of a partition pin or top port: (key, cluster index or None)."""
    exchange = re.match(r"^(up|dn)(\d*)_", pin)
    if exchange:
        index = int(exchange.group(2)) if exchange.group(2) else cluster
        if index is not None and index < len(CLUSTER_COLOURS):
            return exchange.group(1), index
    for prefix, key in (("in_", "in"), ("wr_", "wr"), ("eg_", "eg"), ("prior_", "prior"), ("llr_", "llr"),
                        ("scan_", "scan"), ("cmd_", "control"), ("cfg_", "control"), ("stat_", "control")):
        if pin.startswith(prefix):
            return key, None
    if pin in ("clk", "rst_n"):
        return "clock", None
    if pin.startswith("p"):
        return "apb", None
    return "other", None


def interface_colour(key, index):
    if key in ("up", "dn"):
        return CLUSTER_COLOURS[index][0 if key == "dn" else 1]
    return INTERFACE_COLOURS[key][0]


STATION_PREFIXES = ("g_exchange_stations", "u_wr_east_station", "g_cluster_stations", "u_hub_cmd_station")


def station_colour(station):
    exchange = re.match(r"^g_exchange_stations\[(\d+)\]\.u_(up|dn)_station", station)
    if exchange and int(exchange.group(1)) < len(CLUSTER_COLOURS):
        return CLUSTER_COLOURS[int(exchange.group(1))][0 if exchange.group(2) == "dn" else 1]
    if "wr" in station:
        return INTERFACE_COLOURS["wr"][0]
    return INTERFACE_COLOURS["control"][0]


# FLOORPLAN
class Floorplan:
    """Outlines, SRAMs, keep-out, pins and station cells of the top, in microns."""

    def __init__(self, top_def, platform, partition_lefs, partition_dirs, keepout_halo):
        self.macros = {}
        for path in sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")):
            self.macros.update(read_lef(path))
        # A partition's own build folder holds its placed SRAMs. It is the
        # abstract's folder unless PARTITION_DIRS names another.
        partition_masters = {}
        for lef in partition_lefs:
            found = read_lef(lef, pins=True)
            self.macros.update(found)
            for name, macro in found.items():
                if macro["class"] == "BLOCK":
                    folders = [folder for folder in partition_dirs if os.path.exists(f"{folder}/{name}.lef")]
                    partition_masters[name] = (folders + [os.path.dirname(lef)])[0]

        design = read_def(top_def)
        self.name = os.path.basename(top_def)
        self.die = design["die"]
        self.pins = design["pins"]
        self.partitions = []
        self.srams = []
        self.cells = []
        self.stations = {}
        sram_layouts = {}
        for name, master, x, y, orient in design["components"]:
            if master in partition_masters:
                width, height = self.macros[master]["size"]
                trans = placement(orient, x, y, width, height)
                self.partitions.append({"name": name, "master": master, "orient": orient, "trans": trans,
                                        "box": trans * db.DBox(0, 0, width, height), "size": (width, height)})
                if master not in sram_layouts:
                    sram_layouts[master] = self.partition_srams(partition_masters[master], platform)
                for sram_name, sram_box in sram_layouts[master]:
                    self.srams.append((name, sram_name, trans * sram_box))
                continue
            size = self.macros.get(master, {}).get("size")
            if size is None or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            width, height = size
            box = placement(orient, x, y, width, height) * db.DBox(0, 0, width, height)
            station = name.split("/")[0]
            if station.startswith(STATION_PREFIXES):
                self.stations.setdefault(station, []).append(box.center())
            else:
                self.cells.append(box)

        # The placement blockage is the keep-out grown by its halo, and the
        # routing obstructions cover the same square.
        self.keepouts = []
        for layer, box in design["blockages"]:
            if layer != "PLACEMENT" or box.width() < 10 * keepout_halo:
                continue
            layers = sorted({name for name, other in design["blockages"] if name != "PLACEMENT" and other == box},
                            key=lambda name: (len(name), name))
            self.keepouts.append({"halo_box": box, "box": box.enlarged(-keepout_halo, -keepout_halo),
                                  "layers": layers, "halo": keepout_halo})

    def partition_srams(self, folder, platform):
        for stage in ("6_final.def", "4_place.def"):
            path = os.path.join(folder, stage)
            if os.path.exists(path):
                break
        else:
            sys.exit(f"no 6_final.def or 4_place.def in {folder}")
        found = []
        origin = None
        units = 1000.0
        with open(path) as text:
            for line in text:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if origin is None and line.startswith("DIEAREA"):
                    origin = [int(value) for value in re.findall(r"-?\d+", line)[:2]]
                if "fakeram" not in line:
                    continue
                match = re.match(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in self.macros:
                    self.macros.update(read_lef(f"{platform}/lef/{master}.lef"))
                width, height = self.macros[master]["size"]
                trans = placement(orient, (int(x) - origin[0]) / units, (int(y) - origin[1]) / units, width, height)
                found.append((unescape(name), trans * db.DBox(0, 0, width, height)))
        return found

    def partition_pins(self):
        for partition in self.partitions:
            cluster = re.search(r"(\d+)$", partition["name"])
            index = int(cluster.group(1)) if "cluster" in partition["master"] and cluster else None
            for pin, shapes in self.macros[partition["master"]]["pins"].items():
                key = interface(pin, index)
                for layer, box in shapes:
                    yield pin, key, partition["trans"] * box


def sram_label(name):
    label = name.replace("/u_ram", "").replace(".u_sram", "")
    label = re.sub(r"\[(\d+)\]", r"\1", label)
    label = re.sub(r"^(u|g)_", "", label).replace("_sram", "")
    return label


def layer_span(layers):
    if not layers:
        return ""
    numbers = [int(name[1:]) for name in layers if re.match(r"^M\d+$", name)]
    if len(numbers) == len(layers) and numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return f"{layers[0]}-{layers[-1]}"
    return ", ".join(layers)


# DRAWING
# Drawing order, bottom first, by the first word of a layer's name
LEVELS = ["die", "cells", "congestion", "partition", "sram", "keep-out", "origin", "station", "pin", "port",
          "marker", "label", "mask", "legend", "legend-text"]


class Canvas:
    """A KLayout cell with one layer per style."""

    def __init__(self, pixel):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.pixel = pixel

    def layer(self, name, fill, frame=None, pattern=0, width=1, hollow=False):
        if name not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.layers[name] = index
            self.styles.append((LEVELS.index(name.split()[0]), len(self.styles), index, fill,
                                frame if frame is not None else fill, pattern, width, hollow))
        return self.layers[name]

    def box(self, name, box, fill, **style):
        self.cell.shapes(self.layer(name, fill, **style)).insert(box)

    def polygon(self, name, polygon, fill, **style):
        self.cell.shapes(self.layer(name, fill, **style)).insert(polygon)

    def dot(self, name, point, pixels, fill):
        half = pixels * self.pixel / 2
        self.box(name, db.DBox(point.x - half, point.y - half, point.x + half, point.y + half), fill)

    def text(self, string, x, y, height, colour=TEXT_COLOUR, align="left", valign="bottom", name="label"):
        layer = self.layer(f"{name} {colour:06x}", colour, frame=False)
        halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
        vertical = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}[valign]
        self.place_text(layer, string, db.DTrans(db.DVector(x, y)), height, halign, vertical)

    def place_text(self, layer, string, trans, height, halign, valign):
        text = db.DText(string, trans, height, 2)
        text.halign = halign
        text.valign = valign
        self.cell.shapes(layer).insert(text)

    def save(self, path, box, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                           ("text-font", "2"), ("apply-text-trans", "true"), ("text-visible", "true"),
                           ("markers-visible", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for level, order, index, fill, frame, pattern, line_width, hollow in sorted(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.text_color = fill
            # KLayout draws text in the frame colour, and a text with a frame shows its origin as a dot.
            if frame is False:
                node.clear_frame_color()
                line_width = 0
            else:
                node.frame_color = frame
            node.dither_pattern = 1 if hollow else pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * box.height() / box.width()))
        # Half resolution doubles the pen, so that lines and text stay legible when the picture is shrunk.
        view.save_image_with_options(path, width, height, 0, 0, 0.5, box, False)
        print(f"wrote {path} ({width} x {height} px)")


def draw_outlines(canvas, plan, text_height, filled=True, window=None):
    """Die, partitions with their names and orientations, SRAMs and the keep-out."""
    die = plan.die
    if filled:
        canvas.box("die", die, 0xfafafa, frame=0x000000, width=1)
    else:
        canvas.box("die", die, 0x000000, hollow=True, width=1)

    for partition in plan.partitions:
        if filled:
            canvas.box("partition", partition["box"], PARTITION_FILL, frame=0x304060, width=1)
        else:
            canvas.box("partition", partition["box"], 0x304060, hollow=True, width=1)

    for partition_name, name, box in plan.srams:
        if filled:
            canvas.box("sram", box, SRAM_COLOUR, frame=0x3c4a60)
        else:
            canvas.box("sram", box, 0x3c4a60, hollow=True)

    for keepout in plan.keepouts:
        if filled:
            canvas.box("keep-out halo", keepout["halo_box"], 0xf3c0c0, frame=KEEPOUT_COLOUR, pattern=5)
            canvas.box("keep-out", keepout["box"], 0xf6dede, frame=KEEPOUT_COLOUR, width=1)
        else:
            canvas.box("keep-out halo", keepout["halo_box"], KEEPOUT_COLOUR, hollow=True)
            canvas.box("keep-out", keepout["box"], KEEPOUT_COLOUR, hollow=True)

    if not filled:
        return

    # The abstract's own origin corner shows the orientation.
    for partition in plan.partitions:
        leg = min(partition["size"]) * 0.12
        corner = db.DPolygon([db.DPoint(0, 0), db.DPoint(leg, 0), db.DPoint(0, leg)])
        canvas.polygon("origin", partition["trans"] * corner, 0x304060)

    def visible(box):
        return box & window if window else box

    for partition in plan.partitions:
        box = visible(partition["box"])
        if box.empty():
            continue
        centre = box.center()
        height = min(text_height, 0.7 * box.width() / (0.62 * len(partition["name"])))
        if height < 0.5 * text_height:
            continue
        canvas.text(partition["name"], centre.x, centre.y + 0.6 * height, height, align="center", valign="center")
        canvas.text(ORIENT_NAME.get(partition["orient"], partition["orient"]), centre.x, centre.y - 0.6 * height,
                    height, align="center", valign="center")

    for partition_name, name, box in plan.srams:
        box = visible(box)
        if box.empty() or box.width() < 3 * 0.5 * text_height:
            continue
        # Labels run up the narrow SRAMs.
        label_height = min(0.55 * text_height, 0.6 * box.width())
        centre = box.center()
        canvas.place_text(canvas.layer("label sram", 0xffffff, frame=False), sram_label(name),
                          db.DTrans(db.DTrans.R90, db.DVector(centre.x, centre.y)), label_height,
                          db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    for keepout in plan.keepouts:
        box = visible(keepout["box"])
        if box.empty():
            continue
        centre = box.center()
        layers = f"{layer_span(keepout['layers'])} obstructed"
        height = min(text_height, 0.8 * box.width() / (0.62 * len(layers)))
        canvas.text("keep-out", centre.x, centre.y + 0.8 * height, height, colour=KEEPOUT_COLOUR,
                    align="center", valign="center")
        canvas.text(layers, centre.x, centre.y - 0.8 * height, height, colour=KEEPOUT_COLOUR,
                    align="center", valign="center")


def draw_contents(canvas, plan, pin_pixels, port_pixels, station_pixels, cells=True):
    if cells:
        region = canvas.layer("cells", CELL_COLOUR)
        for box in plan.cells:
            canvas.cell.shapes(region).insert(box)

    for station, points in sorted(plan.stations.items()):
        colour = station_colour(station)
        for point in points:
            canvas.dot(f"station {colour:06x}", point, station_pixels, colour)

    for pin, (key, index), box in plan.partition_pins():
        if key is None or pin in ("VDD", "VSS"):
            continue
        colour = interface_colour(key, index)
        canvas.dot(f"pin {colour:06x}", box.center(), pin_pixels, colour)

    for pin, layer, box in plan.pins:
        key, index = interface(pin)
        colour = interface_colour(key, index)
        canvas.dot(f"port {colour:06x}", box.center(), port_pixels, colour)


def station_label(station):
    match = re.match(r"^g_\w+_stations\[(\d+)\]\.u_(\w+)_station", station)
    if match:
        return f"{match.group(2)}{match.group(1)}"
    return re.sub(r"^u_(\w+)_station$", r"\1", station).replace("_", " ")


def draw_station_labels(canvas, plan, height, window=None):
    # A station can be split on both sides of a partition, so its label goes
    # to its densest 10 um square rather than to its centre.
    for station, points in sorted(plan.stations.items()):
        if station.startswith("g_cluster_stations"):
            continue
        squares = {}
        for point in points:
            squares.setdefault((int(point.x // 10), int(point.y // 10)), []).append(point)
        densest = max(squares.values(), key=len)
        x = sum(point.x for point in densest) / len(densest)
        y = sum(point.y for point in densest) / len(densest)
        if window and not window.contains(db.DPoint(x, y)):
            continue
        canvas.text(station_label(station), x, y, height, align="center", valign="center")


def legend_entries(plan, markers=None):
    entries = [("head", "Exchange dn/up")]
    clusters = sorted({int(match.group(1)) for match in
                       (re.search(r"(\d+)$", partition["name"]) for partition in plan.partitions
                        if "cluster" in partition["master"]) if match})
    for index in clusters:
        entries.append(("pair", CLUSTER_COLOURS[index], f"u_cluster{index}"))
    used = {interface(pin)[0] for pin, layer, box in plan.pins}
    used |= {key[0] for pin, key, box in plan.partition_pins() if pin not in ("VDD", "VSS")}
    entries.append(("head", "Pins and ports"))
    for key, (colour, text) in INTERFACE_COLOURS.items():
        if key in used:
            entries.append(("swatch", colour, text))
    entries.append(("head", "Stations (dots)"))
    entries.append(("pair", CLUSTER_COLOURS[0], "exchange, by cluster"))
    entries.append(("swatch", INTERFACE_COLOURS["wr"][0], "write east"))
    entries.append(("swatch", INTERFACE_COLOURS["control"][0], "cmd and cfg"))
    entries.append(("head", "Floorplan"))
    entries.append(("box", (PARTITION_FILL, 0x304060, 0), "partition, origin corner"))
    entries.append(("box", (SRAM_COLOUR, 0x3c4a60, 0), "SRAM " + ", ".join(sorted(
        {master for master in plan.macros if master.startswith("fakeram") and plan.srams}))))
    if plan.keepouts:
        halo = plan.keepouts[0]["halo"]
        entries.append(("box", (0xf6dede, KEEPOUT_COLOUR, 0), "keep-out"))
        entries.append(("box", (0xf3c0c0, KEEPOUT_COLOUR, 5), f"{halo:g} um halo"))
    if plan.cells:
        entries.append(("box", (CELL_COLOUR, CELL_COLOUR, 0), "top standard cells"))
    entries.extend(markers or [])
    return entries


def draw_legend(canvas, entries, x, y, line):
    """Entries downwards from (x, y), one line each."""
    swatch = 0.8 * line
    for entry in entries:
        kind = entry[0]
        if kind == "head":
            y -= 0.4 * line
            canvas.text(entry[1], x, y, 0.8 * line, valign="center", name="legend-text")
        else:
            label = entry[2]
            if kind == "pair":
                canvas.box(f"legend {entry[1][0]:06x}", db.DBox(x, y - swatch / 2, x + swatch / 2, y + swatch / 2),
                           entry[1][0])
                canvas.box(f"legend {entry[1][1]:06x}", db.DBox(x + swatch / 2, y - swatch / 2, x + swatch,
                                                               y + swatch / 2), entry[1][1])
            elif kind == "swatch":
                canvas.box(f"legend {entry[1]:06x}", db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2), entry[1])
            elif kind == "box":
                fill, frame, pattern = entry[1]
                canvas.box(f"legend box {fill:06x} {pattern}", db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2),
                           fill, frame=frame, pattern=pattern)
            elif kind == "frame":
                canvas.box(f"legend frame {entry[1]:06x}", db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2),
                           entry[1], hollow=True, width=2)
            canvas.text(label, x + 1.4 * swatch, y, 0.7 * line, valign="center", name="legend-text")
        y -= line
    return y


def mask_outside(canvas, window, frame):
    """White paint over everything outside the window, below the legend."""
    dbu = canvas.layout.dbu
    outside = db.Region(frame.enlarged(10, 10).to_itype(dbu)) - db.Region(window.to_itype(dbu))
    canvas.cell.shapes(canvas.layer("mask", 0xffffff)).insert(outside)


# DETAILED-ROUTER MARKERS
def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
                layer = line.split("on Layer")[-1].strip()
                markers.append((kind, layer, db.DBox(*numbers[:4])))
    return markers


def marker_legend(markers):
    counts = {}
    for kind, layer, box in markers:
        counts.setdefault(kind, {}).setdefault(layer, 0)
        counts[kind][layer] += 1
    colours = {}
    entries = []
    for number, kind in enumerate(sorted(counts, key=lambda kind: -sum(counts[kind].values()))):
        colours[kind] = MARKER_COLOURS[number % len(MARKER_COLOURS)]
        layers = sorted(counts[kind], key=lambda name: (name[0], len(name), name))
        entries.append(("frame", colours[kind], f"{kind} {sum(counts[kind].values())} ({', '.join(layers)})"))
    return entries, colours


def floorplan_from_environment():
    build = os.path.abspath(os.environ["BUILD_DIR"])
    platform = os.path.abspath(os.environ["PLATFORM_DIR"])
    lefs = [os.path.abspath(os.environ[name]) for name in ("CLUSTER_LEF", "HUB_LEF")]
    partition_dirs = [os.path.abspath(folder) for folder in os.environ.get("PARTITION_DIRS", "").split()]
    top_def = os.environ.get("TOP_DEF") or next(
        (path for path in (f"{build}/4_place.def", f"{build}/6_final.def") if os.path.exists(path)), None)
    if top_def is None:
        sys.exit(f"no 4_place.def or 6_final.def in {build}")
    halo = os.environ.get("KEEPOUT_HALO")
    if halo is None:
        with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")) as config:
            halo = re.search(r"^export KEEPOUT_HALO\s*=\s*(\S+)", config.read(), re.M).group(1)
    return build, Floorplan(top_def, platform, lefs, partition_dirs, float(halo))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", nargs="?")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--markers", help="detailed-router report drawn on the picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--no-cells", action="store_true")
    arguments = parser.parse_args()

    build, plan = floorplan_from_environment()
    output = arguments.output or f"{build}/sic_top_floorplan.png"
    window = db.DBox(*arguments.window) if arguments.window else plan.die

    # SCALE
    # Text is sized in pixels, so the legend column is sized from its longest label.
    marker_entries = []
    markers = []
    if arguments.markers:
        markers = [marker for marker in read_markers(arguments.markers) if marker[2].overlaps(window)]
        marker_entries, colours = marker_legend(markers)
        marker_entries.insert(0, ("head", f"{os.path.basename(arguments.markers)}, {len(markers)} in view"))
    sections = []
    for entry in legend_entries(plan, marker_entries):
        if entry[0] == "head" or not sections:
            sections.append([])
        sections[-1].append(entry)
    # Sizes in lines, with a character about 0.8 of the text height
    widths = [max((0.75 * len(entry[-1]) if entry[0] == "head" else 0.58 * len(entry[-1]) + 1.2) for entry in section)
              + 1 for section in sections]
    heights = [len(section) + 0.4 for section in sections]
    line_pixels = 28
    margin = 0.02 * window.width()

    # A wide window gets its legend in columns below it, a tall one in a column beside it.
    places = []
    if window.width() > 1.2 * window.height():
        pixel = (window.width() + 2 * margin) / arguments.width
        line = line_pixels * pixel
        x = window.left
        y = window.bottom - margin - 0.2 * line
        row = 0
        for width, height in zip(widths, heights):
            if x > window.left and x + width * line > window.right + margin:
                x = window.left
                y -= row * line
                row = 0
            places.append((x, y))
            x += width * line
            row = max(row, height)
        frame = db.DBox(window.left - margin, y - row * line, window.right + margin, window.top + 2.4 * line)
    else:
        pixel = (window.width() + 2 * margin) / (arguments.width - (max(widths) + 1) * line_pixels)
        line = line_pixels * pixel
        y = window.top
        for height in heights:
            places.append((window.right + margin + line, y))
            y -= height * line
        frame = db.DBox(window.left - margin, min(window.bottom - margin, y - line),
                        window.right + margin + (max(widths) + 1) * line, window.top + 2.4 * line)

    canvas = Canvas(pixel)
    draw_outlines(canvas, plan, 1.3 * line, window=window if arguments.window else None)
    zoom = plan.die.width() / window.width()
    draw_contents(canvas, plan, pin_pixels=3 + min(zoom, 3), port_pixels=5, station_pixels=3 + min(zoom, 3),
                  cells=not arguments.no_cells)
    draw_station_labels(canvas, plan, 0.7 * line, window)

    for kind, layer, box in markers:
        size = max(box.width(), box.height(), 8 * pixel)
        centre = box.center()
        colour = colours[kind]
        canvas.box(f"marker {colour:06x}", db.DBox(centre.x - size / 2, centre.y - size / 2,
                                                 centre.x + size / 2, centre.y + size / 2), colour, hollow=True, width=2)

    mask_outside(canvas, window.enlarged(6 * pixel, 6 * pixel), frame)
    for section, (x, y) in zip(sections, places):
        draw_legend(canvas, section, x, y, line)
    title = f"sic_top, {plan.name}"
    if arguments.window:
        title += f", x {window.left:g} to {window.right:g} um, y {window.bottom:g} to {window.top:g} um"
    canvas.text(title, window.left, window.top + 1.5 * line, 1.1 * line, valign="center", name="legend-text")
    canvas.save(output, frame, arguments.width)


if __name__ == "__main__":
    main()
