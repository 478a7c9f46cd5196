import argparse
import collections
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# UNITS
UNITS = [
    ("spinor input and projection", ("u_tx_in", "u_project"), 0x4e79d6),
    ("pre-multiply", ("u_premul",), 0xf28e2b),
    ("link fetch and load", ("u_link_fetch", "u_link_load"), 0x2fa84f),
    ("framing and staging", ("u_tx_frame",), 0xd83a3a),
    ("deframing", ("u_rx_deframe",), 0x9b6ad6),
    ("reorder", ("u_reorder",), 0x17b5c8),
    ("rebuild", ("u_rx_rebuild",), 0xe377c2),
    ("APB registers", ("u_apb_regs",), 0xb5a300),
]
BUFFER_COLOUR = 0xb4b4b4
CLOCK_TREE_COLOUR = 0x505050
SPARE_COLOUR = 0xff00ff
UNASSIGNED_COLOUR = 0x000000
MACRO_COLOUR = 0xf2f2f2
LINE_COLOUR = 0x000000

MACRO_USES = [
    ("u_link_store_data", "link store"),
    ("u_link_store_last", "link store, entry 8"),
    ("u_reorder_data_", "reorder data"),
    ("u_reorder_tag", "reorder tags"),
    ("u_staging", "staging"),
]

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
UNLINKED_PINS = {"CLK", "GCLK", "SE", "SI"}
NET_PINS_MAX = 32
CONNECTION_LEVELS = 6

# SIZES
# Lengths are in um of the layout. The text is KLayout's stroke font, which has capitals only.
MARGIN = 2.0
TEXT_HEIGHT = 2.4
LEGEND_ROW = 4.4
LEGEND_COLUMNS = 4
MACRO_TEXT_MAX = 3.2
BAND_GAP = 2.0
BAND_LINE = 0.4
BAND_SHADE = 0.5
SPARE_FRAME = 2.5
SPARE_LINE = 3
SLICE_SHADE = 0.75
OVERSAMPLING = 2


# LAYOUT
def read_lef_sizes(paths):
    """Size in um of every cell in the LEF files, and the names of the macros."""
    sizes = {}
    blocks = set()
    for path in paths:
        cell = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif cell and words[0] == "SIZE":
                    sizes[cell] = (float(words[1]), float(words[3]))
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(cell)
    return sizes, blocks


def statement(keyword, pattern, text, path):
    match = re.search(f"^{keyword}{pattern}", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no {keyword} statement")
    return match


def read_def(path):
    """Die area in um, the placed components and the pins of every net, with the clock nets marked."""
    text = Path(path).read_text()
    scale = float(statement("UNITS", r" DISTANCE MICRONS (\d+)", text, path).group(1))
    corners = statement("DIEAREA", r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, path).groups()
    die = [int(value) / scale for value in corners]

    section = statement("COMPONENTS", r" (\d+) ;(.*?)^END COMPONENTS", text, path)
    placement = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    components = {}
    for name, master, x, y, orientation in placement.findall(section.group(2)):
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {section.group(1)} components declared, {len(components)} placed")

    section = statement("NETS", r" \d+ ;(.*?)^END NETS", text, path)
    connection = re.compile(r"\( (\S+) (\S+) \)")
    nets = []
    for net in section.group(1).split(";\n"):
        head, _, rest = net.partition(" + ")
        pins = connection.findall(head)
        if pins:
            nets.append((pins, rest.startswith("USE CLOCK")))
    return die, components, nets


def unit_by_name(name, prefixes):
    return prefixes.get(name.split(".", 1)[0])


# UNIT OF EACH CELL
# A cell whose name begins with a unit's instance belongs to that unit. Every other cell takes its unit from
# its neighbours, the cells that share a net with it (clock and scan pins, and nets of more than NET_PINS_MAX
# pins, left out): in each of CONNECTION_LEVELS rounds, a cell still without a unit takes the one that most
# of its neighbours with a unit have. Buffers and inverters added by the layout stages pass a unit on in the
# same way but are drawn grey, dark grey when they drive a clock net.
def assign_units(components, nets, blocks):
    prefixes = {prefix: index for index, (_, names, _) in enumerate(UNITS) for prefix in names}
    unit = {}
    kind = {}
    for name, (master, _, _, _) in components.items():
        if PHYSICAL_CELL.match(master):
            continue
        by_name = unit_by_name(name, prefixes)
        if master in blocks:
            kind[name] = "macro"
        elif name.startswith("spare_"):
            kind[name] = "spare"
        elif by_name is not None:
            kind[name] = "name"
        elif not SYNTHESIS_NAME.match(name) and BUFFER_CELL.match(master):
            kind[name] = "buffer"
        else:
            kind[name] = "connection"
        if by_name is not None:
            unit[name] = by_name

    neighbours = collections.defaultdict(set)
    for pins, clock in nets:
        if clock:
            for component, _ in pins:
                if kind.get(component) == "buffer":
                    kind[component] = "clock"
            continue
        members = [component for component, pin in pins if component in kind and pin not in UNLINKED_PINS]
        if len(members) > NET_PINS_MAX:
            continue
        for component in members:
            neighbours[component].update(members)

    for _ in range(CONNECTION_LEVELS):
        found = {}
        for name in kind:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        unit.update(found)
    return unit, kind


# SLICE BANDS
# The bands of connected banks overlap bit by bit, so outlines of single bands or banks would cover whole
# regions with lines. The outline drawn is that of the union of each unit's bands, with gaps below BAND_GAP
# closed.
def read_bands(path, die):
    """The slice registers, and the union of each unit's slice bands in dbu, cut to the die."""
    prefixes = {prefix: index for index, (_, names, _) in enumerate(UNITS) for prefix in names}
    registers = set()
    bands = collections.defaultdict(db.Region)
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        for line in lines:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(row) < 8:
                raise ValueError(f"{path}: line not read: {line.strip()}")
            index = unit_by_name(row["bank"], prefixes)
            if index is None:
                raise ValueError(f"{path}: bank {row['bank']} is in no unit")
            registers.add(row["register"])
            corners = (round(float(row[key]) * 1000) for key in ("band_x0", "band_y0", "band_x1", "band_y1"))
            bands[index].insert(db.Box(*corners))
    if not registers:
        raise ValueError(f"{path}: no slice registers")
    closing = round(BAND_GAP * 500)
    inside = db.Region(db.Box(*(round(value * 1000) for value in die)))
    outlines = {index: region.merged().sized(closing).sized(-closing) & inside for index, region in bands.items()}
    return registers, outlines


# DRAWING
def darker(colour, factor):
    return sum(int(((colour >> shift) & 0xff) * factor) << shift for shift in (16, 8, 0))


def cell_box(x, y, orientation, size):
    width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
    return db.DBox(x, y, x + width, y + height)


def text(string, height):
    """The string as polygons in dbu, capitals of the given height in um, from the origin."""
    generator = db.TextGenerator.default_generator()
    return generator.text(string.upper(), 0.001, height / 0.8)


def stacked(lines, length, thickness):
    """Lines of text one above the other, as high as fits in length by thickness, up to MACRO_TEXT_MAX."""
    widest = max(text(line, 1.0).bbox().width() / 1000 for line in lines)
    height = min(MACRO_TEXT_MAX, length / widest, thickness / (1.5 * len(lines)))
    region = db.Region()
    for row, line in enumerate(lines):
        region += text(line, height).moved(0, -round(row * 1.5 * height * 1000))
    return region, height


def macro_label(name, box):
    """The macro's use in the middle of its box, along its long side, on two lines where that reads larger."""
    use = next((use for key, use in MACRO_USES if key in name), name)
    index = re.search(r"g_staging\\\[(\d+)\\\]", name)
    if index:
        use = f"{use} {index.group(1)}"
    upright = box.height() > box.width()
    length = 0.9 * (box.height() if upright else box.width())
    thickness = box.width() if upright else box.height()
    label, height = stacked([use], length, thickness)
    if " " in use:
        split, split_height = stacked(use.rsplit(" ", 1), length, thickness)
        if split_height > 1.2 * height:
            label = split
    if upright:
        label = label.transformed(db.Trans.R90)
    bounds = label.bbox()
    centre = box.center()
    return label.moved(round(centre.x * 1000) - bounds.center().x, round(centre.y * 1000) - bounds.center().y)


class Picture:
    """A layout with one layer for each colour and style, in drawing order."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width))
        return self.top.shapes(index)


def draw_layout(picture, die, components, sizes, unit, kind, registers, bands):
    """Cells, macros, die and band outlines; returns the shapes of the text layer."""
    picture.layer(None, LINE_COLOUR, 1).insert(db.DBox(*die))
    cells = [picture.layer(colour) for _, _, colour in UNITS]
    slice_registers = [picture.layer(darker(colour, SLICE_SHADE)) for _, _, colour in UNITS]
    buffers = picture.layer(BUFFER_COLOUR)
    clock_tree = picture.layer(CLOCK_TREE_COLOUR)
    spares = picture.layer(SPARE_COLOUR)
    spare_frames = picture.layer(None, SPARE_COLOUR, SPARE_LINE)
    clusters = collections.defaultdict(db.DBox)
    unassigned = picture.layer(UNASSIGNED_COLOUR)
    band_outlines = [picture.layer(darker(colour, BAND_SHADE)) for _, _, colour in UNITS]
    macros = picture.layer(MACRO_COLOUR, LINE_COLOUR, 1)
    labels = picture.layer(LINE_COLOUR)

    for name, cell_kind in kind.items():
        master, x, y, orientation = components[name]
        box = cell_box(x, y, orientation, sizes[master])
        if cell_kind == "macro":
            macros.insert(box)
            labels.insert(macro_label(name, box))
        elif cell_kind == "buffer":
            buffers.insert(box)
        elif cell_kind == "clock":
            clock_tree.insert(box)
        elif cell_kind == "spare":
            spares.insert(box)
            clusters[name.split("_")[1]] += box
        elif name not in unit:
            unassigned.insert(box)
        elif name in registers:
            slice_registers[unit[name]].insert(box)
        else:
            cells[unit[name]].insert(box)

    for cluster in clusters.values():
        spare_frames.insert(cluster.enlarged(SPARE_FRAME, SPARE_FRAME))

    line = round(BAND_LINE * 1000)
    for index, region in bands.items():
        band_outlines[index].insert(region - region.sized(-line))
    return labels


# LEGEND
def draw_legend(picture, die, labels, entries, caption):
    """Swatches and names in rows under the die, the caption's lines below them; returns the lowest y in um."""
    column = (die[2] - die[0]) / LEGEND_COLUMNS
    top = die[1] - MARGIN - LEGEND_ROW / 2
    swatch = 1.2 * TEXT_HEIGHT
    for position, (name, parts) in enumerate(entries):
        row, col = divmod(position, LEGEND_COLUMNS)
        x = die[0] + col * column
        y = top - row * LEGEND_ROW
        part_width = swatch / len(parts)
        for part, (fill, frame) in enumerate(parts):
            left = x + part * part_width
            box = db.DBox(left, y - swatch / 2, left + part_width, y + swatch / 2)
            picture.layer(fill, frame, 0 if frame is None else 1).insert(box)
        label = text(name, TEXT_HEIGHT)
        labels.insert(label.moved(round((x + 1.5 * swatch) * 1000), round(y * 1000) - label.bbox().center().y))
    y = top - (len(entries) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS * LEGEND_ROW
    for line in caption:
        label = text(line, TEXT_HEIGHT)
        labels.insert(label.moved(round(die[0] * 1000), round(y * 1000) - label.bbox().center().y))
        y -= LEGEND_ROW
    return y + LEGEND_ROW / 2


def legend_entries(counts, unassigned):
    entries = [(name, [(colour, None)]) for name, _, colour in UNITS]
    example = UNITS[1][2]
    entries.append(("slice registers, darker", [(example, None), (darker(example, SLICE_SHADE), None)]))
    entries.append(("slice bands of a unit", [(None, darker(example, BAND_SHADE))]))
    entries.append(("buffers added in layout", [(BUFFER_COLOUR, None)]))
    if counts["clock"]:
        entries.append(("clock tree", [(CLOCK_TREE_COLOUR, None)]))
    if counts["spare"]:
        entries.append(("spare cells, framed", [(SPARE_COLOUR, SPARE_COLOUR)]))
    if unassigned:
        entries.append(("no unit found", [(UNASSIGNED_COLOUR, None)]))
    entries.append(("SRAM macro", [(MACRO_COLOUR, LINE_COLOUR)]))
    return entries


# IMAGE
def save_image(picture, box, width, path):
    """Draws the picture's layers offscreen into a PNG of the given width; returns its height in pixels."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture.layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, line_width in picture.styles:
        info = picture.layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = frame
        properties.width = line_width
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, box, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draws a placed or routed layout with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--slices", required=True, help="the slice bands that placement recorded")
    parser.add_argument("--title", required=True, help="the caption's first words")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    parser.add_argument("--out", required=True, help="the PNG file")
    arguments = parser.parse_args()
    start = time.time()

    try:
        sizes, blocks = read_lef_sizes(arguments.lef)
        die, components, nets = read_def(arguments.def_file)
        registers, bands = read_bands(arguments.slices, die)
    except (OSError, ValueError, KeyError) as error:
        print(f"picture: cannot read the layout: {error}")
        return 1
    unit, kind = assign_units(components, nets, blocks)
    missing = sorted({components[name][0] for name in kind} - set(sizes))
    if missing:
        print(f"picture: no LEF size for {', '.join(missing)}")
        return 1

    counts = collections.Counter(kind.values())
    logic = counts["name"] + counts["connection"]
    by_connection = sum(1 for name, cell_kind in kind.items() if cell_kind == "connection" and name in unit)
    unassigned = counts["connection"] - by_connection
    cells = logic + counts["buffer"] + counts["clock"] + counts["spare"]
    share = 100.0 * by_connection / logic
    caption = [
        f"{arguments.title} ({Path(arguments.def_file).name}), {cells:,} cells without fill, decap and tap cells.",
        f"Unit by instance name for {counts['name']:,} cells, by connection for {by_connection:,} ({share:.0f}%).",
    ]

    picture = Picture()
    labels = draw_layout(picture, die, components, sizes, unit, kind, registers, bands)
    bottom = draw_legend(picture, die, labels, legend_entries(counts, unassigned), caption)
    box = db.DBox(die[0] - MARGIN, bottom, die[2] + MARGIN, die[3] + MARGIN)
    height = save_image(picture, box, arguments.width, arguments.out)
    print(f"picture: {arguments.out}, {arguments.width} x {height} px, {cells} cells, {counts['name']} by name, "
          f"{by_connection} by connection ({share:.1f}%), {unassigned} without a unit, "
          f"{counts['buffer'] + counts['clock']} buffers, {len(registers & kind.keys())} of {len(registers)} "
          f"slice registers placed, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
