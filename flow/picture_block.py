# Labelled picture of the routed block for the README
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

lef_files = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]
def_file = os.path.abspath(os.environ["PICTURE_DEF"])
image = os.environ["PICTURE_IMAGE"]
for path in lef_files + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"picture_block: {path} not found")

# Placement, blockages and pins only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
# The kit's LEFs name a FOREIGN cell, which would leave every master empty without its GDS
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_fills = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLOCKAGE"
config.produce_pins = True
config.instance_property_name = "instance"
config.pin_property_name = "pin"
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def top_shapes(layer_name):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == layer_name:
            region.insert(top.shapes(index))
    return region


die = top_shapes("OUTLINE").bbox()
if die.empty():
    sys.exit("picture_block: no die area in the DEF")

# Macro groups by instance name, as the floorplan places them
macro_groups = [
    ("staging banks 0-1", "u_staging_buffer.u_bank[01][._]*"),
    ("staging banks 2-3", "u_staging_buffer.u_bank[23][._]*"),
    ("map cache: tag and entry banks", "u_map_cache.*"),
    ("descriptor queue", "u_descriptor_queue.*"),
    ("sensor", "u_sensor"),
]

# Pin groups by port name; the side is taken from where the pins were placed
pin_groups = [
    ("host", "host_*"),
    ("map port", "map_*"),
    ("engine", "eng_*"),
]

# Instances: standard cells, physical cells and macros
standard_cell = re.compile(r"_ASAP7_75t_[A-Z]+$")
physical_cell = re.compile(r"^(TAPCELL|FILLER|DECAP)")
row_area = db.Region()
logic_cells = db.Region()
macros = {}
for instance in top.each_inst():
    name = instance.property("instance")
    if name is None:
        continue
    master = instance.cell.name
    if standard_cell.search(master):
        row_area.insert(instance.bbox())
        if not physical_cell.match(master):
            logic_cells.insert(instance.bbox())
    else:
        macros[name] = instance.bbox()

if logic_cells.is_empty():
    sys.exit("picture_block: no standard cell in the DEF")
row_area.merge()

macro_boxes = {label: [] for label, _ in macro_groups}
for name, box in macros.items():
    labels = [label for label, pattern in macro_groups if fnmatch.fnmatchcase(name, pattern)]
    if not labels:
        sys.exit(f"picture_block: macro {name} is in no group")
    macro_boxes[labels[0]].append(box)
for label, boxes in macro_boxes.items():
    if not boxes:
        sys.exit(f"picture_block: no macro for {label}")

sensor = db.Box()
for box in macro_boxes["sensor"]:
    sensor += box
# The halo is the one blockage that encloses the sensor. Other blockages that touch it, such as
# the soft band above it, are drawn and labelled apart, so that they do not widen the halo's label.
blockage_boxes = []
for index in layout.layer_indexes():
    if layout.get_info(index).name == "PLACEMENT_BLOCKAGE":
        blockage_boxes.extend(shape.bbox() for shape in top.shapes(index).each())
halo_boxes = [box for box in blockage_boxes if box.contains(sensor.p1) and box.contains(sensor.p2)]
if len(halo_boxes) != 1:
    sys.exit(f"picture_block: {len(halo_boxes)} placement blockages enclose the sensor, not one")
halo_box = halo_boxes[0]
halo = db.Region(halo_box)
band_boxes = [box for box in blockage_boxes if box != halo_box and box.touches(halo_box)]

# Signal pins on the die edges; the supply pins in the middle of the die are left out
pins = []
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.left <= die.left:
            side = "west"
        elif box.right >= die.right:
            side = "east"
        elif box.top >= die.top:
            side = "north"
        elif box.bottom <= die.bottom:
            side = "south"
        else:
            continue
        pins.append((shape.property("pin"), side, box))
if not pins:
    sys.exit("picture_block: no signal pin on the die edges")

# Picture cell, in the DEF's database units
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
um = round(1 / layout.dbu)
layer_names = ["rows", "cells", "macros", "sensor", "band", "halo", "pins", "die", "leaders", "plates", "text"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(layer_names, start=1)}

canvas.shapes(layers["rows"]).insert(row_area)
canvas.shapes(layers["cells"]).insert(logic_cells)
for label, boxes in macro_boxes.items():
    for box in boxes:
        canvas.shapes(layers["sensor" if label == "sensor" else "macros"]).insert(box)
canvas.shapes(layers["halo"]).insert(halo)
for box in band_boxes:
    canvas.shapes(layers["band"]).insert(box)
canvas.shapes(layers["die"]).insert(die)

# Pin marks, drawn outward from the edge so that they stay clear of the cells
mark_length = 3 * um
mark_width = um // 4
for _, side, box in pins:
    center = box.center()
    if side == "west":
        mark = db.Box(die.left - mark_length, center.y - mark_width, die.left, center.y + mark_width)
    elif side == "east":
        mark = db.Box(die.right, center.y - mark_width, die.right + mark_length, center.y + mark_width)
    elif side == "north":
        mark = db.Box(center.x - mark_width, die.top, center.x + mark_width, die.top + mark_length)
    else:
        mark = db.Box(center.x - mark_width, die.bottom - mark_length, center.x + mark_width, die.bottom)
    canvas.shapes(layers["pins"]).insert(mark)

# Labels
font = db.TextGenerator.default_generator()
text_height = 5.5 * um
padding = um
gap = 3 * um
leader_width = um // 8


def text_region(string, rotate=False):
    region = font.text(string, picture.dbu, text_height * picture.dbu / font.dheight())
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    return region.moved(-region.bbox().center().x, -region.bbox().center().y)


plates = []


def place_text(string, center, rotate=False, plate=False):
    region = text_region(string, rotate).moved(center.x, center.y)
    canvas.shapes(layers["text"]).insert(region)
    if plate:
        plates.append(region.bbox().enlarged(padding, padding))
        canvas.shapes(layers["plates"]).insert(plates[-1])


def is_free(box):
    return not any(box.overlaps(other) for other in plates + list(macros.values()))


def leader(start, end):
    line = db.Box(start, end)
    if line.width() < line.height():
        line = db.Box(line.center().x - leader_width, line.bottom, line.center().x + leader_width, line.top)
    else:
        line = db.Box(line.left, line.center().y - leader_width, line.right, line.center().y + leader_width)
    canvas.shapes(layers["leaders"]).insert(line)


def label_beside(string, target, side, clear):
    """Label target from outside the box clear, on its west, east or south side, at the first free
    place nearest the middle of target, with a leader line to target's edge"""
    size = text_region(string).bbox().enlarged(padding, padding)
    steps = [0] + [sign * step * um for step in range(1, 200) for sign in (1, -1)]
    for step in steps:
        if side == "west":
            plate = db.Box(clear.left - gap - size.width(), target.center().y + step - size.height() // 2,
                           clear.left - gap, target.center().y + step + size.height() // 2)
            inside = target.bottom <= plate.center().y <= target.top
        elif side == "east":
            plate = db.Box(clear.right + gap, target.center().y + step - size.height() // 2,
                           clear.right + gap + size.width(), target.center().y + step + size.height() // 2)
            inside = target.bottom <= plate.center().y <= target.top
        else:
            plate = db.Box(target.center().x + step - size.width() // 2, clear.bottom - gap - size.height(),
                           target.center().x + step + size.width() // 2, clear.bottom - gap)
            inside = plate.left < target.right and plate.right > target.left
        if inside and is_free(plate):
            break
    else:
        sys.exit(f"picture_block: no free place for the label {string}")
    place_text(string, plate.center(), plate=True)
    if side == "west":
        leader(db.Point(plate.right, plate.center().y), db.Point(target.left, plate.center().y))
    elif side == "east":
        leader(db.Point(plate.left, plate.center().y), db.Point(target.right, plate.center().y))
    else:
        x = min(max(target.center().x, plate.left + padding), plate.right - padding)
        x = min(max(x, target.left + padding), target.right - padding)
        leader(db.Point(x, plate.top), db.Point(x, target.bottom))


# Groups too narrow for their label get it on their west side
for label, boxes in macro_boxes.items():
    group = db.Box()
    for box in boxes:
        group += box
    width = text_region(label).bbox().width() + 2 * padding
    if width <= group.width():
        center = group.center()
    else:
        center = db.Point(group.left - 2 * padding - width // 2, group.center().y)
    place_text(label, center, plate=True)

# Halo width, measured from the halo's own blockage on each side of the sensor
margins = {halo_box.left - sensor.left, sensor.right - halo_box.right,
           halo_box.bottom - sensor.bottom, sensor.top - halo_box.top}
if len(margins) != 1:
    sys.exit(f"picture_block: the halo is not even round the sensor ({sorted(margins)})")
margin = -margins.pop() * picture.dbu

# Soft blockages that touch the halo, each labelled with its size. A band above the halo is tall
# enough for its label. The ring round the rest of the halo is narrower than the type, so each of
# its bands is labelled beside it, outside the ring, and the halo from beyond the ring's west band.
ring = db.Box(halo_box)
ring_bands = []
for box in band_boxes:
    label = f"soft blockage {round(box.width() * picture.dbu, 1):g} x {round(box.height() * picture.dbu, 1):g} um"
    if box.bottom >= halo_box.top:
        place_text(label, box.center(), plate=True)
        continue
    if box.right <= halo_box.left:
        side = "west"
    elif box.left >= halo_box.right:
        side = "east"
    elif box.top <= halo_box.bottom:
        side = "south"
    else:
        sys.exit(f"picture_block: soft blockage {box} overlaps the halo")
    ring += box
    ring_bands.append((label, box, side))
for label, box, side in ring_bands:
    label_beside(label, box, side, ring)
label_beside(f"{margin:g} um halo", halo_box, "west", ring)

# Side labels beyond the pin marks
label_offset = mark_length + 2 * padding + text_height // 2
for label, pattern in pin_groups:
    boxes = [box for name, _, box in pins if fnmatch.fnmatchcase(name, pattern)]
    sides = {side for name, side, _ in pins if fnmatch.fnmatchcase(name, pattern)}
    if len(sides) != 1:
        sys.exit(f"picture_block: pins {pattern} on sides {sorted(sides) or 'none'}")
    side = sides.pop()
    span = db.Box()
    for box in boxes:
        span += box
    center = span.center()
    if side == "west":
        place_text(f"{label} ({side})", db.Point(die.left - label_offset, center.y), rotate=True)
    elif side == "east":
        place_text(f"{label} ({side})", db.Point(die.right + label_offset, center.y), rotate=True)
    elif side == "north":
        place_text(f"{label} ({side})", db.Point(center.x, die.top + label_offset))
    else:
        place_text(f"{label} ({side})", db.Point(center.x, die.bottom - label_offset))

# Fill and frame colours, frame width; later layers are drawn on top
styles = [
    ("rows", 0xf0f1f4, 0xf0f1f4, 0),
    ("cells", 0xc8ccd3, 0xc8ccd3, 0),
    ("macros", 0x5b84c4, 0x22406e, 1),
    ("sensor", 0xe0a030, 0x7a4f00, 1),
    ("band", 0xffffff, 0x8a8f99, 1),
    ("halo", 0xffffff, 0xc0282d, 2),
    ("pins", 0x2f6f3e, 0x2f6f3e, 1),
    ("die", 0xffffff, 0x404040, 1),
    ("leaders", 0x202020, 0x202020, 1),
    ("plates", 0xffffff, 0x404040, 1),
    ("text", 0x000000, 0x000000, 0),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
for name, fill, frame, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if name in ("halo", "band", "die") else 0
    view.insert_layer(view.end_layers(), properties)

frame = canvas.bbox().enlarged(2 * um, 2 * um)
image_width = 800
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(image, image_width, image_height, 0, 3, 0, frame.to_dtype(picture.dbu), False)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    sys.exit(f"picture_block: {image} was not written")
print(f"picture_block: {image}, {image_width} x {image_height} px, {len(macros)} macros, {len(pins)} pins")
