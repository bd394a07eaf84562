# Placement picture and table

import glob
import os
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "")
LEF_FILES = sorted(glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")))
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|ICG)")
BANK = re.compile(r"^u_regfile\.bank_slice\[(\d+)\]\.")
LANE = re.compile(r"^lane_slice\[(\d+)\]\.u_(mac|lms)_lane\.")
MACRO = re.compile(r"^u_tx_intake\.u_history_(\d+)\.u_ram$")
UNITS = [
    ("u_basis.", "basis"),
    ("u_tx_intake.", "tx"),
    ("u_rx_path.", "rx"),
    ("u_apb_regs.", "apb"),
    ("u_sync_", "crossing"),
    ("u_cdc_", "crossing"),
    ("u_sequencer.", "sequencer"),
    ("u_regfile.", "regfile"),
]


def fail(message):
    print(f"FAIL  placement: {message}")
    sys.exit(1)


# Read cell sizes and output pins
def read_lefs():
    if not LEF_FILES:
        fail(f"no LEF files under FLOW_HOME ({FLOW_HOME or 'not set'})")
    sizes = {}
    outputs = {}
    master = pin = None
    for path in LEF_FILES:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not sizes:
        fail(f"no cell sizes in the LEF files under {FLOW_HOME}")
    return sizes, outputs


# Read the placed cells and their nets
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and components and nets):
        fail(f"{path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    cells = {}
    placed = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    for match in placed.finditer(components.group(1)):
        name = match.group(1).replace("\\", "")
        cells[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    if not cells:
        fail(f"no placed cells in {path}")
    connections = []
    pair = re.compile(r"\( (\S+) (\S+) \)")
    for record in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        head = record.split(" + ", 1)[0].split(" ;", 1)[0]
        pins = [(instance.replace("\\", ""), pin) for instance, pin in pair.findall(head) if instance != "PIN"]
        connections.append(pins)
    return die_box, cells, connections


# Sort each cell into its unit
def unit_of(name):
    match = BANK.match(name)
    if match:
        return ("bank", int(match.group(1)))
    match = LANE.match(name)
    if match:
        return (match.group(2), int(match.group(1)))
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return (unit, None)
    return ("other", None)


# Give the register file's unnamed logic to the bank it serves
# Synthesis names the read multiplexers and write logic of the register
# file without a bank, so they are traced through the netlist instead. A
# cell in the input cone of one bank's registers writes that bank. A cell
# outside every input cone that only one bank's registers drive reads it.
# The rest (decoders, staged samples) is shared.
def trace_banks(cells, connections, outputs):
    def loose(name):
        return name.startswith("u_regfile.") and not BANK.match(name)

    def registered(name):
        return REGISTER.match(cells[name][0]) is not None

    drivers = {}
    loads = {}
    for pins in connections:
        driver = [instance for instance, pin in pins if instance in cells and pin in outputs.get(cells[instance][0], ())]
        sinks = [instance for instance, pin in pins if instance in cells and pin not in outputs.get(cells[instance][0], ())]
        for instance in driver:
            loads.setdefault(instance, set()).update(sinks)
        for instance in sinks:
            drivers.setdefault(instance, set()).update(driver)

    def cone(starts, step):
        reached = set()
        waiting = list(starts)
        while waiting:
            name = waiting.pop()
            for other in step.get(name, ()):
                if other not in reached and loose(other) and not registered(other):
                    reached.add(other)
                    waiting.append(other)
        return reached

    banks = sorted({unit[1] for unit in map(unit_of, cells) if unit[0] == "bank"})
    writes = {}
    reads = {}
    for bank in banks:
        registers = [name for name in cells if unit_of(name) == ("bank", bank) and registered(name)]
        for name in cone(registers, drivers):
            writes.setdefault(name, set()).add(bank)
        for name in cone(registers, loads):
            reads.setdefault(name, set()).add(bank)
    traced = {}
    for name in cells:
        if not loose(name) or registered(name):
            continue
        if len(writes.get(name, ())) == 1:
            traced[name] = ("bank", next(iter(writes[name])))
        elif name not in writes and len(reads.get(name, ())) == 1:
            traced[name] = ("bank", next(iter(reads[name])))
    return traced


def load(path):
    sizes, outputs = read_lefs()
    die, cells, connections = read_def(path)
    missing = sorted({master for master, *_ in cells.values() if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    traced = trace_banks(cells, connections, outputs)
    placed = []
    for name, (master, x, y, orient) in cells.items():
        if PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if MACRO.match(name):
            unit = ("sram", int(MACRO.match(name).group(1)))
        else:
            unit = traced.get(name, unit_of(name))
        placed.append((name, unit, x, y, width, height))
    print(f"read {len(cells)} cells from {path}, {len(placed)} of them logic or macros")
    print(f"traced {len(traced)} unnamed register file cells to their banks")
    return die, placed


# Colours
# Bank, MAC lane and LMS lane of one index share a hue, from dark to light.
FAMILIES = [
    ((31, 78, 156), (79, 143, 224), (169, 205, 245)),
    ((30, 123, 52), (76, 187, 95), (168, 227, 169)),
    ((176, 58, 46), (232, 116, 59), (246, 191, 155)),
    ((110, 60, 150), (160, 110, 210), (210, 180, 240)),
]
COLOURS = {
    "basis": ((123, 75, 183), "basis generator"),
    "tx": ((217, 179, 0), "TX intake"),
    "rx": ((23, 162, 168), "RX path"),
    "sequencer": ((150, 150, 48), "sequencer"),
    "apb": ((140, 90, 43), "APB register bank"),
    "crossing": ((224, 64, 154), "synchronizers, crossings"),
    "regfile": ((100, 112, 135), "register file, shared"),
    "other": ((190, 190, 190), "other logic, buffers"),
}
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colour_of(unit):
    kind, index = unit
    if kind in ("bank", "mac", "lms"):
        return FAMILIES[index % len(FAMILIES)][("bank", "mac", "lms").index(kind)]
    return COLOURS[kind][0]


# Write an indexed PNG
def write_png(path, image, palette):
    height, width = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image]).tobytes()

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.palette = [WHITE]
        self.image = numpy.zeros((height, width), numpy.uint8)
        self.font = db.TextGenerator.default_generator()

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    def box(self, left, top, right, bottom, colour):
        height, width = self.image.shape
        left, top = max(0, int(numpy.floor(left))), max(0, int(numpy.floor(top)))
        right, bottom = min(width, int(numpy.ceil(right))), min(height, int(numpy.ceil(bottom)))
        self.image[top:bottom, left:right] = self.index(colour)

    def frame(self, left, top, right, bottom, colour, line=2):
        self.box(left, top, right, top + line, colour)
        self.box(left, bottom - line, right, bottom, colour)
        self.box(left, top, left + line, bottom, colour)
        self.box(right - line, top, right, bottom, colour)

    # Draw text with its top left corner at the pixel given
    # The kit-independent stroke font of the layout library is rasterized
    # here, because the Python of the flow has no imaging module.
    def text(self, left, top, string, colour, size=12):
        region = self.font.text(string, 0.001, 1.0)
        bounds = region.bbox()
        if bounds.empty():
            return
        step = self.font.height() / size
        columns = int(bounds.width() / step) + 2
        rows = size + 2
        cover = region.rasterize(db.Point(bounds.left, bounds.bottom - step), db.Vector(step, step),
                                 db.Vector(step, step), columns, rows)
        mask = numpy.array(cover)[::-1] > 0.4 * step * step
        height, width = self.image.shape
        for row, column in zip(*numpy.nonzero(mask)):
            y, x = top + row, left + column
            if 0 <= y < height and 0 <= x < width:
                self.image[y, x] = self.index(colour)


def wrap(path, width):
    lines = [""]
    for part in re.split(r"(?<=/)", path):
        if lines[-1] and len(lines[-1]) + len(part) > width:
            lines.append("")
        lines[-1] += part
    return lines


# Draw the placed units
def picture(def_path, png_path):
    die, placed = load(def_path)
    pixels_per_micron = 6.0
    margin = 12
    plot_width = int(die[2] * pixels_per_micron)
    plot_height = int(die[3] * pixels_per_micron)
    legend_width = 300
    canvas = Canvas(plot_width + 2 * margin + legend_width, plot_height + 2 * margin + 30)

    def x_of(micron):
        return margin + micron * pixels_per_micron

    def y_of(micron):
        return margin + (die[3] - micron) * pixels_per_micron

    # Draw cells, grey first so that the units lie on top
    order = sorted(placed, key=lambda cell: cell[1][0] != "other")
    for name, unit, x, y, width, height in order:
        if unit[0] == "sram":
            continue
        canvas.box(x_of(x), y_of(y + height), x_of(x + width), y_of(y), colour_of(unit))

    # Outline the die and the SRAMs
    canvas.frame(x_of(0), y_of(die[3]), x_of(die[2]), y_of(0), BLACK, 1)
    for name, unit, x, y, width, height in placed:
        if unit[0] == "sram":
            canvas.frame(x_of(x), y_of(y + height), x_of(x + width), y_of(y), BLACK, 2)
            canvas.text(int(x_of(x)) + 6, int(y_of(y + height)) + 6, f"SRAM {unit[1]}", BLACK)

    # Label each bank and lane at its centre
    centres = {}
    for name, unit, x, y, width, height in placed:
        if unit[0] in ("bank", "mac", "lms"):
            centres.setdefault(unit, []).append((x + width / 2, y + height / 2))
    for unit, points in sorted(centres.items()):
        x, y = numpy.mean(points, axis=0)
        label = {"bank": "B", "mac": "M", "lms": "L"}[unit[0]] + str(unit[1])
        canvas.box(x_of(x) - 12, y_of(y) - 9, x_of(x) + 14, y_of(y) + 9, WHITE)
        canvas.frame(x_of(x) - 12, y_of(y) - 9, x_of(x) + 14, y_of(y) + 9, BLACK, 1)
        canvas.text(int(x_of(x)) - 8, int(y_of(y)) - 6, label, BLACK)

    # Scale bar of 20 um
    bar_left = x_of(0)
    bar_top = plot_height + 2 * margin + 6
    canvas.box(bar_left, bar_top, bar_left + 20 * pixels_per_micron, bar_top + 4, BLACK)
    canvas.text(int(bar_left + 20 * pixels_per_micron) + 8, bar_top - 4, "20 UM", BLACK)

    # Legend
    entries = []
    banks = sorted({unit[1] for _, unit, *_ in placed if unit[0] == "bank"})
    for index in banks:
        entries.append((colour_of(("bank", index)), f"B{index} register file bank {index}"))
        entries.append((colour_of(("mac", index)), f"M{index} MAC lane {index}"))
        entries.append((colour_of(("lms", index)), f"L{index} LMS lane {index}"))
    for kind, (colour, label) in COLOURS.items():
        entries.append((colour, label))
    left = plot_width + 2 * margin + 10
    top = margin
    for colour, label in entries:
        canvas.box(left, top, left + 18, top + 14, colour)
        canvas.text(left + 26, top + 1, label.upper(), BLACK)
        top += 22
    canvas.frame(left, top + 4, left + 18, top + 18, BLACK, 2)
    canvas.text(left + 26, top + 5, "HISTORY SRAM", BLACK)
    top += 40
    canvas.text(left, top, "PLACED CELLS OF", BLACK)
    for line in wrap(def_path, 32):
        top += 18
        canvas.text(left, top, line.upper(), BLACK)

    if len(canvas.palette) > 64:
        fail(f"{len(canvas.palette)} colours, more than the 64 of the palette")
    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    write_png(png_path, canvas.image, canvas.palette)
    print(f"wrote {png_path}: {canvas.image.shape[1]} x {canvas.image.shape[0]} pixels, "
          f"{len(canvas.palette)} colours, {os.path.getsize(png_path) // 1024} kB")


# Placed boxes of the banks and lanes
# The robust box spans the 5th to 95th percentile of the cell origins in
# each axis, so that a few cells pulled away by one net do not widen it.
def boxes(placed):
    units = {}
    for name, unit, x, y, width, height in placed:
        if unit[0] in ("bank", "mac", "lms"):
            units.setdefault(unit, []).append((x, y, x + width, y + height))
    result = {}
    for unit, cells in units.items():
        cells = numpy.array(cells)
        robust = (*numpy.percentile(cells[:, :2], 5, axis=0), *numpy.percentile(cells[:, :2], 95, axis=0))
        full = (*cells[:, :2].min(axis=0), *cells[:, 2:].max(axis=0))
        centre = ((cells[:, 0] + cells[:, 2]).mean() / 2, (cells[:, 1] + cells[:, 3]).mean() / 2)
        result[unit] = {"count": len(cells), "robust": robust, "full": full, "centre": centre}
    return result


def gap(first, second):
    across = max(0.0, first[0] - second[2], second[0] - first[2])
    along = max(0.0, first[1] - second[3], second[1] - first[3])
    return float(numpy.hypot(across, along))


def distance(first, second):
    return float(numpy.hypot(first[0] - second[0], first[1] - second[1]))


def rst_table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text.extend(f"     - {cell}" for cell in line[1:])
    return "\n".join(text) + "\n"


def table(def_path, rst_path):
    die, placed = load(def_path)
    units = boxes(placed)
    banks = sorted(index for kind, index in units if kind == "bank")
    names = {"bank": "Bank", "mac": "MAC lane", "lms": "LMS lane"}
    for index in banks:
        for kind in ("mac", "lms"):
            if (kind, index) not in units:
                fail(f"bank {index} has no {names[kind]} {index} in {def_path}")

    # Boxes
    lines = []
    for index in banks:
        for kind in ("bank", "mac", "lms"):
            unit = units[(kind, index)]
            lines.append([f"{names[kind]} {index}", str(unit["count"]),
                          " ".join(f"{value:.1f}" for value in unit["robust"]),
                          " ".join(f"{value:.1f}" for value in unit["full"]),
                          " ".join(f"{value:.1f}" for value in unit["centre"])])
    box_table = rst_table("Placed banks and lanes (um)",
                          ["Unit", "Cells", "Box, 5th to 95th percentile (x0 y0 x1 y1)", "Full box (x0 y0 x1 y1)",
                           "Centroid (x y)"], lines)

    # Distances from each bank to every lane
    # A bank is beside its lanes when its own MAC lane and its own LMS lane
    # are the nearest of their kind and each box is within 20 um of its own.
    lanes = [(kind, index) for kind in ("mac", "lms") for index in banks]
    lines = []
    verdicts = []
    for index in banks:
        bank = units[("bank", index)]
        line = [f"Bank {index}"]
        beside = True
        for kind, lane_index in lanes:
            lane = units[(kind, lane_index)]
            cell = f"{distance(bank['centre'], lane['centre']):.1f} ({gap(bank['robust'], lane['robust']):.1f})"
            line.append(f"**{cell}**" if lane_index == index else cell)
        for kind in ("mac", "lms"):
            own = distance(bank["centre"], units[(kind, index)]["centre"])
            nearest = min(banks, key=lambda other: distance(bank["centre"], units[(kind, other)]["centre"]))
            own_gap = gap(bank["robust"], units[(kind, index)]["robust"])
            if nearest != index:
                beside = False
                verdicts.append(f"bank {index}: {names[kind]} {nearest} is nearer than its own {names[kind]} {index} "
                                f"({distance(bank['centre'], units[(kind, nearest)]['centre']):.1f} against {own:.1f} um)")
            if own_gap > 20.0:
                beside = False
                verdicts.append(f"bank {index}: {own_gap:.1f} um from its own {names[kind]} {index}")
        line.append("beside its lanes" if beside else "away from its lanes")
        if beside:
            verdicts.append(f"bank {index}: beside its lanes")
        lines.append(line)
    distance_table = rst_table("Distance from each bank to each lane, centroid to centroid, with the gap between "
                               "the boxes in parentheses (um)",
                               ["Bank"] + [f"{names[kind]} {index}" for kind, index in lanes] + ["Placement"], lines)

    with open(rst_path, "w") as out:
        out.write(f"Placed cells of {def_path}. A bank holds its registers and clock gates and\n"
                  "the read and write logic traced to them. The figures in bold are the\n"
                  "bank's own lanes, and a gap of 0 means that the boxes overlap.\n\n")
        out.write(box_table + "\n" + distance_table)
    print(open(rst_path).read())
    for line in verdicts:
        print(line)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("picture", "table"):
        fail("arguments: picture DEF PNG, or table DEF RST")
    if sys.argv[1] == "picture":
        picture(sys.argv[2], sys.argv[3])
    else:
        table(sys.argv[2], sys.argv[3])
