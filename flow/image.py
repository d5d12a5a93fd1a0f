import collections
import os
import re
import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF_FILE"]
png_file = os.environ["PNG_FILE"]
width = int(os.environ.get("PNG_WIDTH", "1600"))
fill_cells = re.compile(os.environ.get("FILL_CELLS", r"^(FILLER|DECAP|TAPCELL)"))
clock_cells = re.compile(os.environ.get("CLOCK_CELLS", r"^(clkbuf_|clkload|clock_balance_|delaybuf_)"))
trunk_cells = re.compile(os.environ.get("TRUNK_CELLS", r"^(clock_trunk_|clock_analysis_|clock_log_root$)"))
gate_cells = re.compile(os.environ.get("GATE_CELLS", r"^u_top_clocks\.(gate_\w+)\.u_icg$"))

# LIBRARY
masters = {}
for lef in os.environ["LEF_FILES"].split():
    master = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if line.startswith("MACRO "):
            master = {"class": "CORE", "size": (0.0, 0.0), "outputs": set()}
            masters[words[1]] = master
            pin = None
        elif master is None:
            continue
        elif words[0] == "CLASS":
            master["class"] = words[1]
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            master["outputs"].add(pin)

# DEF
# Only placement, connectivity and the supply stripes are read. Signal routing
# stays out of the picture.
design = None
units = 1000
die = None
cells = {}
nets = []
straps = []
point = r"\( (\S+) (\S+) (?:\S+ )?\)"
stripe = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE " + point + " " + point)
section = None
entry = ""
pins_open = False
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                entry = ""
            continue

        if section == "COMPONENTS":
            entry += line
            if ";" not in line:
                continue
            found = re.search(r"- (\S+) (\S+).*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
            entry = ""
            if found and not fill_cells.match(found.group(2)):
                name, master, x, y, orientation = found.groups()
                if master not in masters:
                    raise SystemExit(f"{master} of {name} is in none of the LEF files")
                cell_width, cell_height = masters[master]["size"]
                if orientation in ("E", "W", "FE", "FW"):
                    cell_width, cell_height = cell_height, cell_width
                x, y = int(x), int(y)
                box = db.Box(x, y, x + round(cell_width * units), y + round(cell_height * units))
                cells[name.replace("\\", "")] = {"master": master, "box": box}

        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                pins_open = True
            if pins_open:
                head = re.split(r" \+ |;", line)[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if inst != "PIN":
                        nets[-1].append((inst.replace("\\", ""), pin))
                pins_open = head == line

        elif section == "SPECIALNETS":
            found = stripe.search(line)
            if found:
                metal, wire, x1, y1, x2, y2 = found.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append(db.Path([db.Point(int(x1), int(y1)), db.Point(int(x2), int(y2))], int(wire)))

# MODULES
# Synthesis flattens the netlist, so only the registers keep their module in
# their names. A logic cell takes the module that most of its neighbours on
# small nets belong to, round by round outward from the registers.
own = design + " (own logic)"
labels = {}
for name, cell in cells.items():
    if masters[cell["master"]]["class"] != "CORE":
        continue
    if clock_cells.match(name) or trunk_cells.match(name):
        labels[name] = "clock tree"
    elif re.match(r"^[^./]+[./]", name):
        labels[name] = re.split(r"[./]", name)[0]
    elif re.search(r"_reg(_\d+)?$", name):
        labels[name] = own
neighbours = collections.defaultdict(list)
for net in nets:
    members = [inst for inst, pin in net if inst in cells]
    if len(members) <= 16:
        for inst in members:
            neighbours[inst].extend(other for other in members if other != inst)
open_cells = [name for name in cells if name not in labels and masters[cells[name]["master"]]["class"] == "CORE"]
while open_cells:
    chosen = {}
    for name in open_cells:
        votes = collections.Counter(labels[other] for other in neighbours[name]
                                    if other in labels and labels[other] != "clock tree")
        if votes:
            chosen[name] = min(votes, key=lambda label: (-votes[label], label))
    if not chosen:
        break
    labels.update(chosen)
    open_cells = [name for name in open_cells if name not in chosen]
for name in open_cells:
    labels[name] = "unassigned"

# Modules under half a percent of the cells share one colour.
counts = collections.Counter(labels.values())
total = sum(counts.values())
small = {label for label, count in counts.items()
         if count < 0.005 * total and label not in ("clock tree", "unassigned", own)}
for name, label in labels.items():
    if label in small:
        labels[name] = "other modules"
counts = collections.Counter(labels.values())

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(design)
margin = 12
scale = die.width() / (width - 2 * margin)
pixel = round(scale)

palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#469990", "#9a6324", "#800000", "#808000", "#000075", "#fabed4"]
fixed = {own: "#dcbe8c", "other modules": "#a9a9a9", "clock tree": "#505050", "unassigned": "#d8d8d8"}
modules = sorted(label for label in counts if label not in fixed)
colours = dict(zip(modules, palette * 2))
colours.update(fixed)
legend = modules + [label for label in fixed if label in counts]

styles = []
def layer(name, fill, frame, pattern=0, line_width=1):
    index = layout.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, fill, frame, pattern, line_width))
    return top.shapes(index)

die_shapes = layer("die", "#ffffff", "#000000", 1)
die_shapes.insert(die)

# Supply straps
strap_shapes = layer("straps", "#d8d8ea", "#d8d8ea")
for path in straps:
    strap_shapes.insert(path)

# Cells shaded by module
# A cell is drawn at least one pixel wide and high, since at the top most
# cells are smaller than a pixel and would drop out of the picture.
module_shapes = {label: layer(label, colours[label], colours[label]) for label in legend}
for name, label in labels.items():
    box = cells[name]["box"]
    grow = db.Vector(max(0, pixel - box.width()) // 2 + 1, max(0, pixel - box.height()) // 2 + 1)
    module_shapes[label].insert(db.Box(box.p1 - grow, box.p2 + grow))

# Macros and partitions
macro_shapes = layer("macros", "#f4f4f4", "#202020", 0, 2)
macros = [name for name, cell in cells.items() if masters[cell["master"]]["class"] != "CORE"]
for name in macros:
    macro_shapes.insert(cells[name]["box"])

# Clock trunk and gates
drivers = {}
for net in nets:
    source = [inst for inst, pin in net if inst in cells and pin in masters[cells[inst]["master"]]["outputs"]]
    for inst, pin in net:
        if source and inst != source[0]:
            drivers[inst] = source[0]
trunk = [name for name in cells if trunk_cells.match(name)]
gates = [name for name in cells if gate_cells.match(name)]
sources = set(trunk + gates) | {drivers[name] for name in trunk if name in drivers}
trunk_lines = layer("trunk", "#d00000", "#d00000", 0, 2)
for name in trunk + gates:
    if drivers.get(name) in sources:
        trunk_lines.insert(db.Path([cells[drivers[name]]["box"].center(), cells[name]["box"].center()], 2 * pixel))
half = 3 * pixel
markers = [shape.bbox() for shape in trunk_lines.each()]
trunk_points = layer("trunk buffers", "#ff2020", "#600000")
for name in trunk:
    markers.append(db.Box(cells[name]["box"].center(), cells[name]["box"].center()).enlarged(half, half))
    trunk_points.insert(markers[-1])
gate_points = layer("gates", "#ffe000", "#000000", 0, 2)
for name in gates:
    centre = cells[name]["box"].center()
    gate_points.insert(db.Polygon([centre + db.Vector(0, 2 * half), centre + db.Vector(2 * half, 0),
                                   centre - db.Vector(0, 2 * half), centre - db.Vector(2 * half, 0)]))
    markers.append(db.Box(centre, centre).enlarged(2 * half, 2 * half))

# Names
# Names are drawn in the viewer's bitmap font, about 8 by 13 px a character,
# on a white box at the first of the given places that covers least of the
# other names, macros and markers, in that order.
label_boxes = layer("label boxes", "#ffffff", "#808080")
label_text = layer("labels", "#000000", "#ffffff")
placed = []
obstacles = {name: cells[name]["box"] for name in macros}

def tag(title, places, owner=None):
    lines = title.split("\n")
    size = db.Vector(round((8 * max(len(line) for line in lines) + 6) * scale), round((13 * len(lines) + 4) * scale))
    offsets = {"centre": size / 2, "left": db.Vector(size.x, size.y // 2), "right": db.Vector(0, size.y // 2),
               "below": db.Vector(size.x // 2, size.y), "above": db.Vector(size.x // 2, 0)}
    boxes = [db.Box(anchor - offsets[side], anchor - offsets[side] + size) for anchor, side in places]

    def cost(box):
        inside = die.contains(box.p1) and die.contains(box.p2)
        return (100 * sum(box.overlaps(other) for other in placed) + 50 * (not inside)
                + 20 * sum(box.overlaps(other) for name, other in obstacles.items() if name != owner)
                + sum(box.overlaps(other) for other in markers))

    box = min(boxes, key=cost)
    placed.append(box)
    label_boxes.insert(box)
    text = db.Text(title, db.Trans(box.center().to_v()))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    label_text.insert(text)

gap = 4 * pixel
for name in sorted(macros, key=lambda name: cells[name]["box"].width()):
    box = cells[name]["box"]
    title = f"{re.split(r'[./]', name)[0]}\n{cells[name]['master']}"
    places = [(box.center(), "centre")] if (8 * len(cells[name]["master"]) + 10) * scale < box.width() else []
    places += [(db.Point(box.center().x, box.bottom - gap), "below"), (db.Point(box.center().x, box.top + gap), "above"),
               (db.Point(box.left - gap, box.center().y), "left"), (db.Point(box.right + gap, box.center().y), "right")]
    tag(title, places, name)
for name in gates:
    centre = cells[name]["box"].center()
    reach = 2 * half + gap
    tag(gate_cells.match(name).group(1), [(centre + db.Vector(reach, 0), "right"), (centre - db.Vector(reach, 0), "left"),
                                          (centre - db.Vector(0, reach), "below"), (centre + db.Vector(0, reach), "above")])

# Legend
entries = [(label, f"{label} ({counts[label]})") for label in legend]
entries += [("straps", "supply strap"), ("macros", "macro")]
if trunk:
    entries.append(("trunk buffers", "clk_core trunk buffer"))
if gates:
    entries.append(("gates", "clock gate"))
column = round((8 * max(len(title) for name, title in entries) + 40) * scale)
columns = max(1, die.width() // column)
legend_text = layer("legend", "#000000", "#ffffff")
shapes_by_name = {layout.get_info(index).name: top.shapes(index) for index, *rest in styles}
row_height = round(20 * scale)
for number, (name, title) in enumerate(entries):
    x = die.left + (number % columns) * column
    y = die.bottom - round(16 * scale) - (number // columns + 1) * row_height
    shapes_by_name[name].insert(db.Box(x, y, x + round(14 * scale), y + round(12 * scale)))
    text = db.Text(title, db.Trans(db.Vector(x + round((20 + 4 * len(title)) * scale), y + round(6 * scale))))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    legend_text.insert(text)
rows = (len(entries) + columns - 1) // columns
frame = db.Box(die.left, die.bottom - round(24 * scale) - rows * row_height, die.right, die.top)
frame = frame.enlarged(round(margin * scale), round(margin * scale))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame_colour, pattern, line_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
target = db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units)
height = round(frame.height() / scale)
view.save_image_with_options(png_file, width, height, 0, 1, 0, target, False)

print(f"{design} layout from {def_file}: {total} cells shaded by module (fill, decap and tap cells left out), "
      f"macros outlined and named, supply stripes faint, {len(trunk)} clk_core trunk buffers and {len(gates)} clock gates marked; "
      f"{png_file}, {width} x {height} px")
