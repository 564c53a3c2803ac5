# Layout pictures of a level's final layout: placement coloured by unit, and routing by layer
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--picture", required=True, choices=["placement", "routing"])
parser.add_argument("--level", required=True, choices=["rast_engine", "rast_top"])
parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for the cells' sizes")
parser.add_argument("--gds", help="the level's final GDS, for the routing picture")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--added", help="cells added by an ECO, a name and master a line, marked in the placement picture")
parser.add_argument("--zoom", action="append", default=[], help="instance whose added cells the zoomed panel shows")
parser.add_argument("--used", help="spare cells that an ECO used, a name a line, marked in the placement picture with their spare groups")
parser.add_argument("--rerouted", help="nets that an ECO routed, a name a line, whose wires in the DEF the placement picture draws")
parser.add_argument("--zoom-fix", action="store_true", help="zoomed panel of the used spare cells and the rerouted nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Units of each level, by instance name in the RTL
UNITS = {
    "rast_engine": [
        ("setup", "u_setup.", 0x1f77b4),
        ("sequencer", "u_sequencer.", 0xff7f0e),
        ("lanes", "g_lane[", 0x2ca02c),
        ("bitmap", "u_bitmap.", 0xd62728),
        ("drain", "u_drain.", 0x9467bd),
    ],
    "rast_top": [
        ("stream receiver", "u_prim_rx.", 0x1f77b4),
        ("setup", "u_setup.", 0xff7f0e),
        ("store", "u_prim_store.", 0x2ca02c),
        ("binner", "u_binner.", 0xd62728),
        ("dispatcher", "u_dispatcher.", 0x9467bd),
        ("band writer", "u_band_writer.", 0x8c564b),
        ("read port", "u_read_port.", 0xe377c2),
        ("register file", "u_ahb_regs.", 0x17becf),
        ("band control", "u_band_ctrl.", 0xbcbd22),
    ],
}
OTHER = "other"

# Cells of no unit, by kind. Clock gates, ties, antenna diodes and registers are known by their
# master, and the buffers of the trees and of repair by the names that the flow gives them.
KINDS = [
    ("clock tree", 0x000000),
    ("scan enable and reset trees", 0xffe119),
    ("hold and repair", 0x4d4d4d),
    ("tie and antenna", 0x46d0b4),
    ("other registers", 0x000080),
    ("unattributed logic", 0x9a9a9a),
    ("spare cells", 0x00e5ff),
    ("decap", 0xdcdcdc),
]
SPARE = "spare cells"
DECAP = "decap"
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE_OR_ANTENNA = re.compile(r"^sg13g2_(tie|antenna)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_macro_leaf|clock_block_delay_)")
SCAN_AND_RESET_TREE = re.compile(r"^(scan_enable_|reset_tree_|eco_tree_)")
REPAIR = re.compile(r"^(hold|rebuffer|fanout|max_length|max_cap|load_slew|split|wire|remap|input|output)(_eco_)?\d+$")
SYNTHESIS_GATE = re.compile(r"^_\d+_$|^eco_")

ADDED_COLOUR = 0xff00ff
USED_COLOUR = 0xff00ff
REROUTED_COLOUR = 0x000000
ZOOM_COLOUR = 0x000000
MACRO_COLOUR = 0x505050
ENGINE_COLOUR = 0x202060
TEXT_COLOUR = 0x000000

# Routing layers with their GDS drawing layer
METALS = [
    ("Metal1", 8, 0x9fb7d0),
    ("Metal2", 10, 0x1f5fd6),
    ("Metal3", 30, 0x2ca02c),
    ("Metal4", 50, 0xf08c00),
    ("Metal5", 67, 0xd62728),
    ("TopMetal1", 126, 0x8e44ad),
    ("TopMetal2", 134, 0x5d3a1a),
]

# The view's dither patterns
SOLID = 0
HOLLOW = 1
HATCHED = 5

FILL_CELL = re.compile(r"^sg13g2_(fill|decap|tap)")
DECAP_CELL = re.compile(r"^sg13g2_decap")
SPARE_CELL = re.compile(r"^spare_")
SPARE_GROUP = re.compile(r"^spare_g\d+(?=_)")
SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
SRAM = re.compile(r"^RM_IHPSG13_")
ENGINE = "rast_engine"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def def_statements(path, section):
    """Statements of one DEF section, each as its list of words."""
    inside = False
    words = []
    for line in open(path):
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    sys.exit(f"picture: {path} has no complete {section} section")


def read_def(path):
    units = None
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            break
    if units != 1000 or die is None:
        sys.exit(f"picture: {path} has no DIEAREA, or units other than 1000 a micron")

    components = {}
    for words in def_statements(path, "COMPONENTS"):
        name = words[1].replace("\\", "")
        status = [word for word in words if word in ("PLACED", "FIXED")]
        if not status:
            sys.exit(f"picture: component {name} is not placed")
        place = words.index(status[0])
        components[name] = (words[2], int(words[place + 2]), int(words[place + 3]), words[place + 5])

    # Only the connections, which come before a net's first property
    nets = []
    for words in def_statements(path, "NETS"):
        pins = []
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            if words[position + 1] != "PIN":
                pins.append(words[position + 1].replace("\\", ""))
            position += 4
        nets.append(pins)
    return die, components, nets


def cell_box(sizes, master, x, y, orient):
    if master not in sizes:
        sys.exit(f"picture: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def kind_of(name, master):
    """Kind of a cell of no unit, from its master or the name that its maker gives it."""
    if CLOCK_GATE.match(master):
        return "clock tree"
    if TIE_OR_ANTENNA.match(master):
        return "tie and antenna"
    if SEQUENTIAL_CELL.match(master):
        return "other registers"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if SCAN_AND_RESET_TREE.match(name):
        return "scan enable and reset trees"
    if REPAIR.match(name):
        return "hold and repair"
    if SYNTHESIS_GATE.match(name):
        return "unattributed logic"
    return None


def assign_units(level, components, nets):
    """Unit of every placed logic cell and SRAM.

    Registers, clock gates, SRAMs and the tie cells of a register's reset value keep their
    hierarchical names in the flat netlist, so they take the unit of their name, and a register of
    no unit's name is "other" (the level's own registers and synchronizers). Every other cell (logic,
    buffers and inverters of the repair and of the clock, reset and scan trees, antenna diodes) takes
    the unit with the most votes among the cells that share a net with it, counted in rounds outward
    from the named cells: each neighbour given a unit in an earlier round votes 1 / (pins on the net
    - 1) for it. Nets of more than 64 pins are left out, since a net that wide spans units and says
    nothing of any one. A cell that no round reaches is "other".
    """
    unit_of = {}
    open_cells = set()
    for name, (master, _, _, _) in components.items():
        if FILL_CELL.match(master) or master == ENGINE or SPARE_CELL.match(name):
            continue
        named = [unit for unit, prefix, _ in UNITS[level] if name.startswith(prefix)]
        if named:
            unit_of[name] = named[0]
        elif SEQUENTIAL_CELL.match(master) or SRAM.match(master):
            unit_of[name] = OTHER
        else:
            open_cells.add(name)

    neighbours = defaultdict(list)
    for pins in nets:
        if 2 <= len(pins) <= 64:
            weight = 1.0 / (len(pins) - 1)
            for pin in pins:
                neighbours[pin].extend((other, weight) for other in pins if other != pin)

    rounds = 0
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter()
            for other, weight in neighbours[name]:
                if other in unit_of:
                    votes[unit_of[other]] += weight
            if votes:
                found[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not found:
            break
        unit_of.update(found)
        open_cells -= found.keys()
        rounds += 1
    for name in open_cells:
        unit_of[name] = OTHER

    # Spare cells and decap belong to no unit and take no part in the vote.
    for name, (master, _, _, _) in components.items():
        if SPARE_CELL.match(name):
            unit_of[name] = SPARE
        elif DECAP_CELL.match(master):
            unit_of[name] = DECAP
    return unit_of, rounds, sorted(open_cells)


def read_added(path, components):
    added = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        name = words[0].replace("\\", "")
        if name not in components:
            sys.exit(f"picture: added cell {name} is not in the DEF")
        if components[name][0] != words[1]:
            sys.exit(f"picture: added cell {name} is a {components[name][0]} in the DEF, not a {words[1]}")
        added[name] = words[1]
    if not added:
        sys.exit(f"picture: {path} lists no cells")
    return added


def read_names(path):
    names = [line.strip().replace("\\", "") for line in open(path) if line.strip()]
    if not names:
        sys.exit(f"picture: {path} lists no names")
    return names


def read_used(path, components):
    used = read_names(path)
    for name in used:
        if name not in components:
            sys.exit(f"picture: used spare cell {name} is not in the DEF")
        if not SPARE_GROUP.match(name):
            sys.exit(f"picture: used cell {name} is not in a spare group")
    return used


ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def read_wires(path, names):
    """Wire segments of the named nets as (layer, start, end), without vias and patches, and the
    number of connections of each."""
    wires = {}
    connections = {}
    for words in def_statements(path, "NETS"):
        name = words[1].replace("\\", "")
        if name not in names:
            continue
        segments = []
        wires[name] = segments
        connections[name] = 0
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            connections[name] += 1
            position += 4
        while position + 1 < len(words) and not (words[position] == "+" and words[position + 1] in ROUTING):
            position += 1
        layer = None
        last = None
        while position < len(words):
            word = words[position]
            if word == "NEW" or word == "+" and position + 1 < len(words) and words[position + 1] in ROUTING:
                position += 2 if word == "+" else 1
                layer = words[position]
                last = None
                position += 1
            elif word == "+":
                break
            elif word in ("(", "RECT", "VIRTUAL"):
                start = position + (0 if word == "(" else 1)
                close = words.index(")", start)
                values = words[start + 1 : close]
                position = close + 1
                if word == "RECT":
                    continue
                if last is None and "*" in values[:2]:
                    sys.exit(f"picture: net {name} has a wire that starts at a repeated coordinate")
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if word == "(" and last is not None and point != last:
                    segments.append((layer, last, point))
                last = point
            elif word == "TAPER":
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            else:
                # a via at the last point
                position += 1
    return wires, connections


def groups(boxes, link):
    """Boxes in groups whose members lie within link of another member, each group as its bounding box."""
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, box in enumerate(boxes):
        reach = box.enlarged(link, link)
        for second in range(first):
            if reach.overlaps(boxes[second]):
                parent[root(first)] = root(second)
    bounds = {}
    for index, box in enumerate(boxes):
        bounds[root(index)] = bounds.get(root(index), db.Box()) + box
    return list(bounds.values())


# Texts are drawn in the view's stroke font, whose letters advance about 0.77 of their size.
ADVANCE = 0.8


def add_text(cell, layer, text, x, y, size, centred):
    label = db.Text(text, db.Trans(int(x), int(y)))
    label.size = int(size)
    label.halign = db.Text.HAlignCenter if centred else db.Text.HAlignLeft
    label.valign = db.Text.VAlignCenter
    cell.shapes(layer).insert(label)


def label_beside(cell, text_layer, backing_layer, text, bounds, right, size):
    """Text right of bounds on a backing box, kept size left of right."""
    width = int(len(text) * 0.9 * size + size * 0.6)
    x = min(bounds.right + size, right - width - size)
    y = bounds.center().y
    cell.shapes(backing_layer).insert(db.Box(int(x - size * 0.3), int(y - size * 0.7), x + width, int(y + size * 0.7)))
    add_text(cell, text_layer, text, x, y, size, False)


def label_outside(cell, text_layer, backing_layer, leader_layer, rings, die, size):
    """Names of rings outside the die at its nearer west or east edge, on backing boxes, each joined to
    its ring by a line. Gives the box of the die and the names."""
    extent = db.Box() + die
    for west in (True, False):
        side = sorted((ring.center().y, name, ring) for name, ring in rings.items() if (ring.center().x < die.center().x) == west)
        floor = None
        for y, name, ring in side:
            if floor is not None:
                y = max(y, floor)
            floor = y + size * 1.8
            width = int(len(name) * 0.9 * size + size * 0.6)
            x = die.left - size * 2 - width if west else die.right + size * 2
            backing = db.Box(int(x - size * 0.3), int(y - size * 0.7), x + width, int(y + size * 0.7))
            cell.shapes(backing_layer).insert(backing)
            add_text(cell, text_layer, name, x, y, size, False)
            start = db.Point(backing.right if west else backing.left, int(y))
            end = db.Point(ring.left if west else ring.right, ring.center().y)
            cell.shapes(leader_layer).insert(db.Path([start, end], 0))
            extent += backing
    return extent


def label_box(cell, layer, text, box, largest, backing=None):
    """Writes text into box, split at the hierarchy's dots into as few lines as fit, on a backing box if given."""
    parts = text.split(".")
    size = largest
    while True:
        per_line = max(1, int(box.width() * 0.9 / (ADVANCE * size)))
        lines = []
        for part in parts:
            if lines and len(lines[-1]) + 1 + len(part) <= per_line:
                lines[-1] += "." + part
            else:
                lines.append(part)
        fits = max(len(line) for line in lines) <= per_line and len(lines) * size * 1.4 <= box.height() * 0.9
        if fits or size < box.height() / 50:
            break
        size = int(size * 0.9)
    if backing is not None:
        half_width = int((max(len(line) for line in lines) * ADVANCE + 0.6) * size / 2)
        half_height = int((len(lines) * 1.4 + 0.3) * size / 2)
        cell.shapes(backing).insert(db.Box(box.center().x - half_width, box.center().y - half_height, box.center().x + half_width, box.center().y + half_height))
    for number, line in enumerate(lines):
        y = box.center().y + (len(lines) / 2 - number - 0.5) * size * 1.4
        add_text(cell, layer, line, box.center().x, y, size, True)


def add_legend(cell, left, top, size, entries, text_layer):
    """Colour squares with their names below (left, top), entries as (layer, name); gives the right edge."""
    for number, (layer, name) in enumerate(entries):
        y = top - size - number * int(size * 1.9)
        cell.shapes(layer).insert(db.Box(left, y, left + int(size * 1.6), y + size))
        add_text(cell, text_layer, name, left + size * 2.2, y + size / 2, size, False)
    return int(left + size * 2.2 + max(len(name) for _, name in entries) * ADVANCE * size)


def add_outlines(cell, components, sizes, macro_layer, engine_layer, text_layer, backing=None):
    """SRAMs and engines, each labelled with its instance name."""
    for name, (master, x, y, orient) in components.items():
        if master == ENGINE or SRAM.match(master):
            box = cell_box(sizes, master, x, y, orient)
            cell.shapes(engine_layer if master == ENGINE else macro_layer).insert(box)
            label_box(cell, text_layer, name, box, int(box.height() * (0.12 if master == ENGINE else 0.25)), backing)


def style(view, layout, layer, fill, frame, dither, width=1, places=None):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
    if places:
        properties.trans = places
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def save(view, extent, out, width):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    margin = int(extent.width() * 0.01)
    target = extent.enlarged(margin, margin).to_dtype(0.001)
    height = int(width * target.height() / target.width())
    view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
    print(f"picture: {out}, {width} x {height}")


die, components, nets = read_def(args.def_file)
sizes = read_sizes(args.lef)
masters = {master for master, _, _, _ in components.values()}
view = lay.LayoutView()

# Placement by unit
if args.picture == "placement":
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.level)
    unit_of, rounds, unreached = assign_units(args.level, components, nets)

    # Cells of no unit take the class of their kind
    unknown = []
    for name, unit in unit_of.items():
        if unit == OTHER and not SRAM.match(components[name][0]):
            unit_of[name] = kind_of(name, components[name][0])
            if unit_of[name] is None:
                unknown.append(name)
    if unknown:
        sys.exit(f"picture: {len(unknown)} cells of no unit are of no known kind, such as {' '.join(sorted(unknown)[:4])}")

    colours = [(unit, colour) for unit, _, colour in UNITS[args.level]] + KINDS
    unit_layers = {unit: layout.layer(100 + number, 0) for number, (unit, _) in enumerate(colours)}
    die_layer = layout.layer(200, 0)
    macro_layer = layout.layer(201, 0)
    engine_layer = layout.layer(202, 0)
    text_layer = layout.layer(203, 0)
    added_layer = layout.layer(204, 0)
    group_layer = layout.layer(205, 0)
    zoom_layer = layout.layer(206, 0)
    backing_layer = layout.layer(207, 0)
    used_layer = layout.layer(208, 0)
    spare_group_layer = layout.layer(209, 0)
    rerouted_layer = layout.layer(210, 0)
    leader_layer = layout.layer(211, 0)

    top.shapes(die_layer).insert(die)
    counts = Counter()
    for name, (master, x, y, orient) in components.items():
        if name in unit_of and not SRAM.match(master):
            top.shapes(unit_layers[unit_of[name]]).insert(cell_box(sizes, master, x, y, orient))
            counts[unit_of[name]] += 1
    add_outlines(top, components, sizes, macro_layer, engine_layer, text_layer)
    print(f"picture: {sum(counts.values())} cells, units given in {rounds} rounds")
    if unreached:
        print(f"picture: {len(unreached)} cells reached no named cell, such as {' '.join(unreached[:4])}")

    entries = [(unit_layers[unit], f"{unit} ({counts[unit]:,})") for unit, _ in colours]
    if any(SRAM.match(master) for master in masters):
        entries.append((macro_layer, "SRAM"))
    if ENGINE in masters:
        entries.append((engine_layer, "engine"))

    # Cells added by an ECO, over their unit's colour, with a ring around each group of them
    added = read_added(args.added, components) if args.added else {}
    size = int(max(die.width(), die.height()) * 0.012)
    if added:
        added_boxes = {name: cell_box(sizes, master, *components[name][1:]) for name, master in added.items()}
        for box in added_boxes.values():
            top.shapes(added_layer).insert(box)
        # Cells within 50 um of another share a ring
        rings = groups(list(added_boxes.values()), 50000)
        for ring in rings:
            top.shapes(group_layer).insert(db.Polygon.ellipse(ring.enlarged(int(ring.width() * 0.21 + size), int(ring.height() * 0.21 + size)), 64))
        entries.append((added_layer, f"added by the ECO ({len(added):,})"))
        entries.append((group_layer, f"groups of added cells ({len(rings)})"))
        print(f"picture: {len(added)} added cells in {len(rings)} groups")

    # Spare cells that an ECO used, over the spare colour, with a ring and the name of each spare group
    # that gave any
    used = read_used(args.used, components) if args.used else []
    used_boxes = {name: cell_box(sizes, *components[name]) for name in used}
    group_bounds = {}
    group_cells = Counter()
    used_in_group = Counter(SPARE_GROUP.match(name).group() for name in used)
    for name, (master, x, y, orient) in components.items():
        group = SPARE_GROUP.match(name)
        if group and group.group() in used_in_group:
            group_bounds[group.group()] = group_bounds.get(group.group(), db.Box()) + cell_box(sizes, master, x, y, orient)
            group_cells[group.group()] += 1
    for box in used_boxes.values():
        top.shapes(used_layer).insert(box)
    group_rings = {}
    for group, bounds in sorted(group_bounds.items()):
        group_rings[group] = bounds.enlarged(int(bounds.width() * 0.21 + size), int(bounds.height() * 0.21 + size))
        top.shapes(spare_group_layer).insert(db.Polygon.ellipse(group_rings[group], 64))

    # Group names go outside the die, since the spare groups sit among the densest logic and the
    # SRAMs' names.
    labelled = label_outside(top, text_layer, backing_layer, leader_layer, group_rings, die, size)
    if used:
        entries.append((used_layer, f"spare cells used by the ECO ({len(used):,})"))
        entries.append((spare_group_layer, f"their spare groups ({len(group_bounds)})"))
        print(f"picture: {len(used)} used spare cells in {len(group_bounds)} spare groups")

    # Wires of the rerouted nets, drawn narrow and given a wide outline by the view so that they show at
    # any scale
    rerouted = read_names(args.rerouted) if args.rerouted else []
    wires, connections = read_wires(args.def_file, set(rerouted)) if rerouted else ({}, {})

    # A net left with one connection has no wire to draw, but one of two or more must have wires.
    unrouted = sorted(name for name, segments in wires.items() if not segments and connections[name] > 1)
    if unrouted:
        sys.exit(f"picture: {len(unrouted)} rerouted nets have no wire in the DEF, such as {' '.join(unrouted[:4])}")
    single = sorted(name for name, segments in wires.items() if not segments)
    for name in single:
        del wires[name]
    absent = [name for name in rerouted if name not in wires and name not in single]
    layer_lengths = Counter()
    wire_bounds = db.Box()
    for segments in wires.values():
        for layer, start, end in segments:
            segment = db.Box(db.Point(*start), db.Point(*end))
            top.shapes(rerouted_layer).insert(db.Path([db.Point(*start), db.Point(*end)], 200).polygon())
            layer_lengths[layer] += segment.width() + segment.height()
            wire_bounds += segment
    wire_length = sum(layer_lengths.values()) / 1000
    if wires:
        entries.append((rerouted_layer, f"rerouted nets ({len(wires)}, {wire_length:,.0f} um)"))
        print(f"picture: {len(wires)} rerouted nets, {wire_length:,.0f} um of wire")
    if single:
        print(f"picture: listed nets with one connection and no wire ({len(single)}): {' '.join(single)}")
    if absent:
        print(f"picture: listed nets not in the DEF ({len(absent)}): {' '.join(absent)}")

    # Class counts
    print(f"{'class':<30}{'cells':>8}")
    for unit, _ in colours:
        print(f"{unit:<30}{counts[unit]:>8,}")
    print(f"{'total':<30}{sum(counts.values()):>8,}")
    if added:
        print(f"{'added by the ECO':<30}{len(added):>8,}")
    if used:
        print(f"{'spare group':<30}{'used':>8}{'cells':>8}")
        for group in sorted(group_bounds):
            print(f"{group:<30}{used_in_group[group]:>8}{group_cells[group]:>8}")
    if wires:
        print(f"{'layer':<30}{'um':>8}")
        for layer in sorted(layer_lengths):
            print(f"{layer:<30}{layer_lengths[layer] / 1000:>8,.0f}")

    # Zoomed panel of the added cells of the given instances, or of the used spare cells and rerouted
    # wires, right of the legend and as high as the die. Its area is at least half as wide as it is
    # high, to show what the cells lie between.
    zoomed = [name for name in added if any(name.startswith(prefix) for prefix in args.zoom)]
    if args.zoom and not zoomed:
        sys.exit(f"picture: no added cell is in {' '.join(args.zoom)}")
    if args.zoom_fix and not (used or wires):
        sys.exit("picture: --zoom-fix needs --used or --rerouted")
    if zoomed or args.zoom_fix:
        entries.append((zoom_layer, "zoomed area"))
    legend_left = labelled.right + int(die.width() * 0.03)
    right = add_legend(top, legend_left, die.top, size, entries, text_layer)
    if zoomed or args.zoom_fix:
        sources = db.Box()
        for name in zoomed:
            sources += added_boxes[name]
        if args.zoom_fix:
            for box in used_boxes.values():
                sources += box
            sources += wire_bounds
        half_height = int(max(sources.height(), sources.width()) * 0.6)
        half_width = max(int(sources.width() * 0.6), half_height // 2)
        window = db.Box(sources.center().x - half_width, sources.center().y - half_height, sources.center().x + half_width, sources.center().y + half_height)
        window = window.moved(max(0, die.left - window.left) - max(0, window.right - die.right), max(0, die.bottom - window.bottom) - max(0, window.top - die.top))
        panel_left = right + size * 2
        panel_height = die.height() - size * 2
        panel = db.Box(panel_left, die.bottom, panel_left + panel_height * window.width() // window.height(), die.bottom + panel_height)
        scale = panel.height() / window.height()
        place = db.ICplxTrans(scale, 0, False, db.Vector(int(panel.left - scale * window.left), int(panel.bottom - scale * window.bottom)))
        for layer in list(unit_layers.values()) + [die_layer, macro_layer, engine_layer, added_layer, rerouted_layer, used_layer]:
            for shape in list(top.shapes(layer).each_overlapping(window)):
                if shape.is_box():
                    top.shapes(layer).insert((shape.box & window).transformed(place))
                elif shape.is_polygon():
                    for piece in db.Region(shape.polygon) & db.Region(window):
                        top.shapes(layer).insert(piece.transformed(place))
        top.shapes(zoom_layer).insert(window)
        top.shapes(die_layer).insert(panel)
        add_text(top, text_layer, f"zoomed area at {scale:.1f}x", panel.left, panel.top + size, size, False)

        # Instance names beside their added cells
        for prefix in args.zoom:
            bounds = db.Box()
            for name in zoomed:
                if name.startswith(prefix):
                    bounds += added_boxes[name].transformed(place)
            if bounds.empty():
                continue
            label_beside(top, text_layer, backing_layer, prefix.rstrip("."), bounds, panel.right, size)

        # Spare group names beside their used cells
        if args.zoom_fix:
            for group in sorted(group_bounds):
                bounds = db.Box()
                for name in used:
                    if name.startswith(group + "_"):
                        bounds += used_boxes[name].transformed(place)
                label_beside(top, text_layer, backing_layer, group, bounds, panel.right, size)
        right = max(right, panel.right)
    extent = db.Box(labelled.left, die.bottom, right + size, die.top)

    # Listed last is drawn on top
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    style(view, layout, die_layer, 0xffffff, 0x000000, HOLLOW)
    for unit, colour in colours:
        style(view, layout, unit_layers[unit], colour, colour, SOLID)
    style(view, layout, macro_layer, 0xc8c8c8, MACRO_COLOUR, SOLID, 2)
    style(view, layout, engine_layer, 0xdcdcec, ENGINE_COLOUR, SOLID, 2)
    if added:
        style(view, layout, added_layer, ADDED_COLOUR, ADDED_COLOUR, SOLID)
        style(view, layout, group_layer, 0xffffff, ADDED_COLOUR, HOLLOW, 3)
        style(view, layout, zoom_layer, 0xffffff, ZOOM_COLOUR, HOLLOW, 2)
        style(view, layout, backing_layer, 0xffffff, 0xffffff, SOLID)
    if used or wires:
        style(view, layout, rerouted_layer, REROUTED_COLOUR, REROUTED_COLOUR, SOLID, 3)
        style(view, layout, used_layer, USED_COLOUR, USED_COLOUR, SOLID, 2)
        style(view, layout, spare_group_layer, 0xffffff, USED_COLOUR, HOLLOW, 3)
        style(view, layout, leader_layer, USED_COLOUR, USED_COLOUR, SOLID, 1)
        if not added:
            style(view, layout, zoom_layer, 0xffffff, ZOOM_COLOUR, HOLLOW, 2)
            style(view, layout, backing_layer, 0xffffff, 0xffffff, SOLID)
    # Texts take no line width, since the view marks the origin of a wider text with a dot.
    style(view, layout, text_layer, TEXT_COLOUR, TEXT_COLOUR, SOLID, 0)

# Routing by layer
else:
    if not args.gds:
        sys.exit("picture: the routing picture needs --gds")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The cells' and SRAMs' own shapes would cover the wires, so they are emptied. What is left is
    # the level's routing and power grid, with the same of its hardened blocks.
    hidden = set()
    for master in masters - {ENGINE}:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"picture: {args.gds} has no cell {master}")
        hidden.add(cell.cell_index())
        hidden.update(cell.called_cells())
    for index in hidden:
        layout.cell(index).clear_shapes()

    metal_layers = [(name, layout.layer(number, 0), colour) for name, number, colour in METALS]
    die_layer = layout.layer(1000, 0)
    macro_layer = layout.layer(1001, 0)
    engine_layer = layout.layer(1002, 0)
    text_layer = layout.layer(1003, 0)
    backing_layer = layout.layer(1004, 0)
    top.shapes(die_layer).insert(die)
    add_outlines(top, components, sizes, macro_layer, engine_layer, text_layer, backing_layer)

    # Beside the full picture, a panel of each layer alone at under a third of the scale, in a grid
    # of three by three whose last place holds the legend. The grid goes below a wide level and right of a square
    # one. The view draws a panel by a transformation of the layer's entry.
    width = die.width()
    height = die.height()
    gap = int(max(width, height) * 0.04)
    below = width > 2 * height
    title = int(height * (0.03 if below else 0.02))
    scale = 1 / 3 - 2 * title / height
    corners = []
    for place in range(9):
        column = place % 3
        row = place // 3
        if below:
            corners.append((die.left + column * width / 3, die.bottom - gap - (row + 1) * height / 3))
        else:
            corners.append((die.right + gap + column * width / 3, die.top - (row + 1) * height / 3))
    places = [db.DCplxTrans(scale, 0, False, (x - scale * die.left) / 1000, (y - scale * die.bottom) / 1000) for x, y in corners]
    for (name, layer, _), (x, y) in zip(metal_layers, corners):
        empty = top.begin_shapes_rec(layer).at_end()
        add_text(top, text_layer, name + (" (not used)" if empty else ""), x, y + scale * height + title, title, False)
    legend_layers = [layout.layer(1100 + number, 0) for number in range(len(metal_layers))]
    legend_x, legend_y = corners[len(metal_layers)]
    entries = [(legend_layer, name) for legend_layer, (name, _, _) in zip(legend_layers, metal_layers)]
    size = min(title, int(height / 3 / (len(entries) * 1.9 + 1)))
    add_legend(top, int(legend_x), int(legend_y + height / 3), size, entries, text_layer)
    if below:
        extent = db.Box(die.left, int(die.bottom - gap - height), die.right, die.top)
    else:
        extent = db.Box(die.left, die.bottom, int(die.right + gap + width), die.top)

    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    outlines = [db.DCplxTrans()] + places[: len(metal_layers)]
    style(view, layout, die_layer, 0xffffff, 0x000000, HOLLOW, 1, outlines)
    # The thick top metals carry only the supply, in wide straps, so they are hatched to leave the
    # signal layers below them in sight.
    for (name, layer, colour), legend_layer in zip(metal_layers, legend_layers):
        dither = HATCHED if name.startswith("TopMetal") else SOLID
        style(view, layout, layer, colour, colour, dither, 0 if dither == HATCHED else 1)
        style(view, layout, legend_layer, colour, colour, dither)
    for (name, layer, colour), place in zip(metal_layers, places):
        style(view, layout, layer, colour, colour, SOLID, 1, [place])
    style(view, layout, macro_layer, 0xffffff, MACRO_COLOUR, HOLLOW, 2, outlines)
    style(view, layout, engine_layer, 0xffffff, ENGINE_COLOUR, HOLLOW, 2, outlines)
    style(view, layout, backing_layer, 0xffffff, 0xffffff, SOLID)
    style(view, layout, text_layer, TEXT_COLOUR, TEXT_COLOUR, SOLID, 0)

save(view, extent, args.out, args.width)
