import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# master sizes from the kit's LEF
sizes = {}
for lef in glob.glob(os.path.join(platform, "*.lef")):
    name = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

# instance groups, in drawing order
groups = [
    ("carrier A", r"^u_(re_fifo|equalizer|demapper|descrambler|staging)_a\.", 0xd04040),
    ("carrier B", r"^u_(re_fifo|equalizer|demapper|descrambler|staging)_b\.", 0x3060d0),
    ("weights", r"^u_weight_ctrl\.", 0xe0a020),
    ("banks", r"^u_bank_ctrl\.", 0x30a050),
    ("queue", r"^u_(drain|cb_arbiter)\.", 0x9040c0),
    ("other", r".", 0x909090),
    ("macros", None, 0x202020),
]

# cells of a patch, named by a pattern, drawn over the rest
if len(sys.argv) > 3:
    groups.insert(0, ("patch", sys.argv[3], 0x00c8c8))
    groups.append(groups.pop(0))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kahala_demap")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
outline = layout.layer(100, 0)

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
box = [int(value) / units for value in die.groups()]
top.shapes(outline).insert(db.DBox(*box))

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*?\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units
    bottom = int(y) / units
    if master.startswith("fakeram"):
        group = "macros"
    else:
        name = name.replace("\\", "")
        group = next(label for label, rule, _ in sorted(groups, key=lambda group: group[0] != "patch")
                     if rule and re.search(rule, name))
    top.shapes(layers[group]).insert(db.DBox(left, bottom, left + width, bottom + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "kahala_demap"
for label, _, color in groups:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[label]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 400, 590)
