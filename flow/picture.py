# Layout picture

import os
import re
import struct
import sys
import zlib

import pya

in_gds = os.environ["IN_GDS"]
out_png = os.environ["OUT_PNG"]

# Load the final GDS
view = pya.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "0.1")
view.load_layout(in_gds, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
level = top.name
print(f"picture: read {in_gds}, top cell {level}")

# Add the picture's own layers. None of them is a mask layer, and the GDS is not written back.
die_layer = layout.layer(1000, 0)
partition_layer = layout.layer(1001, 0)
sram_layer = layout.layer(1002, 0)
own_cell_layer = layout.layer(1003, 0)
partition_cell_layer = layout.layer(1004, 0)
pin_layer = layout.layer(1005, 0)
name_layer = layout.layer(1006, 0)
boundary = layout.find_layer(235, 0)

# Draw the SRAMs from their abstract. Their cells are empty in the GDS, so the outline comes from the
# LEF's SIZE, drawn once in the cell and placed by each instance's own orientation.
srams = {}
for lef in os.environ["SRAM_LEF"].split():
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
        srams[name] = (float(width), float(height))
for name, (width, height) in srams.items():
    if layout.has_cell(name):
        layout.cell(name).shapes(sram_layer).insert(pya.DBox(0, 0, width, height))
        print(f"picture: {name} drawn as {width} x {height} um")
if not any(layout.has_cell(name) for name in srams):
    sys.exit(f"picture: no SRAM of {os.environ['SRAM_LEF']} is placed in {level}")
if boundary is None:
    sys.exit(f"picture: {in_gds} has no die outline")

# Find the partitions: every placed cell below the top that carries its own die outline
partitions = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in srams or cell.shapes(boundary).is_empty():
        continue
    if cell not in partitions:
        partitions.append(cell)
print(f"picture: partitions {' '.join(cell.name for cell in partitions) or 'none'}")

# Copy the die outlines onto frame layers, the top's own apart from the partitions'
die = top.dbbox_per_layer(boundary)
top.shapes(die_layer).insert(die)
for cell in partitions:
    cell.shapes(partition_layer).insert(cell.dbbox_per_layer(boundary))


# Draw each logic cell as its box, in the cell that places it: fill and taps are left out. A
# partition's cells take the same colour in its own picture as in the top's.
def draw_cells(parent, target):
    count = 0
    for instance in parent.each_inst():
        name = instance.cell.name
        if "_ASAP7_" not in name or name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        parent.shapes(target).insert(instance.dbbox())
        count += 1
    return count


print(f"picture: {draw_cells(top, own_cell_layer if partitions else partition_cell_layer)} cells of {level}")
for cell in partitions:
    print(f"picture: {draw_cells(cell, partition_cell_layer)} cells of {cell.name}")

# Mark the signal pins of the top cell at their labels, as ticks out from the die edge into the margin
# around it. Supply pins are straps and are left out.
margin = 0.04 * min(die.width(), die.height())
pins = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 2:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
            continue
        x, y = shape.dtext.position().x, shape.dtext.position().y
        edges = {
            "west": (x - die.left, pya.DBox(die.left - 0.7 * margin, y - 0.3, die.left, y + 0.3)),
            "east": (die.right - x, pya.DBox(die.right, y - 0.3, die.right + 0.7 * margin, y + 0.3)),
            "south": (y - die.bottom, pya.DBox(x - 0.3, die.bottom - 0.7 * margin, x + 0.3, die.bottom)),
            "north": (die.top - y, pya.DBox(x - 0.3, die.top, x + 0.3, die.top + 0.7 * margin)),
        }
        top.shapes(pin_layer).insert(min(edges.values(), key=lambda entry: entry[0])[1])
        pins += 1
print(f"picture: {pins} signal pins")

# Name each placed partition
for instance in top.each_inst():
    if instance.cell in partitions:
        centre = instance.dbbox().center()
        top.shapes(name_layer).insert(pya.DText(instance.cell.name, pya.DTrans(centre.x, centre.y)))

# Show only the picture's layers. The routing, the supply straps of M5 to M9 and the cells' own
# shapes would hide the floorplan at this size.
view.clear_layers()
styles = [
    (partition_cell_layer, "#3c6e47", "#3c6e47", 0, 0),
    (own_cell_layer, "#f0a030", "#f0a030", 0, 0),
    (sram_layer, "#3a6ea5", "#9cc4ee", 0, 2),
    (partition_layer, None, "#ffffff", -1, 2),
    (die_layer, None, "#b0b0b0", -1, 1),
    (pin_layer, "#ff4040", "#ff4040", 0, 0),
    (name_layer, None, "#ffffff", -1, 1),
]
for index, fill, frame, dither, width in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    if fill is None:
        node.dither_pattern = 1
        node.fill_color = 0
    else:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = dither
    node.frame_color = int(frame[1:], 16)
    node.width = width
    view.insert_layer(view.end_layers(), node)

# Write the whole die with a small margin, at most PICTURE_WIDTH wide and half as tall
view.max_hier()
box = die.enlarged(margin, margin)
width = int(os.environ["PICTURE_WIDTH"])
height = max(1, int(round(width * box.height() / box.width())))
if height > width // 2:
    height = width // 2
    width = max(1, int(round(height * box.width() / box.height())))
view.zoom_box(box)
view.save_image(out_png, width, height)


# Record the generator in the PNG's text chunk, after the header
def add_text_chunk(path, key, value):
    with open(path, "rb") as handle:
        data = handle.read()
    body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 4 + 4 + 13 + 4
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


add_text_chunk(out_png, "Software", "flow/picture.py")
add_text_chunk(out_png, "Description", f"Generated by flow/picture.py from the final GDS of {level}")
print(f"picture: wrote {out_png}, {width} x {height}, {os.path.getsize(out_png)} bytes")
