import os
import re
import sys

import pya

# Run by KLayout with -rd start=, final= (DEF files), lefs=, area= ("x0 y0 x1 y1" in um), out= and width=.
# With -rd focus=PREFIX the window is instead the cells of that name prefix, with a margin of 2 um.


def fail(message):
    sys.stderr.write(f"eco-picture: FAIL {message}\n")
    sys.exit(1)


PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# cell sizes
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))


def components(path):
    placed = {}
    units = 1000
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and not PHYSICAL_CELLS.match(match.group(2)):
                name, master, x, y, orient = match.groups()
                placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return placed


def box(master, x, y):
    width, height = sizes.get(master, (0.0, 0.0))
    return pya.DBox(x, y, x + width, y + height)


before = components(start)
after = components(final)
focus = globals().get("focus", "")
if focus:
    focused = pya.DBox()
    for name, (master, x, y) in after.items():
        if name.startswith(focus):
            focused += box(master, x, y)
    if focused.empty():
        fail(f"no cell is named {focus}*")
    focused = focused.enlarged(2.0, 2.0)
    area = f"{focused.left:.3f} {focused.bottom:.3f} {focused.right:.3f} {focused.top:.3f}"
x0, y0, x1, y1 = (float(value) for value in area.split())
window = pya.DBox(x0, y0, x1, y1)

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
styles = []
layers = {}


def layer(name, fill, frame):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame))
    layers[name] = index
    return canvas.shapes(index)


kept = layer("unchanged cells", 0xD9D9D9, 0xA0A0A0)
added = layer("cells added", 0xD62728, 0x8B0000)
resized = layer("cells given a new master", 0x1F77B4, 0x0B2540)
removed = layer("cells removed", None, 0x000000)
texts = layer("text", 0x0B2540, 0x0B2540)


counts = {"added": 0, "resized": 0, "removed": 0}
for name, (master, x, y) in after.items():
    shape = box(master, x, y)
    if not window.overlaps(shape):
        continue
    if name not in before:
        added.insert(shape)
        counts["added"] += 1
    elif before[name][0] != master:
        resized.insert(shape)
        counts["resized"] += 1
    else:
        kept.insert(shape)
for name, (master, x, y) in before.items():
    shape = box(master, x, y)
    if name not in after and window.overlaps(shape):
        removed.insert(shape)
        counts["removed"] += 1
if not any(counts.values()):
    fail(f"no changed cell lies in {area}")
print(f"eco-picture: {counts['added']} added, {counts['resized']} given a new master, "
      f"{counts['removed']} removed in the window")

# legend under the window, for the kinds that it shows
shown_kinds = {"cells added": "added", "cells given a new master": "resized", "cells removed": "removed"}
labels = ["unchanged cells"] + [label for label, kind in shown_kinds.items() if counts[kind]]
swatch = max(0.45, (x1 - x0) / 80) if x1 - x0 >= 15 else (x1 - x0) / 40
for number, label in enumerate(labels):
    x = x0 + (number % 2) * 0.55 * (x1 - x0)
    y = y0 - 2 * swatch - (number // 2) * 2 * swatch
    canvas.shapes(layers[label]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    text = pya.DText(label, pya.DTrans(pya.DTrans.R0, pya.DPoint(x + 1.5 * swatch, y)))
    text.size = swatch
    text.font = 2
    texts.insert(text)
rows = (len(labels) + 1) // 2

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
cellview = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, fill, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{cellview + 1}"
    node.frame_color = frame
    if fill is None:
        node.dither_pattern = 1
        node.width = 2
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
shown = pya.DBox(x0, y0 - (1 + 2 * rows) * swatch, x1, y1).enlarged(0.5, 0.5)
pixels = int(width)
view.save_image_with_options(out, pixels, round(pixels * shown.height() / shown.width()), 2, 2, 0, shown, False)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    fail(f"no image written to {out}")
print(f"eco-picture: wrote {out}")
