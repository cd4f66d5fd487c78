# Layout picture of a DEF with the standard cells coloured by unit
import os
import re
from collections import Counter, defaultdict

import pya

# Units by instance name, first match wins
UNITS = [
    ("Ingress writer", 0x1f5fbf, r"u_writer\."),
    ("Free maps", 0x7fc8f0, r"u_allocator\.(g_bank\[|u_record_map\.)"),
    ("Slot allocator", 0x00a0a8, r"u_allocator\."),
    ("Verdict tracker", 0xd62728, r"u_tracker\."),
    ("Header memory", 0x8c564b, r"u_header\."),
    ("Descriptor memory", 0xd9a066, r"u_descriptor\."),
    ("Payload banks", 0x2ca02c, r"g_bank\[\d+\]\.u_bank\."),
    ("Egress queue", 0xff7f0e, r"u_scheduler\.g_queue\["),
    ("Release scheduler", 0xf2c12e, r"u_scheduler\."),
    ("Containment log", 0xe377c2, r"u_containment\.g_log\["),
    ("Containment", 0x9467bd, r"u_containment\."),
    ("CSR block", 0x17395c, r"u_csr\."),
]
CLOCK = ("Clock tree and reset", 0x303030, r"u_core_reset\.|u_csr_clock\.|clkbuf|clkload|clk_|csr_clk_delay|delaybuf")
FLOW = ("Buffers added by the flow", 0xbdbdbd,
        r"place|rebuffer|hold|wire|split|clone|tie|load_slew|scan_en_buffer|input|output")
FILLER_MASTERS = r"FILLER|TAPCELL|DECAP"
GATES = ("SRAM clock gates", 0x00e5ff, r"(u_macro_gate|u_next_gate)\.u_icg$")
SPARES = ("Spare islands", 0xff00ff, r"spare_(\d+)_")
MACRO_LABELS = [
    (r"g_bank\[(\d+)\]\.u_bank\.g_quarter\[(\d+)\]", "P{0}.{1}"),
    (r"g_bank\[(\d+)\]\.u_bank\.u_next\.", "N{0}"),
    (r"u_header\.", "HDR"),
    (r"u_descriptor\.", "DSC"),
]
ROUTING_COLOUR = 0xe6e6e6
MARK_PIXELS = 5
ISLAND_PIXELS = 2
OVERSAMPLING = 2

# Clock, scan and very wide nets say nothing about where a gate belongs, so
# they are left out of the vote.
SHARED_PINS = {"CLK", "GCLK", "SE", "SI"}
WIDEST_NET = 40

# A cell is narrower than a pixel, so the cells of a unit are closed by this
# much to read as an area rather than as speckle. It also keeps the PNG small.
CLOSING = 0.5


def read_def(path):
    components = {}
    nets = []
    microns = 1000
    die = None
    section = None
    pending = ""
    connections = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    microns = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue

            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                words = statement.split()
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if len(words) > 2 and place:
                    name = words[1].replace("\\", "")
                    components[name] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
                continue

            text = line.lstrip()
            if text.startswith("- "):
                connections = []
                nets.append(connections)
            elif not text.startswith("("):
                connections = None
            if connections is not None:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                    if instance != "PIN":
                        connections.append((instance.replace("\\", ""), pin))
    return microns, die, components, nets


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, blocks


def first_unit(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def spread_units(components, nets):
    # Synthesis dropped the hierarchy from the gate names, so each unnamed gate
    # takes the unit that most of its neighbours have, ring by ring outwards
    # from the named flops and macros.
    unit = {}
    for name in components:
        index = first_unit(name)
        if index is not None:
            unit[name] = index

    groups = []
    for connections in nets:
        cells = sorted({instance for instance, pin in connections
                        if pin not in SHARED_PINS and instance in components and not re.match(CLOCK[2], instance)})
        if 1 < len(cells) <= WIDEST_NET:
            groups.append(cells)

    while True:
        votes = defaultdict(lambda: defaultdict(float))
        for cells in groups:
            known = [unit[cell] for cell in cells if cell in unit]
            if not known or len(known) == len(cells):
                continue
            weight = 1.0 / (len(cells) - 1)
            for cell in cells:
                if cell not in unit:
                    for index in known:
                        votes[cell][index] += weight
        if not votes:
            return unit
        for cell, tally in votes.items():
            unit[cell] = max(sorted(tally), key=lambda index: tally[index])


def place_box(x, y, orient, size, microns):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x / microns, y / microns, x / microns + width, y / microns + height)


def diamond(centre, radius):
    return pya.DPolygon([pya.DPoint(centre.x - radius, centre.y), pya.DPoint(centre.x, centre.y + radius),
                         pya.DPoint(centre.x + radius, centre.y), pya.DPoint(centre.x, centre.y - radius)])


def macro_label(name):
    for pattern, text in MACRO_LABELS:
        found = re.match(pattern, name)
        if found:
            return text.format(*found.groups())
    return name


# Netlist and units
microns, die, components, nets = read_def(in_def)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_special_routing = False
def_dir = os.path.dirname(os.path.abspath(in_def))
sizes, blocks = read_lef([os.path.join(def_dir, path) for path in options.lefdef_config.lef_files])

unit = spread_units(components, nets)

# Routing from the DEF, without its instances
view = pya.LayoutView()
view.load_layout(in_def, options, True)
layout = view.active_cellview().layout()
top = layout.top_cell()
top.clear_insts()

# Cells and macros
groups = UNITS + [CLOCK, FLOW]
clock_group = len(UNITS)
flow_group = len(UNITS) + 1
group_layers = [layout.layer(1000 + index, 0) for index in range(len(groups))]
macro_layer = layout.layer(1100, 0)
label_layer = layout.layer(1101, 0)
gate_layer = layout.layer(1102, 0)
island_layer = layout.layer(1103, 0)

regions = [pya.Region() for _ in groups]
gates = []
islands = defaultdict(pya.DBox)
for name, (master, x, y, orient) in components.items():
    if re.match(FILLER_MASTERS, master) or master not in sizes:
        continue
    box = place_box(x, y, orient, sizes[master], microns)
    if re.search(GATES[2], name):
        gates.append(box.center())
    spare = re.match(SPARES[2], name)
    if spare:
        islands[int(spare.group(1))] += box
    if master in blocks:
        top.shapes(macro_layer).insert(box)
        label = pya.DText(macro_label(name), box.center().x, box.center().y)
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(label_layer).insert(label)
        continue
    if re.match(CLOCK[2], name):
        group = clock_group
    elif re.match(FLOW[2], name) or name not in unit:
        group = flow_group
    else:
        group = unit[name]
    regions[group].insert(box.to_itype(layout.dbu))

closing = round(CLOSING / layout.dbu)
for group, region in enumerate(regions):
    top.shapes(group_layers[group]).insert(region.sized(closing).sized(-closing))
    print("%-28s %6d cells" % (groups[group][0], region.count()))

die_box = pya.DBox(*[value / microns for value in die])
top.shapes(macro_layer).insert(die_box)
width = int(width)
pixel = die_box.width() / (width - 16)

# Clock gates and spare islands
for centre in gates:
    top.shapes(gate_layer).insert(diamond(centre, MARK_PIXELS * pixel))
for box in islands.values():
    top.shapes(island_layer).insert(box.enlarged(ISLAND_PIXELS * pixel, ISLAND_PIXELS * pixel))
print("Marked %d SRAM clock gates and %d spare islands" % (len(gates), len(islands)))

# Legend below the die, laid out in pixels
columns = 4
entries = [(text, group_layers[index]) for index, (text, _, _) in enumerate(groups)]

# The macro label is as wide as two columns, so the column after it is left empty.
entries.append(("SRAM macro (P payload, N next pointer)", macro_layer))
entries.append(("", None))

if gates:
    entries.append((GATES[0], gate_layer))
if islands:
    entries.append((SPARES[0], island_layer))
rows = (len(entries) + columns - 1) // columns
picture_box = pya.DBox(die_box.left - 8 * pixel, die_box.bottom - (rows * 20 + 12) * pixel,
                 die_box.right + 8 * pixel, die_box.top + 8 * pixel)

for index, (text, layer) in enumerate(entries):
    if layer is None:
        continue
    left = die_box.left + (index % columns) * die_box.width() / columns
    middle = die_box.bottom - (20 + (index // columns) * 20) * pixel
    if layer == gate_layer:
        top.shapes(layer).insert(diamond(pya.DPoint(left + 7 * pixel, middle), MARK_PIXELS * pixel))
    else:
        top.shapes(layer).insert(pya.DBox(left, middle - 5 * pixel, left + 14 * pixel, middle + 5 * pixel))
    label = pya.DText(text, left + 20 * pixel, middle)
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)

# Drawing order, later layers on top
def show(layer, colour, frame=None, dither=0, line=None):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    if line:
        node.width = line
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for number in shown_layers.split():
    show(layout.layer(int(number), 0), ROUTING_COLOUR)
for group in [flow_group, clock_group] + list(range(len(UNITS))):
    show(group_layers[group], groups[group][1])
show(macro_layer, 0xffffff, 0x000000, 1)
show(island_layer, SPARES[1], dither=1, line=2)
show(gate_layer, GATES[1], 0x000000)

# The text origin is drawn as a dot in the frame colour, so the label layer is
# framed in white and the text colour is set on its own.
show(label_layer, 0xffffff)

view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("cell-box-visible", "false")
height = round(width * picture_box.height() / picture_box.width())
view.save_image_with_options(out_file, width, height, 0, OVERSAMPLING, 0, picture_box, False)
