# layout as a small PNG from the database: macros grey, flops blue, clock gates red, clock
# buffers orange, other cells green, taps pale, pins magenta; routed wires of the chosen
# layers over the cells, or the top's H-tree alone
import argparse
import fnmatch
import struct
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image")
parser.add_argument("pixels_per_um", type=float)
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um, default the die")
parser.add_argument("--layers", default="", help="routing layers drawn over the cells, e.g. M2,M3")
parser.add_argument("--inside", nargs=2, action="append", default=[], metavar=("MASTER", "DATABASE"),
                    help="draw the cells of a block master from its own database")
parser.add_argument("--clock-tree", action="store_true", help="the H-tree and its taps only, over grey blocks")
parser.add_argument("--names", default="",
                    help="label the instances that match this pattern, a quarter up their visible part")
parser.add_argument("--label", nargs=3, action="append", default=[], metavar=("X", "Y", "TEXT"))
parser.add_argument("--solid-cells", action="store_true", help="cells in full colour under the wires")
parser.add_argument("--wire-opacity", type=float, default=1.0, help="factor on every layer's opacity")
parser.add_argument("--clock-wires", action="store_true", help="the clock nets' wires in black over the rest")
parser.add_argument("--nets", default="", help="a file of net names: only their wires are drawn")
parser.add_argument("--stretch", type=float, default=1.0, help="vertical scale over the horizontal one")
parser.add_argument("--source", default="", help="run name for the image's comment")
arguments = parser.parse_args()

colours = {
    "background": (255, 255, 255), "core": (246, 246, 240), "outline": (120, 120, 120),
    "macro": (150, 150, 150), "macro_edge": (60, 60, 60), "tap": (215, 215, 200), "flop": (40, 90, 200),
    "gate": (220, 30, 30), "clock": (255, 140, 0), "logic": (70, 170, 90), "pin": (200, 0, 160),
    "blockage": (255, 225, 225), "partition": (200, 200, 200), "level1": (20, 60, 200),
    "level2": (0, 150, 190), "level3": (120, 60, 190), "trunk": (0, 0, 0), "top_clock": (40, 160, 70),
}
# layer colour and opacity; the upper layers carry fewer wires and are drawn stronger
layer_colours = {
    "M1": ((120, 120, 120), 0.4), "M2": ((40, 40, 150), 0.45), "M3": ((170, 30, 30), 0.45),
    "M4": ((100, 100, 100), 0.45), "M5": ((190, 120, 0), 0.55), "M6": ((150, 0, 210), 0.7),
    "M7": ((0, 150, 150), 0.8), "M8": ((90, 60, 30), 0.6), "M9": ((200, 170, 0), 0.6),
}
routed_layers = [name for name in arguments.layers.split(",") if name]
drawn_nets = set(open(arguments.nets).read().split()) if arguments.nets else None

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
scale = arguments.pixels_per_um
scale_y = scale * arguments.stretch
die = block.getDieArea()
if arguments.window:
    left, bottom, right, top = (round(value * units) for value in arguments.window)
else:
    left, bottom, right, top = die.xMin(), die.yMin(), die.xMax(), die.yMax()
width = int((right - left) / units * scale) + 1
height = int((top - bottom) / units * scale_y) + 1
image = [bytearray(bytes(colours["background"]) * width) for _ in range(height)]


def pixel_box(x0, y0, x1, y1):
    column0 = int((x0 - left) / units * scale)
    column1 = max(column0, int((x1 - left) / units * scale) - 1)
    row0 = int((y0 - bottom) / units * scale_y)
    row1 = max(row0, int((y1 - bottom) / units * scale_y) - 1)
    return max(column0, 0), min(column1, width - 1), max(row0, 0), min(row1, height - 1), column0, column1, row0, row1


def fill(x0, y0, x1, y1, colour, outline=None, opacity=1.0, grow=0):
    first, last, low, high, column0, column1, row0, row1 = pixel_box(x0, y0, x1, y1)
    first, low = max(first - grow, 0), max(low - grow, 0)
    last, high = min(last + grow, width - 1), min(high + grow, height - 1)
    for y in range(low, high + 1):
        row = image[height - 1 - y]
        for x in range(first, last + 1):
            edge = outline and (x in (column0, column1) or y in (row0, row1))
            paint = outline if edge else colour
            if opacity >= 1.0 or edge:
                row[3 * x:3 * x + 3] = bytes(paint)
            else:
                row[3 * x:3 * x + 3] = bytes(int(old + (new - old) * opacity) for old, new in zip(row[3 * x:3 * x + 3], paint))


def fill_box(box, colour, outline=None, opacity=1.0, offset=(0, 0), grow=0):
    fill(box.xMin() + offset[0], box.yMin() + offset[1], box.xMax() + offset[0], box.yMax() + offset[1],
         colour, outline, opacity, grow)


def pale(colour):
    return tuple(int(255 - (255 - value) * 0.45) for value in colour)


def cell_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap" if name.startswith("TAPCELL") else None
    if name.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            return "clock"
    return "logic"


def draw_cells(cells_block, offset, faint):
    for inst in cells_block.getInsts():
        kind = cell_kind(inst)
        if kind is None or kind == "macro" and inst.getMaster().getName() in inside:
            continue
        if kind == "macro":
            fill_box(inst.getBBox(), colours["macro"], colours["macro_edge"], offset=offset)
        else:
            fill_box(inst.getBBox(), pale(colours[kind]) if faint else colours[kind], offset=offset)


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if not path_shape.shape.isVia():
                yield path_shape.shape


# 5 x 7 glyphs, one hex pair a row, drawn at twice their size
glyphs = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
    " ": "00000000000000", "_": "0000000000001f", ".": "00000000000c0c", "-": "0000001f000000",
    "/": "00010204081000", "(": "02040808080402", ")": "08040202020408", ",": "000000000c0408",
    ":": "000c0c000c0c00",
}


def label(x_um, y_um, text):
    size = 2
    text = text.lower()
    text_width = len(text) * 6 * size
    text_height = 7 * size
    column = int((x_um * units - left) / units * scale) - text_width // 2
    row = height - 1 - int((y_um * units - bottom) / units * scale_y) - text_height // 2
    for y in range(row - 2, row + text_height + 2):
        for x in range(column - 2, column + text_width + 1):
            if 0 <= x < width and 0 <= y < height:
                image[y][3 * x:3 * x + 3] = b"\xff\xff\xff"
    for index, character in enumerate(text):
        rows = bytes.fromhex(glyphs.get(character, glyphs[" "]))
        for glyph_row, bits in enumerate(rows):
            for glyph_column in range(5):
                if not bits & (0x10 >> glyph_column):
                    continue
                for dy in range(size):
                    for dx in range(size):
                        x = column + (index * 6 + glyph_column) * size + dx
                        y = row + glyph_row * size + dy
                        if 0 <= x < width and 0 <= y < height:
                            image[y][3 * x:3 * x + 3] = b"\x00\x00\x00"


inside = {}
for master_name, inside_path in arguments.inside:
    inside_database = odb.dbDatabase.create()
    odb.read_db(inside_database, inside_path)
    inside[master_name] = inside_database.getChip().getBlock()

fill_box(block.getCoreArea(), colours["core"], colours["outline"])
for blockage in block.getBlockages():
    fill_box(blockage.getBBox(), colours["blockage"])

if arguments.clock_tree:
    # the H-tree: the clock input and trunk buffers black, arms by level, taps red, the top's own roots green
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill_box(inst.getBBox(), colours["partition"], colours["outline"])
    grow = max(1, int(scale))
    for net in block.getNets():
        name = net.getName()
        if name == "clk":
            colour = colours["trunk"]
        elif name.startswith("clk_arm_"):
            colour = colours["level%d" % (int(name.split("_")[2]) + 1)]
        elif name.startswith("clk_tap_"):
            colour = colours["gate"]
        else:
            continue
        for shape in wire_shapes(net):
            fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), colour, grow=grow)
    for inst in block.getInsts():
        for prefix, kind in (("clk_tap_", "gate"), ("clk_trunk_", "trunk"), ("clk_top_", "top_clock")):
            if inst.getName().startswith(prefix):
                fill_box(inst.getBBox(), colours[kind], grow=grow + 1)
else:
    faint = bool(routed_layers) and not arguments.solid_cells
    draw_cells(block, (0, 0), faint)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in inside:
            continue
        box = inst.getBBox()
        inner_die = inside[master.getName()].getDieArea()
        offset = (box.xMin() - inner_die.xMin(), box.yMin() - inner_die.yMin())
        fill_box(box, colours["core"], colours["macro_edge"])
        draw_cells(inside[master.getName()], offset, bool(routed_layers))
    for layer_name in routed_layers:
        colour, opacity = layer_colours[layer_name]
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if drawn_nets is not None and net.getName() not in drawn_nets:
                continue
            for shape in wire_shapes(net):
                if shape.getTechLayer().getName() == layer_name:
                    fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), colour,
                         opacity=opacity * arguments.wire_opacity)

if arguments.clock_wires:
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            for shape in wire_shapes(net):
                fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), colours["trunk"])
    for inst in block.getInsts():
        for prefix, kind in (("clk_tap_", "gate"), ("clk_trunk_", "trunk")):
            if inst.getName().startswith(prefix):
                fill_box(inst.getBBox(), colours[kind], grow=2)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND") or arguments.clock_tree and bterm.getName() != "clk":
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            fill_box(pin_box, colours["pin"], grow=1)

if arguments.names:
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getName(), arguments.names):
            box = inst.getBBox()
            low, high = max(box.yMin(), bottom), min(box.yMax(), top)
            label((box.xMin() + box.xMax()) / 2 / units, (3 * low + high) / 4 / units, inst.getName())
for x_um, y_um, text in arguments.label:
    label(float(x_um), float(y_um), text)

raw = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


comment = "generated by flow/common/layout_image.py" + (" from " + arguments.source if arguments.source else "")
with open(arguments.image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"layout image: {arguments.image}, {width} x {height} pixels")
