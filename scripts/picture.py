# Layout picture

import re
import sys

import pya


def fail(text):
    print(f"picture: {text}", flush=True)
    sys.exit(1)


# Take the macro masters, pin layers and strap layers from the flow's settings
settings = {}
with open(settings_file) as lines:
    for line in lines:
        found = re.match(r"set (\w+) (.+)$", line.strip())
        if found:
            settings[found[1]] = found[2].strip("{}")
strap_layers = sorted(f"M{found[1]}" for found in map(re.compile(r"pdn_m(\d)$").match, settings) if found)
if not strap_layers:
    fail(f"{settings_file} names no strap layers")

# Read the routed DEF with its cells, straps and pins, without the signal wires
# Draw every cell from its LEF, because a LEF macro that names a FOREIGN cell
# is otherwise read as an empty cell to be filled from a GDS.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.layer_map = pya.LayerMap()
lefdef.read_all_layers = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_labels = False
options.lefdef_config = lefdef
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
print(f"picture: read {def_file}", flush=True)


def source_shapes(name):
    index = source.find_layer(pya.LayerInfo(name))
    if index is None:
        fail(f"the DEF gave no shapes on {name}")
    return top.shapes(index)


def microns(box):
    return box.to_dtype(source.dbu)


die_boxes = [microns(shape.bbox()) for shape in source_shapes("OUTLINE").each()]
if len(die_boxes) != 1:
    fail("the DEF has no die area")
die = die_boxes[0]

# Sort the macros into the tiers and the reorder buffer, and collect the cells
# Even tile columns and their check-bit column form tier A, next to the pins.
staging_name = re.compile(settings["staging_pattern"])
macros = {"tier_a": [], "tier_b": [], "rob": []}
cells = pya.Region()
for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith("VIA"):
        continue
    if master == settings["staging_master"]:
        name = inst.property(1) or ""
        found = staging_name.search(name)
        if not found:
            fail(f"the staging macro '{name}' names no bank and column")
        tier = "tier_a" if int(found[2]) % 2 == 0 else "tier_b"
        macros[tier].append(microns(inst.bbox()))
    elif master == settings["rob_master"]:
        macros["rob"].append(microns(inst.bbox()))
    else:
        cells.insert(inst.bbox())
counts = {group: len(boxes) for group, boxes in macros.items()}
print(f"picture: {counts['tier_a']} macros in tier A, {counts['tier_b']} in tier B, "
      f"{counts['rob']} in the reorder buffer, {cells.count()} cells", flush=True)
if not counts["tier_a"] or not counts["rob"]:
    fail("the DEF has no staging or no reorder-buffer macros")

# Sort the signal pins into the fields of each edge
fields = {
    "tile": re.compile(r"(snap|rest)_data\["),
    "l2": re.compile(r"(l2w_data|l2r_rsp_data)\["),
    "control": re.compile(r"(snap|rest|sw|haz|l2w|l2r)_"),
}
pins = {"tile": [], "control": [], "l2": [], "north": []}
for layer_name in settings["pin_layers"].split():
    for shape in source_shapes(f"{layer_name}.PIN").each():
        name = shape.property(1)
        box = microns(shape.bbox())
        if name is None:
            fail(f"a pin on {layer_name} has no name")
        if box.center().y > die.center().y:
            pins["north"].append(box)
            continue
        field = next((field for field, pattern in fields.items() if pattern.match(name)), None)
        if field is None:
            fail(f"the south pin {name} belongs to no field")
        pins[field].append(box)
print("picture: pins " + ", ".join(f"{len(boxes)} {field}" for field, boxes in pins.items()), flush=True)

# Build the picture in a layout of its own, in nanometres
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
to_picture = pya.ICplxTrans(source.dbu / picture.dbu)
styles = []


def layer(color, frame=None, dither=0, line_width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, color, frame if frame is not None else color, dither, line_width))
    return canvas.shapes(index)


def region(boxes):
    found = pya.Region()
    for box in boxes:
        found.insert(box.to_itype(picture.dbu))
    return found


die_region = region([die])
macro_colors = {"tier_a": 0x1F4E8C, "tier_b": 0x74A9DD, "rob": 0xE07B20}
strap_colors = dict(zip(strap_layers, (0x2E9E44, 0xC02C9C, 0x9A1010)))
cell_color = 0xDAD3BF
straps = {}
for layer_name in strap_layers:
    straps[layer_name] = pya.Region(source_shapes(layer_name)).transformed(to_picture)

# Stack the drawing from the die up: cells, macros, then straps
drawing = [
    (0xF5F3EE, 0x404040, die_region),
    (cell_color, cell_color, cells.merged().transformed(to_picture)),
]
drawing += [(macro_colors[group], 0xFFFFFF, region(boxes)) for group, boxes in macros.items()]
drawing += [(strap_colors[name], strap_colors[name], straps[name]) for name in strap_layers]

# Show the top straps over the whole block, and every strap layer in a detail
# The lower straps stand a few pixels apart over the whole block, and would
# hide the macros under them.
for color, frame, shapes in drawing[:-len(strap_layers)] + drawing[-1:]:
    layer(color, frame).insert(shapes)

# Mark the detail where two tier-A macros face each other across their channel
upper = max(box.top for box in macros["tier_a"])
facing = sorted((box for box in macros["tier_a"] if box.top == upper), key=lambda box: box.left)[:2]
tier_b_bottom = min(box.bottom for box in macros["tier_b"])
center = pya.DPoint((facing[0].right + facing[1].left) / 2, (upper + tier_b_bottom) / 2)
window = pya.DBox(center.x - 20.0, center.y - 10.0, center.x + 20.0, center.y + 10.0)
layer(0x000000, 0x000000, 1, 2).insert(window)

# Draw each pin field as a band outside its edge, since a pin is 24 nm wide
tick = 3.5
pin_colors = {"tile": macro_colors["tier_a"], "control": 0x505050, "l2": macro_colors["rob"], "north": 0x6A3D9A}
bands = {}
for field, boxes in pins.items():
    if field == "north":
        ticks = [pya.DBox(box.left, die.top + 0.5, box.right, die.top + 0.5 + tick) for box in boxes]
    else:
        ticks = [pya.DBox(box.left, die.bottom - 0.5 - tick, box.right, die.bottom - 0.5) for box in boxes]
    bands[field] = region(ticks).sized(250, 0).merged().sized(-150, 0)
    layer(pin_colors[field]).insert(bands[field])

# Write the labels in the layout's own font
font = pya.TextGenerator.default_generator()
text_height = 5.5
text_shapes = layer(0x202020)


def label(text, x, y, align="left"):
    shapes = font.text(text.upper(), picture.dbu, text_height / font.dheight(), False, 0.3)
    width = shapes.bbox().width() * picture.dbu
    shift = {"center": width / 2, "left": 0.0, "right": width}[align]
    shapes.move(int(round((x - shift) / picture.dbu)), int(round(y / picture.dbu)))
    text_shapes.insert(shapes)
    return width


below = die.bottom - tick - 2.5 - text_height
for field, text in (("tile", "tile ports"), ("control", "control"), ("l2", "L2 data")):
    label(text, bands[field].bbox().center().x * picture.dbu, below, "center")
label("scan, clocks, resets, AXI4-Lite, trap, interrupt", die.center().x, die.top + tick + 2.5, "center")

# Draw the detail under the block, magnified about its lower left corner
magnify = 3.5
detail_top = below - 1.5 * text_height
place = pya.DCplxTrans(magnify, 0, False, die.left - magnify * window.left, detail_top - magnify * window.top)
clip = region([window])
for color, frame, shapes in drawing:
    layer(color, frame).insert((shapes & clip).transformed(place.to_itrans(picture.dbu)))
detail = place * window
layer(0x000000, 0x000000, 1, 2).insert(detail)

# List the colours beside the detail
legend = [
    ("staging, tier A", macro_colors["tier_a"]),
    ("staging, tier B", macro_colors["tier_b"]),
    ("reorder buffer", macro_colors["rob"]),
    ("standard cells", cell_color),
    *((f"{name} straps", strap_colors[name]) for name in strap_layers),
    ("north pins", pin_colors["north"]),
]
x = detail.right + 3 * text_height
y = detail.top - text_height
label("detail: the marked window at %.1fx" % magnify, x, y)
rows = (len(legend) + 1) // 2
column_width = (die.right - x) / 2
for number, (text, color) in enumerate(legend):
    left = x + (number // rows) * column_width
    bottom = y - (number % rows + 1.5) * 1.8 * text_height
    layer(color, 0x404040).insert(pya.DBox(left, bottom, left + text_height, bottom + text_height))
    label(text, left + 1.6 * text_height, bottom)

# Render the picture at the width that the README shows
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view_index = view.show_layout(picture, False)
view.clear_layers()
for index, color, frame_color, dither, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = view_index
    properties.fill_color = color
    properties.frame_color = frame_color
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = canvas.dbbox().enlarged(2.0, 2.0)
width_px = int(width)
height_px = int(round(width_px * frame.height() / frame.width()))
view.save_image_with_options(png_file, width_px, height_px, 0, int(oversampling), 0, frame, False)
print(f"picture: wrote {png_file}, {width_px} x {height_px} pixels", flush=True)
