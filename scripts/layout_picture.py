# ============================================================================
# layout_picture.py
# Placement picture of a DEF, cells coloured by unit
# ============================================================================

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--highlight", nargs="*", default=[], help="name prefixes of cells drawn on top in black")
parser.add_argument("--window", type=float, nargs=4, help="x0 y0 x1 y1 in um; default the die")
parser.add_argument("--ring", type=float, default=0, help="um: a red ring of this radius round each highlighted cell")
args = parser.parse_args()

# Unit colours; the first matching prefix wins
UNITS = [
    ("spare_", 0x000080),
    ("u_payload", 0x4C9BE8),
    ("u_host_port", 0xE8A33C),
    ("u_counters", 0xD64C4C),
    ("u_order", 0x9B59B6),
    ("u_release", 0x2ECC71),
    ("u_cstore", 0x1ABC9C),
    ("u_regs", 0xF1C40F),
    ("u_control", 0xF39C12),
    ("u_sensor_if", 0xE84C9B),
    ("", 0x7F8C8D),
]
MACRO_COLOUR = 0x34495E
SENSOR_COLOUR = 0xC0392B

# Master sizes
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
sizes = {}
lefs = [os.path.join(kit, name) for name in os.listdir(kit) if name.endswith(".lef")]
for lef in lefs + ["views/thermal_sensor.lef"]:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Components and outline from the DEF
text = open(args.layout).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for prefix, colour in UNITS + [("macro", MACRO_COLOUR), ("sensor", SENSOR_COLOUR), ("die", 0), ("highlight", 0),
                               ("ring", 0)]:
    layers[prefix] = layout.layer(db.LayerInfo(len(layers) + 1, 0, prefix or "other"))
top.shapes(layers["die"]).insert(db.DBox(*die))

for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / dbu, float(y) / dbu, float(x) / dbu + width, float(y) / dbu + height)
    if any(name.replace("\\", "").startswith(prefix) for prefix in args.highlight):
        unit = "highlight"
        if args.ring > 0:
            outer = db.DPolygon(box.enlarged(args.ring, args.ring))
            inner = db.DPolygon(box.enlarged(args.ring * 0.8, args.ring * 0.8))
            ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
            top.shapes(layers["ring"]).insert(ring)
    elif master == "thermal_sensor":
        unit = "sensor"
    elif master.startswith("fake"):
        unit = "macro"
    else:
        unit = next(prefix for prefix, _ in UNITS if name.replace("\\", "").startswith(prefix))
    top.shapes(layers[unit]).insert(box)

# Rendering
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
# The outline goes first so that cells and macros are drawn over it
for prefix, colour in [("die", 0xF4F4F4)] + UNITS + [("macro", MACRO_COLOUR), ("sensor", SENSOR_COLOUR),
                                                      ("highlight", 0x000000), ("ring", 0xE00000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(prefix) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if prefix == "die" else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
box = db.DBox(*(args.window or die))
view.zoom_box(box.enlarged(box.width() * 0.005, box.height() * 0.05))
height = int(args.width * box.height() / box.width() * 1.1)
view.save_image(args.picture, args.width, height)
