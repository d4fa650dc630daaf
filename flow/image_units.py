# Layout picture by unit

import os

import pya

map_file = os.environ["IMAGE_MAP"]
image_file = os.environ["IMAGE_FILE"]

# Read the die from the DEF header
with open(os.environ["IMAGE_DEF"]) as def_file:
    for line in def_file:
        if line.startswith("DIEAREA"):
            words = line.split()
            die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            break

# Colours of the cells, and lighter ones for each lane's SRAMs
units = [
    ("ingress", "ingress", 0xE08A00),
    ("lane_0", "lane 0", 0x2F6FD0),
    ("lane_1", "lane 1", 0x1FA060),
    ("lane_2", "lane 2", 0x8E44C9),
    ("lane_3", "lane 3", 0xD03A2A),
    ("scan_unit", "scan unit", 0x202020),
    ("egress", "egress", 0x00A8B8),
    ("control", "control", 0xFF1493),
    ("clock_tree", "clock tree", 0xA0A0A0),
    ("spare_cells", "spare cells", 0xE8C000),
]
sram_colours = {
    "lane_0": 0xBCD0F0,
    "lane_1": 0xB5E2C8,
    "lane_2": 0xDCC5EE,
    "lane_3": 0xF2C1BB,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pgu")
cell_layer = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
sram_layer = {name: layout.layer(index + 21, 0) for index, name in enumerate(sram_colours)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

# Share the picture into pixels of the final image
frame = pya.DBox(die.left * 0.001 - 2.0, die.bottom * 0.001 - 17.0, die.right * 0.001 + 2.0, die.top * 0.001 + 2.0)
width = 1000
height = round(width * frame.height() / frame.width())
pixel = round(frame.width() / width / layout.dbu)
left = round(frame.left / layout.dbu)
bottom = round(frame.bottom / layout.dbu)

# Sum the cell area of each unit in each pixel, by the cell's centre
# Fill, decap, tap, scan-port and unloaded cells are left out, so empty rows show as background.
# A cell is far below a pixel, so drawing every box would let whichever unit is drawn last cover its neighbours.
area = {}
drawn = 0
with open(map_file) as boxes:
    for line in boxes:
        unit, kind, x, y, cell_width, cell_height = line.split()
        box = pya.Box(int(x), int(y), int(x) + int(cell_width), int(y) + int(cell_height))
        if kind == "macro":
            top.shapes(sram_layer[unit]).insert(box)
            drawn += 1
            continue
        if unit not in cell_layer:
            continue
        column = (box.center().x - left) // pixel
        row = (box.center().y - bottom) // pixel
        spread = 1 if unit in ("control", "spare_cells") else 0
        for near_column in range(column - spread, column + spread + 1):
            for near_row in range(row - spread, row + spread + 1):
                shares = area.setdefault((near_column, near_row), {})
                shares[unit] = shares.get(unit, 0) + box.area() * (100 if unit in ("control", "spare_cells") else 1)
        drawn += 1
print(f"image units: {drawn} boxes from {map_file}")

# Fill each pixel with the unit that has most cell area in it
# The control unit and the spare cells are weighted up and spread over their neighbours, because their few
# cells would not show otherwise.
for (column, row), shares in area.items():
    unit = max(shares, key=shares.get)
    if shares[unit] < pixel * pixel // 10:
        continue
    x = left + column * pixel
    y = bottom + row * pixel
    top.shapes(cell_layer[unit]).insert(pya.Box(x, y, x + pixel, y + pixel))

top.shapes(outline_layer).insert(die)

# Draw the legend under the die
generator = pya.TextGenerator.default_generator()
x = die.left + 2000
y = die.bottom - 13000
for name, label, _ in units + [("sram", "SRAM (lane tint)", 0)]:
    swatch = pya.Box(x, y, x + 7000, y + 7000)
    if name == "sram":
        for index, sram_name in enumerate(sram_colours):
            top.shapes(sram_layer[sram_name]).insert(pya.Box(x + index * 3500, y, x + index * 3500 + 3500, y + 7000))
        swatch = pya.Box(x, y, x + 14000, y + 7000)
    else:
        top.shapes(cell_layer[name]).insert(swatch)
    text = generator.text(label, layout.dbu, 7.0).moved(swatch.right + 2500, y)
    top.shapes(text_layer).insert(text)
    x = text.bbox().right + 8000

# Render with solid fills
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
layer_colours = [(index + 1, colour) for index, (_, _, colour) in enumerate(units)]
layer_colours += [(index + 21, colour) for index, colour in enumerate(sram_colours.values())]
layer_colours += [(101, 0x000000)]
for layer_number, colour in layer_colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer_number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.save_image_with_options(image_file, width, height, 0, 1, 0, frame, False)
print(f"image units: wrote {image_file}, {width} x {height} pixels")
