# Layout picture of the top level

import argparse
import sys
import time

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--partition", default="xbar_port")
parser.add_argument("--sram", default="fakeregfile_128x64")
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()


def log(message):
    print(f"picture: {message} ({time.time() - start:.1f} s)", flush=True)


# Read each master's class and size from the LEFs
masters = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
log(f"{len(masters)} masters from {len(args.lef)} LEF files")

# Read the placement alone: no wires, pins or LEF geometry
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.macro_resolution_mode = 2
config.instance_property_name = "inst_name"
via_prefix = config.via_cellname_prefix
for setting in ("produce_routing", "produce_special_routing", "produce_via_geometry",
                "produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages",
                "produce_labels", "produce_lef_labels", "produce_fills", "produce_regions"):
    setattr(config, setting, False)
options.lefdef_config = config
# Drop the reader's warning for each wiring layer, which is left unmapped on
# purpose. A master without a LEF size stops the script below.
options.warn_level = 0
placed = db.Layout()
placed.read(args.def_file, options)
top = placed.top_cell()
die = top.bbox_per_layer(placed.find_layer(1, 0))
log(f"read {args.def_file}, die {die.width() * placed.dbu:.2f} x {die.height() * placed.dbu:.2f} um")

# Sort the instances into partitions, SRAMs and standard cells
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("xbar_top_placed")
numbers = {kind: number for number, kind in enumerate(("die", "cell", "sram", "partition", "text", "key"), 1)}
layers = {kind: picture.layer(number, 0) for kind, number in numbers.items()}
counts = {"partition": 0, "sram": 0, "cell": 0, "physical": 0}
partitions = []
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(via_prefix):
        continue
    if master not in masters or masters[master]["size"] is None:
        sys.exit(f"picture: no LEF size for {master}")
    width, height = masters[master]["size"]
    box = db.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu)).transformed(instance.trans)
    if master == args.partition:
        kind = "partition"
        partitions.append((instance.property("inst_name"), box))
    elif master == args.sram:
        kind = "sram"
    elif masters[master]["class"] in ("CORE SPACER", "CORE WELLTAP"):
        kind = "physical"
    elif masters[master]["class"].startswith("CORE"):
        kind = "cell"
    else:
        sys.exit(f"picture: {master} is neither {args.partition}, {args.sram} nor a standard cell")
    counts[kind] += 1
    if kind != "physical":
        canvas.shapes(layers[kind]).insert(box)
canvas.shapes(layers["die"]).insert(die)
log(f"{counts['partition']} partitions, {counts['sram']} SRAMs, {counts['cell']} standard cells, "
    f"{counts['physical']} fill, decap and tap cells left out")

# Frame the die with room for the key below it
um = round(1 / picture.dbu)
view_box = db.Box(die.left, die.bottom - 19 * um, die.right, die.top).enlarged(4 * um, 4 * um)


def write_text(text, height, origin, layer, centred=False):
    label = db.Text(text, db.Trans(origin))
    label.size = round(height * um)
    label.valign = db.Text.VAlignCenter
    if centred:
        label.halign = db.Text.HAlignCenter
    canvas.shapes(layer).insert(label)


# Label the partitions with their instance names. The viewer strokes text one
# pixel wide at any size, so each label is drawn four times a pixel apart.
pixel = round(view_box.width() / args.width)
for name, box in partitions:
    for offset in (db.Vector(0, 0), db.Vector(pixel, 0), db.Vector(0, pixel), db.Vector(pixel, pixel)):
        write_text(name, 12.0, box.center() + offset, layers["text"], centred=True)

# Draw the key in two rows below the die. The viewer marks each text's origin
# with a dot, so a key text starts on the right edge of its swatch and two
# spaces keep the words clear of it.
entries = (
    ("die", f"die, {die.width() / um:.1f} x {die.height() / um:.1f} um"),
    ("sram", f"SRAM {args.sram} ({counts['sram']})"),
    ("partition", f"partition {args.partition} ({counts['partition']})"),
    ("cell", f"standard cells, {counts['cell']:,} (no fill, decap or taps)"),
)
swatch = db.Box(0, 0, 8 * um, 5 * um)
for index, (kind, text) in enumerate(entries):
    column = die.left + (index // 2) * die.width() * 2 // 5
    corner = db.Vector(column, die.bottom - (11 + 8 * (index % 2)) * um)
    canvas.shapes(layers[kind]).insert(swatch.moved(corner))
    write_text("  " + text, 4.5, db.Point(corner.x + swatch.width(), corner.y + swatch.height() // 2), layers["key"])

# Colour each layer: partitions pale, SRAMs strong, cells dark
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.max_hier()
styles = (
    ("partition", "#cfe0f4", "#2f5f9a", 0),
    ("cell", "#2e7d32", "#2e7d32", 0),
    ("sram", "#f08c2e", "#7a3a00", 0),
    ("die", "#ffffff", "#000000", 1),
    ("text", "#1b3a66", "#1b3a66", 0),
    ("key", "#000000", "#000000", 0),
)
view.clear_layers()
for kind, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Save the picture at the requested width
height = round(args.width * view_box.height() / view_box.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, view_box.to_dtype(picture.dbu), False)
log(f"wrote {args.out}, {args.width} x {height} pixels")
