import json
import re

import pya

names = set()
for changes in changes_files.split():
    names.update(json.load(open(changes))["added"])

sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) > 1 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) > 3 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# every placed cell as its outline, flat, so that the picture holds no
# instance frames or names
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
outline = layout.layer(1, 0)
added = layout.layer(2, 0)
units = 1000
in_components = False
found = 0
frame = pya.DBox()
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.DBox(x, y, x + width, y + height)
        top.shapes(outline).insert(box)
        if name in names:
            found += 1
            top.shapes(added).insert(box.enlarged(3, 3))
            frame += box
if found != len(names):
    raise RuntimeError(f"eco picture: {len(names) - found} added cells not placed in {def_file}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
flat = output.rsplit(".", 1)[0] + "_flat.gds"
layout.write(flat)
view.load_layout(flat, True)
view.max_hier()
styles = {1: (0xbbbbbb, 1), 2: (0xd62728, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.frame_color, node.dither_pattern = styles[node.source_layer]
    node.fill_color = node.frame_color
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_box(frame.enlarged(40, 40))
view.save_image(output, 1600, 1600)
print(f"eco picture: {found} added cells in {frame}")
