# Placement picture for the README, standard cells coloured by unit

import re
import sys
import zlib
import struct

import numpy
import odb
import klayout.db as kdb

database_file, picture_file = sys.argv[1:3]

units = [
    ("transmit", r"u_tx_stage", "#4e79a7"),
    ("replay banks", r"u_replay_bank", "#f28e2b"),
    ("egress", r"u_egress", "#e15759"),
    ("spare buses", r"^u_spare_bus", "#76b7b2"),
    ("poison", r"u_poison", "#edc948"),
    ("tracker", r"u_tracker", "#59a14f"),
    ("receive", r"^u_rx_path", "#b07aa1"),
    ("sequencer", r"^u_sequencer", "#ff9da7"),
    ("registers", r"^(u_regs|u_core_reset|u_reg_reset)", "#9c755f"),
]
other_colour = "#c8c8c8"
macro_outline = "#303030"
background = "#ffffff"


def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def unit_of(name):
    for number, (_, pattern, _) in enumerate(units):
        if re.search(pattern, name):
            return number
    return -1


database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()

# Flops keep their hierarchical names and give the seed colours, with the
# drivers of named nets and the gates that read the replay RAMs (bank_beat),
# where the spare-bus crossbar begins with almost no flops of its own. Every
# other cell then takes the unit with most votes among its coloured
# neighbours, one logic level per pass outward, a net of n cells giving each
# neighbour 1/(n-1). Clock nets and nets over 40 cells (resets, scan enable,
# wide selects) carry no vote, and taps, end caps and ties stay grey.
cells = []
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
    else:
        cells.append(instance)
index = {instance.getName(): number for number, instance in enumerate(cells)}
label = numpy.array([unit_of(instance.getName()) for instance in cells])

edge_cell = []
edge_net = []
named_drivers = []
bus_inputs = []
net_count = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    net_name = net.getName()
    net_unit = unit_of(net_name)
    members = []
    for terminal in net.getITerms():
        number = index.get(terminal.getInst().getName())
        if number is None:
            continue
        members.append(number)
        if terminal.isOutputSignal() and net_unit >= 0:
            named_drivers.append((number, net_unit))
        if terminal.isInputSignal() and net_name.startswith("bank_beat"):
            bus_inputs.append(number)
    edge_cell += members
    edge_net += [net_count] * len(members)
    net_count += 1

for number, net_unit in named_drivers:
    if label[number] < 0:
        label[number] = net_unit

spare = [name for name, _, _ in units].index("spare buses")
for number in bus_inputs:
    if label[number] < 0:
        label[number] = spare

edge_cell = numpy.array(edge_cell)
edge_net = numpy.array(edge_net)
degree = numpy.bincount(edge_net, minlength=net_count)
voting = degree[edge_net] <= 40
edge_cell = edge_cell[voting]
edge_net = edge_net[voting]
weight = 1.0 / numpy.maximum(degree[edge_net] - 1, 1)
while True:
    known = label[edge_cell] >= 0
    net_votes = numpy.zeros((net_count, len(units)))
    numpy.add.at(net_votes, (edge_net[known], label[edge_cell[known]]), weight[known])
    cell_votes = numpy.zeros((len(cells), len(units)))
    numpy.add.at(cell_votes, edge_cell, net_votes[edge_net])
    open_cells = (label < 0) & (cell_votes.max(axis=1) > 0)
    if not open_cells.any():
        break
    label[open_cells] = cell_votes[open_cells].argmax(axis=1)

for number, instance in enumerate(cells):
    if instance.getMaster().getType() != "CORE":
        label[number] = -1

# canvas
width = 1600
scale = width / (die.xMax() - die.xMin())
die_height = round((die.yMax() - die.yMin()) * scale)
legend_height = 110
height = die_height + legend_height


def pixels(x, y):
    return (x - die.xMin()) * scale, die_height - (y - die.yMin()) * scale


# Cells are drawn at four times the size and averaged down, because a row
# is only 1.3 pixels high.
oversample = 4
coverage = numpy.zeros((len(units) + 1, die_height * oversample, width * oversample), dtype=numpy.uint8)
for number, instance in enumerate(cells):
    box = instance.getBBox()
    left, top = pixels(box.xMin(), box.yMax())
    right, bottom = pixels(box.xMax(), box.yMin())
    top = round(top * oversample)
    left = round(left * oversample)
    bottom = max(round(bottom * oversample), top + 1)
    right = max(round(right * oversample), left + 1)
    coverage[label[number], top:bottom, left:right] = 1
coverage = coverage.reshape(len(units) + 1, die_height, oversample, width, oversample).mean(axis=(2, 4))

palette = numpy.array([rgb(colour) for _, _, colour in units] + [rgb(other_colour)])


def blur(layers, radius):
    span = 2 * radius + 1
    for axis in (1, 2):
        padding = [(0, 0)] * 3
        padding[axis] = (radius + 1, radius)
        total = numpy.cumsum(numpy.pad(layers, padding), axis=axis)
        size = layers.shape[axis]
        layers = (numpy.take(total, range(span, span + size), axis=axis)
                  - numpy.take(total, range(size), axis=axis)) / span
    return layers


def paint(base, layers, strength):
    amount = layers.sum(axis=0)
    colour = numpy.einsum("uyx,uc->yxc", layers, palette) / numpy.maximum(amount, 1e-6)[..., None]
    alpha = (numpy.minimum(amount, 1.0) * strength)[..., None]
    return base * (1 - alpha) + colour * alpha


# The space between cells takes a pale shade of the units around it, so
# that the units read as areas at half size.
image = numpy.tile(rgb(background), (height, width, 1))
surround = blur(blur(coverage, 3), 3)
image[:die_height] = paint(image[:die_height], numpy.minimum(surround * 2.0, 1.0), 0.35)
image[:die_height] = paint(image[:die_height], coverage, 1.0)


def fill_box(left, top, right, bottom, colour, alpha=1.0):
    rows = slice(max(round(top), 0), round(bottom))
    columns = slice(max(round(left), 0), round(right))
    image[rows, columns] = image[rows, columns] * (1 - alpha) + rgb(colour) * alpha


def outline_box(left, top, right, bottom, colour, line):
    fill_box(left, top, right, top + line, colour)
    fill_box(left, bottom - line, right, bottom, colour)
    fill_box(left, top, left + line, bottom, colour)
    fill_box(right - line, top, right, bottom, colour)


font = kdb.TextGenerator.default_generator()


def write(text, x, y, size, colour, vertical=False):
    # The font cell is 0.8 units high. Glyphs are made in hundredths of a
    # pixel and rasterized with their exact coverage.
    shapes = font.text(text, 0.01, size / 0.8)
    if vertical:
        shapes = shapes.transformed(kdb.Trans(kdb.Trans.R90))
    bounds = shapes.bbox()
    columns = bounds.width() // 100 + 2
    rows = bounds.height() // 100 + 2
    origin = kdb.Point(bounds.left - 50, bounds.bottom - 50)
    grid = numpy.array(shapes.rasterize(origin, kdb.Vector(100, 100), kdb.Vector(100, 100), columns, rows))
    alpha = numpy.flipud(numpy.clip(grid / 10000.0, 0, 1))
    top = round(y - rows / 2)
    left = round(x - columns / 2)
    window = image[top:top + rows, left:left + columns]
    window[:] = window * (1 - alpha[..., None]) + rgb(colour) * alpha[..., None]


# macros, tinted by unit and labelled by channel
for instance in macros:
    box = instance.getBBox()
    left, top = pixels(box.xMin(), box.yMax())
    right, bottom = pixels(box.xMax(), box.yMin())
    name = instance.getName().replace("\\", "")
    channel = re.search(r"g_channel\[(\d+)\]", name).group(1)
    colour = units[unit_of(name)][2]
    fill_box(left, top, right, bottom, "#ffffff")
    fill_box(left, top, right, bottom, colour, 0.35)
    outline_box(left, top, right, bottom, macro_outline, 2)
    if "u_tracker" in name:
        text = f"tracker {channel}"
    else:
        text = f"replay {channel} " + ("high" if name.endswith("u_high") else "low")
    write(text, (left + right) / 2, (top + bottom) / 2, min(18, (right - left) * 0.45), macro_outline, vertical=True)

outline_box(0, 0, width, die_height, macro_outline, 2)

# legend
entries = [(name, colour) for name, _, colour in units] + [("RAM macro", None), ("taps, ties, other", other_colour)]
per_row = 6
text_size = 24
text_widths = [font.text(name, 0.01, text_size / 0.8).bbox().width() / 100 for name, _ in entries]
column_widths = [max(text_widths[column::per_row]) + 38 for column in range(per_row)]
gap = (width - 48 - sum(column_widths)) / (per_row - 1)
for number, (name, colour) in enumerate(entries):
    left = 24 + sum(column_widths[:number % per_row]) + gap * (number % per_row)
    middle = die_height + 34 + (number // per_row) * 46
    if colour is None:
        fill_box(left, middle - 12, left + 24, middle + 12, "#f0f0f0")
        outline_box(left, middle - 12, left + 24, middle + 12, macro_outline, 2)
    else:
        fill_box(left, middle - 12, left + 24, middle + 12, colour)
    write(name, left + 38 + text_widths[number] / 2, middle, text_size, "#202020")

# PNG, 8-bit RGB without filtering
pixels_out = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels_out)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(picture_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

counts = numpy.bincount(label + 1, minlength=len(units) + 1)
print("picture: " + ", ".join(f"{name} {counts[number + 1]}" for number, (name, _, _) in enumerate(units))
      + f", grey {counts[0]}")
