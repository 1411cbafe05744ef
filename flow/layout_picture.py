import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = ["#d04a4a", "#3a8fd0", "#3aa05a", "#e09a20", "#8a4ac0", "#20a0a0", "#c05a9a", "#7a6a30", "#5a5ad0",
                "#a0b020"]
INK = "#202020"
DIE_FILL = "#f7f7f7"
OTHER_CELLS = "#c4c4c4"
BLOCK_FILL = "#e3ebf7"
BLOCK_FRAME = "#4a6aa0"
MACRO_FILL = "#8496b4"
TEXT_PIXELS = 12


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a small labelled PNG, without a display.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the masters' sizes")
    parser.add_argument("--block-def", nargs="*", default=[], metavar="MASTER=DEF",
                        help="DEF of a hard block, whose macros are drawn inside each of its instances")
    parser.add_argument("--block-label", default="{master} {index}",
                        help="label of a block instance; {index} is the first number in its name")
    parser.add_argument("--macros", nargs="*", default=["fakeram*", "fakeregfile*"], help="macro master patterns")
    parser.add_argument("--macro-labels", nargs="*", default=[], metavar="PATTERN=LABEL",
                        help="label drawn on macros whose master matches, none if not given")
    parser.add_argument("--units", nargs="*", default=[], metavar="PREFIX=LABEL",
                        help="cells whose names start with a prefix are drawn in the unit's colour")
    parser.add_argument("--edges", nargs="*", default=[], metavar="EDGE=LABEL",
                        help="label written outside the edge (north, south, east or west)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--max-bytes", type=int, default=150_000)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in corners.groups()]
    components = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    pins = []
    for statement in section(text, "PINS", path).split(";"):
        if "SPECIAL" in statement:
            continue
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            pins.append((match.group(1).replace("\\", ""), int(match.group(2)) / units, int(match.group(3)) / units))
    return die, components, pins


def matches(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns)


def placed_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inner_box(box, frame, origin, orient):
    """A box of a block's own frame, placed with the block instance's origin and orientation."""
    (left, bottom, right, top), (width, height), (x, y) = box, frame, origin
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    if orient not in ("N", "S", "FN", "FS"):
        raise SystemExit(f"block orientation {orient} is not drawn")
    return (x + left, y + bottom, x + right, y + top)


# DRAWING
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, name=""):
        index = self.layout.layer(len(self.layers) + 1, 0, name)
        self.layers.append((index, fill, frame or fill))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(db.DBox(*box))

    def text(self, layer, string, x, y, height, anchor="centre", angle=0):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, 1.0)
        scale = height / (generator.dheight() * 0.875)  # capitals fill 7/8 of the font's cell
        box = region.bbox()
        shift_x = -box.center().x if anchor == "centre" else -box.left if anchor == "left" else -box.right
        region.move(shift_x, -box.center().y)
        region.transform(db.ICplxTrans(scale, angle, False, db.DVector(x, y) / self.layout.dbu))
        self.cell.shapes(layer).insert(region)
        return box.width() * scale * self.layout.dbu

    def save(self, path, width, target):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame in reversed(self.layers):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, target, False)
        return height


def main():
    arguments = parse_arguments()
    sizes = read_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    left, bottom, right, top = die

    # The picture is about 12% wider than the die once its margins are added, which sets the text size in um.
    text_height = TEXT_PIXELS * (right - left) * 1.12 / arguments.width

    picture = Picture()
    ink = picture.layer(INK, name="text")
    pin_layer = picture.layer(INK, name="pins")
    macro_layer = picture.layer(MACRO_FILL, BLOCK_FRAME, "macros")
    unit_layers = [picture.layer(UNIT_COLOURS[index % len(UNIT_COLOURS)]) for index in range(len(arguments.units))]
    other_layer = picture.layer(OTHER_CELLS, name="cells")
    block_layer = picture.layer(BLOCK_FILL, BLOCK_FRAME, "blocks")
    die_layer = picture.layer(DIE_FILL, "#606060", "die")
    picture.box(die_layer, die)

    units = [item.split("=", 1) for item in arguments.units]
    macro_labels = [item.split("=", 1) for item in arguments.macro_labels]
    blocks = {}
    for item in arguments.block_def:
        master, path = item.split("=", 1)
        blocks[master] = read_def(path)

    # CELLS AND BLOCKS
    missing = set()
    counts = [0] * len(units)
    macros = []
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box = placed_box(x, y, *sizes[master], orient)
        if master in blocks:
            picture.box(block_layer, box)
            inner_die, inner_components, _ = blocks[master]
            for _, inner_master, inner_x, inner_y, inner_orient in inner_components:
                if matches(inner_master, arguments.macros):
                    inner = placed_box(inner_x, inner_y, *sizes[inner_master], inner_orient)
                    macros.append((inner_master, inner_box(inner, inner_die[2:], (x, y), orient)))
            index = re.search(r"\d+", name)
            label = arguments.block_label.format(master=master, index=index.group(0) if index else "",
                                                 orient={"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}[orient])
            picture.text(ink, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text_height * 1.2)
        elif matches(master, arguments.macros):
            macros.append((master, box))
        else:
            layer = other_layer
            for index, (prefix, _) in enumerate(units):
                if name.startswith(prefix):
                    layer = unit_layers[index]
                    counts[index] += 1
                    break
            picture.box(layer, box)
    if missing:
        raise SystemExit(f"no LEF size for {len(missing)} masters, e.g. {sorted(missing)[:3]}")
    for master, box in macros:
        picture.box(macro_layer, box)
        for pattern, label in macro_labels:
            if fnmatch.fnmatch(master, pattern):
                picture.text(ink, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, text_height * 0.8,
                             angle=90 if box[3] - box[1] > box[2] - box[0] else 0)

    # PINS AND EDGES
    # Each pin is a short tick outside its edge, so that dense groups read as bars.
    tick = text_height * 0.6
    for name, x, y in pins:
        if x <= left + 0.5:
            picture.box(pin_layer, (left - tick, y - 0.2, left, y + 0.2))
        elif x >= right - 0.5:
            picture.box(pin_layer, (right, y - 0.2, right + tick, y + 0.2))
        elif y <= bottom + 0.5:
            picture.box(pin_layer, (x - 0.2, bottom - tick, x + 0.2, bottom))
        else:
            picture.box(pin_layer, (x - 0.2, top, x + 0.2, top + tick))
    gap = tick + text_height
    for item in arguments.edges:
        edge, label = item.split("=", 1)
        if edge == "north":
            picture.text(ink, label, (left + right) / 2, top + gap, text_height)
        elif edge == "south":
            picture.text(ink, label, (left + right) / 2, bottom - gap, text_height)
        elif edge == "west":
            picture.text(ink, label, left - gap, (bottom + top) / 2, text_height, angle=90)
        elif edge == "east":
            picture.text(ink, label, right + gap, (bottom + top) / 2, text_height, angle=90)
        else:
            raise SystemExit(f"unknown edge {edge}")

    # LEGEND
    # One line of swatches under the south label, wrapped at the die's width.
    entries = [(unit_layers[index], f"{label} ({counts[index]})") for index, (_, label) in enumerate(units)]
    entries += [(other_layer, "other cells"), (macro_layer, "SRAM macros")]
    row_y = bottom - gap - 2.2 * text_height
    x = left
    for layer, label in entries:
        width = text_height + 0.5 * text_height + len(label) * 0.6 * text_height * 1.1
        if x + width > right and x > left:
            x = left
            row_y -= 1.8 * text_height
        picture.box(layer, (x, row_y - text_height / 2, x + text_height, row_y + text_height / 2))
        x += 1.5 * text_height
        x += picture.text(ink, label, x, row_y, text_height * 0.9, anchor="left") + 1.5 * text_height

    margin = gap + 1.5 * text_height
    target = db.DBox(left - margin, row_y - 1.5 * text_height, right + margin, top + margin)
    height = picture.save(arguments.out, arguments.width, target)

    size = os.path.getsize(arguments.out)
    print(f"{arguments.out}: {arguments.width} x {height} pixels, {size} bytes, {len(components)} components, "
          f"{len(macros)} macros, {len(pins)} pins")
    if size > arguments.max_bytes:
        sys.exit(f"{arguments.out} is {size} bytes, over {arguments.max_bytes}")


if __name__ == "__main__":
    main()
