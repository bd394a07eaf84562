#!/usr/bin/env python3
# Wire edits of the metal-only ECO
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

HELD_FROM = "M5"

# Target pieces, in microns
# A target stays this far from the ends of its wire and from every other
# shape of its net that touches the wire, so that a new via keeps the cut
# spacing from the old ones; the held rest of the wire stands off by the gap.
TARGET_MARGIN = 0.10
TARGET_GAP = 0.05
TARGET_SHORTEST = 0.10
TARGET_LONGEST = 0.20


# Technology and cell views

def parse_lef(paths):
    """routing layer order and widths, via shapes, and each cell's size and pin shapes, in microns"""
    layers, widths, areas, vias, macros = [], {}, {}, {}, {}
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"] and inner[1] in ("ROUTING", "CUT"):
                        layers.append(name)
                    if inner[:1] == ["WIDTH"] and name not in widths:
                        widths[name] = float(inner[1])
                    if inner[:1] == ["AREA"] and name not in areas:
                        areas[name] = float(inner[1])
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes, layer = [], None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                    index += 1
                vias[name] = shapes
            elif words[:1] == ["MACRO"]:
                name = words[1]
                size, pins = (0.0, 0.0), {}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        size = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        shapes, layer, direction = [], None, None
                        index += 1
                        while index < len(lines) and lines[index].split()[:2] != ["END", pin]:
                            pin_words = lines[index].replace(";", " ").split()
                            if pin_words[:1] == ["DIRECTION"]:
                                direction = pin_words[1]
                            elif pin_words[:1] == ["LAYER"]:
                                layer = pin_words[1]
                            elif pin_words[:1] == ["RECT"]:
                                shapes.append((layer, tuple(float(value) for value in pin_words[1:5])))
                            elif pin_words[:1] == ["POLYGON"]:
                                values = [float(value) for value in pin_words[1:]]
                                xs, ys = values[0::2], values[1::2]
                                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                            index += 1
                        pins[pin] = (direction, shapes)
                    index += 1
                macros[name] = (size, pins)
            index += 1
    return layers, widths, areas, vias, macros


# Design file

class Net:
    def __init__(self, lines):
        self.lines = lines
        text = " ".join(line.strip() for line in lines).rstrip()
        text = text[:-1].rstrip() if text.endswith(";") else text
        self.name = text.split()[1]
        head, _, routed = text.partition("+ ROUTED ")
        self.connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        self.attributes = ["+ " + part.strip() for part in head.split("+")[1:]]
        self.statements = []
        if routed:
            routed = routed.strip()
            self.statements = [part.strip() for part in re.split(r"\s+NEW\s+", routed)]
        self.edited = False

    def text(self):
        if not self.edited:
            return self.lines
        out = ["    - %s" % self.name + "".join(" ( %s %s )" % pair for pair in self.connections)]
        out.append("      " + " ".join(self.attributes) if self.attributes else "")
        out = [line for line in out if line]
        if self.statements:
            out.append("      + ROUTED " + self.statements[0])
            out.extend("      NEW " + statement for statement in self.statements[1:])
        out[-1] += " ;"
        return out


def read_def(path):
    lines = open(path).read().splitlines()
    design = {"lines": lines, "components": {}, "nets": [], "vias": {}}
    section = None
    block = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["VIAS"], ["PINS"]) and section is None:
            section = words[0]
            design[section + "_start"] = number
            continue
        if words[:2] == ["END", section]:
            design[section + "_end"] = number
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placement:
                design["components"][words[1]] = (words[2], int(placement.group(1)), int(placement.group(2)),
                                                  placement.group(3))
        elif section == "VIAS" and words[:1] == ["-"]:
            shapes = [(m.group(1), tuple(int(v) for v in m.groups()[1:]))
                      for m in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
            design["vias"][words[1]] = shapes
        elif section == "NETS":
            if words[:1] == ["-"]:
                block = [line]
            else:
                block.append(line)
            if line.rstrip().endswith(";"):
                design["nets"].append(Net(block))
                block = []
    return design


def write_def(design, path, extra_pins=()):
    lines = design["lines"]
    out = []
    nets = design["nets"]
    for number, line in enumerate(lines):
        if number == design["PINS_start"] and extra_pins:
            count = int(line.split()[1])
            out.append("PINS %d ;" % (count + len(extra_pins)))
            continue
        if number == design["PINS_end"]:
            out.extend(extra_pins)
        if number == design["NETS_start"]:
            out.append("NETS %d ;" % len(nets))
            for net in nets:
                out.extend(net.text())
            continue
        if design["NETS_start"] < number < design["NETS_end"]:
            continue
        out.append(line)
    open(path, "w").write("\n".join(out) + "\n")


# Geometry

class Geometry:
    def __init__(self, lef, design, scale):
        self.layers, self.widths, self.areas, self.lef_vias, self.macros = lef
        self.design = design
        self.scale = scale
        self.metals = [layer for layer in self.layers if layer.startswith("M")]

    def held(self, layer):
        return self.layers.index(layer) >= self.layers.index(HELD_FROM)

    def via_shapes(self, name, x, y):
        if name in self.design["vias"]:
            return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in self.design["vias"][name]
                    if layer.startswith("M")]
        if name in self.lef_vias:
            s = self.scale
            return [(layer, (x + round(a * s), y + round(b * s), x + round(c * s), y + round(d * s)))
                    for layer, (a, b, c, d) in self.lef_vias[name] if layer.startswith("M")]
        raise SystemExit("FAIL  wires: via %s has no definition" % name)

    def statement_shapes(self, statement):
        """metal rectangles of one routing statement, and whether it is a patch"""
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points, via, rect, index = [], None, None, 1
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                previous = (x, y)
                points.append((x, y, extension))
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                rect = values
                index += 7
            elif word in ("MASK", "VIRTUAL"):
                raise SystemExit("FAIL  wires: unsupported %s in: %s" % (word, statement))
            else:
                if via is not None:
                    raise SystemExit("FAIL  wires: unparsed routing statement: %s" % statement)
                via = word
                index += 1
        half = round(self.widths[layer] * self.scale / 2)
        shapes = []
        if rect is not None:
            x, y, _ = points[-1]
            shapes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
            return shapes, True
        if len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y1 > y2:
                    low, high = high, low
                shapes.append((layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
            elif y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x1 > x2:
                    low, high = high, low
                shapes.append((layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)))
            else:
                raise SystemExit("FAIL  wires: diagonal segment in: %s" % statement)
        elif len(points) == 1 and via is None:
            x, y, _ = points[0]
            shapes.append((layer, (x - half, y - half, x + half, y + half)))
        elif len(points) != 1:
            raise SystemExit("FAIL  wires: %d points in one statement: %s" % (len(points), statement))
        if via is not None:
            x, y, _ = points[-1]
            shapes.extend(self.via_shapes(via, x, y))
        return shapes, False

    def pin_shapes(self, instance, pin):
        master, x, y, orient = self.design["components"][instance]
        (width, height), pins = self.macros[master]
        s = self.scale
        width, height = round(width * s), round(height * s)
        shapes = []
        for layer, (a, b, c, d) in pins[pin][1]:
            a, b, c, d = round(a * s), round(b * s), round(c * s), round(d * s)
            if orient == "N":
                box = (a, b, c, d)
            elif orient == "S":
                box = (width - c, height - d, width - a, height - b)
            elif orient == "FN":
                box = (width - c, b, width - a, d)
            elif orient == "FS":
                box = (a, height - d, c, height - b)
            else:
                raise SystemExit("FAIL  wires: orientation %s of %s is not handled" % (orient, instance))
            shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        return shapes

    def pin_direction(self, instance, pin):
        master = self.design["components"][instance][0]
        return self.macros[master][1][pin][0]


def touch(first, second):
    for layer_a, (a0, a1, a2, a3) in first:
        for layer_b, (b0, b1, b2, b3) in second:
            if layer_a == layer_b and a0 <= b2 and b0 <= a2 and a1 <= b3 and b1 <= a3:
                return True
    return False


def distance(box, point):
    x0, y0, x1, y1 = box
    x, y = point
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def centre(shapes):
    xs = [value for _, box in shapes for value in (box[0], box[2])]
    ys = [value for _, box in shapes for value in (box[1], box[3])]
    return ((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0)


def straight(layer, box, axis, low, high):
    """a routing statement of one straight piece with no end extension"""
    if axis == 0:
        y = (box[1] + box[3]) // 2
        return "%s ( %d %d 0 ) ( %d %d 0 )" % (layer, low, y, high, y)
    x = (box[0] + box[2]) // 2
    return "%s ( %d %d 0 ) ( %d %d 0 )" % (layer, x, low, x, high)


def target_piece(geometry, statement, layer, box, others, point, scale, taken=()):
    """the span of a wire, nearest a point, that is clear of the net's other shapes"""
    axis = 0 if box[2] - box[0] > box[3] - box[1] else 1
    start, end = (box[0], box[2]) if axis == 0 else (box[1], box[3])
    margin = round(TARGET_MARGIN * scale)
    blocked = [(start - margin, start + margin), (end - margin, end + margin)]
    blocked += [(low - margin, high + margin) for low, high in taken]
    for other, shapes in others:
        if other == statement or not touch(shapes, [(layer, box)]):
            continue
        for name, shape in shapes:
            if name == layer:
                low, high = (shape[0], shape[2]) if axis == 0 else (shape[1], shape[3])
                blocked.append((low - margin, high + margin))
    free, cursor = [], start
    for low, high in sorted(blocked):
        if low > cursor:
            free.append((cursor, low))
        cursor = max(cursor, high)
    if end > cursor:
        free.append((cursor, end))
    free = [(low, high) for low, high in free if high - low >= round(TARGET_SHORTEST * scale)]
    if not free:
        return None
    along = point[axis]
    low, high = min(free, key=lambda span: max(span[0] - along, 0, along - span[1]))
    length = min(high - low, round(TARGET_LONGEST * scale))
    middle = min(max(along, low + length / 2), high - length / 2)
    return (round(middle - length / 2), round(middle + length / 2), axis)


# Pruning

def prune(net, geometry, pins, gone=()):
    """remove the wire that only served pins that left the net, below the held layers"""
    elements = []
    for statement in net.statements:
        shapes, patch = geometry.statement_shapes(statement)
        held = any(geometry.held(layer) for layer, _ in shapes)
        elements.append({"statement": statement, "shapes": shapes, "patch": patch, "held": held})
    wires = [element for element in elements if not element["patch"]]
    count = len(wires)

    # Join wires that touch, and wires through the cell pins that stay
    neighbours = [set() for _ in range(count + len(pins))]
    for index, first in enumerate(wires):
        for other in range(index + 1, count):
            if touch(first["shapes"], wires[other]["shapes"]):
                neighbours[index].add(other)
                neighbours[other].add(index)
        for number, (instance, pin) in enumerate(pins):
            if touch(first["shapes"], geometry.pin_shapes(instance, pin)):
                neighbours[index].add(count + number)
                neighbours[count + number].add(index)

    # Keep the pins and the held wire joined
    protected = {index for index, element in enumerate(wires) if element["held"]}
    wired_pins = {node for node in range(count, count + len(pins)) if neighbours[node]}
    terminals = wired_pins | protected
    alive = set(range(count + len(pins)))

    def joined(without):
        nodes = alive - {without}
        goal = terminals & nodes
        if len(goal) <= 1:
            return True
        first = next(iter(goal))
        seen, stack = {first}, [first]
        while stack:
            node = stack.pop()
            for other in neighbours[node]:
                if other in nodes and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return goal <= seen

    changed = True
    while changed:
        changed = False
        for index in range(count):
            if index in alive and index not in protected and joined(index):
                alive.discard(index)
                changed = True

    # Give back wire where a kept piece would fall under the minimum area
    # A held via keeps its landing below the held layers, and each landing
    # keeps what it needs around it to reach the layer's minimum area.
    patches = [element for element in elements if element["patch"]]

    def piece(index, layer):
        shapes, queue, seen = [], [index], {index}
        while queue:
            node = queue.pop()
            shapes.extend(box for name, box in wires[node]["shapes"] if name == layer)
            for other in neighbours[node]:
                if other < count and other in alive and other not in seen and \
                        touch([(layer, box) for box in shapes], wires[other]["shapes"]):
                    seen.add(other)
                    queue.append(other)
        for patch in patches:
            if any(name == layer and touch([(layer, box) for box in shapes], [(name, box)])
                   for name, box in patch["shapes"]):
                shapes.extend(box for name, box in patch["shapes"] if name == layer)
        return seen, shapes

    def union_area(boxes):
        xs = sorted({value for box in boxes for value in (box[0], box[2])})
        total = 0
        for left, right in zip(xs, xs[1:]):
            spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
            covered, top = 0, None
            for low, high in spans:
                if top is None or low > top:
                    covered += high - low
                    top = high
                elif high > top:
                    covered += high - top
                    top = high
            total += covered * (right - left)
        return total

    restored = True
    while restored:
        restored = False
        for index in sorted(alive):
            if index >= count:
                continue
            for layer in {name for name, _ in wires[index]["shapes"]}:
                if layer not in geometry.areas or layer == "M1" or geometry.held(layer):
                    continue
                members, boxes = piece(index, layer)
                if union_area(boxes) >= geometry.areas[layer] * geometry.scale * geometry.scale:
                    continue
                for member in members:
                    for other in neighbours[member]:
                        if other >= count or other in alive or \
                                not touch([(layer, box) for box in boxes], wires[other]["shapes"]):
                            continue
                        if not any(touch(wires[other]["shapes"], geometry.pin_shapes(*pair)) for pair in gone):
                            alive.add(other)
                            restored = True
                            continue

                        # Keep only this layer's metal of a piece that reached a departed pin
                        for name, box in wires[other]["shapes"]:
                            if name != layer:
                                continue
                            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                            statement = "%s ( %d %d ) RECT ( %d %d %d %d )" % (
                                layer, x, y, box[0] - x, box[1] - y, box[2] - x, box[3] - y)
                            if all(patch["statement"] != statement for patch in patches):
                                patches.append({"statement": statement, "shapes": [(layer, box)], "patch": True,
                                                "held": False, "added": True})
                                restored = True
                if restored:
                    break
            if restored:
                break

    # Keep a patch while any wire under it stays
    kept = [patch["statement"] for patch in patches if patch.get("added")]
    removed = -len(kept)
    for element in elements:
        if element["patch"]:
            hosts = [index for index in range(count) if touch(element["shapes"], wires[index]["shapes"])]
            keep = any(index in alive for index in hosts)
        else:
            keep = wires.index(element) in alive
        if keep:
            kept.append(element["statement"])
        else:
            removed += 1
    net.statements = kept
    net.edited = True

    return removed


# Moves

def build_index(design):
    nets = {net.name: net for net in design["nets"]}
    by_pin = {}
    for net in design["nets"]:
        for pair in net.connections:
            by_pin[pair] = net
    return nets, by_pin


def tree(design, geometry, port, buffers):
    """nets from a port through buffers, with the buffers that each feeds"""
    nets, by_pin = build_index(design)
    start = [net for net in design["nets"] if ("PIN", port) in net.connections]
    if not start:
        raise SystemExit("FAIL  wires: no net on port %s" % port)
    order, children = [], {}
    queue = [start[0]]
    while queue:
        net = queue.pop(0)
        order.append(net)
        children[net.name] = []
        for instance, pin in net.connections:
            if instance == "PIN" or geometry.pin_direction(instance, pin) != "INPUT":
                continue
            master = design["components"][instance][0]
            if any(fnmatch.fnmatch(master, pattern) for pattern in buffers):
                for output_pin, (direction, _) in geometry.macros[master][1].items():
                    if direction == "OUTPUT" and (instance, output_pin) in by_pin:
                        child = by_pin[(instance, output_pin)]
                        children[net.name].append((instance, pin, child))
                        queue.append(child)
    return order, children


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edit = commands.add_parser("edit")
    edit.add_argument("--def", dest="def_path", required=True)
    edit.add_argument("--lef", nargs="+", required=True)
    edit.add_argument("--from-port", required=True)
    edit.add_argument("--to-port", required=True)
    edit.add_argument("--gate", required=True, help="MASTER_PATTERN/PIN of the gates' test enable")
    edit.add_argument("--buffers", nargs="+", required=True)
    edit.add_argument("--swap", nargs=2, required=True, help="two tie cells whose loads trade places")
    edit.add_argument("--target-layers", nargs="+", required=True)
    edit.add_argument("--patched", required=True)
    edit.add_argument("--scratch", required=True)
    edit.add_argument("--report", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    splice.add_argument("--lef-tech", required=True)
    edits = commands.add_parser("edits")
    edits.add_argument("--start", required=True)
    edits.add_argument("--spliced", required=True)
    edits.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "edit":
        run_edit(args)
    elif args.command == "splice":
        run_splice(args)
    else:
        run_edits(args)


def run_edit(args):
    print("wires: reading %s" % args.def_path, flush=True)
    design = read_def(args.def_path)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(design["lines"][:20])).group(1))
    geometry = Geometry(parse_lef(args.lef), design, scale)
    nets, by_pin = build_index(design)
    gate_master, gate_pin = args.gate.split("/")

    # Find the gate enables on the test control tree
    order, children = tree(design, geometry, args.from_port, args.buffers)

    def gates_only(net):
        for instance, pin in net.connections:
            if instance == "PIN" or geometry.pin_direction(instance, pin) != "INPUT":
                continue
            master = design["components"][instance][0]
            if fnmatch.fnmatch(master, gate_master) and pin == gate_pin:
                continue
            child = [entry for entry in children[net.name] if entry[0] == instance]
            if child and gates_only(child[0][2]):
                continue
            return False
        return True

    def gate_count(net):
        count = 0
        for instance, pin in net.connections:
            if instance != "PIN" and fnmatch.fnmatch(design["components"][instance][0], gate_master) and pin == gate_pin:
                count += 1
        return count + sum(gate_count(child) for _, _, child in children[net.name])

    moves = []
    for net in order:
        if gates_only(net):
            continue
        for instance, pin in net.connections:
            if instance == "PIN":
                continue
            master = design["components"][instance][0]
            if fnmatch.fnmatch(master, gate_master) and pin == gate_pin:
                moves.append((instance, pin, net, 1))
        for instance, pin, child in children[net.name]:
            if gates_only(child):
                moves.append((instance, pin, net, gate_count(child)))
    gates = sum(count for *_, count in moves)
    print("wires: %d gate enables on the %s tree, reached by %d pins" % (gates, args.from_port, len(moves)), flush=True)

    # Every gate of the design must move
    every = sum(1 for name, (master, *_) in design["components"].items() if fnmatch.fnmatch(master, gate_master)
                and any((name, gate_pin) in net.connections for net in order))
    total = sum(1 for master, *_ in design["components"].values() if fnmatch.fnmatch(master, gate_master))
    if not gates or gates != every or gates != total:
        raise SystemExit("FAIL  wires: %d gate enables move, of %d on the %s tree and %d gates in the design"
                         % (gates, every, args.from_port, total))

    # Choose the nearest wire of the scan enable tree with room for a target
    scan_nets, _ = tree(design, geometry, args.to_port, args.buffers)
    candidates, others = [], {}
    for net in scan_nets:
        others[net.name] = [(statement, geometry.statement_shapes(statement)[0]) for statement in net.statements]
        for statement, (shapes, patch) in zip(net.statements, map(geometry.statement_shapes, net.statements)):
            if patch or len(shapes) != 1 or shapes[0][0] not in args.target_layers:
                continue
            candidates.append((net, statement, shapes[0]))
    plan, choices, taken = [], {}, {}
    for instance, pin, old, count in moves:
        point = centre(geometry.pin_shapes(instance, pin))
        for net, statement, (layer, box) in sorted(candidates, key=lambda entry: distance(entry[2][1], point)):
            piece = target_piece(geometry, statement, layer, box, others[net.name], point, scale,
                                 taken.get(statement, []))
            if piece:
                taken.setdefault(statement, []).append(piece[:2])
                choices[(instance, pin)] = (statement, layer, box, piece)
                plan.append((instance, pin, old, net, count))
                break
        else:
            raise SystemExit("FAIL  wires: no wire of the %s tree has room for a target" % args.to_port)

    # Trade the loads of the two tie cells
    ties = []
    for cell in args.swap:
        outputs = [(cell, pin) for pin, (direction, _) in geometry.macros[design["components"][cell][0]][1].items()
                   if direction == "OUTPUT"]
        ties.append(by_pin[outputs[0]])
    for first, second in ((ties[0], ties[1]), (ties[1], ties[0])):
        for instance, pin in first.connections:
            if instance != "PIN" and geometry.pin_direction(instance, pin) == "INPUT":
                plan.append((instance, pin, first, second, 0))

    # Move the pins
    for instance, pin, old, new, _ in plan:
        old.connections.remove((instance, pin))
        new.connections.append((instance, pin))
        old.edited = new.edited = True

    # Cut the wire of each net that lost pins
    losing = []
    for net in design["nets"]:
        if any(entry[2] is net for entry in plan) and net not in losing:
            losing.append(net)
    report = open(args.report, "w")
    report.write("kind\tnet\tpins\tstatements_removed\tstatements_kept\n")
    for net in losing:
        before = len(net.statements)
        remaining = [pair for pair in net.connections if pair[0] != "PIN"] + \
                    [pair for pair in net.connections if pair[0] == "PIN"]
        cell_pins = [pair for pair in remaining if pair[0] != "PIN"]
        gone = [(instance, pin) for instance, pin, old, _, _ in plan if old is net]
        removed = prune(net, geometry, cell_pins, gone)
        moved_in = [entry for entry in plan if entry[3] is net]
        if moved_in:
            continue
        report.write("cut\t%s\t%d\t%d\t%d\n" % (net.name, len(net.connections), removed, before - removed))
        print("wires: %s keeps %d of %d statements" % (net.name, before - removed, before), flush=True)

    # Leave each moved pin clear of its old net
    for instance, pin, old, new, _ in plan:
        shapes = geometry.pin_shapes(instance, pin)
        for statement in old.statements:
            if touch(geometry.statement_shapes(statement)[0], shapes):
                raise SystemExit("FAIL  wires: %s/%s still touches a wire of %s" % (instance, pin, old.name))

    # Place a target on the nearest wire of each new net
    # The router sees the new pins and their targets as a net of their own,
    # which also holds the wire under each target, so that no held shape of
    # another net overlaps a target or a pin.
    receiving = []
    for entry in plan:
        if entry[3] not in receiving:
            receiving.append(entry[3])
    scratch_pins, scratch_nets, route_nets = [], {}, {}
    for net in receiving:
        moved = [(instance, pin) for instance, pin, _, new, _ in plan if new is net]
        wires = []
        for statement in net.statements:
            shapes, patch = geometry.statement_shapes(statement)
            if not patch and len(shapes) == 1 and shapes[0][0] in args.target_layers:
                wires.append((statement, shapes[0]))
        if not wires or any(pair not in choices for pair in moved):
            scratch_nets[net.name] = (list(net.connections), list(net.statements))
            route_nets[net.name] = net.name
            report.write("route\t%s\t%d\t0\t%d\n" % (net.name, len(net.connections), len(net.statements)))
            continue
        pieces, owners = {}, {}
        for instance, pin in moved:
            route_name = "eco_route_%d" % len(scratch_pins)
            point = centre(geometry.pin_shapes(instance, pin))
            choice = choices[(instance, pin)]
            statement, layer, box, (low, high, axis) = choice
            pieces.setdefault(statement, []).append((low, high))
            owners[(statement, low, high)] = route_name
            half = round(geometry.widths[layer] * scale / 2)
            if axis == 0:
                y = (box[1] + box[3]) // 2
                x = (low + high) // 2
                a, b, c, d = low - x, -half, high - x, half
            else:
                x = (box[0] + box[2]) // 2
                y = (low + high) // 2
                a, b, c, d = -half, low - y, half, high - y
            name = "eco_target_%d" % len(scratch_pins)
            scratch_pins.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                                "        + LAYER %s ( %d %d ) ( %d %d )\n        + FIXED ( %d %d ) N ;"
                                % (name, route_name, layer, a, b, c, d, x, y))
            scratch_nets[route_name] = ([(instance, pin), ("PIN", name)], [])
            route_nets[route_name] = net.name
            report.write("join\t%s\t%s/%s\t%s\t%.3f um\n" % (net.name, instance, pin, layer,
                                                            distance(box, point) / scale))

        # Split each target wire between the held net and the routed ones
        kept = []
        gap = round(TARGET_GAP * scale)
        for statement in net.statements:
            if statement not in pieces:
                kept.append(statement)
                continue
            layer, box = geometry.statement_shapes(statement)[0][0]
            axis = 0 if box[2] - box[0] > box[3] - box[1] else 1
            start, end = (box[0], box[2]) if axis == 0 else (box[1], box[3])
            spans = sorted(pieces[statement])
            edges = [start] + [value for low, high in spans for value in (low - gap, high + gap)] + [end]
            for left, right in zip(edges[0::2], edges[1::2]):
                if right > left:
                    kept.append(straight(layer, box, axis, left, right))
            for low, high in spans:
                scratch_nets[owners[(statement, low, high)]][1].append(straight(layer, box, axis, low, high))
        held = [pair for pair in net.connections if pair not in moved]
        scratch_nets[net.name] = (held, kept)
    for instance, pin, old, new, count in plan:
        report.write("move\t%s/%s\t%s\t%s\t%d\n" % (instance, pin, old.name, new.name, count))
    report.close()

    # Write the patched design and the scratch design for the router
    write_def(design, args.patched)
    print("wires: wrote %s" % args.patched, flush=True)
    saved = [(net, net.connections, net.statements) for net in design["nets"] if net.name in scratch_nets]
    for net, _, _ in saved:
        net.connections, net.statements = scratch_nets[net.name]
        net.edited = True
    added = []
    for name in route_nets:
        if name not in nets:
            extra = Net(["    - %s + USE SIGNAL ;" % name])
            extra.connections, extra.statements = scratch_nets[name]
            extra.edited = True
            added.append(extra)
    design["nets"].extend(added)
    write_def(design, args.scratch, scratch_pins)
    del design["nets"][len(design["nets"]) - len(added):]
    for net, connections, statements in saved:
        net.connections, net.statements = connections, statements
    open(args.scratch + ".nets", "w").write("".join("%s %s\n" % pair for pair in sorted(route_nets.items())))
    print("wires: %d pins moved onto %d nets, %d nets cut, %d targets; wrote %s"
          % (len(plan), len(receiving), len(losing), len(scratch_pins), args.scratch), flush=True)


def run_splice(args):
    patched = read_def(args.patched)
    routed = read_def(args.routed)
    pairs = [line.split() for line in open(args.nets) if line.strip()]
    routed_nets = {net.name: net for net in routed["nets"]}
    known = set(patched["vias"])
    for line in open(args.lef_tech) if args.lef_tech else []:
        if line.startswith("VIA "):
            known.add(line.split()[1])
    routes = defaultdict(list)
    for route, new in pairs:
        routes[new].append(route)
    count = 0
    for net in patched["nets"]:
        if net.name not in routes:
            continue
        for name in routes[net.name]:
            route = routed_nets.get(name)
            if route is None or not route.statements:
                raise SystemExit("FAIL  wires: the router left %s of %s without wires" % (name, net.name))
            for statement in route.statements:
                for word in statement.replace("(", " ( ").replace(")", " ) ").split():
                    if word.startswith("VIA") and word not in known:
                        raise SystemExit("FAIL  wires: via %s of the routed %s is not in the patched design"
                                         % (word, net.name))
            new = [statement for statement in route.statements if statement not in net.statements]
            net.statements = net.statements + new
            count += len(new)
        net.edited = True
    write_def(patched, args.out)
    print("wires: %d statements of %d routes on %d nets spliced into %s" % (count, len(pairs), len(routes), args.out))


def tcl_path(statement):
    """a routing statement as a Tcl list: layer, points with their extensions, via, patch"""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    points, via, rect, index, previous = [], "", "", 1, None
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == "*" else values[0]
            y = previous[1] if values[1] == "*" else values[1]
            previous = (x, y)
            points.append("{%s}" % " ".join([x, y] + values[2:3]))
            index = end + 1
        elif words[index] == "RECT":
            rect = " ".join(words[index + 2:index + 6])
            index += 7
        else:
            via = words[index]
            index += 1
    return "{%s {%s} {%s} {%s}}" % (words[0], " ".join(points), via, rect)


def run_edits(args):
    start = {net.name: net for net in read_def(args.start)["nets"]}
    spliced = read_def(args.spliced)
    out = open(args.out, "w")
    out.write("# Nets edited by the ECO, written by eco/wires.py: name, connections, wire\n")
    out.write("set eco_edits {\n")
    count = 0
    for net in spliced["nets"]:
        old = start[net.name]
        if old.connections == net.connections and old.statements == net.statements:
            continue
        connections = " ".join("{{%s} {%s}}" % pair for pair in net.connections if pair[0] != "PIN")
        paths = " ".join(tcl_path(statement) for statement in net.statements)
        out.write("    {%s} {%s}\n        {%s}\n" % (net.name, connections, paths))
        count += 1
    out.write("}\n")
    out.close()
    print("wires: %d edited nets written to %s" % (count, args.out))


if __name__ == "__main__":
    main()
