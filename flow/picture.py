"""Pictures of the routed block: the placed cells by unit, and the signal metal."""

import argparse
import collections
import fnmatch
import re

import klayout.db as kdb
import klayout.lay as klay
import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--units", required=True, help="PNG of the cells by unit")
parser.add_argument("--metal", required=True, help="PNG of the signal metal")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--metal-width", type=int, default=1000)
parser.add_argument("--changes", help="nets and cells of a metal-only change, a line each ('net NAME', 'cell NAME')")
parser.add_argument("--changed", help="PNG of the change's wires and cells over the layout")
args = parser.parse_args()

# Kit views and the routed block
tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    # A failed command only prints its error, so each is caught and ends the script.
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        raise SystemExit(f"{command}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


tcl("source flow/settings.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef $cell_lefs { read_lef $lef }")
tcl("read_lef $sram_lef")
tcl(f"read_def {args.def_file}")
block = design.getBlock()
die = block.getDieArea()


def name_of(inst):
    return inst.getName().replace("\\", "")


# Units, in the order of the legend. Synthesis keeps the hierarchy only in the names of
# registers, clock gates and SRAMs, so the logic between them is given a unit below.
UNITS = [
    ("ingress", "ingress", r"u_ingress\.", "#1f77b4"),
    ("config", "configuration registers", r"u_config\.", "#17becf"),
    ("channel", "stream channels", r"u_channel\d\.", "#2ca02c"),
    ("pace", "pace state", r"u_pacing\.u_pace\.", "#c9b800"),
    ("allocator", "slot allocator", r"u_pacing\.u_allocator\.", "#8c564b"),
    ("repacer", "re-pacers", r"u_pacing\.g_port\[\d\]\.u_repacer\.", "#ff7f0e"),
    ("sequencer", "training sequencers", r"u_pacing\.g_port\[\d\]\.u_sequencer\.", "#e377c2"),
    ("framer_core", "framers, core side", r"u_framer\d\.", "#9467bd"),
    ("framer_link", "framers, link side", None, "#d62728"),
    ("clock", "clock tree and gates", None, "#000000"),
    ("hold", "hold buffers", r"hold\d+$", "#8a8a8a"),
    ("repair", "repair buffers", r"(rebuffer|load_slew|input|output|clkgate_enable)\d+$", "#c4c4c4"),
    ("spare", "spare cells", r"spare_r\d+_c\d+_", "#ff00ff"),
    ("other", "resets, synchronizers, scan", None, "#d9b38c"),
]
BUFFER_CLASSES = ("hold", "repair")
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
# Nets with more sinks than this (scan enable, resets) pass no unit on
UNIT_NET_FANOUT = 32


def clock_nets(inst, output):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            if iterm.isOutputSignal() if output else iterm.isInputSignal():
                yield net


def clock_ports(net):
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.update(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                pending.extend(clock_nets(iterm.getInst(), output=False))
    return ports


def unit_nets(inst, output):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > UNIT_NET_FANOUT + 1:
            continue
        if iterm.isOutputSignal() if output else iterm.isInputSignal():
            yield net


cells = {inst.getId(): inst for inst in block.getInsts() if inst.getMaster().getType() in LOGIC_TYPES}
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# Classes from the names and the clock nets
drawn = {}
unit = {}
for inst_id, inst in cells.items():
    if any(clock_nets(inst, output=True)):
        drawn[inst_id] = "clock"
        continue
    for key, _, pattern, _ in UNITS:
        if pattern and re.match(pattern, name_of(inst)):
            if key in BUFFER_CLASSES:
                drawn[inst_id] = key
            else:
                unit[inst_id] = key
            break
registers = {inst_id for inst_id, inst in cells.items() if inst_id not in drawn and any(clock_nets(inst, output=False))}

# The framers' registers on a link clock form the link side
for inst_id in registers:
    if unit.get(inst_id) == "framer_core":
        ports = set().union(*(clock_ports(net) for net in clock_nets(cells[inst_id], output=False)))
        if any(port.startswith("lnk") for port in ports):
            unit[inst_id] = "framer_link"

# Logic takes the unit of the nearest register that it feeds, through buffers too.
# Logic that feeds no register takes the unit of the nearest register that drives it.
pending = collections.deque(unit)
while pending:
    inst_id = pending.popleft()
    for net in unit_nets(cells[inst_id], output=False):
        for iterm in net.getITerms():
            driver = iterm.getInst().getId()
            if (iterm.isOutputSignal() and driver in cells and driver not in unit and driver not in registers
                    and drawn.get(driver) != "clock"):
                unit[driver] = unit[inst_id]
                pending.append(driver)
pending = collections.deque(unit)
while pending:
    inst_id = pending.popleft()
    for net in unit_nets(cells[inst_id], output=True):
        for iterm in net.getITerms():
            sink = iterm.getInst().getId()
            if iterm.isInputSignal() and sink in cells and sink not in unit:
                unit[sink] = unit[inst_id]
                pending.append(sink)
for inst_id in cells:
    drawn.setdefault(inst_id, unit.get(inst_id, "other"))

counts = collections.Counter(drawn.values())
for key, title, _, _ in UNITS:
    print(f"{title:30s} {counts[key]:7d}")
others = collections.Counter(re.sub(r"[\[.\d].*$", "", name_of(cells[inst_id]))
                             for inst_id, key in drawn.items() if key == "other")
print("other:", ", ".join(f"{prefix} {count}" for prefix, count in others.most_common(8)))
missing = [title for key, title, _, _ in UNITS if key not in ("clock", "hold", "repair", "other", "spare") and not counts[key]]
if missing:
    raise SystemExit(f"no cells found for {', '.join(missing)}")


def microns(value):
    return round(value * 1000)


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


class Picture:
    """A layout to draw in, with the colour and style of each layer in drawing order."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(block.getName())
        self.styles = []

    def layer(self, color, style="fill"):
        number = len(self.styles) + 1
        self.styles.append((number, color, style))
        return self.top.shapes(self.layout.layer(number, 0))

    def label(self, shapes, text, x, y, height, rotate=False, align=kdb.HAlign.HAlignCenter):
        text = kdb.Text(text, kdb.Trans(kdb.Trans.R90 if rotate else kdb.Trans.R0, microns(x), microns(y)))
        text.size = microns(height)
        text.halign = align
        text.valign = kdb.VAlign.VAlignCenter
        shapes.insert(text)

    def legend(self, entries, columns, top_edge):
        """Colour swatches with their names in rows below the die; returns the bottom edge."""
        texts = self.layer("#000000", "text")
        column_width = die.dx() / 1000 / columns
        for position, (title, color) in enumerate(entries):
            row, column = divmod(position, columns)
            x = die.xMin() / 1000 + column * column_width
            y = top_edge - 2.5 - row * 5.0
            self.layer(color).insert(kdb.Box(microns(x), microns(y - 1.6), microns(x + 3.2), microns(y + 1.6)))
            self.label(texts, title, x + 5.0, y, 2.8, align=kdb.HAlign.HAlignLeft)
        return top_edge - 5.0 * ((len(entries) + columns - 1) // columns)

    def srams(self):
        outlines = self.layer("#303030", "outline")
        names = self.layer("#000000", "text")
        for inst in macros:
            box = inst.getBBox()
            outlines.insert(box_of(box))
            self.label(names, name_of(inst), (box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000,
                       2.4, rotate=True)

    def save(self, path, frame, width):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for number, color, style in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@{index + 1}"
            properties.frame_color = int(color.lstrip("#"), 16)
            properties.fill_color = properties.frame_color
            properties.dither_pattern = 1 if style == "outline" else 0
            # A text with a frame width is drawn with a dot at its origin
            properties.width = 0 if style == "text" else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, frame, False)
        print(f"wrote {path}: {width} x {height} px")


# Cells by unit, the buffers below and the clock tree on top
picture = Picture()
picture.layer("#f0f0f0").insert(box_of(die))
colors = {key: color for key, _, _, color in UNITS}
below = ["hold", "repair", "other"]
for key in below + [key for key in colors if key not in below and key != "clock"] + ["clock"]:
    shapes = picture.layer(colors[key])
    for inst_id, inst in cells.items():
        if drawn[inst_id] == key:
            shapes.insert(box_of(inst.getBBox()))
picture.srams()

# Pins as marks outside their edge, with a label per group and edge
PIN_GROUPS = [
    ("west_pins", "ingress and response", "#202020"),
    ("east_port0_pins", "port 0 lanes and PHY", "#1f3f8f"),
    ("east_port1_pins", "port 1 lanes and PHY", "#2f7f3f"),
    ("south_pins", "scan", "#202020"),
]
# A label longer than its pins' span takes its first two words
LABEL_CHARACTER = 0.6
pin_patterns = [tcl(f"set {variable}").split() for variable, _, _ in PIN_GROUPS]
pin_marks = [picture.layer(color) for _, _, color in PIN_GROUPS]
pin_labels = [picture.layer(color, "text") for _, _, color in PIN_GROUPS]
mark = microns(1.5)
half_least = microns(0.15)
extents = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    groups = [index for index, patterns in enumerate(pin_patterns)
              if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]
    if not groups:
        raise SystemExit(f"pin {bterm.getName()} is in no pin group")
    box = bterm.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    if box.xMin() <= die.xMin():
        edge, half = "west", max(half_least, box.dy() // 2)
        mark_box = kdb.Box(die.xMin() - mark, y - half, die.xMin(), y + half)
    elif box.xMax() >= die.xMax():
        edge, half = "east", max(half_least, box.dy() // 2)
        mark_box = kdb.Box(die.xMax(), y - half, die.xMax() + mark, y + half)
    elif box.yMin() <= die.yMin():
        edge, half = "south", max(half_least, box.dx() // 2)
        mark_box = kdb.Box(x - half, die.yMin() - mark, x + half, die.yMin())
    else:
        edge, half = "north", max(half_least, box.dx() // 2)
        mark_box = kdb.Box(x - half, die.yMax(), x + half, die.yMax() + mark)
    pin_marks[groups[0]].insert(mark_box)
    extents[(groups[0], edge)].append((x, y))
gap = mark / 1000 + 3.0
for (group, edge), points in extents.items():
    middle_x = (min(x for x, _ in points) + max(x for x, _ in points)) / 2000
    middle_y = (min(y for _, y in points) + max(y for _, y in points)) / 2000
    position = {
        "west": (die.xMin() / 1000 - gap, middle_y),
        "east": (die.xMax() / 1000 + gap, middle_y),
        "south": (middle_x, die.yMin() / 1000 - gap),
        "north": (middle_x, die.yMax() / 1000 + gap),
    }[edge]
    text = PIN_GROUPS[group][1]
    span = (max(y for _, y in points) - min(y for _, y in points)) / 1000 if edge in ("west", "east") else \
        (max(x for x, _ in points) - min(x for x, _ in points)) / 1000
    if len(text) * LABEL_CHARACTER * 2.8 > span:
        text = " ".join(text.split()[:2])
    picture.label(pin_labels[group], text, *position, 2.8, rotate=edge in ("west", "east"))

legend = [(title, color) for key, title, _, color in UNITS if key != "spare" or counts[key]]
bottom = picture.legend(legend, 3, die.yMin() / 1000 - 2 * gap)
frame = kdb.DBox(die.xMin() / 1000 - 2 * gap, bottom - 1.0, die.xMax() / 1000 + 2 * gap, die.yMax() / 1000 + 2.0)
picture.save(args.units, frame, args.width)

# Signal metal from M2 to M7 with the SRAMs; the supply mesh and the cells are left out
METALS = [
    ("M2", "#4a7fd4"),
    ("M3", "#d44a4a"),
    ("M4", "#3aa04a"),
    ("M5", "#e09a20"),
    ("M6", "#8a4ad4"),
    ("M7", "#20a0a0"),
]
picture = Picture()
picture.layer("#f8f8f8").insert(box_of(die))
wires = {name: picture.layer(color) for name, color in METALS}
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
paths = odb.dbWirePathItr()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if not shape.isVia() and shape.getTechLayer().getName() in wires:
                wires[shape.getTechLayer().getName()].insert(
                    kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
picture.srams()
bottom = picture.legend(METALS, 6, die.yMin() / 1000 - 2.0)
frame = kdb.DBox(die.xMin() / 1000 - 2.0, bottom - 1.0, die.xMax() / 1000 + 2.0, die.yMax() / 1000 + 2.0)
picture.save(args.metal, frame, args.metal_width)


# A metal-only change: its wires by layer and its cells over the grey layout, once for the
# die and once around the change
def draw_change(changed_nets, changed_cells):
    picture = Picture()
    picture.layer("#f8f8f8").insert(box_of(die))
    grey = picture.layer("#d8d8d8")
    for inst in cells.values():
        if inst.getName() not in changed_cells:
            grey.insert(box_of(inst.getBBox()))
    wires = {name: picture.layer(color) for name, color in METALS}
    spares = picture.layer("#000000")
    extent = None
    found = 0
    for net in block.getNets():
        if net.getName() not in changed_nets or net.getWire() is None:
            continue
        found += 1
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if not shape.isVia() and shape.getTechLayer().getName() in wires:
                    box = kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    wires[shape.getTechLayer().getName()].insert(box)
                    extent = box if extent is None else extent + box
    for inst in block.getInsts():
        if inst.getName() in changed_cells:
            spares.insert(box_of(inst.getBBox()))
    if found != len(changed_nets):
        raise SystemExit(f"{len(changed_nets) - found} changed nets have no wire in the layout")
    picture.srams()
    bottom = picture.legend(METALS + [("spare cells used", "#000000")], 4, die.yMin() / 1000 - 2.0)
    return picture, extent, bottom, found


if args.changes:
    changed_nets = set()
    changed_cells = set()
    with open(args.changes) as handle:
        for line in handle:
            kind, name = line.split()
            (changed_nets if kind == "net" else changed_cells).add(name)
    picture, extent, bottom, found = draw_change(changed_nets, changed_cells)
    frame = kdb.DBox(die.xMin() / 1000 - 2.0, bottom - 1.0, die.xMax() / 1000 + 2.0, die.yMax() / 1000 + 2.0)
    picture.save(args.changed, frame, args.metal_width)
    picture, extent, bottom, found = draw_change(changed_nets, changed_cells)
    margin = 5.0
    zoom = kdb.DBox(extent.left / 1000 - margin, extent.bottom / 1000 - margin, extent.right / 1000 + margin,
                    extent.top / 1000 + margin)
    picture.save(args.changed.replace(".png", "_zoom.png"), zoom, args.metal_width)
    print(f"changed: {found} nets, {len(changed_cells)} cells")
