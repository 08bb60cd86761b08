import os

import pya

IMAGE_WIDTH = 1200
CHAR_WIDTH = 0.95  # of the text height at most, for the view's sans font
LINE_STEP = 1.5

# LAYERS
# Number, fill, frame and frame width of each class. The die has a frame
# only. The labels have no frame width, which drops the dot that marks each
# text's origin.
STYLES = {
    "die": (1, None, 0xc8c8c8, 2),
    "cell": (2, 0x22b422, 0x22b422, 0),
    "memory": (3, 0x7a1a7a, 0xff50ff, 1),
    "partition": (4, 0x1c2c84, 0x7080ff, 1),
    "label": (5, 0xffffff, 0xffffff, 0),
}

layout = pya.Layout()
top = layout.create_cell("IMAGE")
layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}

# SHAPES
cell_count = 0
blocks = {"partition": [], "memory": []}
with open(os.environ["IMAGE_SHAPES"]) as shapes:
    for line in shapes:
        fields = line.split()
        if fields[0] == "die":
            block_name, stage = fields[1:3]
            layout.dbu = 1 / int(fields[3])
            die = pya.Box(*map(int, fields[4:8]))
            top.shapes(layers["die"]).insert(die)
        elif fields[0] == "cell":
            top.shapes(layers["cell"]).insert(pya.Box(*map(int, fields[1:5])))
            cell_count += 1
        else:
            box = pya.Box(*map(int, fields[3:7]))
            top.shapes(layers[fields[0]]).insert(box)
            blocks[fields[0]].append((fields[1].replace("\\", ""), fields[2], box))

# GEOMETRY
# A margin round the die, with the scale in pixels per database unit.
margin = round(0.025 * max(die.width(), die.height()))
scale = IMAGE_WIDTH / (die.width() + 2 * margin)


def add_text(text, x, y, size, halign):
    label = pya.Text(text, pya.Trans(pya.Point(round(x), round(y))))
    label.size = round(size / scale)
    label.halign = halign
    label.valign = pya.Text.VAlignCenter
    top.shapes(layers["label"]).insert(label)


# Each name is split into lines and sized to fit its box, never below six
# pixels, so the names of the narrow memories may overrun their edges.
def label_box(box, lines, largest):
    chars = max(len(line) for line in lines)
    size = min(largest,
               0.85 * box.width() * scale / (CHAR_WIDTH * chars),
               0.8 * box.height() * scale / (LINE_STEP * len(lines)))
    size = max(size, 6)
    step = LINE_STEP * size / scale
    y = box.center().y + step * (len(lines) - 1) / 2
    for line in lines:
        add_text(line, box.center().x, y, size, pya.Text.HAlignCenter)
        y -= step


# NAMES
for name, master, box in blocks["partition"]:
    label_box(box, [name, f"({master})"], 26)
for name, master, box in blocks["memory"]:
    label_box(box, name.split("."), 12)

# LEGEND
# Below the die: the block and its stage, then a swatch for each class,
# wrapped at the die's width.
LEGEND_SIZE = 14
legend_step = 2 * LEGEND_SIZE / scale
swatch = LEGEND_SIZE / scale
microns = layout.dbu
legend_y = die.bottom - margin - legend_step / 2
add_text(f"{block_name} ({stage}), die {die.width() * microns:.1f} x {die.height() * microns:.1f} um",
         die.left, legend_y, LEGEND_SIZE, pya.Text.HAlignLeft)

entries = []
for kind in ("partition", "memory"):
    masters = sorted({master for name, master, box in blocks[kind]})
    if masters:
        entries.append((kind, f"{kind} ({', '.join(masters)})"))
entries.append(("cell", f"{cell_count} standard cells"))
x = die.right
for kind, text in entries:
    width = 1.6 * swatch + CHAR_WIDTH * LEGEND_SIZE * len(text) / scale
    if x + width > die.right:
        x = die.left
        legend_y -= legend_step
    top.shapes(layers[kind]).insert(pya.Box(
        round(x), round(legend_y - swatch / 2), round(x + swatch), round(legend_y + swatch / 2)))
    add_text(text, x + 1.6 * swatch, legend_y, LEGEND_SIZE, pya.Text.HAlignLeft)
    x += width + 2 * swatch

area = pya.Box(die.left - margin, round(legend_y - legend_step / 2 - margin / 2),
               die.right + margin, die.top + margin)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.add_missing_layers()
styles = {style[0]: style[1:] for style in STYLES.values()}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    fill, frame, width = styles[properties.source_layer]
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.frame_color = frame
    properties.width = width
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier()

# Twice oversampled for smooth names
view.save_image_with_options(os.environ["IMAGE_OUTPUT"], IMAGE_WIDTH, round(area.height() * scale),
                             0, 2, 0, area.to_dtype(layout.dbu), False)
