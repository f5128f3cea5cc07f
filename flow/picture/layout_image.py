# Layout picture: die, macros and cells of a checkpoint, drawn by KLayout from a box list

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file = sys.argv[1]
picture = sys.argv[2]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 900
# Optional window in um, x0 y0 x1 y1, and its picture's width in pixels
window = [float(value) for value in sys.argv[4].split()] if len(sys.argv) > 4 else None

# Drawing order and colours
styles = {
    "die": (0, "#ffffff", "#000000"),
    "macro": (1, "#dfe8f3", "#2b4c7e"),
    "logic": (2, "#7fa7d9", "#7fa7d9"),
    "flop": (3, "#d9822b", "#d9822b"),
    "clock": (4, "#c0392b", "#c0392b"),
    "eco": (5, "#2e9e44", "#2e9e44"),
}

layout = db.Layout()
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, fill, frame) in styles.items()}

with open(boxes_file) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "units":
            layout.dbu = 1.0 / int(fields[1])
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for kind, (number, fill, frame) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if window:
    x0, y0, x1, y1 = window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(picture, pixels, max(1, int(pixels * (y1 - y0) / (x1 - x0))))
else:
    view.zoom_fit()
    view.save_image(picture, pixels, pixels)
